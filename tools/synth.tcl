# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries
# Slow corner, every flavour; the SRAM's view comes last, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
if {[info exists ::env(SYNTH_BLACKBOXES)] && $::env(SYNTH_BLACKBOXES) ne ""} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $box
    }
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)

# Keep the registers of the RTL
# Constant and equal registers stay and hold the RTL's polarity, so that register-by-register
# checks against the RTL and the scan swap see every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give each constant port its own tie cell
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out/stages

# Report and write
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/netlist.v
puts "synthesis: $top written to $out/netlist.v"
