# Track-fit top, scan shift mode
source /opt/signoff/sdc.tcl

# Core clock period of the speed grade
# The 1.125 GHz build sets no grade; the 1.25 GHz grade's build and sign-off set TF_SPEED_GRADE.
if {![info exists ::env(TF_SPEED_GRADE)]} {
    set core_period 888.9
} elseif {$::env(TF_SPEED_GRADE) eq "1250mhz"} {
    set core_period 800.0
} else {
    error "tf_top.shift.sdc: unknown speed grade $::env(TF_SPEED_GRADE)"
}

# Clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with every reset synchronizer bypassed
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held: its paths to every flop's scan enable and every clock gate's test enable, in
# the top and through the engines, are timed at 10 ns against its input delay below, so the switch
# between shift and capture has a figure.

# Hold both resets released, as the tester does while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {trk_valid trk_data[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every clk port at 30% of the period
set core [at_mean_arrival clk]
set core_inputs [get_ports {hit_valid hit_data[*] trk_ready rst_n scan_en test_mode}]
set core_outputs [get_ports {hit_ready trk_valid trk_data[*]}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Every reg_clk port at 30% of the period
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[39]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[39]}]
set_input_delay {*}$register -max 3000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan_en at 30% of the period against reg_clk too
# scan_en switches the flops of both clocks, so it takes its budget against each clock, and the flops
# of each clock are timed against that clock's delay with the full shift period.
set_input_delay {*}$register -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
# Across the clocks, scan_en's delay on one clock reaches the other clock's flops. The tester's
# clocks have no fixed phase, so each such path is bounded by one shift period from the launching
# clock's edge, the same budget as within the clock; hold is left to the checks within each clock,
# as for the handshake's crossings below.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# The register-port handshake crosses both ways through two-stage synchronizers, and
# the captured address, data and read data stay stable until the synchronized level
# has been seen, two destination cycles later. One core period bounds every such path.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
