# Planned repeaters for the spine's fan-out and the result buses, fixed in place
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSite]
set engine_master [[ord::get_db] findMaster tf_engine]
set ::plan [outline_plan [expr {double([$engine_master getWidth]) / $dbu}] \
  [expr {double([$engine_master getHeight]) / $dbu}]]
set plan $::plan
lassign [dict get $plan engine] engine_width engine_height
lassign [dict get $plan columns] west_x east_x
set rows [dict get $plan rows]
set trunk_cell BUFx12f_ASAP7_75t_L
set result_cell BUFx6f_ASAP7_75t_L
set drop_cell BUFx4f_ASAP7_75t_L
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

# Note the cells that already stand in each row, taps and end caps
set ::taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the row index of a height in um
proc row_of {y} { expr {round($y * [[ord::get_db_block] getDefUnits] / $::row_height)} }

# Return the orientation of the row at y, in database units
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  error "repeaters: no row at $y"
}

# Return the first free site for a cell of the given width at or after x in the row at y, in
# database units, and take it; with way -1 the search runs west and x is the cell's east end
proc take_site {x y width {way 1}} {
  if {$way < 0} { set x [expr {$x - $width}] }
  set x [expr {round(double($x) / $::site_width) * $::site_width}]
  set intervals [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        if {$way < 0} {
          set x [expr {(($x0 - $width) / $::site_width) * $::site_width}]
        } else {
          set x [expr {(($x1 + $::site_width - 1) / $::site_width) * $::site_width}]
        }
        set moved 1
      }
    }
  }
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  return $x
}

# Put a fixed repeater in front of the given load pins, x in um and a row index; return it
# With way -1 the repeater ends at x and further ones stand west of it.
proc place_repeater {cell pins x row name {way 1}} {
  set dbu [[ord::get_db_block] getDefUnits]
  set y [expr {$row * $::row_height}]
  set x [take_site [expr {round($x * $dbu)}] $y [[[ord::get_db] findMaster $cell] getWidth] $way]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name]
  set db_buffer [sta::sta_to_db_inst $buffer]
  $db_buffer setOrient [row_orient $y]
  $db_buffer setLocation $x $y
  $db_buffer setPlacementStatus FIRM
  return $buffer
}

# Keep a chain's repeaters and the nets that they drive as they are
# Repairs would otherwise buffer the nets over the engines, and those buffers could only stand off the
# route, in the spine or the margins.
proc hold_chain {chain} {
  set_dont_touch $chain
  foreach buffer $chain {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  }
}

# Keep the short net from an engine's output pin to its first repeater as it is
# Repair had put a buffer on one such net away from the pin, and the detour left the router with a
# dead end beside the engine.
proc hold_pin_net {engine pin} {
  set_dont_touch [get_nets -of_objects [get_pins u_engine_$engine/$pin]]
}

# Return the input pins that a net of the given engine pin drives
proc engine_loads {engine pin} {
  set iterm [[[ord::get_db_block] findInst u_engine_$engine] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "repeaters: u_engine_$engine/$pin is open" }
  set loads {}
  foreach load [get_pins -of_objects [sta::db_net_to_sta [$iterm getNet]]] {
    if {[get_property $load direction] eq "input"} { lappend loads $load }
  }
  return $loads
}

# Tell whether a load pin belongs to the merge's result registers of an engine
# The 1.25 GHz grade's merge feeds its head register through a multiplexer, so a load may also be a
# gate whose output reaches one of those registers.
proc merge_input_load {engine load} {
  set pattern {^u_spine_merge\.g_input\\?\[(\d+)\\?\]\.}
  set cell [get_cells -of_objects $load]
  if {[regexp $pattern [get_full_name $cell] -> index]} { return [expr {$index == $engine}] }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach next [get_pins -of_objects [get_nets -of_objects $output]] {
      if {[get_property $next direction] ne "input"} continue
      set next_cell [get_full_name [get_cells -of_objects $next]]
      if {[regexp $pattern $next_cell -> index] && $index == $engine} { return 1 }
    }
  }
  return 0
}

