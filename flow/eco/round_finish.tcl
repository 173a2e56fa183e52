# End of an ECO round: fill, supplies, the round's database, DEF and netlist, and timing on extracted wires

set flow_dir [file dirname [info script]]
source $flow_dir/level.tcl
set output $::env(ECO_OUTPUT)
set reports $output/reports

read_db $::env(ECO_FINISH_INPUT)

# Fill
filler_placement $filler_masters
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Database, DEF and netlist, written before extraction because it drops the router's patches
write_db $output/final.odb
write_def $output/final.def
write_verilog -remove_cells $filler_masters $output/final.v

# Extracted timing
eco_read_corners
set ::clock_tree_built 1
eco_read_sdc func
eco_set_rc
set spef $output/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_report_slack "round, extracted" $reports/slack.txt
foreach mode {capture shift} {
  eco_read_sdc $mode
  eco_report_slack "round, $mode" $reports/slack.txt
}
eco_read_sdc func
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
