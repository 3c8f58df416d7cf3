source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
