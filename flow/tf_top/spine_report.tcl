# Spine wire timing: the dispatcher's register to each engine, each engine to the merge registers

set stage [expr {[info exists ::spine_stage] ? $::spine_stage : "global_route"}]
set report [open $::env(REPORTS_DIR)/spine_timing_$stage.txt w]

# Return slack, arrival and the delay after the launching pin of the worst path, in ps
proc spine_path {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set launch [get_property [lindex $points 1] arrival]
  set arrival [get_property $path arrival]
  list [get_property $path slack] $arrival [expr {$arrival - $launch}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Sort the registers at the two ends of the spine
set dispatch {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_dispatcher.* [get_full_name $pin]]} { lappend dispatch $pin }
}
set merge {}
foreach pin [all_registers -data_pins] {
  if {[string match u_spine_merge.* [get_full_name $pin]]} { lappend merge $pin }
}

puts $report "# Spine wire timing after $stage, slow corner; times in ps"
puts $report "# wire is the delay from the launching register's output or the engine's pin to the end, buffers included"
puts $report [format "%-11s %-4s %8s %8s %8s  %s" engine way slack arrival wire path]
set worst {}
foreach engine [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]] {
  foreach {way from to} [list cmb $dispatch [get_pins $engine/cmb_*] res [get_pins $engine/res_*] $merge] {
    set result [spine_path $from $to]
    if {![llength $result]} {
      puts $report [format "%-11s %-4s %8s" $engine $way "no path"]
      continue
    }
    lassign $result slack arrival wire start end
    puts $report [format "%-11s %-4s %8.1f %8.1f %8.1f  %s -> %s" $engine $way $slack $arrival $wire $start $end]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $engine $way] }
  }
}
puts $report "# worst: $worst"
puts $report "# design worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
close $report
puts "spine_report: worst spine path $worst"

# Report the reset table: each reset pin to each output and to the registers
# The link outputs' budgets count from the whole design's mean arrival, so this table is read here,
# before the engines' clock delay is fixed for good.
set reset_file [open $::env(REPORTS_DIR)/reset_table_$stage.txt w]
puts $reset_file "# Reset pins to outputs and registers after $stage, slow corner, flow constraints; slack in ps"
foreach reset [get_ports {rst_n reg_rst_n}] {
  foreach output [concat [get_ports -filter "direction == output"] [list registers]] {
    if {$output eq "registers"} {
      set paths [find_timing_paths -path_delay max -from $reset -to [all_registers -data_pins] -group_path_count 1]
      set name registers
    } else {
      set paths [find_timing_paths -path_delay max -from $reset -to $output -group_path_count 1]
      set name [get_full_name $output]
    }
    if {![llength $paths]} continue
    puts $reset_file [format "%-10s %-14s %8.1f" [get_full_name $reset] $name [get_property [lindex $paths 0] slack]]
  }
}
close $reset_file

# Report the worst paths of the design beside the spine's
set paths_file $::env(REPORTS_DIR)/worst_paths_$stage.txt
report_checks -path_delay max -group_path_count 30 -format end > $paths_file
report_checks -path_delay min -group_path_count 10 -format end >> $paths_file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $paths_file
report_tns >> $paths_file
puts "spine_report: worst paths in $paths_file"