# Return the row index and the spine-side x, in um, of an engine's pin, and the way to search
# A cell beside the pin stands in the spine, on the row that starts next to the engine's halo.
proc beside_pin {engine pin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst u_engine_$engine]
  set box [[$inst findITerm $pin] getBBox]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2) / $::row_height)}]
  set y [expr {$row * $::row_height}]
  set inst_box [$inst getBBox]
  set east [expr {$engine < 4}]
  if {[outline_wide]} { set east [expr {[dict get [outline_engine $::plan $engine] ports] eq "east"}] }
  set found {}
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] != $y} continue
    if {$east && [$row_box xMin] >= [$inst_box xMax]} {
      if {$found eq "" || [$row_box xMin] < $found} { set found [$row_box xMin] }
    } elseif {!$east && [$row_box xMax] <= [$inst_box xMin]} {
      if {$found eq "" || [$row_box xMax] > $found} { set found [$row_box xMax] }
    }
  }
  if {$found eq ""} { error "repeaters: no row in the spine beside u_engine_$engine/$pin" }
  list $row [expr {double($found) / $dbu}] [expr {$east ? 1 : -1}]
}

# Return whether a pin or port stands in the north band
proc side_of {iterm_or_bterm group die_height} {
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
    return [expr {[$box yMin] > $die_height / 2 ? "north" : "south"}]
  }
  expr {[[$iterm_or_bterm getInst] getGroup] eq $group ? "north" : "south"}
}

