# Top floorplan check on a layout database
# Usage: the layout tool runs it with TOP_DB set to a placed tf_top database; it exits 1 on a failure.

if {![info exists ::env(TOP_DB)] || ![file exists $::env(TOP_DB)]} {
  puts "check_floorplan: FAIL, no database: set TOP_DB"
  exit 1
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name ok text} {
  global failures
  puts [format "check_floorplan: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} { incr failures }
}

if {[catch {source [file join [file dirname [info script]] check_floorplan_tf_top.tcl]} message]} {
  puts "check_floorplan: FAIL, $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed for tf_top"
  exit 1
}
puts "check_floorplan: PASS, tf_top"
