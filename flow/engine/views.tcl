# rxe_engine views for the cluster: one timing view for the corner ENGINE_CORNER, and the abstract with the slow one
# ENGINE_VIEW_STAGE names the database: placed (default, ideal clocks) or final (built tree, extracted wires).

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set build $::env(ENGINE_BUILD)
set corner $::env(ENGINE_CORNER)
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]
set scan_sdc_file [file normalize $flow_dir/../../constraints/rxe_engine_scan.sdc]

# One corner a session: with several loaded, every view would get the slow corner's clock to output.
set stage [expr {[info exists ::env(ENGINE_VIEW_STAGE)] ? $::env(ENGINE_VIEW_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  error "views: ENGINE_VIEW_STAGE is $stage, not placed or final"
}
set views [expr {$stage eq "final" ? "$build/views" : "$build/views_placed"}]
file mkdir $views
read_db $build/$stage.odb
read_engine_liberty $corner

# The views are written without port drivers, which write_timing_model would count into every arc.
set ::timing_view 1
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $sdc_file
read_sdc $scan_sdc_file
source $platform_dir/setRC.tcl
# The final stage reads the extraction of the finish stage. extract_parasitics alone leaves the timer without
# wire parasitics, and the views then gave a mean register clock latency of 200 ps at SS, against about 300.
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# Setup and hold at the data inputs as tables over the input's transition (flow/scripts/view_tables.tcl)
source [file join $flow_dir .. scripts view_tables.tcl]
write_view_with_tables rxe_engine_$corner rxe_engine $views/rxe_engine_$corner.lib

# Register clock latency
# The top balances its own registers to the engines' registers, so it needs the mean late arrival at their clock
# pins. The cluster's port budgets count from the mean of all its registers' arrivals, each midway between early and
# late as mean_clock_arrival takes it, so the file also gives the registers' number and that mean.
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
set latencies [lmap pin [get_pins -of_objects $flops -filter "direction == input && is_clock"] {
  get_property $pin arrival_max_rise
}]
if {![llength $latencies]} {
  error "views: no register clock pin found"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set latency_file [open $views/rxe_engine_latency_$corner.txt w]
set middle [expr {$stage eq "final" ? [mean_clock_arrival clk] : 0.0}]
puts $latency_file [format "%s %.1f %d %.1f" $corner $mean [llength $latencies] $middle]
close $latency_file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rxe_engine.lef
}
