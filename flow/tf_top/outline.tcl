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

# Outline option
# Unset, the outline is release 1.1's: two columns of four engines about one spine. TF_OUTLINE=wide,
# which only the wide outline's build sets, gives four columns of two rows about two spines.
proc outline_wide {} {
  if {![info exists ::env(TF_OUTLINE)] || $::env(TF_OUTLINE) eq ""} { return 0 }
  if {$::env(TF_OUTLINE) eq "wide"} { return 1 }
  error "outline: unknown TF_OUTLINE '$::env(TF_OUTLINE)': leave it unset, or give wide"
}

# The wide outline's bands and middle channel in um
# The south band is the most that the slot's 330 um leaves with the north band: 16 steps of 2.16 um.
# Spine W's columns stand 0.2 um further east, which narrows the middle channel to 9.8 um: at 5.022 um
# the east edge of column 0 fell 0.048 um short of a 0.57 um gcell boundary of the global route, so
# the gcell that takes the access wires of the engine's five pins at the middle of its edge kept only
# three tracks, and those edges overflowed in every layout.
set ::outline_wide_south_band 34.56
set ::outline_wide_middle 9.8
set ::outline_wide_spine_w_shift 0.2

# Die, engine origins, bands and channels as a dict
proc outline_plan {width height} {
  if {[outline_wide]} { return [outline_wide_plan $width $height] }
  outline_base_plan $width $height
}

# Wide outline: columns 0 and 2 as drawn (ports east), 1 and 3 mirrored (ports west), spine W between
# columns 0 and 1, spine E between 2 and 3, a plain middle channel between 1 and 2, two rows
# The south pins keep release 1.1's order and pitch, centred on the die's centre: pin_shift is the
# distance from release 1.1's die centre to this one's, on whole M5 tracks (0.048 um), and base_die
# is release 1.1's die width, over which the pins are spread as there.
proc outline_wide_plan {width height} {
  global outline_spine outline_channel outline_north_band outline_margin
  global outline_site outline_row outline_step outline_wide_south_band outline_wide_middle
  global outline_wide_spine_w_shift
  set base [outline_base_plan $width $height]
  set x0 [expr {[outline_up $outline_margin $outline_site] + $outline_wide_spine_w_shift}]
  set x1 [expr {$x0 + $width + $outline_spine}]
  set x2 [expr {$x1 + $width + $outline_wide_middle}]
  set x3 [expr {$x2 + $width + $outline_spine}]
  set die_width [outline_up [expr {$x3 + $width + $outline_margin}] $outline_site]
  set bottom [outline_up $outline_wide_south_band $outline_step]
  set pitch [outline_down [expr {$height + $outline_channel}] $outline_step]
  set rows [list $bottom [expr {$bottom + $pitch}]]
  set top [expr {[lindex $rows end] + $height}]
  set die_height [outline_up [expr {$top + $outline_north_band}] $outline_row]
  set base_width [lindex [dict get $base die] 2]
  set shift [expr {0.048 * round(($die_width - $base_width) / 2 / 0.048)}]
  dict create \
    die [list 0 0 [outline_um $die_width] [outline_um $die_height]] \
    engine [list $width $height] \
    columns [lmap x [list $x0 $x1 $x2 $x3] {outline_um $x}] \
    rows [lmap y $rows {outline_um $y}] \
    spine [expr {$x1 - $x0 - $width}] \
    spines [list [outline_um [expr {$x0 + $width + $outline_spine / 2}]] [outline_um [expr {$x2 + $width + $outline_spine / 2}]]] \
    middle [list [outline_um [expr {$x1 + $width}]] [outline_um $x2]] \
    channel [expr {$pitch - $height}] \
    south_band [list 0 0 [outline_um $die_width] [outline_um $bottom]] \
    north_band [list 0 [outline_um $top] [outline_um $die_width] [outline_um $die_height]] \
    pin_shift [outline_um $shift] \
    base_die $base_width \
    base_m7_offset [lindex [outline_m7_straps $base] 0]
}

# An engine's place: column, row, spine, origin and orientation
# Release 1.1: u_engine_0..3 west from south to north, u_engine_4..7 east mirrored, one spine. Wide:
# u_engine_0..3 on spine W, 4..7 on spine E; on each spine the first two in the column west of it
# (rows 0 and 1), the next two in the column east of it, mirrored.
proc outline_engine {plan engine} {
  set columns [dict get $plan columns]
  set rows [dict get $plan rows]
  if {[llength $columns] == 2} {
    set column [expr {$engine / 4}]
    set row [expr {$engine % 4}]
    set spine 0
  } else {
    set spine [expr {$engine / 4}]
    set column [expr {2 * $spine + ($engine % 4) / 2}]
    set row [expr {$engine % 2}]
  }
  dict create column $column row $row spine $spine x [lindex $columns $column] y [lindex $rows $row] \
    orient [expr {$column % 2 ? "MY" : "R0"}] ports [expr {$column % 2 ? "west" : "east"}]
}

# Release 1.1's die, engine origins, bands and channels
proc outline_base_plan {width height} {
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
# Row 3 is next to the spine and row 0 farthest out, so the longest rise gets the shortest run. In the
# wide outline each column holds two strips of half its width: row 1's, whose results come down the
# spine to the row channel, next to the spine, and row 0's, whose results rise to it, farther out.
proc result_strip {plan engine} {
  if {[dict exists $plan spines]} {
    lassign [dict get $plan engine] width
    set place [outline_engine $plan $engine]
    set x [dict get $place x]
    set half [expr {$width / 2}]
    set near [expr {[dict get $place row] == 1}]
    if {[dict get $place ports] eq "east"} {
      set x0 [expr {$near ? $x + $half : $x}]
    } else {
      set x0 [expr {$near ? $x : $x + $half}]
    }
    return [list $x0 [expr {$x0 + $half}]]
  }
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
# In the wide outline the pairs keep release 1.1's phase against the south pins, shifted with them, so
# that every south pin stands as clear of the edge's via stacks as there.
proc outline_m7_straps {plan} {
  if {[dict exists $plan spines]} {
    set offset [expr {fmod([dict get $plan base_m7_offset] + [dict get $plan pin_shift], 5.4)}]
    return [list $offset 0.288 2.7]
  }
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
