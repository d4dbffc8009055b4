# Flat timing across the top and its eight engines
# Usage: the layout tool runs it once for each mode and corner, with these variables set:
#   FLAT_MODE (func or shift), FLAT_CORNER (a name for the report), FLAT_SDC (the top's constraints),
#   FLAT_LIBS (every Liberty file of the corner), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
#   FLAT_ENGINE_NETLIST, FLAT_ENGINE_SPEF, FLAT_REPORT (file for the table), and optionally
#   FLAT_RESET_SDC (constraints whose reset-to-output bounds are timed, FLAT_SDC by default).
# It exits 1 when a path class has no path or fails setup or hold, or when a reset pin's path through
# a synchronizer's clear to an output misses its bound or has none, or a bound has no such path. In
# shift mode the paths from scan_en are a class of their own.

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

# Pick the SRAM
# The memory derivative's build sets TF_MEMORY, and its engines hold 256 x 256 SRAMs.
if {![info exists ::env(TF_MEMORY)]} {
  set sram_cell fakeram_256x128
} elseif {$::env(TF_MEMORY) eq "sram256"} {
  set sram_cell fakeram7_256x256
} else {
  puts "flat_timing: FAIL, unknown memory $::env(TF_MEMORY)"
  exit 1
}

# Derate the SRAMs further
# Their only view is typical, so their delays take 10% each way in place of corner tables.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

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

# Add the clock gates' enables and the SRAMs' inputs, which end paths as registers do
set gated_ends 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {ENA SE}} continue
    if {[string match u_engine_* [get_full_name $pin]]} { lappend engine_ends $pin } else { lappend top_ends $pin }
    incr gated_ends
  }
}
set macro_ends 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $sram_cell"] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[string match u_engine_* [get_full_name $pin]]} { lappend engine_ends $pin } else { lappend top_ends $pin }
    incr macro_ends
  }
}
if {!$gated_ends || !$macro_ends} {
  puts "flat_timing: FAIL, found $gated_ends clock-gate enables and $macro_ends SRAM inputs"
  exit 1
}
puts "flat_timing: $gated_ends clock-gate enables and $macro_ends SRAM inputs end paths too"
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

# Time scan_en on its own in shift mode
# Shift mode leaves scan_en free, so its paths to the scan enables and the clock gates' test enables
# of both levels give the switch between shift and capture a figure of its own.
if {$mode eq "shift"} {
  lappend classes "from scan_en" [get_ports scan_en] [concat $engine_ends $top_ends]
}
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

# Read the reset-to-output bounds as synthesis and layout read them
# The constraints run again in an interpreter of their own, without SIGNOFF_MODE, where each constraint
# command only records its words. A command or option that is not read here stops the check.
set reset_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_RESET_SDC)] && $::env(FLAT_RESET_SDC) ne ""} {
  set reset_sdc $::env(FLAT_RESET_SDC)
}
set reset_failures 0
puts $report ""
puts $report "# Reset pins through the synchronizers' clears to the outputs, bounds from $reset_sdc; times in ps"
puts $report "# delay: port to port; required: bound less the output delay; arrival counts the input delay"

proc record_constraint {command args} {
  lappend ::constraint_records [list $command {*}$args]
  return
}
proc constraint_objects {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "$kind objects with the words [list $args] are not read"
  }
  lmap name [lindex $args 0] {string cat $kind : $name}
}
proc constraint_query {kind args} {
  list "$kind:$args"
}
set constraint_records {}
set reader [interp create]
foreach command {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
    set_propagated_clock set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
    set_driving_cell set_load set_input_transition set_max_transition set_max_fanout set_max_capacitance
    set_timing_derate set_input_delay set_output_delay set_disable_timing group_path} {
  $reader alias $command record_constraint $command
}
$reader alias get_ports constraint_objects port
$reader alias get_clocks constraint_objects clock
$reader alias all_clocks constraint_objects clock *
$reader alias all_inputs constraint_objects all inputs
$reader alias all_outputs constraint_objects all outputs
foreach command {get_cells get_pins all_registers} {
  $reader alias $command constraint_query $command
}
set signoff_mode $::env(SIGNOFF_MODE)
unset ::env(SIGNOFF_MODE)
set read_error [catch {$reader eval [list source $reset_sdc]} message]
set ::env(SIGNOFF_MODE) $signoff_mode
interp delete $reader

