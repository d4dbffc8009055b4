# After detailed routing

# Swap cells on the last late paths to SLVT
# Repair before routing works on global-route estimates, which read the spine's long nets late and the
# band's short ones early, so at the 1.25 GHz grade a few band paths come out short on the extracted
# wires. A cell swapped to its SLVT twin keeps its footprint and pins, so the routing stands as it is.
# Each round swaps every logic cell of the paths under POST_ROUTE_SLVT_MARGIN (ps, the grade's flow
# only) and times them again, until none is left or no cell can change. Registers and clock gates
# keep their flavour, because a faster clock-to-output would take hold slack from every path they
# launch, and so do hold repair's cells (hold*), which are there for their delay: a swapped hold cell
# on trk_ready took the hold slack at FF from 10 to 4.4 ps in a first trial.
proc slvt_twin {master} {
  if {[$master isSequential] || [regexp {^ICG} [$master getName]]} { return "" }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

if {[info exists ::env(POST_ROUTE_SLVT_MARGIN)]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set margin $::env(POST_ROUTE_SLVT_MARGIN)
  set block [ord::get_db_block]
  puts [format "post_detail_route: worst setup slack %.1f ps before the swaps" [worst_slack -max]]
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match hold* [$inst getName]]} continue
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        incr changed
      }
    }
    incr swapped $changed
    puts [format "post_detail_route: round %d, %d paths under %s ps, %d cells swapped, worst setup slack %.1f ps" \
      $round [llength $paths] $margin $changed [worst_slack -max]]
    if {$changed == 0} break
  }
  puts [format "post_detail_route: %d cells swapped to SLVT, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $swapped [worst_slack -max] [worst_slack -min]]
}
