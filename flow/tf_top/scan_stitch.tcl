# Top scan chains by location: 32 to 38 on clk, 39 on reg_clk
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set core_chains 7

# Collect the scan flops by clock
set register_flops {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $register_flops [$inst getName]]} {
    lappend port_flops $inst
  } else {
    lappend core_flops $inst
  }
}
puts "scan_stitch: [llength $core_flops] clk flops, [llength $port_flops] reg_clk flops"
if {[llength $core_flops] < $core_chains || [llength $port_flops] < 1} {
  error "scan_stitch: too few scan flops"
}

# Group flops into units: a synchronizer's second stage follows its first directly, so the first
# stage feeds nothing else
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
      if {![dict exists $second $partner]} { error "scan_stitch: no second stage for $name" }
      lappend unit [dict get $second $partner]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Count the flops of a list of units
proc unit_flops {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# Split units sorted along one axis into parts of nearly equal flop counts
proc split_units {units parts} {
  set total [unit_flops $units]
  set result {}
  set part {}
  set done 0
  set index 0
  foreach unit $units {
    lappend part $unit
    incr done [llength [lindex $unit 2]]
    if {$index < $parts - 1 && $done >= ($index + 1) * $total / double($parts)} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  while {[llength $result] < $parts} { lappend result {} }
  return $result
}

# Order one chain's units out from the edge along its lower half and back along its upper half,
# so that both ends of the chain lie at that edge
proc out_and_back {units side} {
  set sign [expr {$side eq "west" ? 1 : -1}]
  lassign [split_units [lsort -integer -index 1 $units] 2] lower upper
  set keyed_lower [lmap unit $lower { list [expr {$sign * [lindex $unit 0]}] [lindex $unit 2] }]
  set keyed_upper [lmap unit $upper { list [expr {-$sign * [lindex $unit 0]}] [lindex $unit 2] }]
  set ordered {}
  foreach entry [concat [lsort -integer -index 0 $keyed_lower] [lsort -integer -index 0 $keyed_upper]] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# Find the net that carries a scan input past its port buffer
proc scan_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find a flop's output net
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Drive a scan output in place of its tie cell, through the port buffer where there is one
proc drive_scan_output {bterm net} {
  set sink $bterm
  set tied [$bterm getNet]
  set driver ""
  while {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set tied [$sink getNet]
  }
  if {$tied ne "NULL" && ($driver eq "" || ![string match TIE* [[$driver getMaster] getName]])} {
    error "scan_stitch: [$bterm getName] is driven by logic, not by a tie cell"
  }
  $sink disconnect
  if {$sink eq $bterm} {
    if {[llength [$net getBTerms]]} { error "scan_stitch: [$net getName] already drives a port" }
    $bterm connect $net
  } else {
    $sink connect $net
  }
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
}

# Stitch one chain from its scan input port to its scan output port
proc stitch {chain flops report} {
  set block [ord::get_db_block]
  set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $report "$chain [$inst getName]"
    set previous [scan_output_net $inst]
  }
  drive_scan_output [$block findBTerm "scan_out\[$chain\]"] $previous
  set head [pin_distance [$block findBTerm "scan_in\[$chain\]"] [lindex $flops 0]]
  set tail [pin_distance [$block findBTerm "scan_out\[$chain\]"] [lindex $flops end]]
  puts [format "scan_stitch: chain %d holds %d flops, its ends %.1f and %.1f um from its pins" \
    $chain [llength $flops] $head $tail]
}

# Return the distance from a port's pin to a cell, along x and y, in um
proc pin_distance {bterm inst} {
  set block [ord::get_db_block]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) \
    / double([$block getDefUnits])}
}

# Split the clk flops between the west and east chains by x, each side by y into stripes
# A side's share of the flops follows its share of the chains, and the stripes run from south to north
# in the order of the side's pins.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set west_chains [top_chains west]
set east_chains [top_chains east]
set core_units [lsort -integer -index 0 [scan_units $core_flops]]
set west_share [expr {[llength $west_chains] / double([llength $west_chains] + [llength $east_chains])}]
set total [unit_flops $core_units]
set west_units {}
set east_units {}
set done 0
foreach unit $core_units {
  if {$done < $west_share * $total} {
    lappend west_units $unit
    incr done [llength [lindex $unit 2]]
  } else {
    lappend east_units $unit
  }
}
foreach {side chains units} [list west $west_chains $west_units east $east_chains $east_units] {
  set stripes [split_units [lsort -integer -index 1 $units] [llength $chains]]
  foreach chain $chains stripe $stripes {
    stitch $chain [out_and_back $stripe $side] $report
  }
}

# Stitch the reg_clk chain west from its pins beside the spine and back
stitch [expr {$first_chain + $core_chains}] [out_and_back [scan_units $port_flops] east] $report
close $report

# Report how far each engine chain's pins stand from the engine's own pins
for {set chain 0} {$chain < $first_chain} {incr chain} {
  set engine [$block findInst "u_engine_[expr {$chain / 4}]"]
  set far 0.0
  foreach way {in out} {
    set box [[lindex [[$block findBTerm "scan_$way\[$chain\]"] getBPins] 0] getBBox]
    set pin_box [[$engine findITerm "scan_$way\[[expr {$chain % 4}]\]"] getBBox]
    set far [expr {max($far, (abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) \
      / double([$block getDefUnits]))}]
  }
  puts [format "scan_stitch: chain %d passes through [$engine getName], its pins %.1f um from the engine's" $chain $far]
}

# Connect the supplies of new cells
global_connect
