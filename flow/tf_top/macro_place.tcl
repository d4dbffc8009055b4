# Engine placement: two columns of four, the east column mirrored about the spine
# The wide outline has four columns of two rows; columns 1 and 3 are mirrored about their spine.
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set engine_master [[ord::get_db] findMaster tf_engine]
set plan [outline_plan [expr {double([$engine_master getWidth]) / $dbu}] \
  [expr {double([$engine_master getHeight]) / $dbu}]]
lassign [dict get $plan columns] west_x east_x
set rows [dict get $plan rows]

# Place u_engine_0..3 west from south to north, u_engine_4..7 east mirrored
set engines {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $engine_master} { lappend engines $inst }
}
if {[llength $engines] != 8} { error "expected 8 engines, found [llength $engines]" }
foreach inst $engines {
  if {![regexp {u_engine_([0-7])$} [$inst getName] -> index]} { error "unexpected engine [$inst getName]" }
  set row [expr {$index % 4}]
  set y [lindex $rows $row]
  if {[outline_wide]} {
    set place [outline_engine $plan $index]
    place_macro -macro_name [$inst getName] -location [list [dict get $place x] [dict get $place y]] \
      -orientation [dict get $place orient] -exact
  } elseif {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %s at %.3f %.3f %s" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

