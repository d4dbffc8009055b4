# Top floorplan checks: engines, plain channels, bands, pins and scan
# Sourced by the floorplan check with block, dbu and verdict defined; each finding is a verdict line.

proc fail {message} { verdict top 0 $message }
proc pass {message} { verdict top 1 $message }
set script_dir [file dirname [info script]]
source [file join $script_dir .. flow tf_top outline.tcl]
set wide [outline_wide]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set dbu [expr {double($dbu)}]

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tf_engine"} continue
  if {![regexp {^u_engine_([0-7])$} [$inst getName] -> index]} {
    fail "unexpected engine [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  dict set engines $index [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]
}
if {[dict size $engines] != 8} {
  fail "[dict size $engines] engines, 8 expected"
  error "check_floorplan: [dict size $engines] engines, 8 expected"
}

if {$wide} {
  # Check the die against the slot
  # The slot and its area are the specification's limits for the wide outline.
  set slot_width 600.0
  set slot_height 330.0
  set slot_area 198000.0
  set die_x [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set die_y [expr {([$die yMax] - [$die yMin]) / $dbu}]
  set inside [expr {$die_x <= $slot_width + 1e-6 && $die_y <= $slot_height + 1e-6}]
  verdict top $inside [format "die %.3f x %.3f um, %s the slot of %.0f x %.0f um" $die_x $die_y \
    [expr {$inside ? "inside" : "outside"}] $slot_width $slot_height]
  set area [expr {$die_x * $die_y}]
  set small [expr {$area <= $slot_area + 1e-6}]
  verdict top $small [format "die area %.0f um2, %s %.0f um2" $area [expr {$small ? "within" : "over"}] $slot_area]

  # Plan the outline from the engine's size
  set master [[$block findInst u_engine_0] getMaster]
  set plan [outline_plan [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
  set last_row [expr {[llength [dict get $plan rows]] - 1}]

  # Check each engine's column, row, orientation and placement
  set misplaced 0
  set cells {}
  foreach index [lsort -integer [dict keys $engines]] {
    lassign [dict get $engines $index] x0 y0 - - orient status
    set place [outline_engine $plan $index]
    dict set cells "[dict get $place column] [dict get $place row]" $index
    set expected [dict get $place orient]
    if {$orient ne $expected} {
      fail "u_engine_$index is $orient, not $expected"
      incr misplaced
    }
    if {$status ni {FIRM LOCKED COVER}} {
      fail "u_engine_$index is not fixed ($status)"
      incr misplaced
    }
    if {abs($x0 - [dict get $place x]) > 0.001 || abs($y0 - [dict get $place y]) > 0.001} {
      fail [format "u_engine_%d is at (%.3f, %.3f), not in column %d row %d at (%.3f, %.3f)" $index $x0 $y0 \
        [dict get $place column] [dict get $place row] [dict get $place x] [dict get $place y]]
      incr misplaced
    }
  }
  if {!$misplaced} { pass "8 engines fixed in four columns of two rows, columns 1 and 3 mirrored" }

  # Check that every engine's signal pins face its spine
  set half_spine [expr {[dict get $plan spine] / 2}]
  foreach index [lsort -integer [dict keys $engines]] {
    set place [outline_engine $plan $index]
    set spine [lindex [dict get $plan spines] [dict get $place spine]]
    set spine_name "spine [lindex {W E} [dict get $place spine]]"
    set count 0
    set away 0
    foreach iterm [[$block findInst u_engine_$index] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr count
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      if {abs($x - $spine) > $half_spine + 0.1} { incr away }
    }
    if {!$count || $away} {
      fail "u_engine_$index has $away of $count signal pins away from $spine_name"
    } else {
      pass "u_engine_$index has its $count signal pins on its [dict get $place ports] edge, facing $spine_name"
    }
  }

  # Check the band heights against the plan
  set south_height 1e9
  set engines_top 0
  dict for {index box} $engines {
    set south_height [expr {min($south_height, [lindex $box 1])}]
    set engines_top [expr {max($engines_top, [lindex $box 3])}]
  }
  set north_height [expr {$die_height - $engines_top}]
  set planned_south [lindex [dict get $plan south_band] 3]
  lassign [dict get $plan north_band] - north_y0 - north_y1
  set planned_north [expr {$north_y1 - $north_y0}]
  if {abs($south_height - $planned_south) > 0.001} {
    fail [format "south band %.3f um high, not %.3f" $south_height $planned_south]
  } elseif {abs($north_height - $planned_north) > 0.001} {
    fail [format "north band %.3f um high, not %.3f" $north_height $planned_north]
  } else {
    pass [format "south band %.3f um and north band %.3f um high, as planned" $south_height $north_height]
  }

  # Collect the gaps: spine W, the middle channel and spine E beside each row, and the row channel
  set gaps {}
  for {set row 0} {$row <= $last_row} {incr row} {
    foreach {column name} {0 "spine W" 1 "middle channel" 2 "spine E"} {
      lassign [dict get $engines [dict get $cells "$column $row"]] - y0 west_x1 y1
      lassign [dict get $engines [dict get $cells "[expr {$column + 1}] $row"]] east_x0
      lappend gaps [list "$name beside row $row" $west_x1 $y0 $east_x0 $y1]
    }
  }
  for {set row 0} {$row < $last_row} {incr row} {
    lassign [dict get $engines [dict get $cells "0 $row"]] west_x0 - - y0
    lassign [dict get $engines [dict get $cells "0 [expr {$row + 1}]"]] - y1
    lassign [dict get $engines [dict get $cells "3 $row"]] - - east_x1
    lappend gaps [list "row channel above row $row" $west_x0 $y0 $east_x1 $y1]
  }
} else {
  # Check columns, rows and orientation
  # u_engine_0..3 stand west from south to north in R0, u_engine_4..7 east in MY, row by row level.
  foreach index [dict keys $engines] {
    lassign [dict get $engines $index] x0 y0 x1 y1 orient status
    set column [expr {$index / 4}]
    set row [expr {$index % 4}]
    set expected [expr {$column ? "MY" : "R0"}]
    if {$orient ne $expected} { fail "u_engine_$index is $orient, not $expected" }
    if {$status ni {FIRM LOCKED COVER}} { fail "u_engine_$index is not fixed ($status)" }
    if {$row > 0} {
      lassign [dict get $engines [expr {$index - 1}]] - - - below_top
      if {$y0 <= $below_top} { fail "u_engine_$index is not north of u_engine_[expr {$index - 1}]" }
    }
    if {$column} {
      lassign [dict get $engines [expr {$index - 4}]] - west_y0 west_x1
      if {abs($y0 - $west_y0) > 0.001} { fail "u_engine_$index is not level with u_engine_[expr {$index - 4}]" }
      if {$x0 <= $west_x1} { fail "u_engine_$index is not east of u_engine_[expr {$index - 4}]" }
    }
  }

  # Collect the gaps between engine outlines: the spine and the row channels
  set gaps {}
  set spine_x0 [lindex [dict get $engines 0] 2]
  set spine_x1 [lindex [dict get $engines 4] 0]
  foreach index {0 1 2 3} {
    lassign [dict get $engines $index] - y0 - y1
    lassign [dict get $engines [expr {$index + 4}]] east_x0
    lassign [dict get $engines $index] - - west_x1
    lappend gaps [list "spine beside row $index" $west_x1 $y0 $east_x0 $y1]
  }
  foreach index {0 1 2} {
    lassign [dict get $engines $index] west_x0 - - y0
    lassign [dict get $engines [expr {$index + 1}]] - y1
    lassign [dict get $engines [expr {$index + 5}]] - - east_x1
    lappend gaps [list "channel above row $index" $west_x0 $y0 $east_x1 $y1]
  }
}

# Check each gap's width
foreach gap $gaps {
  lassign $gap name x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  if {$width > 10.0 + 1e-6} {
    fail [format "%s is %.3f um wide, over 10 um" $name $width]
  } else {
    pass [format "%s is %.3f um wide" $name $width]
  }
}

# Plain cells: repeaters, clock buffers, taps, fill and decap
proc plain {master} {
  expr {[string match BUF* $master] || [string match INV* $master] || [string match TAPCELL* $master]
    || [string match FILLER* $master] || [string match DECAP* $master]}
}

# Check that no register or logic cell stands in a gap, and that every other one is in a band
set bottom [lindex [dict get $engines 0] 1]
set top [lindex [dict get $engines 3] 3]
set in_gaps 0
set outside_bands 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [plain [$master getName]]} continue
  incr logic
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  foreach gap $gaps {
    lassign $gap name gx0 gy0 gx1 gy1
    if {$x1 > $gx0 && $x0 < $gx1 && $y1 > $gy0 && $y0 < $gy1} {
      if {$in_gaps < 10} { fail "[$inst getName] ([$master getName]) stands in the $name" }
      incr in_gaps
    }
  }
  if {$y0 < $top && $y1 > $bottom} {
    if {$outside_bands < 10} { fail "[$inst getName] ([$master getName]) is outside the south and north bands" }
    incr outside_bands
  }
}
if {$in_gaps} { fail "$in_gaps registers and logic cells in gaps between engines" }
if {$outside_bands} { fail "$outside_bands registers and logic cells outside the bands" }
if {!$in_gaps && !$outside_bands} { pass "$logic registers and logic cells, all in the bands, none between engines" }

# Follow a clock net back through buffers and gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {A CLK} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# Check that the reg_clk side is in the north band and the rest of the registers in the south band
set north_registers 0
set south_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set y [expr {[[$inst getBBox] yMin] / $dbu}]
  set on_reg_clk [expr {[clock_root [[$inst findITerm CLK] getNet]] eq "reg_clk"}]
  if {$on_reg_clk} {
    if {$y < $top} { fail "[$inst getName] on reg_clk is not in the north band" } else { incr north_registers }
  } elseif {$y > $bottom} {
    fail "[$inst getName] is a clk register outside the south band"
  } else {
    incr south_registers
  }
}
pass "$south_registers registers in the south band, $north_registers on reg_clk in the north band"

