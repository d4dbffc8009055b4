# Flat timing across the top and its eight engines
# Usage: the layout tool runs it once for each mode and corner, with these variables set:
#   FLAT_MODE (func or shift), FLAT_CORNER (a name for the report), FLAT_SDC (the top's constraints),
#   FLAT_LIBS (every Liberty file of the corner), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
#   FLAT_ENGINE_NETLIST, FLAT_ENGINE_SPEF, FLAT_REPORT (file for the table).
# It exits 1 when a path class has no path or fails setup or hold.

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
}
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF} {
  if {![file exists $::env($name)]} {
    puts "flat_timing: FAIL, $::env($name) is missing"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat_timing: mode $mode, corner $corner"

# Read both levels and link them
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tf_top

# Read the parasitics, the top's once and the engine's for each placement
read_spef $::env(FLAT_TOP_SPEF)
set engines [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]]
if {[llength $engines] != 8} {
  puts "flat_timing: FAIL, [llength $engines] engines"
  exit 1
}
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# Read the top's constraints against the built trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the SRAMs further
# Their only view is typical, so their delays take 10% each way in place of corner tables.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Sort start and end points into the engines and the top
set engine_starts {}
set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {[string match u_engine_* [get_full_name $pin]]} { lappend engine_starts $pin } else { lappend top_starts $pin }
}
set engine_ends {}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[string match u_engine_* [get_full_name $pin]]} { lappend engine_ends $pin } else { lappend top_ends $pin }
}
puts "flat_timing: [llength $engine_starts] engine and [llength $top_starts] top start points"

# Return the worst slack of a class, its start and end, in ps
proc worst {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

# Tabulate setup and hold by class
set classes [list \
  "inside the engines" $engine_starts $engine_ends \
  "engine to top" $engine_starts $top_ends \
  "top to engine" $top_starts $engine_ends \
  "inside the top" $top_starts $top_ends]
set report [open $::env(FLAT_REPORT) w]
set failures 0
puts $report "# Flat timing, mode $mode, corner $corner; slack in ps"
puts $report [format "%-20s %-6s %10s  %s" class check slack path]
foreach {class from to} $classes {
  foreach {check side} {setup max hold min} {
    set result [worst $side $from $to]
    if {![llength $result]} {
      set line [format "%-20s %-6s %10s  %s" $class $check none "no path"]
      incr failures
    } else {
      lassign $result slack start end
      set line [format "%-20s %-6s %10.1f  %s -> %s" $class $check $slack $start $end]
      if {$slack < 0} { incr failures }
    }
    puts $line
    puts $report $line
  }
}
close $report

if {$failures} {
  puts "flat_timing: FAIL, $failures classes fail or have no path ($mode, $corner)"
  exit 1
}
puts "flat_timing: PASS ($mode, $corner)"
