# After the clock tree

# Time against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Close the link ports against the whole design's mean arrival
# Flat timing of the top with its engines counts the port budgets from a register at the mean arrival
# of every clk register, the engines' own included, which stands later than the top's own mean. The
# flow therefore times the link ports' maximum delays that much longer, so that repair keeps their
# margin in both views. The sign-off constraints are not changed.
proc close_link_ports {flat_offset} {
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -max [expr {355 + $flat_offset}] [get_ports {hit_valid hit_data[*]}]
  set_output_delay {*}$reference -max [expr {355 + $flat_offset}] [get_ports hit_ready]
  set_input_delay {*}$reference -max [expr {400 + $flat_offset}] [get_ports trk_ready]
  set_output_delay {*}$reference -max [expr {400 + $flat_offset}] [get_ports {trk_valid trk_data[*]}]
  estimate_parasitics -placement
}

# Keep the 1.125 GHz build's measured offset
# On that build's layout the whole design's mean stood 35 ps after the top's: trk_ready's paths read
# +42.2 ps at the top and +7.5 ps flat at SS. Other builds derive the offset below, once the engines'
# clock delay stands.
set derive_offset [info exists ::env(ENGINE_CLOCK_ARRIVAL)]
if {!$derive_offset} {
  close_link_ports 35
}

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
proc clock_stage_earlier {pattern} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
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
  return $moved
}
set moved [clock_stage_earlier {^u_(dispatcher\.valid|spine_merge\.ready)\\\[\d+\\\]}]
puts "post_cts: $moved spine control registers clocked one tree stage earlier"
estimate_parasitics -placement

# Clock the grade merge's head gates one tree stage earlier
# At 0.8 ns the merge's head registers sat behind their clock gates about 66 ps later than the track
# register that the grant selects them into (-41 ps at SS); they take only the merge's own input
# registers. EARLY_GATE_PATTERN names the gates, in the grade's flow only.
if {[info exists ::env(EARLY_GATE_PATTERN)]} {
  set moved [clock_stage_earlier $::env(EARLY_GATE_PATTERN)]
  puts "post_cts: $moved merge head gates clocked one tree stage earlier"
  estimate_parasitics -placement
}

# Derive the offset from the whole design's mean arrival
# Each engine adds its registers at its clock pin's arrival plus their own mean arrival behind the pin,
# both taken from the engine's sign-off run at the slow corner (ENGINE_CLOCK_ARRIVAL in ns and
# ENGINE_REGISTERS). Arrivals are midway between early and late, as the port budgets count them.
if {$derive_offset} {
  set top_arrivals [dict get [::clock_arrival::sinks clk] slow]
  set top_count [dict size $top_arrivals]
  set top_mean [::clock_arrival::mean $top_arrivals]
  set engine_inside [expr {1000.0 * $::env(ENGINE_CLOCK_ARRIVAL)}]
  set engine_count $::env(ENGINE_REGISTERS)
  set sum [expr {$top_mean * $top_count}]
  set count $top_count
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "post_cts: no rising clk arrival at [$inst getName]/clk"
    }
    set at_pin [expr {($early + $late) / 2}]
    set sum [expr {$sum + $engine_count * ($at_pin + $engine_inside)}]
    incr count $engine_count
    puts [format "post_cts: %s clock pin at %.1f ps, its registers at %.1f ps" [$inst getName] $at_pin [expr {$at_pin + $engine_inside}]]
  }
  set flat_offset [expr {$sum / $count - $top_mean}]
  puts [format "post_cts: link port offset %.1f ps: whole design's mean %.1f ps over %d clk registers, the top's own %.1f ps over %d" \
    $flat_offset [expr {$sum / $count}] $count $top_mean $top_count]
  set offset_file [open $::env(REPORTS_DIR)/link_port_offset.txt w]
  puts $offset_file [format "link port offset %.1f ps, whole design %.1f ps over %d registers, top %.1f ps over %d, engine inside %.1f ps over %d each" \
    $flat_offset [expr {$sum / $count}] $count $top_mean $top_count $engine_inside $engine_count]
  close $offset_file
  close_link_ports $flat_offset
}

# Give the hit input's bits delay cells as port buffers
# At the 1.25 GHz grade the layer mask bits, which the reject decode reads, take a shorter delay cell
# (PORT_DELAY_MASK_CELL): behind the 142 ps of HB4xp67 at SS the decode missed the 0.8 ns period by
# 7 ps in flat timing, and hold repair covers what the shorter cell leaves.
source $::env(PORT_DELAY_TCL)
if {[info exists ::env(PORT_DELAY_MASK_CELL)]} {
  set mask_bits {}
  set other_bits {}
  for {set bit 0} {$bit < 160} {incr bit} {
    if {$bit >= 132 && $bit <= 139} {
      lappend mask_bits "hit_data\[$bit\]"
    } else {
      lappend other_bits "hit_data\[$bit\]"
    }
  }
  port_delay_buffers $other_bits $::env(PORT_DELAY_CELL)
  port_delay_buffers $mask_bits $::env(PORT_DELAY_MASK_CELL)
} else {
  port_delay_buffers {hit_data[*]} $::env(PORT_DELAY_CELL)
}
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

# Keep repair off the named port nets
# In the 1.25 GHz grade, repair took rst_n's loads off its port buffer to speed the reset paths to
# the link outputs, which leaves the pin driving logic unbuffered. DONT_TOUCH_PORT_NETS names them.
if {[info exists ::env(DONT_TOUCH_PORT_NETS)]} {
  set_dont_touch [get_nets $::env(DONT_TOUCH_PORT_NETS)]
}

# Let hold repair use delay cells
# In the 1.25 GHz grade, hold repair on BUFx2 and BUFx4 alone left 934 hold cells in the routed top,
# 284 of them in chains behind another hold cell, most on the hit input's bits and the filter's
# records, whose port minimum delay of 0 meets a tree of about 270 ps at FF. A delay cell gives about
# three times a BUFx2's delay at FF for 1.4 times its area. The platform's list bars them (*xp*);
# HOLD_DELAY_CELLS names those that repair may use. Repair picks the cell with the most delay for its
# area, so given all four it took HB1xp67 and kept the chains (894 cells); the grade gives it the two
# longest, HB3xp67 and HB4xp67 (818 cells), and BUFx2 still serves the ends that need little.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  puts "post_cts: repair may use $::env(HOLD_DELAY_CELLS)"
}

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
