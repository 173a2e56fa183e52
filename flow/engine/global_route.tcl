# rxe_engine global route on M2 to M5, with setup and hold repair on its parasitics

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]
set slack_report $reports/global_route_slack.txt
file delete $slack_report

read_db $build/cts.odb
set block [ord::get_db_block]

# Clock nets
# The tree's non-default rules (double spacing) are taken off, and clock nets are held to M4 and M5, whose
# resistance the tree was built for. With the rules on, leaf nets of the configuration registers' clock gates took
# detours of about 300 um (200 ps of wire, 600 ps of slew), and repair stopped on a heap underflow (GRT-0183). On M2
# to M5 the clock took the lower layers, and registers read up to 442 ps at global route against 321 at the tree.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Global route
# It runs before the timing views are loaded: with them it kept cycling through its overflow rounds on the crowded
# clock gates of the configuration registers, while without them rounds of 10 iterations cleared them in about a
# minute. Congestion is allowed here because repair routes the nets it changes incrementally and stopped on GRT-0232
# otherwise. The detailed route stage routes the repaired netlist again from scratch and stops on any overflow.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.15
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt

read_engine_corners
set_engine_dont_use
set ::clock_tree_built 1
read_engine_sdc func
set_engine_rc
estimate_parasitics -global_routing
report_engine_slack "global route" $slack_report
set clock_report $reports/global_route_clock.txt
file delete $clock_report
report_engine_clock_arrivals "global route" $clock_report

# Repair on the routed estimate
# The cells are legalized afterwards, and the detailed route stage reports timing on its own route before it starts.
set setup_margin 15
set hold_margin 5
# Extracted wires read slews up to 16 ps over the limit on two result FIFO nets that were clean here, so slews are
# repaired with a margin.
repair_design -slew_margin 25
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 75
repair_engine_hold $hold_margin

# Hold in the test modes, with the scan enable free as at the clock tree
foreach mode {shift capture} {
  read_engine_sdc $mode
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  report_engine_slack "$mode, before hold repair" $slack_report
  repair_engine_hold $hold_margin
}
read_engine_sdc func
detailed_placement
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this reports nothing unless the rules change.
check_antennas -report_file $reports/global_route_antennas.txt

write_db $build/global_route.odb
