# Port pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]

# Read the pin order
set south {}
set middle {}
set north {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name section
    lappend $section $name
}
close $file
set count [expr {[llength $south] + [llength $middle] + [llength $north]}]
if {$count != [llength [$block getBTerms]]} {
    error "pins: the order lists $count pins, the design has [llength [$block getBTerms]]"
}

# Find the track grid
set track_grid [$block findTrackGrid $layer]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]
proc snap_to_track {y} {
    upvar 1 track_origin origin track_pitch pitch
    expr {$origin + round(($y - $origin) / double($pitch)) * $pitch}
}

# Spread the pins over the east edge
# The southern group fills the core's lower half, the northern group its upper half, and clk and
# rst_n sit at the middle, from south to north in the spine's order.
set x [expr {[$die xMax] / double($dbu)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [expr {2 * $track_pitch}]
set positions {}
set lower [expr {[$core yMin] + $gap}]
set upper [expr {$middle_y - 2 * $gap}]
set step [expr {($upper - $lower) / double([llength $south] - 1)}]
set index 0
foreach name $south {
    lappend positions $name [snap_to_track [expr {$lower + $index * $step}]]
    incr index
}
set index 0
foreach name $middle {
    lappend positions $name [snap_to_track [expr {$middle_y + ($index - ([llength $middle] - 1) / 2.0) * $gap}]]
    incr index
}
set lower [expr {$middle_y + 2 * $gap}]
set upper [expr {[$core yMax] - $gap}]
set step [expr {($upper - $lower) / double([llength $north] - 1)}]
set index 0
foreach name $north {
    lappend positions $name [snap_to_track [expr {$lower + $index * $step}]]
    incr index
}

# Place each pin
foreach {name y} $positions {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$y / double($dbu)}]] -force_to_die_boundary
}
puts "pins: placed [llength $south] south, [llength $middle] middle, [llength $north] north on the east edge"
