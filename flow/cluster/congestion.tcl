# Global-route congestion of the placed cluster, for the run record only
source [file join [file dirname [info script]] views.tcl]
open_stage 3_place

file mkdir $build/reports
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/3_place_congestion.rpt