# Wide outline: two spines of four engines, one row channel
# The fan-out leaves the dispatch register in two trunks along the band, one to each spine's foot.
# Results of both rows turn into the row channel beside their spine and come down over their own
# column on M7. Nets between the bands rise in the middle channel, not in the spines.
if {[outline_wide]} {
  set channel_row [row_of [expr {[lindex $rows 0] + $engine_height}]]
  set foot_row [row_of [lindex $rows 0]]
  set spine_of {}
  for {set engine 0} {$engine < 8} {incr engine} {
    dict set spine_of $engine [lindex [dict get $plan spines] [dict get [outline_engine $plan $engine] spine]]
  }

  # Fan-out trunks up both spines
  # On each spine a repeater at its foot drives row 0's two drop buffers and a repeater in the row
  # channel, which drives row 1's two. Both stand in rows of eight within the spine's width: spread
  # 22 um either side, the foot repeaters' wires overflowed the band's top under the result strips, and
  # the channel repeaters' legs ran along the row channel where the results turn into it, whose
  # junction with the spine then overflowed.
  set bits {}
  foreach iterm [[$block findInst u_engine_0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^cmb_(kind|data)} $pin]} { lappend bits $pin }
  }
  set trunk 0
  set drops 0
  set bit 0
  foreach pin $bits {
    set loads [engine_loads 0 $pin]
    foreach spine {0 1} {
      set centre [lindex [dict get $plan spines] $spine]
      set x [expr {$centre - 4.0 + ($bit % 8)}]
      set next {}
      set chain {}
      for {set row 1} {$row >= 0} {incr row -1} {
        set pins $next
        for {set engine [expr {4 * $spine + $row}]} {$engine < 4 * $spine + 4} {incr engine 2} {
          set pin_object [get_pins u_engine_$engine/$pin]
          if {[lsearch $loads $pin_object] < 0} { error "repeaters: u_engine_$engine/$pin is not on the fan-out of u_engine_0/$pin" }
          lassign [beside_pin $engine $pin] drop_row drop_x way
          set drop [place_repeater $drop_cell $pin_object $drop_x $drop_row "spine_drop_${bit}_$engine" $way]
          lappend pins [get_pins [get_full_name $drop]/A]
          lappend chain $drop
          incr drops
        }
        if {$row == 0} {
          set at [expr {$foot_row - 32 + $bit / 8}]
        } else {
          set at [expr {$channel_row + 5 + $bit / 8}]
        }
        set buffer [place_repeater $trunk_cell $pins $x $at "spine_repeater_${bit}_${spine}_$row"]
        set next [get_pins [get_full_name $buffer]/A]
        lappend chain $buffer
        incr trunk
      }
      hold_chain $chain
    }
    incr bit
  }
  puts "repeaters: $trunk on the fan-out trunks, $drops beside the engines' pins"

  # Result buses through the row channel
  # A repeater beside each pin takes the result off the engine, one where it turns from the spine
  # into the row channel, and one in the channel over its strip, from which it comes down on M7.
  set results 0
  for {set engine 0} {$engine < 8} {incr engine} {
    set place [outline_engine $plan $engine]
    set row [dict get $place row]
    set centre [dict get $spine_of $engine]
    lassign [result_strip $plan $engine] strip_x0 strip_x1
    set pins {}
    foreach iterm [[$block findInst u_engine_$engine] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^res_(kind|data)} $pin]} { lappend pins $pin }
    }
    set per_row [expr {([llength $pins] + 1) / 2}]
    set step [expr {($strip_x1 - $strip_x0 - 0.6) / $per_row}]
    set bit 0
    foreach pin $pins {
      set loads [engine_loads $engine $pin]
      foreach load $loads {
        if {![merge_input_load $engine $load]} {
          error "repeaters: u_engine_$engine/$pin does not end at the merge's result registers of its engine"
        }
      }
      set x [expr {$strip_x0 + 0.3 + ($bit % $per_row) * $step}]
      set chain {}
      set at [expr {$channel_row + 12 + 2 * ($bit / $per_row)}]
      set buffer [place_repeater $result_cell $loads $x $at "result_repeater_${engine}_${bit}_0"]
      set loads [get_pins [get_full_name $buffer]/A]
      lappend chain $buffer
      incr results
      set out [expr {23.0 + 40.0 * ($bit % $per_row) / $per_row}]
      set at [expr {$channel_row + 15 + 4 * (1 - $row) + ($bit % 3)}]
      if {[dict get $place ports] eq "east"} {
        set turn [place_repeater $result_cell $loads [expr {$centre - $out}] $at "result_turn_${engine}_$bit" -1]
      } else {
        set turn [place_repeater $result_cell $loads [expr {$centre + $out}] $at "result_turn_${engine}_$bit"]
      }
      set loads [get_pins [get_full_name $turn]/A]
      lappend chain $turn
      incr results
      lassign [beside_pin $engine $pin] pickup_row pickup_x way
      lappend chain [place_repeater $result_cell $loads $pickup_x $pickup_row "result_pickup_${engine}_$bit" $way]
      incr results
      hold_chain $chain
      hold_pin_net $engine $pin
      incr bit
    }
  }
  puts "repeaters: $results on the result buses"

  # Engine control nets up each spine
  # As in the two-column outline: a repeater beside the pin, one at the spine's foot, and one in the
  # row channel for row 1.
  set controls 0
  set lane 0
  for {set engine 0} {$engine < 8} {incr engine} {
    set row [dict get [outline_engine $plan $engine] row]
    set centre [dict get $spine_of $engine]
    foreach pin {cmb_valid res_ready rst_n cmb_ready res_valid} {
      set x [expr {$centre - 10.0 + 20.0 * ($lane % 16) / 16}]
      set offset [expr {24 + 2 * (($lane / 16) % 3)}]
      set levels [list band]
      if {$row == 1} { lappend levels 0 }
      set iterm [[$block findInst u_engine_$engine] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} { error "repeaters: u_engine_$engine/$pin is open" }
      set chain {}
      if {[$iterm isInputSignal]} {
        set loads [get_pins u_engine_$engine/$pin]
        lassign [beside_pin $engine $pin] drop_row drop_x way
        set buffer [place_repeater $trunk_cell $loads $drop_x $drop_row "control_drop_${engine}_$pin" $way]
        set loads [get_pins [get_full_name $buffer]/A]
        lappend chain $buffer
        set order [lreverse $levels]
      } else {
        set loads [engine_loads $engine $pin]
        set order $levels
      }
      foreach level $order {
        if {$level eq "band"} {
          set at [expr {$foot_row - 40 + 2 * (($lane / 16) % 3)}]
        } else {
          set at [expr {$channel_row + $offset}]
        }
        set buffer [place_repeater $trunk_cell $loads $x $at "control_repeater_${engine}_${pin}_$level"]
        set loads [get_pins [get_full_name $buffer]/A]
        lappend chain $buffer
      }
      if {![$iterm isInputSignal]} {
        lassign [beside_pin $engine $pin] pickup_row pickup_x way
        lappend chain [place_repeater $trunk_cell $loads $pickup_x $pickup_row "control_pickup_${engine}_$pin" $way]
      }
      hold_chain $chain
      if {![$iterm isInputSignal]} { hold_pin_net $engine $pin }
      incr controls [llength $chain]
      incr lane
    }
  }
  puts "repeaters: $controls on the engines' control nets"

  # Nets between the bands up the middle channel
  # A repeater at the band's top and one in the row channel, both at the middle channel, in front of
  # the loads in the other band.
  set north_group [$block findGroup north_band]
  set die_height [expr {[[$block getDieArea] yMax]}]
  lassign [dict get $plan middle] middle_x0 middle_x1
  set middle [expr {($middle_x0 + $middle_x1) / 2}]
  set crossings 0
  set lane 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ([string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock])} continue
    set from [side_of $driver $north_group $die_height]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} { set far {}; break }
      if {[side_of $iterm $north_group $die_height] ne $from} {
        lappend far [sta::db_to_sta_pin $iterm]
      }
    }
    if {![llength $far] || [llength $far] > 4} continue
    set x [expr {$middle - 10.0 + 20.0 * ($lane % 16) / 16}]
    set levels [list band 0]
    if {$from eq "north"} { set levels [lreverse $levels] }
    set loads $far
    set chain {}
    foreach level [lreverse $levels] {
      if {$level eq "band"} {
        set at [expr {$foot_row - 34 + 2 * (($lane / 16) % 3)}]
      } else {
        set at [expr {$channel_row + 18 + 2 * (($lane / 16) % 3)}]
      }
      set buffer [place_repeater $trunk_cell $loads $x $at "crossing_repeater_${lane}_$level"]
      set loads [get_pins [get_full_name $buffer]/A]
      lappend chain $buffer
    }
    hold_chain $chain
    incr crossings
    incr lane
  }
  puts "repeaters: $crossings nets between the bands on repeaters up the middle channel"
  return
}

