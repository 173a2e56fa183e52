# rxe_cluster constraints, in ps and fF

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func capture shift}} {
    error "rxe_cluster.sdc: no mode named '$mode'"
}

# Clocks
if {$mode eq "func"} {
    set core_period 1250
} else {
    set core_period 10000
}
set apb_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Test controls
# scan_en and test_mode only change between tester patterns, so each mode holds them at its own values.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
# Where the engines are timing views, the flow's flat_mean_reference stands in for at_mean_arrival, which would see
# the top's registers alone; read flat, the constraints take at_mean_arrival.
if {[info commands ::flat_mean_reference] ne ""} {
    set core_outside [::flat_mean_reference clk]
} else {
    set core_outside [at_mean_arrival clk]
}
set apb_outside [at_mean_arrival pclk]

# Ingress, west edge
if {$mode eq "func"} {
    set ingress_delay 500
} else {
    set ingress_delay [expr {0.40 * $core_period}]
}
set ingress_inputs [get_ports -filter "direction == input" s_axis_*]
set ingress_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_outside -max $ingress_delay $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_delay $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Events, east edge
if {$mode eq "func"} {
    set event_delay 625
} else {
    set event_delay [expr {0.50 * $core_period}]
}
set event_inputs [get_ports -filter "direction == input" m_evt_*]
set event_outputs [get_ports -filter "direction == output" m_evt_*]
set_input_delay {*}$core_outside -max $event_delay $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs
set_output_delay {*}$core_outside -max $event_delay $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# APB on pclk, west edge
set apb_delay 4000
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# Every path between the clocks ends in a two-flop synchronizer or on a word that the toggle handshake holds
# still until its toggle has been synchronized, so hold is not checked. The one-core-period bound keeps the
# held word's skew below the synchronizer latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset inputs
if {$mode eq "func"} {
    # rst_n and presetn assert asynchronously and are released through the reset synchronizers of
    # their own domains, so they have no clock to be held to. One core period bounds their spread
    # to the synchronizers and the copy of the core reset on pclk.
    set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]

    # rst_n also gates s_axis_tready at the port, so that no beat is taken once the core reset is asserted. The bound
    # counts the port's 500 ps output budget, so the port falls at most 250 ps after the pin.
    set_max_delay 750 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports s_axis_tready]
} else {
    # In test_mode the pins reset the registers directly, and the tester times them like other inputs. rst_n also
    # reaches the core reset's copy on pclk, a crossing held to one functional period like the others, so the tester
    # drives it within 5% of the test clock's period.
    set reset_delay [expr {0.40 * $core_period}]
    set_input_delay {*}$core_outside -max [expr {0.05 * $core_period}] [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_outside -max $reset_delay [get_ports presetn]
    set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

    # rst_n reaches pclk only at the first stage of that copy, a two-flop synchronizer, so it is bounded like the
    # other crossings and has no hold check.
    set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]
}
