# Hand-off views of the routed top

# Load one corner's libraries
# Each corner's view is written in a session of its own, as for the engine, and each mode's
# constraints from a slow-corner session of their own. The engines come in by the Liberty of the
# build whose views are written.
source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(VIEW_STEP)
set corner [expr {$step in {func shift} ? "slow" : $step}]
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library $::env([dict get $libraries $corner]) {
    read_liberty $library
}
set engine_library [file join $::env(ENGINE_VIEWS) tf_engine_$corner.lib]
read_liberty $engine_library
puts "write_views: engine model $engine_library"
read_db $::env(TOP_VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# Extract the top's own wires
# The engines are macros, so their parasitics stay in the engine's views. The constraints are read
# after the extraction, so the port budgets count from the routed tree's mean arrival.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/tf_top_$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
set constraints $::env(TOP_SDC_DIR)

if {$step in {func shift}} {
    # Write the mode's constraints
    set ::env(SIGNOFF_MODE) $step
    read_sdc $constraints/tf_top.$step.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/tf_top.$step.sdc
    puts "write_views: $views/tf_top.$step.sdc"

    # Write the abstract and the netlist
    if {$step eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/tf_top.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/tf_top.v
        puts "write_views: $views/tf_top.lef, $views/tf_top.v"
    }
} else {
    # Read the functional constraints without port drivers
    # A driving cell on a clock port is counted into every arc of the model, so the model is written
    # from a copy of the constraints without set_driving_cell. The chip's own drivers stand in front
    # of the pins.
    set file [open $constraints/tf_top.func.sdc]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set dropped [expr {[llength $lines] - [llength $kept]}]
    file mkdir $::env(VIEWS_WORK)
    set copy $::env(VIEWS_WORK)/tf_top.func.no_driver.sdc
    set file [open $copy w]
    puts -nonewline $file [join $kept \n]
    close $file
    set ::env(SIGNOFF_MODE) func
    read_sdc $copy
    set_propagated_clock [all_clocks]
    puts "write_views: $spef"
    puts "write_views: model constraints $copy, set_driving_cell lines left out: $dropped"

    # Write the timing model
    # The source latency is left out, so the model's arcs hold the top's own tree.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name tf_top_$corner -cell_name tf_top $views/tf_top_$corner.lib
    puts "write_views: $views/tf_top_$corner.lib"
}
