# Static drop estimate of the routed engine

# Load the typical corner
source $::env(SCRIPTS_DIR)/util.tcl
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Set the activity and the SRAMs' power
# Until the workload's activity is at hand, every net toggles IR_ACTIVITY times a cycle; each SRAM
# counts at the specification's 2.5 mW. The memory derivative's 256 x 256 SRAM counts at 5.0 mW, for
# twice the bits.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
set sram_master fakeram_256x128
set sram_power 0.0025
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
    set sram_power 0.005
}
foreach inst [get_cells -filter "ref_name == $sram_master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $sram_power
}
report_power

# Feed each net over its M6 pins
# The block's pins are the M6 straps, so each net is fed over the whole of its top layer.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
