# Fill, final database, netlist and DEF, and timing on the extracted wires in every mode
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
set ::clock_tree_built 1
open_stage 5_2_route

set reports $build/reports
set slack_report $reports/6_final_slack.txt
set clock_report $reports/6_final_clock.txt
file delete $slack_report $clock_report

# Fill
# Plain filler cells only. They carry no signal metal, so the routed wires keep their spacing.
# The SLVT fillers serve the gaps beside the clock trunk's SLVT cells, whose implant differs
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and the DEF are written before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing
# The kit has one set of extraction rules, so one extraction serves the slow and the fast corner.
set spef $build/final.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

read_constraints func
report_clock_arrivals "extracted" $clock_report

# Trunk wires by layer
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
report_wire_length -net $trunk_nets -detailed_route -verbose -file $reports/6_final_trunk_wires.txt
# The trunk was balanced on M6 and M7: pieces on the signal layers beyond pin access make its engines late
check_trunk_routed_layers $reports/6_final_trunk_layers.txt $trunk_nets 10.0
report_clock_skew -setup -scenes slow -digits 1 >> $clock_report
report_clock_skew -hold -scenes fast -digits 1 >> $clock_report
report_slack "func, extracted" $slack_report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

unset_path_exceptions -from [get_ports {rst_n presetn}]
foreach mode {shift capture} {
    read_constraints $mode
    report_slack "$mode, extracted" $slack_report
}
