# Top floorplan: engines, plain channels, bands and pins
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set engine_master [[ord::get_db] findMaster tf_engine]
set plan [outline_plan [expr {double([$engine_master getWidth]) / $dbu}] \
  [expr {double([$engine_master getHeight]) / $dbu}]]
lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan engine] engine_width engine_height
lassign [dict get $plan columns] west_x east_x
set rows [dict get $plan rows]
puts "Floorplan: die $die_width x $die_height um, spine [dict get $plan spine] um, channels [format %.2f [dict get $plan channel]] um"

# Keep logic out of the spine, the row channels and the side margins
set bottom [lindex $rows 0]
set top [expr {[lindex $rows end] + $engine_height}]
if {[outline_wide]} {
  set columns [dict get $plan columns]
  create_blockage -region [list 0 $bottom [lindex $columns 0] $top] -soft
  for {set column 0} {$column < 3} {incr column} {
    create_blockage -region [list [expr {[lindex $columns $column] + $engine_width}] $bottom \
      [lindex $columns [expr {$column + 1}]] $top] -soft
  }
  create_blockage -region [list [expr {[lindex $columns 3] + $engine_width}] $bottom $die_width $top] -soft
  create_blockage -region [list 0 [expr {[lindex $rows 0] + $engine_height}] $die_width [lindex $rows 1]] -soft
} else {
  set west_edge [expr {$west_x + $engine_width}]
  set east_edge [expr {$east_x + $engine_width}]
  create_blockage -region [list $west_edge $bottom $east_x $top] -soft
  create_blockage -region [list 0 $bottom $west_x $top] -soft
  create_blockage -region [list $east_edge $bottom $die_width $top] -soft
  for {set row 0} {$row < 3} {incr row} {
    create_blockage -region [list 0 [expr {[lindex $rows $row] + $engine_height}] $die_width [lindex $rows [expr {$row + 1}]]] -soft
  }
}

# Swap the flops for scan flops before they join a region
source $::env(SCAN_SWAP_TCL)

# Add a cell and the logic cone in front of its inputs, up to registers, macros and ports
proc add_cone {inst cells_name} {
  upvar 1 $cells_name cells
  if {[dict exists $cells [$inst getName]]} return
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      add_cone [$driver getInst] cells
    }
  }
}

# Make a region of a band for a list of cells
proc band_region {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts "Band $name: [llength $cells] cells"
}

# Put the register port's reg_clk side in the north band
# Regions are closed to other cells, and the channels are blocked, so all other logic is placed in the
# south band.
set north_cells {}
foreach register [all_registers -clock reg_clk -cells] {
  add_cone [sta::sta_to_db_inst $register] north_cells
}

# Add the logic in front of the register port's outputs, which leave at the north edge
# reg_ack is closed by the register-side reset; left out of the band, its gate was placed in the south
# band and the reset path crossed the die twice.
foreach term [$block getBTerms] {
  if {![regexp {^reg_} [$term getName]] || [$term getIoType] ne "OUTPUT"} continue
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      add_cone [$iterm getInst] north_cells
    }
  }
}

# Leave a shared gate with the south band, where its other loads are, unless every one of its inputs
# comes from the north band or a north edge pin
# The register port's reset enters at the north edge; a gate on it that also feeds the south band
# stays north, so that its net crosses the die once rather than down and back.
proc north_driven {inst cells} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {![regexp {^(reg_|scan_en$|test_mode$)} [$bterm getName]]} { return 0 }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $cells [[$driver getInst] getName]]} { return 0 }
    }
  }
  return 1
}
set pruned 1
while {$pruned} {
  set pruned 0
  dict for {name inst} $north_cells {
    if {[[$inst getMaster] isSequential] || [north_driven $inst $north_cells]} continue
    set shared 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $north_cells [[$load getInst] getName]]} { set shared 1 }
      }
    }
    if {$shared} {
      dict unset north_cells $name
      set pruned 1
    }
  }
}

# Leave the north band's top rows to the port buffers and the reg_clk tree, which join no region
lassign [dict get $plan north_band] x0 y0 x1 y1
set buffer_rows [expr {4 * 0.27}]
band_region north_band [list $x0 $y0 $x1 [expr {$y1 - $buffer_rows}]] [dict values $north_cells]
create_blockage -region [list $x0 [expr {$y1 - $buffer_rows}] $x1 $y1] -soft

