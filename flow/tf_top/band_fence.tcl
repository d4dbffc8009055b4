# Move registers and logic that global placement left between the engines into the south band
# The soft blockages steer global placement, but a cell that pulls towards the north band can still
# end in a channel or the spine; set just below the band's top, it is legalized inside the band.
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set engine_master [[ord::get_db] findMaster tf_engine]
set plan [outline_plan [expr {double([$engine_master getWidth]) / $dbu}] \
  [expr {double([$engine_master getHeight]) / $dbu}]]
lassign [dict get $plan engine] engine_width engine_height
set rows [dict get $plan rows]
set bottom [expr {round([lindex $rows 0] * $dbu)}]
set top [expr {round(([lindex $rows end] + $engine_height) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(BUF|INV|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
  $inst setLocation [$box xMin] [expr {$bottom - 20 * $row_height}]
  incr moved
}
puts "band_fence: $moved registers and logic cells moved from between the engines into the south band"
