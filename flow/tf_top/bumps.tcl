# Bump pattern of the package

# Each rail's pads on a 50 um grid, the rails offset by half a step in both axes
set ::bump_pitch 50.0
set ::bump_pad 16.0

# Two M9 straps of the rail under every pad, this far either side of its centre
set ::bump_strap_offset 4.0
set ::bump_strap_width 1.6

# Pads as {net x y} centres, the pattern centred on the die
proc bump_pads {die_width die_height} {
  global bump_pitch bump_pad
  set step [expr {$bump_pitch / 2}]
  set columns [expr {int(floor(($die_width - $bump_pad) / $step)) + 1}]
  set lines [expr {int(floor(($die_height - $bump_pad) / $step)) + 1}]
  set x0 [expr {round(10 * ($die_width - ($columns - 1) * $step) / 2) / 10.0}]
  set y0 [expr {round(10 * ($die_height - ($lines - 1) * $step) / 2) / 10.0}]
  set pads {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line [expr {$column % 2}]} {$line < $lines} {incr line 2} {
      set net [expr {$column % 2 ? "VSS" : "VDD"}]
      lappend pads [list $net [expr {$x0 + $column * $step}] [expr {$y0 + $line * $step}]]
    }
  }
  return $pads
}

# Centre x of the first pad column of each rail
proc bump_first_column {die_width net} {
  global bump_pitch bump_pad
  set step [expr {$bump_pitch / 2}]
  set columns [expr {int(floor(($die_width - $bump_pad) / $step)) + 1}]
  set x0 [expr {round(10 * ($die_width - ($columns - 1) * $step) / 2) / 10.0}]
  expr {$net eq "VDD" ? $x0 : $x0 + $step}
}
