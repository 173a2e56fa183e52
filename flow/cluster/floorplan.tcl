# Outline from the engine size, rows and tracks
source [file join [file dirname [info script]] views.tcl]

read_libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(ENGINE_LEF)
read_verilog $build/1_synth.v
link_design rxe_cluster
read_constraints

# Two rows of four engines face the spine, with channels between the columns and strips at the
# ends. The core is rounded down to whole sites and rows, which leaves the east strip and the spine
# a little under 12 um. One row of margin above and below keeps the outer cell rails inside the die.
lassign [engine_size] engine_width engine_height
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {2 * $strip_width + 4 * $engine_width + 3 * $channel_width}]
set core_height [expr {2 * $engine_height + $spine_width}]
set core_width [expr {floor($core_width / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor($core_height / $row_height + 1e-6) * $row_height}]
set die_width $core_width
set die_height [expr {$core_height + 2 * $row_height}]
puts [format "Engine %.3f x %.3f um, die %.3f x %.3f um" $engine_width $engine_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $core_width [expr {$row_height + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

report_design_area
save_stage 2_1_floorplan
