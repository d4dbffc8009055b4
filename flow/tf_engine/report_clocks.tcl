# Clock tree report of a layout stage

# Load one corner's libraries
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(CLOCK_CORNER)
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints against the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# Estimate or extract the wires
if {[string match 6_* $::env(REPORT_STAGE)] || [string match 5_[23]* $::env(REPORT_STAGE)]} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_* $::env(REPORT_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set report [open $::env(REPORTS_DIR)/clocks_$::env(REPORT_STAGE)_$corner.txt w]
proc say {text} {
    global report
    puts "report_clocks: $text"
    puts $report $text
}

# Measure every clock pin
# Latency is midway between the early and late arrival of the rising edge; slew is the worst of
# rise and fall.
set clock [lindex [get_clocks clk] 0]
set head "(clk ^) r "
set latency {}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set latency [get_full_name $pin] [expr {($early + $late) / 2}]
    }
}
say [format "corner %s, %d clock pins timed, worst clock pin slew %.1f ps at %s" $corner [dict size $latency] $worst_slew $worst_slew_pin]

# Compare the SRAMs and the flops with their mean
set flops {}
set srams {}
dict for {pin time} $latency {
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict set srams $pin $time
    } elseif {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict set flops $pin $time
    }
}
set values [dict values $flops]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
say [format "flops: %d, latency %.1f to %.1f ps, mean %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
dict for {pin time} $srams {
    say [format "SRAM %s: latency %.1f ps, %+.1f ps from the flops' mean" $pin $time [expr {$time - $mean}]]
}

# Compare the port registers with the mean
# Port registers are the flops that an input reaches or that reach an output, clock and scan
# enable aside.
set ports {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in {clk scan_en}} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
            set name [get_full_name $clock_pin]
            if {[dict exists $flops $name]} { dict set ports $name [dict get $flops $name] }
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $flops $name]} { dict set ports $name [dict get $flops $name] }
    }
}
set worst 0.0
set worst_pin ""
dict for {pin time} $ports {
    if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $pin
    }
}
set period [get_property $clock period]

# Give the mean insertion to the port registers
# The top's tree is balanced against this figure, so an engine that replaces another must keep it.
set port_times [dict values $ports]
say [format "port registers: mean insertion %.1f ps at the %s corner" [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] $corner]
say [format "port registers: %d, farthest %+.1f ps from the mean (%.1f%% of the %.1f ps period) at %s" [dict size $ports] $worst [expr {100 * abs($worst) / $period}] $period $worst_pin]
report_clock_skew
close $report
