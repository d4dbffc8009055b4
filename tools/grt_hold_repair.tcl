# Hold repair at global route: only the ends that miss the margin
# Sourced by flow/tf_top/pre_global_route.tcl, whose stage then calls the flow's repair_timing_helper
# with no arguments. The helper is wrapped once, so that its repair_timing call takes laypnr's
# -hold_missed_only beside every setting that the helper reads (HOLD_SLACK_MARGIN and the rest).
# With the router's default, the repair also padded ends that already met the margin: the base top at
# commit dd87138 got 672 hold cells at global route for 258 ends under its 10 ps margin
# (experiments/top_hold_repair/grt_hold_head.txt); with this option it got 176
# (experiments/top_hold_repair/grt_hold_missed_only.txt).
if {[info commands ::repair_timing_helper] eq ""} {
  error "grt_hold_repair: the flow has no repair_timing_helper to wrap"
}
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper { args } {
    ::repair_timing_helper_stock {*}$args -hold_missed_only
  }
}
puts "grt_hold_repair: hold repair at global route takes -hold_missed_only"
