# rxe_cluster views for integration, one corner a session: Liberty for HANDOFF_CORNER, and with the slow corner the
# abstract and one self-contained SDC for each mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set flow_dir [file dirname [info script]]

source $platform_dir/liberty_suppressions.tcl
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
# The clock trunk's cells are SLVT
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(ENGINE_VIEWS)/rxe_engine_$corner.lib
read_db $::env(CLUSTER_DB)
read_spef $::env(CLUSTER_SPEF)

# The engines are timing views here, so the port budgets count from the flat netlist's mean (flow/cluster/flat_mean.tcl)
set ::env(ENGINE_LATENCY) $::env(ENGINE_VIEWS)/rxe_engine_latency.txt
set ::flat_mean_corner $corner
source $flow_dir/../cluster/flat_mean.tcl
source $flow_dir/../scripts/view_tables.tcl

# The timing view is written with ideal port drivers, since write_timing_model would count the driver into every arc.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
foreach sdc $::env(CLUSTER_SDC) {
  read_sdc $sdc
}
set_drive 0 [all_inputs]
write_view_with_tables rxe_cluster_$corner rxe_cluster $out/rxe_cluster_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rxe_cluster.lef
}
