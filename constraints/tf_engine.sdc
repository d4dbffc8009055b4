# Fit engine constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The layout flow runs without a mode: functional clock, scan_en and test_mode left free, so that
# shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "tf_engine.sdc: unknown mode $mode"
}
puts "tf_engine.sdc: mode $mode"

# Core clock period of the speed grade
# The 1.125 GHz build sets no grade; the 1.25 GHz grade's build and sign-off set TF_SPEED_GRADE.
if {![info exists ::env(TF_SPEED_GRADE)]} {
    set core_period 888.9
} elseif {$::env(TF_SPEED_GRADE) eq "1250mhz"} {
    set core_period 800.0
} else {
    error "tf_engine.sdc: unknown speed grade $::env(TF_SPEED_GRADE)"
}

# Clock clk
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further
# The SRAM has a single typical view, so its delays get 10% each way in place of corner tables. The
# memory derivative's build and sign-off set TF_MEMORY, and its engine holds 256 x 256 SRAMs.
if {![info exists ::env(TF_MEMORY)]} {
    set sram_cell fakeram_256x128
} elseif {$::env(TF_MEMORY) eq "sram256"} {
    set sram_cell fakeram7_256x256
} else {
    error "tf_engine.sdc: unknown memory $::env(TF_MEMORY)"
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# Test mode
if {$mode eq "func"} {
    # Hold scan_en low in functional mode, which passes the clock gates' enables and selects every
    # flop's data input.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test_mode low in functional mode, as the tester does.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Time scan_en in shift mode: it is not held, so its paths to every flop's scan enable and every
    # clock gate's test enable are checked at the shift period against its input delay, and the
    # switch between shift and capture has a figure.
    # Hold test_mode high while shifting, as the tester does.
    set_case_analysis 1 [get_ports test_mode]
}

# Leave scan_en's setup out of the grade's layout flow
# The flow runs without a mode, so it times scan_en at the functional period, where func holds it
# low by case analysis and shift times it at 10 ns. At 0.8 ns its 5,400 scan and clock-gate test
# pins took repair's effort (-23 ps) and left data paths 8.5 ps short. Hold repair still sees it.
if {$mode eq "layout" && [info exists ::env(TF_SPEED_GRADE)]} {
    set_false_path -setup -from [get_ports scan_en]
}

# Drive and load the ports
if {![info exists ::env(PORT_DRIVER)] || $::env(PORT_DRIVER) ne "none"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Set the port budget
# Functional budgets are the time spent outside the engine, counted from the mean clock arrival at the
# port registers; shift mode allows 30% of its period at every port.
if {$mode eq "shift"} {
    set budget 3000
} else {
    set budget 450
}
set outside [at_mean_arrival clk]

# Combination interface
set_input_delay {*}$outside -max $budget [get_ports {cmb_valid cmb_kind[*] cmb_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmb_valid cmb_kind[*] cmb_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports cmb_ready]
set_output_delay {*}$outside -min 0 [get_ports cmb_ready]

# Result interface
set_input_delay {*}$outside -max $budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $budget [get_ports {res_valid res_kind res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_kind res_data[*]}]

# Reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan interface
set_input_delay {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