# Fan-out trunk up the spine
# cmb_kind and cmb_data are one net for all eight engines. A repeater below each row drives that row's
# two drop buffers and the next repeater, so the spine carries one wire for each bit: row 0's
# repeaters stand in the band at the spine's foot, the others in the channel below their row. Each
# drop buffer stands in the spine beside its engine's pin, so that the trunk does not carry the
# engine's input load.
set spine_centre [expr {$west_x + $engine_width + [dict get $plan spine] / 2}]
set bits {}
foreach iterm [[$block findInst u_engine_0] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^cmb_(kind|data)} $pin]} { lappend bits $pin }
}
set per_row [expr {([llength $bits] + 3) / 4}]
set trunk 0
set drops 0
set bit 0
foreach pin $bits {
  set loads [engine_loads 0 $pin]
  set x [expr {$spine_centre - 22.0 + 44.0 * ($bit % $per_row) / $per_row}]
  set lane [expr {2 * ($bit / $per_row)}]
  set next {}
  set chain {}
  for {set row 3} {$row >= 0} {incr row -1} {
    set pins $next
    foreach engine [list $row [expr {$row + 4}]] {
      set pin_object [get_pins u_engine_$engine/$pin]
      if {[lsearch $loads $pin_object] < 0} { error "repeaters: u_engine_$engine/$pin is not on the fan-out of u_engine_0/$pin" }
      lassign [beside_pin $engine $pin] drop_row drop_x way
      set drop [place_repeater $drop_cell $pin_object $drop_x $drop_row "spine_drop_${bit}_$engine" $way]
      lappend pins [get_pins [get_full_name $drop]/A]
      lappend chain $drop
      incr drops
    }
    if {$row == 0} {
      set at [expr {[row_of [lindex $rows 0]] - 26 + $lane}]
    } else {
      set at [expr {[row_of [expr {[lindex $rows [expr {$row - 1}]] + $engine_height}]] + 6 + $lane}]
      if {$lane >= 6} { incr at 4 }
    }
    set buffer [place_repeater $trunk_cell $pins $x $at "spine_repeater_${bit}_$row"]
    set next [get_pins [get_full_name $buffer]/A]
    lappend chain $buffer
    incr trunk
  }
  hold_chain $chain
  incr bit
}
puts "repeaters: $trunk on the fan-out trunk, $drops beside the engines' pins"

