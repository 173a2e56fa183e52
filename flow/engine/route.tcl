# rxe_engine global and detailed route on M2 to M5

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_db $build/global_route.odb

# Global route of the repaired netlist, without timing views and stopping on any overflow, for the guides. Ten
# congestion rounds once left three nets running across the head macros on M4 (GRT-0116), and thirty cleared them.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.15
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/route_congestion.rpt

# Timing on the global route
# Detailed routing starts only with setup and hold met within a few picoseconds in the functional mode.
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]
read_engine_corners
set ::clock_tree_built 1
read_engine_sdc func
set_engine_rc
estimate_parasitics -global_routing
set slack_report $reports/route_slack.txt
file delete $slack_report
report_engine_slack "global route, func" $slack_report
set clock_report $reports/route_clock.txt
file delete $clock_report
report_engine_clock_arrivals "global route" $clock_report

# Hold on this route
# The fresh route leaves a few scan paths among the configuration registers short of hold. They are mended here,
# and the buffers are legalized and routed incrementally.
set_engine_dont_use
repair_engine_hold 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_engine_slack "global route, hold repaired" $slack_report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
set allowance -10.0
foreach check {max min} {
  set path [lindex [find_timing_paths -path_delay $check] 0]
  if {$path ne "" && [get_property $path slack] < $allowance} {
    error "route: worst $check slack [get_property $path slack] ps at global route, below $allowance ps"
  }
}

# The router is stopped after 30 passes, and the database is saved with any markers left. Two routing runs stalled at
# three markers from about their 14th and 22nd passes on, two of them at SRAM data pins on M4.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 30 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports nothing unless the rules change.
check_antennas -report_file $reports/route_antennas.txt

write_db $build/routed.odb
