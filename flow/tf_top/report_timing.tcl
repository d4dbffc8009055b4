# Timing of a layout stage in one mode, at the slow and the fast corner

# Load the stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
}

# Extract or estimate the wires
if {[string match 6_* $stage] || [string match 5_[23]* $stage] || $stage eq "5_route"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read the mode's constraints against the tree
read_sdc [file join [file dirname [info script]] ../../constraints/tf_top.$mode.sdc]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Report each corner
set report $::env(REPORTS_DIR)/timing_${stage}_$mode.txt
set file [open $report w]
puts "report_timing: $stage in mode $mode, written to $report"
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  set line [format "report_timing: %s %s %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
    $stage $mode $corner $setup $setup_tns $hold $hold_tns]
  puts $line
  puts $file $line
}
close $file
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $report
}
report_checks -corner slow -path_delay max -group_path_count 4 -fields {fanout cap slew} >> $report
report_checks -corner fast -path_delay min -group_path_count 4 -fields {fanout cap slew} >> $report

# Compare each engine's clock with the top's registers
# An engine's registers are clocked its own insertion delay after its clock pin; the model's setup
# and hold arcs count from that pin.
if {[info exists ::clock_tree_built]} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set line [format "report_timing: %s %s clock, top registers' mean arrival %.1f ps" $stage $corner $mean]
    foreach engine [lsort [lmap cell [get_cells u_engine_*] {get_full_name $cell}]] {
      with_output_to_variable text {report_arrival -scene $corner $engine/clk}
      if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "report_timing: no rising clock at $engine/clk"
      }
      append line [format ", %s %.1f" [string map {u_engine_ e} $engine] $late]
    }
    puts $line
  }
}
