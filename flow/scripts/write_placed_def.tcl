# The checks read the placed design as DEF.
write_def $::env(RESULTS_DIR)/3_place.def
