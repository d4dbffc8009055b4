# Boundary timing of the top, with the engines as models or flat
# Usage: the layout tool runs it once for each view and corner, with these variables set:
#   BOUNDARY_VIEW (model or flat), BOUNDARY_CHECK (setup or hold), BOUNDARY_MODE (func or shift),
#   BOUNDARY_SDC (the top's constraints), BOUNDARY_LIBS (the corner's cell libraries),
#   BOUNDARY_TOP_NETLIST, BOUNDARY_TOP_SPEF, BOUNDARY_ENGINE (the engine's Liberty model for the
#   model view, its netlist and parasitics as two words for the flat view), BOUNDARY_REPORT, and
#   optionally BOUNDARY_DETAIL (engine pins whose worst path is written out in full).
# It writes the worst slack through each engine pin of each placement and exits 1 when no pin has
# a path.

foreach name {BOUNDARY_VIEW BOUNDARY_CHECK BOUNDARY_MODE BOUNDARY_SDC BOUNDARY_LIBS BOUNDARY_TOP_NETLIST
              BOUNDARY_TOP_SPEF BOUNDARY_ENGINE BOUNDARY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary_timing: FAIL, $name is not set"
    exit 1
  }
}
set view $::env(BOUNDARY_VIEW)
set check $::env(BOUNDARY_CHECK)
if {$view ni {model flat} || $check ni {setup hold}} {
  puts "boundary_timing: FAIL, view $view or check $check unknown"
  exit 1
}
foreach path [concat $::env(BOUNDARY_SDC) $::env(BOUNDARY_TOP_NETLIST) $::env(BOUNDARY_TOP_SPEF) $::env(BOUNDARY_ENGINE)] {
  if {![file exists $path]} {
    puts "boundary_timing: FAIL, $path is missing"
    exit 1
  }
}
puts "boundary_timing: $view view, $check, mode $::env(BOUNDARY_MODE)"

# Read the libraries and the engines as models or as netlists
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(BOUNDARY_ENGINE)
} else {
  lassign $::env(BOUNDARY_ENGINE) engine_netlist engine_spef
  read_verilog $engine_netlist
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design tf_top

# Read the parasitics, each placement's own in the flat view
read_spef $::env(BOUNDARY_TOP_SPEF)
set engines [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]]
if {[llength $engines] != 8} {
  puts "boundary_timing: FAIL, [llength $engines] engines"
  exit 1
}
if {$view eq "flat"} {
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
}

# Read the top's constraints against the built trees
set ::env(SIGNOFF_MODE) $::env(BOUNDARY_MODE)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs as the engine's constraints do
# Their only view is typical, so their delays take 10% each way in place of corner tables.
if {$view eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# Write the worst path through each engine pin
set side [expr {$check eq "setup" ? "max" : "min"}]
set report [open $::env(BOUNDARY_REPORT) w]
puts $report "# Boundary timing, $view view, $check, mode $::env(BOUNDARY_MODE); slack in ps"
puts $report "class\tinstance\tpin\tslack\tstart\tend"
set timed 0
set untimed 0
foreach engine $engines {
  foreach pin [lsort [lmap pin [get_pins $engine/*] {get_full_name $pin}]] {
    set name [string range $pin [string length $engine/] end]
    if {$name eq "clk"} continue
    set direction [get_property [get_pins $pin] direction]
    set class [expr {$direction eq "input" ? "top to engine" : "engine to top"}]
    set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack eq "inf"} continue
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {[llength $worst]} {
      lassign $worst slack start end
      puts $report [format "%s\t%s\t%s\t%.2f\t%s\t%s" $class $engine $name $slack $start $end]
      incr timed
    } else {
      puts $report [format "%s\t%s\t%s\tnone\t-\t-" $class $engine $name]
      incr untimed
    }
  }
}
close $report

# Write the paths asked for in full
if {[info exists ::env(BOUNDARY_DETAIL)] && $::env(BOUNDARY_DETAIL) ne ""} {
  set detail [file rootname $::env(BOUNDARY_REPORT)].paths.txt
  set file [open $detail w]
  close $file
  foreach pin $::env(BOUNDARY_DETAIL) {
    report_checks -path_delay $side -through [get_pins $pin] -format full_clock_expanded -fields {slew cap} \
      -digits 1 >> $detail
  }
  puts "boundary_timing: full paths written to $detail"
}
puts "boundary_timing: $timed engine pins timed, $untimed without a path, written to $::env(BOUNDARY_REPORT)"
if {$timed == 0} {
  puts "boundary_timing: FAIL, no engine pin has a path"
  exit 1
}
