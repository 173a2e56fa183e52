# rxe_engine fill, final database and DEF, and timing on the extracted wires

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]

read_db $build/routed.odb
read_engine_corners
set ::clock_tree_built 1
read_engine_sdc func
set_engine_rc

# Fill
# Plain filler cells only, in every row gap. They carry no signal metal, so the routed wires keep their spacing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing
# One extraction, read into each corner, because the kit has one set of rules.
set spef $build/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set slack_report $reports/final_slack.txt
file delete $slack_report
report_engine_slack "func, extracted" $slack_report
foreach mode {capture shift} {
  read_engine_sdc $mode
  report_engine_slack "$mode, extracted" $slack_report
}
read_engine_sdc func
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/final_hold_paths.txt
report_clock_latency -scenes slow -include_internal_latency -digits 1 > $reports/final_clock.txt
report_clock_latency -scenes fast -include_internal_latency -digits 1 >> $reports/final_clock.txt
report_clock_skew -setup -scenes slow -digits 1 >> $reports/final_clock.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
