# rxe_cluster constraints for integration: one self-contained SDC for the mode HANDOFF_MODE

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
# The clock trunk's cells are SLVT
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $::env(ENGINE_VIEWS)/rxe_engine_SS.lib
read_db $::env(CLUSTER_DB)
read_spef $::env(CLUSTER_SPEF)

# The engines are timing views here, so the port budgets count from the flat netlist's mean (flow/cluster/flat_mean.tcl)
set ::env(ENGINE_LATENCY) $::env(ENGINE_VIEWS)/rxe_engine_latency.txt
set ::flat_mean_corner SS
source [file join [file dirname [info script]] .. cluster flat_mean.tcl]

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(CLUSTER_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_OUT)
