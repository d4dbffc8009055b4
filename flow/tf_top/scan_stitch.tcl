# Top scan chains by location: 32 to 38 on clk, 39 on reg_clk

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

# Order flops in bands of 16 rows, walked east to west and back
# A synchronizer's second stage follows its first directly, so the first stage feeds nothing else.
proc serpentine {flops} {
  set block [ord::get_db_block]
  set band_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set second {}
  foreach inst $flops {
    if {[string match *sync_stage2* [$inst getName]]} { dict set second [$inst getName] $inst }
  }
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $second $name]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    set partner [string map {sync_stage1 sync_stage2} $name]
    if {[string match *sync_stage1* $name]} {
      if {![dict exists $second $partner]} { error "scan_stitch: no second stage for $name" }
      lappend unit [dict get $second $partner]
    }
    lappend keyed [list $band $key $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed { lappend ordered {*}[lindex $entry 2] }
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
  puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

# Split the clk flops into equal chains, keeping synchronizer pairs whole
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set ordered [serpentine $core_flops]
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  if {$end < $total && [string match *sync_stage2* [[lindex $ordered $end] getName]]} { incr end }
  stitch [expr {$first_chain + $chain}] [lrange $ordered $start [expr {$end - 1}]] $report
  set start $end
}
stitch [expr {$first_chain + $core_chains}] [serpentine $port_flops] $report
close $report

# Connect the supplies of new cells
global_connect
