# After the clock tree

# Time against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Close the link ports against the whole design's mean arrival
# Flat timing of the top with its engines counts the port budgets from a register at the mean arrival
# of every clk register, the engines' own included, which stands about 35 ps later than the top's
# mean: trk_ready's paths read +42.2 ps at the top and +7.5 ps flat at SS. The flow therefore times
# the link ports' maximum delays that much longer, so that repair keeps their margin in both views.
# The sign-off constraints are not changed.
set flat_offset 35
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max [expr {355 + $flat_offset}] [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$reference -max [expr {355 + $flat_offset}] [get_ports hit_ready]
set_input_delay {*}$reference -max [expr {400 + $flat_offset}] [get_ports trk_ready]
set_output_delay {*}$reference -max [expr {400 + $flat_offset}] [get_ports {trk_valid trk_data[*]}]
estimate_parasitics -placement

# Clock each engine three buffers later
# Within the skew bound the tree reaches the engines' clock pins early, so paths from the spine's
# registers into the farthest engines (res_ready and cmb_valid) missed setup by up to 21 ps at
# sign-off, while every path out of the engines keeps over 100 ps. One tree buffer beside each
# engine's clock pin gained 14 ps and two about 35 ps; with the scan chains ordered after the tree,
# cmb_valid of engine 3 still read +13.9 ps with two, so a third stands beside them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^u_engine_(\d+)$} $name -> index]} { error "unexpected block $name" }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} { error "no clock pin location on $name" }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach stage {0 1 2} {
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [get_pins $name/clk] -location $location \
      -buffer_name engine_clock_delay_${index}_$stage -net_name engine_clock_delay_${index}_$stage
  }
}
detailed_placement

# Clock the spine's control registers one tree stage earlier
# The tree clocks the top's registers level with the engines' own registers, so the dispatcher's valid
# and the merge's ready registers in the south band launch late into the farthest engines, 560 ps of
# repeated wire away. Taking their clock from the input of their leaf buffer starts those paths a
# tree stage sooner; the logic in front of them is local to the band.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(dispatcher\.valid|spine_merge\.ready)\\\[\d+\\\]} [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "no leaf buffer in front of [$inst getName]"
  }
  $clock disconnect
  $clock connect [[$driver findITerm A] getNet]
  incr moved
}
puts "post_cts: $moved spine control registers clocked one tree stage earlier"
estimate_parasitics -placement

# Give the hit input's bits delay cells as port buffers
source $::env(PORT_DELAY_TCL)
port_delay_buffers {hit_data[*]} $::env(PORT_DELAY_CELL)
detailed_placement
estimate_parasitics -placement

# Order the top's scan chains by clock arrival
# Stitched by place before the tree stood, neighbours in a chain could sit on far branches of the tree,
# and hold repair put most of its buffers on scan inputs. Each side's chains are ordered together, and
# the reg_clk chain alone.
source $::env(SCAN_ORDER_TCL)
source [file join [file dirname [info script]] outline.tcl]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chains [list [top_chains west] [top_chains east] 39] {
  set flops {}
  foreach chain $chains { lappend flops {*}[lindex [scan_chain_trace $chain] 1] }
  scan_order_chains $chains [scan_units $flops] [expr {$chains eq "39" ? "reg_clk" : "clk"}] $::env(SCAN_ORDER_TOLERANCE) $report
}
close $report
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