# Keep the port-to-port bounds and the ports held by case analysis
# A later bound between the same ports replaces an earlier one, as in the timer.
proc port_names {objects} {
  if {![llength $objects]} { return {} }
  set names {}
  foreach object $objects {
    if {![string match port:* $object]} { return {} }
    lappend names [string range $object 5 end]
  }
  return $names
}
set reset_bounds [dict create]
set held [dict create]
if {!$read_error} {
  set read_error [catch {
    foreach record $constraint_records {
      set words [lassign $record command]
      if {$command eq "set_case_analysis"} {
        if {[llength $words] != 2} { error "set_case_analysis $words is not read" }
        foreach name [port_names [lindex $words 1]] { dict set held $name [lindex $words 0] }
      }
      if {$command ne "set_max_delay"} continue
      set value ""
      set from {}
      set to {}
      set options {}
      set through {}
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
          -ignore_clock_latency { lappend options $word }
          -from { set from [lindex $words [incr index]] }
          -to { set to [lindex $words [incr index]] }
          -through { lappend through [lindex $words [incr index]] }
          default {
            if {$value ne "" || ![string is double -strict $word]} { error "set_max_delay $words is not read" }
            set value $word
          }
        }
      }
      set from [port_names $from]
      set to [port_names $to]
      # A bound through a pin is a crossing's, such as scan_en's between the clocks; one between two
      # ports with a -through is not read.
      if {[llength $from] && [llength $to] && [llength $through]} {
        error "set_max_delay $words is not read"
      }
      if {[llength $from] && [llength $to]} {
        dict set reset_bounds [list $from $to] [list $value $options]
      }
    }
  } message]
}
if {$read_error} {
  set line "reset bounds not read from $reset_sdc: $message"
  puts $line
  puts $report $line
  incr reset_failures
}
puts "flat_timing: [dict size $reset_bounds] reset-to-output bounds from $reset_sdc"

# Enable the clear and preset arcs
# The sign-off timer leaves them off, so a reset pin's path through a synchronizer's asynchronous
# clear to an output is timed only here. The path classes above are timed before, with them off.
set ::sta_preset_clear_arcs_enabled 1
dict for {ports bound} $reset_bounds {
  lassign $ports from to
  lassign $bound value options
  set_max_delay {*}$options $value -from [get_ports $from] -to [get_ports $to]
}

# Find the reset pins behind the registers' clear and preset pins
set clears [all_registers -async_pins]
set input_names [lmap port [all_inputs] {get_full_name $port}]
set reset_ports {}
foreach object [get_fanin -to $clears -startpoints_only -flat -trace_arcs all] {
  set name [get_full_name $object]
  if {$name in $input_names} { lappend reset_ports $name }
}
set reset_ports [lsort $reset_ports]
puts "flat_timing: [llength $clears] clear and preset pins behind the inputs $reset_ports"
if {![llength $reset_ports]} {
  set line "no input reaches a clear or preset pin"
  puts $line
  puts $report $line
  incr reset_failures
}

# Time each reset pin through each clear to every output it reaches
puts $report [format "%-10s %-10s %8s %8s %8s %8s %8s  %-8s %s" reset output delay arrival required bound slack result "clear pin"]
set timed {}
foreach port $reset_ports {
  set found 0
  foreach clear $clears {
    set paths [find_timing_paths -path_delay max -from [get_ports $port] -through $clear -to [all_outputs] \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
      set output [get_full_name [get_property $path endpoint]]
      set arrival [get_property $path arrival]
      set delay [expr {$arrival - [get_property [lindex [get_property $path points] 0] arrival]}]
      set bound ""
      dict for {ports limit} $reset_bounds {
        lassign $ports from to
        if {$port in $from && $output in $to} {
          set bound [lindex $limit 0]
          lappend timed [list $port $output]
        }
      }
      if {$bound eq ""} {
        set result "no bound"
        set bound none
        incr reset_failures
      } elseif {[get_property $path slack] < 0} {
        set result MISS
        incr reset_failures
      } else {
        set result met
      }
      set line [format "%-10s %-10s %8.1f %8.1f %8.1f %8s %8.1f  %-8s %s" $port $output $delay $arrival \
        [get_property $path required] $bound [get_property $path slack] $result [get_full_name $clear]]
      puts $line
      puts $report $line
      incr found
    }
  }
  if {!$found} {
    if {[dict exists $held $port]} {
      set line [format "%-10s held at %s by case analysis, so no path through a clear" $port [dict get $held $port]]
    } else {
      set line [format "%-10s no path through a clear to an output" $port]
      incr reset_failures
    }
    puts $line
    puts $report $line
  }
}

# Fail a bound that no path met
dict for {ports bound} $reset_bounds {
  lassign $ports from to
  foreach port $from {
    foreach output $to {
      if {[list $port $output] ni $timed} {
        set line [format "%-10s %-10s no path through a clear for the bound of %s" $port $output [lindex $bound 0]]
        puts $line
        puts $report $line
        incr reset_failures
      }
    }
  }
}
close $report

if {$failures} {
  puts "flat_timing: FAIL, $failures classes fail or have no path ($mode, $corner)"
}
if {$reset_failures} {
  puts "flat_timing: FAIL, $reset_failures reset findings: a miss, no bound, no path or unread bounds ($mode, $corner)"
}
if {$failures || $reset_failures} {
  exit 1
}
puts "flat_timing: PASS ($mode, $corner)"
