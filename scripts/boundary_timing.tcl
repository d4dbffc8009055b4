# Boundary timing of the top, with the engines as models or flat
# Usage: the layout tool runs it once for each view, check, corner and mode, with these variables set:
#   BOUNDARY_VIEW (model or flat), BOUNDARY_CHECK (setup or hold), BOUNDARY_MODE (func or shift),
#   BOUNDARY_SDC (the top's constraints), BOUNDARY_CONSTRAINTS (the constraints as the model view
#   read them, written there and read in their place by the flat view), BOUNDARY_LIBS (the corner's
#   cell libraries), BOUNDARY_TOP_NETLIST, BOUNDARY_TOP_SPEF, BOUNDARY_ENGINE (the engine's Liberty
#   model for the model view, its netlist and parasitics as two words for the flat view),
#   BOUNDARY_REPORT, and optionally BOUNDARY_DETAIL (engine pins whose worst path is written out in
#   full). It writes the worst slack through each engine pin of each placement and exits 1 when no
#   pin has a path.

foreach name {BOUNDARY_VIEW BOUNDARY_CHECK BOUNDARY_MODE BOUNDARY_SDC BOUNDARY_CONSTRAINTS BOUNDARY_LIBS
              BOUNDARY_TOP_NETLIST BOUNDARY_TOP_SPEF BOUNDARY_ENGINE BOUNDARY_REPORT} {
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
set constraints $::env(BOUNDARY_CONSTRAINTS)
set inputs [concat $::env(BOUNDARY_TOP_NETLIST) $::env(BOUNDARY_TOP_SPEF) $::env(BOUNDARY_ENGINE)]
lappend inputs [expr {$view eq "model" ? $::env(BOUNDARY_SDC) : $constraints}]
foreach path $inputs {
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
# The model view reads them as the top's sign-off does, with the engines as models, and writes them
# as read. The flat view reads that file, so both count the port budgets from the same register:
# read afresh, the mean arrival would take in the engines' registers and pick one inside an engine.
set ::env(SIGNOFF_MODE) $::env(BOUNDARY_MODE)
set ::clock_tree_built 1
if {$view eq "model"} {
  read_sdc $::env(BOUNDARY_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $constraints
  puts "boundary_timing: constraints as read written to $constraints"
} else {
  read_sdc $constraints
  puts "boundary_timing: constraints read from $constraints"
}

# Pick the SRAM
# The memory derivative's build sets TF_MEMORY, and its engines hold 256 x 256 SRAMs.
if {![info exists ::env(TF_MEMORY)]} {
  set sram_cell fakeram_256x128
} elseif {$::env(TF_MEMORY) eq "sram256"} {
  set sram_cell fakeram7_256x256
} else {
  puts "boundary_timing: FAIL, unknown memory $::env(TF_MEMORY)"
  exit 1
}

# Derate the SRAMs as the engine's constraints do
# Their only view is typical, so their delays take 10% each way in place of corner tables.
if {$view eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]
}

# Name what a path starts or ends at
proc end_kind {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return port
  }
  set cell [get_cells -quiet -of_objects [get_pins $name]]
  if {[get_property $cell ref_name] eq "tf_engine"} {
    return model
  }
  set master [get_lib_cells -quiet -of_objects $cell]
  if {![llength $master]} {
    return other
  }
  if {[get_property $master is_clock_gate]} {
    return "clock gate"
  }
  if {[get_property $master is_memory]} {
    return memory
  }
  if {[get_property $master is_sequential]} {
    return register
  }
  return other
}

# Write the worst path through each engine pin
# The start and end are named with what they are, so that the comparison can sort the pins by the
# flat view's paths.
set side [expr {$check eq "setup" ? "max" : "min"}]
set report [open $::env(BOUNDARY_REPORT) w]
puts $report "# Boundary timing, $view view, $check, mode $::env(BOUNDARY_MODE); slack in ps"
puts $report "instance\tpin\tdirection\tslack\tstart\tstart_kind\tend\tend_kind"
set timed 0
set untimed 0
foreach engine $engines {
  foreach pin [lsort [lmap pin [get_pins $engine/*] {get_full_name $pin}]] {
    set name [string range $pin [string length $engine/] end]
    if {$name eq "clk"} continue
    set direction [get_property [get_pins $pin] direction]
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
      puts $report [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%s\t%s" $engine $name $direction $slack \
        $start [end_kind $start] $end [end_kind $end]]
      incr timed
    } else {
      puts $report [format "%s\t%s\t%s\tnone\t-\t-\t-\t-" $engine $name $direction]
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
