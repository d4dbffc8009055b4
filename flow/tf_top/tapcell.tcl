# Taps and end caps

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count rows without a tap
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}
set tapless 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} { incr tapless }
}
puts "tapcell: [llength [$block getRows]] rows, $tapless without a tap"
