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
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the sign-off extraction of this corner
# The views take the wires as the sign-off command extracted them from this layout, which the top's
# flat timing reads too. The layout flow's own extraction holds about 8% more wire capacitance.
foreach name {SIGNOFF_PARASITICS MODEL_HOLD_MARGINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_views: FAIL, $name is not set"
        exit 1
    }
}
set extraction [dict get {slow SS typical TT fast FF} $corner]
set spef $::env(SIGNOFF_PARASITICS)/$extraction.spef
if {![file exists $spef]} {
    puts "write_views: FAIL, $spef is missing; run the engine's sign-off first"
    exit 1
}
read_spef $spef

# Check that every loaded net took its wires from the file
# Drivers without parasitics are accepted only where no pin loads their net, such as unused outputs
# of half adders, so a file of another layout stops here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set drivers {}
foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
        lappend drivers $name
    }
}
set loaded {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        puts "write_views: FAIL, driver $name without parasitics is not in the design"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    puts "write_views: FAIL, [llength $loaded] loaded drivers have no parasitics in $spef, such as [lindex $loaded 0]"
    exit 1
}
puts "write_views: parasitics from $spef, [llength $drivers] drivers without them, none loaded"
set ::clock_tree_built 1

if {$step in {func shift}} {
    # Write the mode's constraints
    # The constraints are read after the parasitics, so the port budgets count from the routed tree's
    # mean arrival.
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
    # Hand the extraction over as the corner's parasitics
    file copy -force $spef $views/tf_engine_$corner.spef
    puts "write_views: $views/tf_engine_$corner.spef"

    # Read the functional constraints without port drivers
    # A driving cell on the clock port is counted into every arc of the model, so the model is
    # written without one; the top's own drivers stand in front of the engine's pins.
    set ::env(SIGNOFF_MODE) func
    set ::env(PORT_DRIVER) none
    read_sdc $::env(ENGINE_SDC)
    set_propagated_clock [all_clocks]

    # Let scan_en reach the model
    # Functional mode holds scan_en low, which would leave the model without its checks. Released
    # here, the model holds setup and hold checks at scan_en and scan_in, so that the top's shift mode
    # times scan_en and the chains into the engines; the top's functional mode holds scan_en low at
    # its own port.
    unset_case_analysis [get_ports scan_en]

    # Write the timing model
    # The source latency is left out, so the model's arcs hold the engine's own tree.
    set_clock_latency -source 0 [all_clocks]
    set model $views/tf_engine_$corner.lib
    write_timing_model -library_name tf_engine_$corner -cell_name tf_engine $model

    # Add the hold margin to the model
    # A pin's wire inside the engine stands in the model as a lumped pin load, which the top's driver
    # sees unshielded, so the model reads an input's arrival late and an output's early arcs long.
    # Every hold check at an input is made longer, and every early clock-to-output arc shorter, by
    # the margin; the model marks its early arcs with an sdf_cond.
    set margin [dict get $::env(MODEL_HOLD_MARGINS) $corner]

    # Add the setup margin to the model
    # On the long data inputs of the farthest engine the same lumped wire reads setup better than
    # flat timing at the typical and fast corners. MODEL_SETUP_MARGINS, where set, makes every setup
    # check at an input longer by its corner's margin.
    set setup_margin 0
    if {[info exists ::env(MODEL_SETUP_MARGINS)] && $::env(MODEL_SETUP_MARGINS) ne ""} {
        set setup_margin [dict get $::env(MODEL_SETUP_MARGINS) $corner]
    }
    # Make scan_en's setup checks longer by the engine's largest clock insertion (model_margins.tcl)
    set insertion 0
    dict for {scene pins} [::clock_arrival::sinks clk] {
        dict for {pin latency} $pins { set insertion [expr {max($insertion, $latency)}] }
    }
    source [file join [file dirname [info script]] model_margins.tcl]
    if {[catch {model_margins::edit $model $margin $setup_margin $insertion} tables]} {
        puts "write_views: FAIL, $tables"
        exit 1
    }
    puts "write_views: $model, hold margin $margin ps on [dict get $tables hold] hold tables and [dict get $tables early] early output tables"
    if {$setup_margin != 0} {
        puts "write_views: $model, setup margin $setup_margin ps on [dict get $tables setup] setup tables"
    }
    puts [format "write_views: %s, scan_en's setup checks %.1f ps longer on %d tables" $model $insertion [dict get $tables scan_en]]
}
