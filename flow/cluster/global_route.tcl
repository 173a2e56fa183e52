# Global route on M2 to M7, then setup and hold repair on its parasitics in every mode
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
set ::clock_tree_built 1

# Global route, stopping on any overflow, in a session of its own. The trunk is routed there first and alone, and
# this session keeps its saved guides. Repair then routes the nets that it changes incrementally, and the detailed
# router follows the guides saved with this stage.
exec -ignorestderr openroad -exit -no_init -threads [sta::thread_count] -log $build/logs/5_1_global_route_nets.log \
    [file join [file dirname [info script]] global_route_nets.tcl] >@ stdout
open_stage 5_1_global_route_nets

set reports $build/reports
set slack_report $reports/5_1_global_route_slack.txt
set clock_report $reports/5_1_global_route_clock.txt
file delete $slack_report $clock_report

# The other nets are routed again here. The global router of a new session holds no route, so repair's incremental
# routes took their nets through gcells that were already full, and detailed routing began with 35,855 markers,
# against 13,483 on the same database once this session had routed every net.
route_around_trunk [trunk_nets] $reports/5_1_global_route_congestion_repair.rpt

estimate_parasitics -global_routing
read_constraints func
report_clock_arrivals "global route" $clock_report
report_slack "global route, func" $slack_report
report_reserve_and_clock_slew "global route, func" $slack_report

# Clock balance on the routed wires
# The tree step balanced the top's groups on estimated wires, and the routed leaves of the slices and statistics
# counters came out up to 80 ps later than that, which made hold repair fill the spine beside slices 1 and 5 with
# about 1,200 buffers. Each group is balanced again here to the engines' registers, adding or taking out delay
# buffers between its feed inverter and its root, so the trunk keeps its route.
set engine_latency [engine_latency]
set pin_arrival [mean [lmap engine [engines] {get_property [get_pins [$engine getName]/clk] arrival_max_rise}]]
set target [expr {$pin_arrival + [dict get $engine_latency SS]}]
lassign [balance_groups {*}[clock_groups] $target global_routing 6] added removed
puts [format "clock balance at global route to %.1f ps: %d delay buffers added, %d taken out" $target $added $removed]

# The balance's incremental routes give every net they touch the signal layers, and a trunk half that gained a delay
# buffer once ran on M2 and M4 (167 um, 76 ps later at the engine pins once extracted). The feeds keep the trunk
# out of the balance, and the stage stops should a trunk net have left M6 and M7 all the same.
check_trunk_layers
report_clock_arrivals [format "global route, balanced to %.1f ps (+%d -%d delay buffers)" $target $added $removed] \
    $clock_report
report_slack "global route, clock balanced" $slack_report

# Functional repair
# The extracted wires read slews up to 35% above this stage's estimates on the long spine nets (442 ps against a
# clean repair here), so slews are repaired with a margin of 30%.
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_reserved -setup -setup_margin 10 -repair_tns 100
repair_timing_reserved -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing repair clones and resizes drivers of long spine nets, and their rerouted wires can break the slew limit
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "func repaired" $slack_report
report_reserve_and_clock_slew "func repaired" $slack_report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_route_electrical.rpt

# Test modes
# Their repairs are followed by one more for slew, because a stage that ended with them left a 157 um net at 396 ps.
# The design stays in capture mode, which holds the same transition limit.
repair_test_modes global_routing $slack_report 15
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slack "capture, legalized" $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_global_route_electrical_final.rpt

check_trunk_layers
# The detailed router gets room on M6 for the overlapping trunk nets
widen_trunk_guides [trunk_nets] 1.2
save_stage 5_1_global_route