# Result buses over the engine columns
# Each engine's results turn into a row channel and come down over the engine columns on M7 to the
# engine's result register at the top of the south band. A repeater in every channel on the way sets
# that route: rows 0 to 2 turn into the channel above them, row 3 into the one below. A first
# repeater beside each pin in the spine takes the result off the engine's own output. Rows 0 to 2
# also get a repeater where the result turns from the spine into its channel, since their strips lie
# up to 140 um out along it.
set results 0
for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {$engine % 4}]
  lassign [result_strip $plan $engine] strip_x0 strip_x1
  set first_channel [expr {min($row, 2)}]
  set pins {}
  foreach iterm [[$block findInst u_engine_$engine] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^res_(kind|data)} $pin]} { lappend pins $pin }
  }
  set per_row [expr {([llength $pins] + 1) / 2}]
  set step [expr {($strip_x1 - $strip_x0 - 0.6) / $per_row}]
  set bit 0
  foreach pin $pins {
    set loads [engine_loads $engine $pin]
    foreach load $loads {
      if {![merge_input_load $engine $load]} {
        error "repeaters: u_engine_$engine/$pin does not end at the merge's result registers of its engine"
      }
    }
    set x [expr {$strip_x0 + 0.3 + ($bit % $per_row) * $step}]
    set chain {}
    for {set channel 0} {$channel <= $first_channel} {incr channel} {
      set at [expr {[row_of [expr {[lindex $rows $channel] + $engine_height}]] + 12 + 2 * ($bit / $per_row)}]
      set buffer [place_repeater $result_cell $loads $x $at "result_repeater_${engine}_${bit}_$channel"]
      set loads [get_pins [get_full_name $buffer]/A]
      lappend chain $buffer
      incr results
    }
    if {$row < 3} {
      set out [expr {23.0 + 40.0 * ($bit % $per_row) / $per_row}]
      set at [expr {[row_of [expr {[lindex $rows $row] + $engine_height}]] + 15 + ($bit % 3)}]
      if {$engine < 4} {
        set turn [place_repeater $result_cell $loads [expr {$spine_centre - $out}] $at "result_turn_${engine}_$bit" -1]
      } else {
        set turn [place_repeater $result_cell $loads [expr {$spine_centre + $out}] $at "result_turn_${engine}_$bit"]
      }
      set loads [get_pins [get_full_name $turn]/A]
      lappend chain $turn
      incr results
    }
    lassign [beside_pin $engine $pin] pickup_row pickup_x way
    lappend chain [place_repeater $result_cell $loads $pickup_x $pickup_row "result_pickup_${engine}_$bit" $way]
    incr results
    hold_chain $chain
    hold_pin_net $engine $pin
    incr bit
  }
}
puts "repeaters: $results on the result buses"

