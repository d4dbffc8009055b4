# Hand-off views of the routed engine

# Load one corner's libraries
# Each corner's view is written in a session of its own: with several corners loaded, every view
# took the slow corner's clock-to-output. Each mode's constraints are written from a slow-corner
# session of their own.
source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(VIEW_STEP)
set corner [expr {$step in {func shift} ? "slow" : $step}]
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# Extract the parasitics
# The constraints are read after them, so the port budgets count from the routed tree's mean arrival.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/tf_engine_$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1

if {$step in {func shift}} {
    # Write the mode's constraints
    set ::env(SIGNOFF_MODE) $step
    read_sdc $::env(ENGINE_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/tf_engine.$step.sdc
    puts "write_views: $views/tf_engine.$step.sdc"

    # Write the abstract and the netlist
    if {$step eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/tf_engine.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/tf_engine.v
        puts "write_views: $views/tf_engine.lef, $views/tf_engine.v"
    }
} else {
    # Read the functional constraints without port drivers
    # A driving cell on the clock port is counted into every arc of the model, so the model is
    # written without one; the top's own drivers stand in front of the engine's pins.
    set ::env(SIGNOFF_MODE) func
    set ::env(PORT_DRIVER) none
    read_sdc $::env(ENGINE_SDC)
    set_propagated_clock [all_clocks]
    puts "write_views: $spef"

    # Write the timing model
    # The source latency is left out, so the model's arcs hold the engine's own tree.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name tf_engine_$corner -cell_name tf_engine $views/tf_engine_$corner.lib
    puts "write_views: $views/tf_engine_$corner.lib"
}
