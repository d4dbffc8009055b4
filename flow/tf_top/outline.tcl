# Top outline from the engine's size

# Plain channels, bands and margins in um
set ::outline_spine 10.0
set ::outline_channel 10.0
set ::outline_south_band 25.0
set ::outline_north_band 10.0
set ::outline_margin 5.0

# Site, row and M4 pitch: engines sit on 2.16 um steps so that their rows and pins meet the top's
set ::outline_site 0.054
set ::outline_row 0.27
set ::outline_step 2.16

proc outline_up {value grid} { expr {$grid * ceil($value / $grid - 1e-9)} }
proc outline_down {value grid} { expr {$grid * floor($value / $grid + 1e-9)} }
proc outline_um {value} { format %.3f $value }

# Read the engine's SIZE from its LEF
proc outline_engine_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO tf_engine\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE of tf_engine in $lef"
  }
  list $width $height
}

# Die, engine origins, bands and channels as a dict
proc outline_plan {width height} {
  global outline_spine outline_channel outline_south_band outline_north_band outline_margin
  global outline_site outline_row outline_step
  set west [outline_up $outline_margin $outline_site]
  set east [expr {$west + $width + $outline_spine}]
  set die_width [outline_up [expr {$east + $width + $outline_margin}] $outline_site]
  set bottom [outline_up $outline_south_band $outline_step]
  set pitch [outline_down [expr {$height + $outline_channel}] $outline_step]
  set rows {}
  for {set row 0} {$row < 4} {incr row} {
    lappend rows [expr {$bottom + $row * $pitch}]
  }
  set top [expr {[lindex $rows end] + $height}]
  set die_height [outline_up [expr {$top + $outline_north_band}] $outline_row]
  dict create \
    die [list 0 0 [outline_um $die_width] [outline_um $die_height]] \
    engine [list $width $height] \
    columns [list [outline_um $west] [outline_um $east]] \
    rows [lmap y $rows {outline_um $y}] \
    spine [expr {$east - $west - $width}] \
    channel [expr {$pitch - $height}] \
    south_band [list 0 0 [outline_um $die_width] [outline_um $bottom]] \
    north_band [list 0 [outline_um $top] [outline_um $die_width] [outline_um $die_height]]
}

# Strip of an engine's result register along the top of the south band, under its column
# Row 3 is next to the spine and row 0 farthest out, so the longest rise gets the shortest run.
proc result_strip {plan engine} {
  lassign [dict get $plan engine] width
  lassign [dict get $plan columns] west_x east_x
  set strip [expr {$width / 4}]
  set out [expr {3 - $engine % 4}]
  if {$engine < 4} {
    set x1 [expr {$west_x + $width - $out * $strip}]
    return [list [expr {$x1 - $strip}] $x1]
  }
  set x0 [expr {$east_x + $out * $strip}]
  list $x0 [expr {$x0 + $strip}]
}

# M7 supply straps: pairs every 5.4 um, one pair centred in the spine; return the offset of the
# first VDD strap's west edge, the strap width and the distance from VDD to VSS
proc outline_m7_straps {plan} {
  lassign [dict get $plan columns] west_x
  lassign [dict get $plan engine] width
  set spine_centre [expr {$west_x + $width + [dict get $plan spine] / 2}]
  set strap 0.288
  list [expr {fmod($spine_centre - 1.35 - $strap / 2, 5.4)}] $strap 2.7
}

# Top clk chains whose pins stand on the west or east edge, from south to north
proc top_chains {side} {
  if {$side eq "west"} { return {32 33 34 35} }
  return {36 37 38}
}

# Print the die for make: tclsh outline.tcl ENGINE.lef
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  puts [dict get [outline_plan {*}[outline_engine_size [lindex $argv 0]]] die]
}
