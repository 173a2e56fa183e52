# Placement of the top's own cells in the spine, channels and strips
source [file join [file dirname [info script]] views.tcl]
open_stage 2_4_pdn

set reports $build/reports
file mkdir $reports

# Every switching port gets its own buffer at the pin
buffer_ports -inputs -outputs

global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring

# Buffers from repair join the supply nets by the grid's connection rules
global_connect

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

save_stage 3_place
