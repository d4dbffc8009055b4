# Timing of a layout stage in one mode

# Load the stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
if {[regexp {^[456]_} $::env(REPORT_STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_SDC)

# Extract or estimate the wires
if {[string match 6_* $::env(REPORT_STAGE)] || [string match 5_[23]* $::env(REPORT_STAGE)] || $::env(REPORT_STAGE) eq "5_route"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $::env(REPORT_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Report
set report $::env(REPORTS_DIR)/timing_$::env(REPORT_STAGE)_$::env(REPORT_MODE).txt
puts "report_timing: $::env(REPORT_STAGE) in mode $::env(REPORT_MODE), written to $report"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 30 -format end > $report
report_checks -path_delay max -group_path_count 8 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
