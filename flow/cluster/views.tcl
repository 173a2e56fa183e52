# Kit and engine views, corners and parasitics shared by the cluster stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build $::env(CLUSTER_BUILD)

proc read_libraries {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner slow $::env(ENGINE_LIB_SLOW)
    read_liberty -corner fast $::env(ENGINE_LIB_FAST)
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform gives M8 and M9 no resistance, and they carry only the supply mesh
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::env(CLUSTER_DONT_USE)
}

# One netlist serves every mode, so the flow leaves scan_en and test_mode free and repair also
# buffers their trees. Sign-off holds them at each mode's values. The engines' views give their
# pins no transition limit, so the flow holds them to the kit's 320 ps like every other pin.
proc read_constraints {} {
    read_sdc $::env(CLUSTER_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition 320 [current_design]
}

proc open_stage {name} {
    global build
    read_libraries
    read_db $build/$name.odb
    read_constraints
    set_parasitics
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Floorplan sizes in microns
set strip_width 12.0
set channel_width 12.0
set spine_width 12.0
set engine_halo 2.0

proc core_bounds {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
}

proc spine_bounds {} {
    lassign [engine_size] width height
    lassign [core_bounds] x0 y0 x1 y1
    return [list [expr {$y0 + $height}] [expr {$y1 - $height}]]
}

proc engine_size {} {
    set master [[ord::get_db] findMaster rxe_engine]
    if {$master eq "NULL"} { error "no rxe_engine master is loaded" }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Engine instances in index order, found by master
proc engines {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "rxe_engine"} continue
        if {![regexp {(\d+)} [$inst getName] -> index]} { error "no engine index in [$inst getName]" }
        dict set found $index $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
        error "expected engines 0 to 7, found [lsort [dict keys $found]]"
    }
    return [lmap index {0 1 2 3 4 5 6 7} { dict get $found $index }]
}