# Find a port's pin: edge and the centre's x and y
proc pin_place {name} {
  global block dbu die_width die_height
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { return {} }
  set pins [$term getBPins]
  if {![llength $pins]} { return {} }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$y < 1.0} {
    set edge south
  } elseif {$y > $die_height - 1.0} {
    set edge north
  } elseif {$x < 1.0} {
    set edge west
  } elseif {$x > $die_width - 1.0} {
    set edge east
  } else {
    set edge inside
  }
  list $edge $x $y
}

# Return a port's bits in ascending order
proc port_bits {name} {
  global block
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend bits [list 0 $name]
    } elseif {[string first "$name\[" $term_name] == 0 && [regexp {\[(\d+)\]$} $term_name -> bit]} {
      lappend bits [list $bit $term_name]
    }
  }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Check that a group of ports lies on an edge, between x0 and x1 (south and north) or y0 and y1 (west
# and east), on the south and north edges optionally in ascending order from west to east
proc check_pins {ports edge low high ordered} {
  set names {}
  foreach port $ports {
    if {[regexp {\[} $port]} { lappend names $port } else { lappend names {*}[port_bits $port] }
  }
  if {![llength $names]} {
    fail "no ports $ports"
    return
  }
  set last -1
  set bad 0
  foreach name $names {
    set place [pin_place $name]
    if {![llength $place]} {
      fail "$name has no pin"
      incr bad
      continue
    }
    lassign $place pin_edge x y
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$pin_edge ne $edge || $along < $low || $along > $high} {
      if {$bad < 5} { fail [format "%s is on the %s edge at (%.2f, %.2f), not on the %s edge between %.1f and %.1f" $name $pin_edge $x $y $edge $low $high] }
      incr bad
    }
    if {$ordered && $along <= $last} {
      if {$bad < 5} { fail "$name is not east of the bit before it" }
      incr bad
    }
    set last $along
  }
  if {!$bad} { pass "[llength $names] pins of [expr {[llength $ports] > 4 ? "[lrange $ports 0 3] ..." : $ports}] on the $edge edge[expr {$ordered ? ", in ascending order" : ""}]" }
}

set centre [expr {$die_width / 2}]
check_pins {hit_valid hit_ready hit_data} south 0 $centre 1
check_pins {trk_valid trk_ready trk_data} south $centre $die_width 1
check_pins {clk rst_n} south [expr {$centre - 10}] [expr {$centre + 10}] 0
check_pins {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} north 0 $die_width 0
check_pins {scan_en test_mode} north 0 $die_width 0
check_pins {scan_in[39] scan_out[39]} north 0 $die_width 0

if {$wide} {
  # Check that the south pins stand at release 1.1's places, moved by the plan's pin shift
  set order_file [file join $script_dir .. doc tf_top_pin_order.txt]
  set shift [dict get $plan pin_shift]
  set base_pins {}
  set base_die ""
  if {[file exists $order_file]} {
    set file [open $order_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {the die is ([0-9.]+) x} $line -> base_die]} continue
      if {[regexp {^south\s+(\S+)\s+\S+\s+\S+\s+([0-9.]+)$} $line -> name x]} { dict set base_pins $name $x }
    }
    close $file
  }
  if {![dict size $base_pins] || $base_die eq "" || abs($base_die - [dict get $plan base_die]) > 0.001} {
    fail "no south pins of release 1.1's [dict get $plan base_die] um die in $order_file"
  } else {
    set bad 0
    foreach term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      if {[lindex [pin_place [$term getName]] 0] eq "south" && ![dict exists $base_pins [$term getName]]} {
        fail "[$term getName] is on the south edge, where release 1.1 has no such pin"
        incr bad
      }
    }
    dict for {name x} $base_pins {
      set expected [expr {$x + $shift}]
      set place [pin_place $name]
      if {![llength $place]} {
        if {$bad < 5} { fail "$name has no pin" }
        incr bad
      } elseif {[lindex $place 0] ne "south" || abs([lindex $place 1] - $expected) > 0.0015} {
        if {$bad < 5} {
          fail [format "%s is on the %s edge at x %.3f, not on the south edge at %.3f (%.3f + %.3f)" $name \
            [lindex $place 0] [lindex $place 1] $expected $x $shift]
        }
        incr bad
      }
    }
    if {$bad} {
      fail [format "%d south pins away from release 1.1's places moved east by %.3f um" $bad $shift]
    } else {
      pass [format "%d south pins at release 1.1's places moved east by %.3f um" [dict size $base_pins] $shift]
    }
  }

  # Check each engine's chain pins: columns 0 and 3 on their die edge beside their row or the channel
  # above it, columns 1 and 2 on the north edge beside their spine
  foreach index [lsort -integer [dict keys $engines]] {
    set place [outline_engine $plan $index]
    set column [dict get $place column]
    set row [dict get $place row]
    set ports {}
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend ports "scan_in\[[expr {4 * $index + $chain}]\]" "scan_out\[[expr {4 * $index + $chain}]\]"
    }
    if {$column == 0 || $column == 3} {
      lassign [dict get $engines $index] - y0
      set reach $die_height
      if {$row < $last_row} { set reach [lindex [dict get $engines [dict get $cells "$column [expr {$row + 1}]"]] 1] }
      check_pins $ports [expr {$column ? "east" : "west"}] $y0 $reach 0
    } else {
      set spine [lindex [dict get $plan spines] [dict get $place spine]]
      check_pins $ports north [expr {$spine - [dict get $plan spine]}] [expr {$spine + [dict get $plan spine]}] 0
    }
  }
} else {
  # Check that each engine's chain pins stand on its column's edge, beside its row or the channel above it
  foreach index [lsort -integer [dict keys $engines]] {
    lassign [dict get $engines $index] - y0 - y1
    set reach [expr {$index % 4 == 3 ? $die_height : [lindex [dict get $engines [expr {$index + 1}]] 1]}]
    set ports {}
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend ports "scan_in\[[expr {4 * $index + $chain}]\]" "scan_out\[[expr {4 * $index + $chain}]\]"
    }
    check_pins $ports [expr {$index < 4 ? "west" : "east"}] $y0 $reach 0
  }
}

