# Timing of the engine before and after the late change

# Load one corner
# Each corner is judged in a session of its own, as the sign-off check does.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Summarize the whole engine
set label "$::env(TIMING_LABEL) $corner $mode"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "eco_timing: %s worst setup %.1f ps tns %.1f, worst hold %.1f ps tns %.1f" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]

# Summarize the paths between registers
# Port paths are left out here because their budgets count from the mean clock arrival, which the
# port checks of sign-off judge; the change touches no port path.
set registers [all_registers]
foreach delay {max min} {
    set path [lindex [find_timing_paths -from $registers -to $registers -path_delay $delay -sort_by_slack] 0]
    puts [format "eco_timing: %s registers %s %.1f ps at %s" $label [dict get {max setup min hold} $delay] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# Summarize the verdict register and the context head
# These are the endpoints that the change can reach: the verdict flop and the result queue behind it.
set verdict [get_pins -hierarchical {u_chi2_unit.pass$_DFF_P_/D}]
foreach delay {max min} {
    set path [lindex [find_timing_paths -to $verdict -path_delay $delay] 0]
    puts [format "eco_timing: %s verdict %s slack %.1f ps from %s" $label $delay \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]]]
}

# Write every endpoint's slack for the comparison of the two databases
set endpoints [open $::env(TIMING_ENDPOINTS) w]
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        puts $endpoints [format "%s %s %.2f" $delay [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
    }
}
close $endpoints

# Write the reports
set report $::env(TIMING_REPORT)
report_checks -to $verdict -path_delay max -fields {fanout cap slew} -digits 1 > $report
report_checks -to $verdict -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "eco_timing: $label written to $report"
