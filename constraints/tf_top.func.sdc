# Track-fit top, functional mode
source /opt/signoff/sdc.tcl

# Core clock period of the speed grade
# The 1.125 GHz build sets no grade; the 1.25 GHz grade's build and sign-off set TF_SPEED_GRADE.
if {![info exists ::env(TF_SPEED_GRADE)]} {
    set core_period 888.9
    set core_test_budget 266.7
} elseif {$::env(TF_SPEED_GRADE) eq "1250mhz"} {
    set core_period 800.0
    set core_test_budget 240.0
} else {
    error "tf_top.func.sdc: unknown speed grade $::env(TF_SPEED_GRADE)"
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins low
# The layout flow runs without a mode and leaves scan_en free, so that the scan paths get hold repair.
# scan_en itself is static in this mode and timed at the shift period in the other, so the flow
# leaves out its setup at the functional period and repairs its hold.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {trk_valid trk_data[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hit link on clk
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 355 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 355 [get_ports hit_ready]
set_output_delay {*}$core -min 0 [get_ports hit_ready]

# Track link on clk
set_input_delay {*}$core -max 400 [get_ports trk_ready]
set_input_delay {*}$core -min 0 [get_ports trk_ready]
set_output_delay {*}$core -max 400 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {trk_valid trk_data[*]}]

# Register port on reg_clk
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 10000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 10000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test pins at 30% of the period; chain 39 runs on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_test_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max $core_test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 6000 [get_ports {scan_in[39]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 6000 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[39]}]

# Resets, asynchronous at the pins
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# Both resets enter their synchronizers, which clear at the pin and release through two stages. The
# bound keeps each reset's paths within one core period, and an asynchronous edge has no hold
# requirement.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Each reset pin also closes its links' handshakes at once, through a gate after the reset
# synchronizer's asynchronous clear. That path may take one core period inside the die, on top of the
# port's own budget outside it. Synthesis times the clear-to-output arc and needs these bounds; the
# sign-off timer traces no path through it, so there they would match nothing and are left out.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay -ignore_clock_latency [expr {$core_period + 355}] -from [get_ports rst_n] -to [get_ports hit_ready]
    set_max_delay -ignore_clock_latency [expr {$core_period + 400}] -from [get_ports rst_n] -to [get_ports trk_valid]
    set_max_delay -ignore_clock_latency [expr {$core_period + 10000}] -from [get_ports reg_rst_n] -to [get_ports reg_ack]

    # Let the layout's timer trace the clears too, so that repair sees these three paths. A reset's
    # assertion then also reaches every register and engine behind a synchronizer through its clear;
    # it is held for more cycles than those registers need to take it, so those paths are not timed.
    set ::sta_preset_clear_arcs_enabled 1
    set reset_outputs [get_pins -quiet -of_objects [get_cells -quiet {u_*_reset.sync_stage2*}] -filter "direction == output"]
    if {[llength $reset_outputs]} {
        set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -through $reset_outputs -to [all_registers -data_pins]
        set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -through $reset_outputs -to [get_pins -quiet u_engine_*/rst_n]
    }
}

# The register-port handshake crosses both ways through two-stage synchronizers, and
# the captured address, data and read data stay stable until the synchronised level
# has been seen, two destination cycles later. One core period bounds every such path.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
