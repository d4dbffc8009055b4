# Faulty wide top floorplans
# Usage: the layout tool runs it with FAULT_KIND (die or channel), FAULT_IN (the wide placed top) and
# FAULT_OUT (the faulty copy) set.

# Check the settings
foreach name {FAULT_KIND FAULT_IN FAULT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_floorplan_fault: FAIL, set $name"
    exit 1
  }
}
set kind $::env(FAULT_KIND)
if {$kind ni {die channel}} {
  puts "top_floorplan_fault: FAIL, unknown kind '$kind': give die or channel"
  exit 1
}

# Read the placed top
source [file join [file dirname [info script]] .. .. flow tf_top outline.tcl]
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Widen the die to 620 x 330 um, outside the slot
if {$kind eq "die"} {
  set die [$block getDieArea]
  set x1 [expr {[$die xMin] + 620 * $dbu}]
  set y1 [expr {[$die yMin] + 330 * $dbu}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $x1 $y1]
  set die [$block getDieArea]
  puts [format "top_floorplan_fault: die set to %.3f x %.3f um" \
    [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
}

# Move the first register of the south band into spine W, halfway up row 0
# Spine W lies between u_engine_0 (column 0) and u_engine_2 (column 1); the register is placed on a row
# boundary at the spine's centre line.
if {$kind eq "channel"} {
  set west [[$block findInst u_engine_0] getBBox]
  set east [[$block findInst u_engine_2] getBBox]
  if {[$east xMin] - [$west xMax] <= 0 || [$east xMin] - [$west xMax] > 20 * $dbu} {
    puts "top_floorplan_fault: FAIL, u_engine_0 and u_engine_2 do not stand across a spine"
    exit 1
  }
  set register ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[[$inst getBBox] yMax] > [$west yMin]} continue
    set register $inst
    break
  }
  if {$register eq ""} {
    puts "top_floorplan_fault: FAIL, no register in the south band"
    exit 1
  }
  set row_height [expr {round($::outline_row * $dbu)}]
  set x [expr {([$west xMax] + [$east xMin]) / 2 - [[$register getMaster] getWidth] / 2}]
  set y [expr {[$west yMin] + $row_height * (([$west yMax] - [$west yMin]) / 2 / $row_height)}]
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  puts [format "top_floorplan_fault: %s (%s) moved to (%.3f, %.3f), in spine W" [$register getName] \
    [[$register getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Write the faulty copy
file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
puts "top_floorplan_fault: wrote $::env(FAULT_OUT)"
