# Engine placement: north row R0, south row mirrored, pin edges on the spine
source [file join [file dirname [info script]] views.tcl]
open_stage 2_1_floorplan

lassign [engine_size] engine_width engine_height
lassign [spine_bounds] south_top north_y
set south_y [expr {$south_top - $engine_height}]

# Engines 0 to 3 run west to east in the north row and 4 to 7 in the south row. Each column
# holds the pair of engines that one clock tap drives.
foreach inst [engines] index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {$strip_width + $column * ($engine_width + $channel_width)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-28s %s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Rows stop short of the engines, and taps go every 25 um
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $engine_halo -halo_width_y $engine_halo

save_stage 2_2_engines
