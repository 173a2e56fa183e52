# rxe_engine views for the cluster: one timing view for the corner ENGINE_CORNER, and the abstract with the slow one

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set build $::env(ENGINE_BUILD)
set corner $::env(ENGINE_CORNER)
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]
file mkdir $build/views

# One corner a session: with several loaded, every view would get the slow corner's clock to output.
read_db $build/placed.odb
read_engine_liberty $corner

# The views are written without port drivers, which write_timing_model would count into every arc.
set ::timing_view 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rxe_engine_$corner -cell_name rxe_engine $build/views/rxe_engine_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rxe_engine.lef
}
