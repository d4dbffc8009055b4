# Scan chain order by clock arrival

# Tell a buffer from other cells
proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# Pass an inverter that repair put on a chain
# Repair may rebuffer a scan path with inverters. A trace passes them and notes each one, so that an
# inverter left idle by the new order is removed with the idle buffers; spare inverters stay.
set ::scan_path_inverters {}
proc scan_passes {inst} {
  if {[scan_is_buffer $inst]} { return 1 }
  if {![string match INV* [[$inst getMaster] getName]]} { return 0 }
  dict set ::scan_path_inverters [$inst getName] 1
  return 1
}

# Find the scan input that a net drives, through the buffers that placement repair put on it
proc scan_next_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $iterm
      } elseif {[scan_passes $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} { error "scan_order: [$net getName] drives [llength $found] scan inputs" }
  return [lindex $found 0]
}

# Find the buffer input or port that a net reaches the scan output by
# The chain's last flop drives logic too, and placement repair may put one buffer in front of the
# port and of other loads alike. Restitching moves the pin that this returns onto the new last flop,
# so a buffer input is returned only where that buffer drives the port alone; otherwise the port
# itself moves, and the other loads stay on the flop that they read. A port moved so must not lose
# an inversion of the path that it leaves.
proc scan_tail {net out_port} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[lsearch -exact [$net getBTerms] $out_port] >= 0} { return $out_port }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![scan_passes $inst]} continue
      set output [[$inst findITerm Y] getNet]
      set parity [expr {$inverted ^ ![scan_is_buffer $inst]}]
      if {[lsearch -exact [$output getBTerms] $out_port] >= 0} {
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          if {$parity} {
            error "scan_order: [$output getName] drives [$out_port getName] inverted and other loads too"
          }
          return $out_port
        }
        return $iterm
      }
      lappend nets [list $output $parity]
    }
  }
  return ""
}

# Remove buffers that drive nothing once the chains are stitched again
proc scan_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_is_buffer $inst] && ![dict exists $::scan_path_inverters [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      set loads 0
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

# Trace one chain from its scan input port to its scan output port
# Returns the net ahead of the first flop, the flops in order and the pin that the last flop drives
# toward the scan output.
proc scan_chain_trace {chain} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set head [$in_port getNet]
  set si [scan_next_input $head]
  if {$si eq ""} { error "scan_order: scan_in\[$chain\] reaches no scan flop" }
  set head [$si getNet]
  set flops {}
  while {$si ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    set si [scan_next_input $net]
  }
  set tail [scan_tail $net $out_port]
  if {$tail eq ""} { error "scan_order: chain $chain ends at [$net getName], which does not reach scan_out\[$chain\]" }
  return [list $head $flops $tail]
}

# Group flops into units
# A synchronizer's second stage follows its first directly, so that the first stage feeds nothing else.
proc scan_units {flops} {
  set second {}
  foreach inst $flops {
    if {[string match *sync_stage2* [$inst getName]]} { dict set second [$inst getName] $inst }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $second $name]} continue
    set unit [list $inst]
    if {[string match *sync_stage1* $name]} {
      set partner [string map {sync_stage1 sync_stage2} $name]
      if {![dict exists $second $partner]} { error "scan_order: no second stage for $name" }
      lappend unit [dict get $second $partner]
    }
    lappend units $unit
  }
  return $units
}

# Return a pin's or a port's place in database units
proc scan_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

# Summarize the clock tree below a net
# Gives each net its latest arrival, the centre of the scan units below it and their number, and lists
# the net's own units and branches.
proc scan_tree_summary {net} {
  set sinks {}
  set branches {}
  set latest {}
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![dict exists $::scan_unit_of $name]} continue
      set arrival [dict get $::scan_arrival $name]
      lassign [$inst getLocation] x y
      lappend sinks [list [dict get $::scan_unit_of $name] $arrival $x $y]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      lassign [scan_tree_summary $output] below_latest below_count below_x below_y
      if {$below_count == 0} continue
      lappend branches $output
      if {$latest eq "" || $below_latest > $latest} { set latest $below_latest }
      incr count $below_count
      set sum_x [expr {$sum_x + $below_x * $below_count}]
      set sum_y [expr {$sum_y + $below_y * $below_count}]
    }
  }
  if {$count == 0} { return {{} 0 0 0} }
  set summary [list $latest $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set ::scan_tree $net [list $summary $sinks $branches]
  return $summary
}