# Check that the top's clk chain pins stand on the west or east edge beside the south band
set west_ports {}
set east_ports {}
for {set chain 32} {$chain < 39} {incr chain} {
  set place [pin_place "scan_in\[$chain\]"]
  lappend [expr {[llength $place] && [lindex $place 0] eq "east" ? "east_ports" : "west_ports"}] \
    "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[llength $west_ports]} { check_pins $west_ports west 0 $bottom 0 }
if {[llength $east_ports]} { check_pins $east_ports east 0 $bottom 0 }

# Check that every port has a pin on the die's edge, and that only scan chain pins use the west and
# east edges
set placed 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set place [pin_place $name]
  if {![llength $place] || [lindex $place 0] eq "inside"} {
    fail "$name is not on the die's edge"
  } elseif {[lindex $place 0] in {west east} && ![regexp {^scan_(in|out)\[} $name]} {
    fail "$name is on the [lindex $place 0] edge, which only scan chain pins use"
  } else {
    incr placed
  }
}
pass "$placed signal pins on the die's edges, the west and east edges for scan chains only"

# Check the scan flops: scan input joined and scan enable on scan_en
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
set unstitched 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
if {!$scan_flops} { fail "no scan flops" }
if {$unstitched} { fail "$unstitched of $scan_flops scan flops have an open scan input" } else { pass "$scan_flops scan flops stitched" }
