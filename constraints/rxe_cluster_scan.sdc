# rxe_cluster scan ports, in ps, read after rxe_cluster.sdc in every mode

source /opt/signoff/sdc.tcl
# Where the engines are timing views, the flow's flat_mean_reference stands in for at_mean_arrival, which would see
# the top's registers alone; read flat, the constraints take at_mean_arrival.
if {[info commands ::flat_mean_reference] ne ""} {
    set core_outside [::flat_mean_reference clk]
} else {
    set core_outside [at_mean_arrival clk]
}
set apb_outside [at_mean_arrival pclk]
set core_budget [expr {0.40 * [get_property [get_clocks clk] period]}]
set apb_budget [expr {0.40 * [get_property [get_clocks pclk] period]}]

# Chains on clk
# Chains 0 to 31 pass through the engines and 32 to 34 through the top's own clk registers. Like the functional
# ports, they take 40% of the period each way.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# Chain on pclk
set_input_delay {*}$apb_outside -max $apb_budget [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]