# Walk the clock tree below a net from the current place
# The net's own flops form one group and each branch another. The groups go from the latest arrival
# down: the next is the nearest whose latest arrival lies within the tolerance of the latest still open,
# so that a flop captures its scan input at most that much after the flop that launches it, beyond the
# spread inside a group. Inside the net's own group the nearest flop comes next.
proc scan_tree_walk {net tolerance} {
  lassign [dict get $::scan_tree $net] summary sinks branches
  set groups {}
  if {[llength $sinks]} {
    set latest [lindex [lsort -real -decreasing -index 1 $sinks] 0 1]
    lappend groups [list $latest sinks {}]
  }
  foreach branch $branches {
    lassign [lindex [dict get $::scan_tree $branch] 0] latest count x y
    lappend groups [list $latest branch $branch $x $y]
  }
  set groups [lsort -real -decreasing -index 0 $groups]
  while {[llength $groups]} {
    set floor [expr {[lindex $groups 0 0] - $tolerance}]
    set best 0
    set best_distance -1
    set position 0
    foreach group $groups {
      lassign $group latest kind branch x y
      if {$latest < $floor} break
      if {$kind eq "sinks"} {
        set distance 0
        foreach sink $sinks {
          set reach [expr {abs([lindex $sink 2] - $::scan_cursor_x) + abs([lindex $sink 3] - $::scan_cursor_y)}]
          if {$distance == 0 || $reach < $distance} { set distance $reach }
        }
      } else {
        set distance [expr {abs($x - $::scan_cursor_x) + abs($y - $::scan_cursor_y)}]
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $groups $best] latest kind branch
    set groups [lreplace $groups $best $best]
    if {$kind eq "branch"} {
      scan_tree_walk $branch $tolerance
      continue
    }
    while {[llength $sinks]} {
      set best 0
      set best_distance -1
      set position 0
      foreach sink $sinks {
        set distance [expr {abs([lindex $sink 2] - $::scan_cursor_x) + abs([lindex $sink 3] - $::scan_cursor_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $sinks $best] index arrival ::scan_cursor_x ::scan_cursor_y
      lappend ::scan_walk $index
      set sinks [lreplace $sinks $best $best]
    }
  }
}

# Order the units of a group of chains and stitch them again
# A unit is a list of flops that stay together in their order (a synchronizer's two stages). The order
# follows the clock tree from the root, so that neighbours in a chain share most of their clock path
# and the timer's reconvergence credit covers it. The ordered units are cut into chains of nearly equal
# length, and each part goes to the chain whose ports lie nearest its ends.
proc scan_order_chains {chains units root tolerance report} {
  set block [ord::get_db_block]

  # Trace the chains as stitched
  set traced {}
  set total 0
  foreach chain $chains {
    lassign [scan_chain_trace $chain] head flops tail
    dict set traced $chain [list $head $tail]
    incr total [llength $flops]
  }
  set unit_flops 0
  foreach unit $units { incr unit_flops [llength $unit] }
  if {$unit_flops != $total} {
    error "scan_order: chains $chains hold $total flops, the units $unit_flops"
  }

  # Read each unit's clock arrival
  # The early arrival at the fast corner is taken, where hold is tightest.
  set ::scan_unit_of {}
  set ::scan_arrival {}
  set index 0
  foreach unit $units {
    set name [[lindex $unit 0] getName]
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_min_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "scan_order: no clock arrival at $name/CLK"
    }
    dict set ::scan_unit_of $name $index
    dict set ::scan_arrival $name $arrival
    incr index
  }

  # Walk the tree from its root, starting at the first chain's input port
  set root_net [[$block findBTerm $root] getNet]
  set ::scan_tree {}
  scan_tree_summary $root_net
  lassign [scan_place [$block findBTerm "scan_in\[[lindex $chains 0]\]"]] ::scan_cursor_x ::scan_cursor_y
  set ::scan_walk {}
  scan_tree_walk $root_net $tolerance
  set order $::scan_walk
  if {[llength $order] != [llength $units]} {
    error "scan_order: the $root tree reaches [llength $order] of [llength $units] scan units"
  }

  # Cut the order into chains of nearly equal length
  set parts {}
  set part {}
  set done 0
  set count [llength $chains]
  foreach index $order {
    set unit [lindex $units $index]
    lappend part {*}$unit
    incr done [llength $unit]
    if {[llength $parts] < $count - 1 && $done >= ([llength $parts] + 1) * $total / double($count)} {
      lappend parts $part
      set part {}
    }
  }
  lappend parts $part

  # Give each part to the free chain whose ports lie nearest its ends
  set free $chains
  foreach part $parts {
    lassign [scan_place [[lindex $part 0] findITerm SI]] hx hy
    lassign [scan_place [[lindex $part end] findITerm QN]] tx ty
    set best ""
    foreach chain $free {
      lassign [scan_place [$block findBTerm "scan_in\[$chain\]"]] ix iy
      lassign [scan_place [$block findBTerm "scan_out\[$chain\]"]] ox oy
      set distance [expr {abs($ix - $hx) + abs($iy - $hy) + abs($ox - $tx) + abs($oy - $ty)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]

    # Stitch the part
    lassign [dict get $traced $best] previous tail
    foreach inst $part {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      puts $report "$best [$inst getName]"
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    set skew [expr {[get_property [sta::find_pin "[[lindex $part 0] getName]/CLK"] arrival_min_rise] - \
      [get_property [sta::find_pin "[[lindex $part end] getName]/CLK"] arrival_min_rise]}]
    puts [format "scan_order: chain %d holds %d flops, its clock falls %.1f ps from head to tail" \
      $best [llength $part] $skew]
  }
  puts "scan_order: [scan_remove_idle_buffers] buffers left idle removed"
}