# Put each engine's result register in a strip under its column, at the top of the south band
# Results from every row turn into a row channel and come down over the engine columns on M7, so each
# engine's register sits under the tracks that its results arrive on.
set strip_height [expr {16 * 0.27}]
set band_top [lindex $rows 0]
for {set engine 0} {$engine < 8} {incr engine} {
  lassign [result_strip $plan $engine] x0 x1
  set strip_cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_spine_merge\\.g_input\\\\?\\\[$engine\\\\?\\\]\\." [$inst getName]]} { add_cone $inst strip_cells }
  }
  if {[dict size $strip_cells] < 112} { error "only [dict size $strip_cells] result register cells for engine $engine" }
  band_region result_$engine [list $x0 [expr {$band_top - $strip_height}] $x1 $band_top] [dict values $strip_cells]
}

# Return the bits of a bus port in ascending order, or the scalar port
proc port_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend bits [list 0 $name]
    } elseif {[string first "$name\[" $term_name] == 0 && [regexp {\[(\d+)\]$} $term_name -> bit]} {
      lappend bits [list $bit $term_name]
    }
  }
  if {![llength $bits]} { error "no port $name" }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Note where the supply's via stacks meet the south and north edges
# The rows at both edges have VSS rails, and where an M7 VSS strap crosses them a stack of vias
# stands at the die's edge, too close to a pin on M5 beside it.
lassign [outline_m7_straps $plan] m7_offset m7_width m7_pair
set ::edge_stacks {}
for {set x [expr {$m7_offset + $m7_pair + $m7_width / 2}]} {$x < $die_width} {set x [expr {$x + 5.4}]} {
  lappend ::edge_stacks $x
}

