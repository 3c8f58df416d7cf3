# ROUTED CLOCK TREE
# The tree is evened out on the routed design, rerouted and extracted again with the kit update's
# rules. Left as built, its register arrivals spread over 24 ps at SS, the plain flops of the hub's
# south end late and the gated ones of the slices early.
repair_clock_tree -max_skew $::env(CLOCK_EVEN_MAX_SKEW) -route_args $::all_args \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
