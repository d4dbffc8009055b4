# After detailed routing

# Swap threshold voltages on the last late paths
# Repair before routing works on global-route estimates, which read the spine's long nets late and the
# band's short ones early, so at the 1.25 GHz grade a few band paths come out short on the extracted
# wires. A cell swapped to another threshold voltage keeps its footprint and pins, so the routing
# stands as it is. POST_ROUTE_VT_SWAP_MARGIN sets the setup slack to aim at, in the grade's flow only.
if {[info exists ::env(POST_ROUTE_VT_SWAP_MARGIN)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set before [worst_slack -max]
  repair_timing -setup -sequence vt_swap -setup_margin $::env(POST_ROUTE_VT_SWAP_MARGIN) -verbose
  set after [worst_slack -max]
  puts [format "post_detail_route: worst setup slack %.1f ps before the threshold swaps, %.1f ps after" $before $after]
}