# Engine control nets up the spine
# cmb_valid, res_ready and rst_n of each engine, and its cmb_ready and res_valid, are single nets
# between the band and the engine's pins. Each gets a repeater beside the pin, one in every channel
# below the engine's row and one at the spine's foot, so that it runs up the spine on the same
# stages as the fan-out trunk.
set controls 0
set lane 0
for {set engine 0} {$engine < 8} {incr engine} {
  set row [expr {$engine % 4}]
  foreach pin {cmb_valid res_ready rst_n cmb_ready res_valid} {
    set x [expr {$spine_centre - 10.0 + 20.0 * ($lane % 16) / 16}]
    set offset [expr {24 + 2 * (($lane / 16) % 3)}]
    set levels [list band]
    for {set channel 0} {$channel < $row} {incr channel} { lappend levels $channel }
    set iterm [[$block findInst u_engine_$engine] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "repeaters: u_engine_$engine/$pin is open" }
    set chain {}
    if {[$iterm isInputSignal]} {
      set loads [get_pins u_engine_$engine/$pin]
      lassign [beside_pin $engine $pin] drop_row drop_x way
      set buffer [place_repeater $trunk_cell $loads $drop_x $drop_row "control_drop_${engine}_$pin" $way]
      set loads [get_pins [get_full_name $buffer]/A]
      lappend chain $buffer
      set order [lreverse $levels]
    } else {
      set loads [engine_loads $engine $pin]
      set order $levels
    }
    foreach level $order {
      if {$level eq "band"} {
        set at [expr {[row_of [lindex $rows 0]] - 40 + 2 * (($lane / 16) % 3)}]
      } else {
        set at [expr {[row_of [expr {[lindex $rows $level] + $engine_height}]] + $offset}]
      }
      set buffer [place_repeater $trunk_cell $loads $x $at "control_repeater_${engine}_${pin}_$level"]
      set loads [get_pins [get_full_name $buffer]/A]
      lappend chain $buffer
    }
    if {![$iterm isInputSignal]} {
      lassign [beside_pin $engine $pin] pickup_row pickup_x way
      lappend chain [place_repeater $trunk_cell $loads $pickup_x $pickup_row "control_pickup_${engine}_$pin" $way]
    }
    hold_chain $chain
    if {![$iterm isInputSignal]} { hold_pin_net $engine $pin }
    incr controls [llength $chain]
    incr lane
  }
}
puts "repeaters: $controls on the engines' control nets"

# Nets between the bands up the spine
# The register port's reg_clk side stands in the north band, the rest in the south band. A net between
# them gets a repeater at the spine's foot and in every channel, in front of its loads in the other
# band, so that the loads in its own band stay on a short net and the long one runs straight.
set north_group [$block findGroup north_band]
set die_height [expr {[[$block getDieArea] yMax]}]
set crossings 0
set lane 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ([string match *dbITerm* $driver] && [[[$driver getInst] getMaster] isBlock])} continue
  set from [side_of $driver $north_group $die_height]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { set far {}; break }
    if {[side_of $iterm $north_group $die_height] ne $from} {
      lappend far [sta::db_to_sta_pin $iterm]
    }
  }
  if {![llength $far] || [llength $far] > 4} continue
  set x [expr {$spine_centre - 10.0 + 20.0 * ($lane % 16) / 16}]
  set offset [expr {18 + 2 * (($lane / 16) % 3)}]
  set levels [list band 0 1 2]
  if {$from eq "north"} { set levels [lreverse $levels] }
  set loads $far
  set chain {}
  foreach level [lreverse $levels] {
    if {$level eq "band"} {
      set at [expr {[row_of [lindex $rows 0]] - 34 + 2 * (($lane / 16) % 3)}]
    } else {
      set at [expr {[row_of [expr {[lindex $rows $level] + $engine_height}]] + $offset}]
    }
    set buffer [place_repeater $trunk_cell $loads $x $at "crossing_repeater_${lane}_$level"]
    set loads [get_pins [get_full_name $buffer]/A]
    lappend chain $buffer
  }
  hold_chain $chain
  incr crossings
  incr lane
}
puts "repeaters: $crossings nets between the bands on repeaters up the spine"