# Spread pins evenly along the south or north edge, at y, between x0 and x1, on M5 tracks clear of
# the edge's via stacks
proc spread_pins {names y x0 x1} {
  set tracks {}
  for {set track [expr {0.012 + 0.048 * ceil(($x0 - 0.012) / 0.048)}]} {$track <= $x1} {set track [expr {$track + 0.048}]} {
    set clear 1
    foreach stack $::edge_stacks {
      if {abs($track - $stack) < 0.5} { set clear 0; break }
    }
    if {$clear} { lappend tracks $track }
  }
  set count [llength $names]
  if {$count > [llength $tracks]} { error "floorplan: $count pins for [llength $tracks] tracks between $x0 and $x1" }
  set step [expr {$count > 1 ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set k 0
  foreach name $names {
    set x [lindex $tracks [expr {round($k * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr k
  }
}

# Stack pins on the west or east edge, at x, from y0 upwards at the given pitch
proc stack_pins {names x y0 pitch} {
  set k 0
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$y0 + $k * $pitch}]] -force_to_die_boundary
    incr k
  }
}

proc group_pins {ports} {
  set names {}
  foreach port $ports { lappend names {*}[port_bits $port] }
  return $names
}

# Place the wide outline's pins
# South as release 1.1's, moved to the centre; north the register port west of spine W as there, the
# chains of the engines in columns 1 and 2 beside their spine, chain 39 and the test pins at the
# middle channel; chains of columns 0 and 3 on the west and east edges beside their engine's row.
proc wide_pins {plan} {
  lassign [dict get $plan die] - - die_width die_height
  lassign [dict get $plan engine] engine_width engine_height
  lassign [dict get $plan spines] spine_west spine_east
  set rows [dict get $plan rows]
  set shift [dict get $plan pin_shift]
  set centre [expr {[dict get $plan base_die] / 2}]
  spread_pins [group_pins {hit_valid hit_ready hit_data}] 0 [expr {3.0 + $shift}] [expr {$centre - 4.0 + $shift}]
  spread_pins [group_pins {clk rst_n}] 0 [expr {$centre - 0.96 + $shift}] [expr {$centre + 0.96 + $shift}]
  spread_pins [group_pins {trk_valid trk_ready trk_data}] 0 [expr {$centre + 4.0 + $shift}] \
    [expr {2 * $centre - 3.0 + $shift}]

  # Keep the north pins clear of both rails' stacks
  # The north edge's row has a VDD rail, whose stacks beside M5 pins broke the spacing rule at two
  # pins of the first wide layout.
  lassign [outline_m7_straps $plan] m7_offset m7_width
  set ::edge_stacks {}
  for {set x [expr {$m7_offset + $m7_width / 2}]} {$x < $die_width} {set x [expr {$x + 2.7}]} {
    lappend ::edge_stacks $x
  }
  set middle [expr {$die_width / 2}]
  spread_pins [group_pins {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}] $die_height 3.0 \
    [expr {$spine_west - 6.0}]
  spread_pins {scan_in[39] scan_out[39]} $die_height [expr {$middle - 4.0}] [expr {$middle - 3.0}]
  spread_pins {scan_en test_mode} $die_height [expr {$middle + 4.0}] [expr {$middle + 5.0}]

  for {set engine 0} {$engine < 8} {incr engine} {
    set names {}
    for {set chain 0} {$chain < 4} {incr chain} { lappend names "scan_in\[[expr {4 * $engine + $chain}]\]" }
    for {set chain 0} {$chain < 4} {incr chain} { lappend names "scan_out\[[expr {4 * $engine + $chain}]\]" }
    set place [outline_engine $plan $engine]
    set y [expr {[dict get $place y] + $engine_height + 1.0}]
    switch [dict get $place column] {
      0 { stack_pins $names 0 $y 0.576 }
      3 { stack_pins $names $die_width $y 0.576 }
      1 {
        set x0 [expr {$spine_west + 1.0 + 5.0 * ([dict get $place row] == 0)}]
        spread_pins $names $die_height $x0 [expr {$x0 + 4.0}]
      }
      2 {
        set x1 [expr {$spine_east - 1.0 - 5.0 * ([dict get $place row] == 0)}]
        spread_pins $names $die_height [expr {$x1 - 4.0}] $x1
      }
    }
  }

  set band_top [lindex $rows 0]
  foreach {side chains} [list west [top_chains west] east [top_chains east]] {
    set x [expr {$side eq "west" ? 0 : $die_width}]
    set count [llength $chains]
    set k 0
    foreach chain $chains {
      set y0 [expr {$band_top * $k / $count}]
      set y1 [expr {$band_top * ($k + 1) / $count}]
      stack_pins [list "scan_in\[$chain\]"] $x [expr {$y0 + 0.25 * ($y1 - $y0)}] 0
      stack_pins [list "scan_out\[$chain\]"] $x [expr {$y0 + 0.75 * ($y1 - $y0)}] 0
      incr k
    }
  }
}

# South edge: hit link west, clock and reset at the centre, track link east
# The wide outline keeps release 1.1's pins, order and pitch, spread over release 1.1's die width and
# moved by whole M5 tracks to this die's centre.
if {[outline_wide]} {
  wide_pins $plan
  return
}
set centre [expr {$die_width / 2}]
spread_pins [group_pins {hit_valid hit_ready hit_data}] 0 3.0 [expr {$centre - 4.0}]
spread_pins [group_pins {clk rst_n}] 0 [expr {$centre - 0.96}] [expr {$centre + 0.96}]
spread_pins [group_pins {trk_valid trk_ready trk_data}] 0 [expr {$centre + 4.0}] [expr {$die_width - 3.0}]

# North edge: the register port west, its reg_clk chain's ends next to the spine, then the test pins
spread_pins [group_pins {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}] $die_height 3.0 [expr {$centre - 6.0}]
spread_pins {scan_in[39] scan_out[39]} $die_height [expr {$centre - 4.0}] [expr {$centre - 3.0}]
spread_pins {scan_en test_mode} $die_height [expr {$centre + 4.0}] [expr {$centre + 5.0}]

# Engine chains beside their engine's row: west column on the west edge, east column on the east edge
# An engine's scan pins sit at the north end of its port edge, so its chain pins stand on the die
# edge level with the channel just above the engine, where the wires cross to the port edge.
for {set engine 0} {$engine < 8} {incr engine} {
  set names {}
  for {set chain 0} {$chain < 4} {incr chain} { lappend names "scan_in\[[expr {4 * $engine + $chain}]\]" }
  for {set chain 0} {$chain < 4} {incr chain} { lappend names "scan_out\[[expr {4 * $engine + $chain}]\]" }
  set x [expr {$engine < 4 ? 0 : $die_width}]
  stack_pins $names $x [expr {[lindex $rows [expr {$engine % 4}]] + $engine_height + 1.0}] 0.576
}

# Top clk chains beside the south band: each chain runs out from its edge and back along its stripe
# of the band, so both of its pins stand at that edge, level with the stripe.
set band_top [lindex $rows 0]
foreach {side chains} [list west [top_chains west] east [top_chains east]] {
  set x [expr {$side eq "west" ? 0 : $die_width}]
  set count [llength $chains]
  set k 0
  foreach chain $chains {
    set y0 [expr {$band_top * $k / $count}]
    set y1 [expr {$band_top * ($k + 1) / $count}]
    stack_pins [list "scan_in\[$chain\]"] $x [expr {$y0 + 0.25 * ($y1 - $y0)}] 0
    stack_pins [list "scan_out\[$chain\]"] $x [expr {$y0 + 0.75 * ($y1 - $y0)}] 0
    incr k
  }
}
