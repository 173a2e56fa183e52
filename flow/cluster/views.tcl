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
        # The clock trunk's SLVT cells (cts.tcl); set_parasitics bars the flavor to repair
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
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

    # Clock nets that drive no register or macro pin directly, the trunk among them, are routed on M6 and M7 and
    # estimated with M6's values. The platform's clock wire would be about 51 ohm/um, M6 has 12.
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_wire_rc -clock -layer M6
    set_dont_use $::env(CLUSTER_DONT_USE)
    # SLVT serves the clock trunk's cells alone, which cts.tcl places by name: repair and the balance keep to LVT
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

# One netlist serves every mode, so the flow leaves scan_en and test_mode free and repair also
# buffers their trees. Sign-off holds them at each mode's values. The engines' views give their
# pins no transition limit, so the flow holds them to the kit's 320 ps like every other pin.
# CLUSTER_SDC lists the functional constraints and then the scan ports.
proc read_constraints {{mode func}} {
    set ::SIGNOFF_MODE $mode
    foreach sdc $::env(CLUSTER_SDC) {
        read_sdc $sdc
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_transition 320 [current_design]
}

# Timing repair with the flow's own margins over the constraints, which are taken back afterwards so that every
# report reads the plain constraints
set reserve_sdc [file normalize [file join [file dirname [info script]] .. .. constraints rxe_cluster_reserve.sdc]]
proc repair_timing_reserved {args} {
    read_sdc $::reserve_sdc
    repair_timing {*}$args
    unset_clock_uncertainty -setup -hold $::arbiter_reserve_pins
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

# The engine views' register latency and the port budgets' reference (engine_latency, flat_mean_reference)
source [file join [file dirname [info script]] flat_mean.tcl]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [format "min %.1f mean %.1f max %.1f ps (%d pins)" [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Worst setup and hold slack at each corner and the failing endpoints, into a report file and the log
proc report_slack {title file} {
    set report [open $file a]
    foreach corner {slow fast} {
        set slacks {}
        foreach check {max min} {
            set path [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        lappend lines [format "%-32s %-5s setup %8s ps  hold %8s ps" $title $corner {*}$slacks]
    }
    lappend lines [format "%-32s failing endpoints: setup %d, hold %d" $title [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min]]
    foreach line $lines {
        puts $report $line
        puts $line
    }
    close $report
}

# Worst setup slack at the slow corner into the registers that the specification's ECO reserve names, and the
# largest slew at a register clock pin, which is the slow corner's
proc report_reserve_and_clock_slew {title file} {
    set report [open $file a]
    set pins [get_pins -of_objects [get_cells {u_event_arbiter.above_last* u_event_arbiter.m_evt_valid*
        u_event_arbiter.skid_valid* u_event_arbiter.m_evt_data* u_event_arbiter.skid_data*}] -filter "name == D"]
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pins -sort_by_slack] 0]
    if {$path eq ""} {
        error "no setup path into the arbiter's registers"
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    foreach line [list \
        [format "%-32s arbiter grant paths: setup %.1f ps at SS into %s" $title [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]] \
        [format "%-32s register clock pin slew: %.1f ps at %s" $title $worst $worst_pin]] {
        puts $report $line
        puts $line
    }
    close $report
}

# Clock arrival at the engine clock pins and the top's clk registers, by signoff's measure (the middle of the
# early and late arrival) at each corner, against the engine registers' arrival that the views give
proc report_clock_arrivals {title file} {
    set latency [engine_latency]
    sta::worst_slack_cmd max
    set report [open $file a]
    puts $report "$title: clock arrival, middle of early and late (ps)"
    puts $report [format "  %-28s %10s %10s" pin slow fast]
    set pin_times [dict create]
    foreach engine [engines] {
        set name [$engine getName]/clk
        set arrivals [::clock_arrival::at_vertex [lindex [[lindex [get_pins $name] 0] vertices] 0] rise]
        if {![dict exists $arrivals clk]} {
            error "no clk arrival at $name"
        }
        set arrivals [dict get $arrivals clk]
        puts $report [format "  %-28s %10.1f %10.1f" $name [expr {[dict get $arrivals slow] * 1e12}] \
            [expr {[dict get $arrivals fast] * 1e12}]]
        foreach corner {slow fast} {
            dict lappend pin_times $corner [expr {[dict get $arrivals $corner] * 1e12}]
        }
    }
    lassign [::clock_arrival::measure clk] name pins means
    foreach corner {slow fast} tag {SS FF} {
        set times {}
        dict for {pin corners} $pins {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        puts $report [format "  %s: engine clock pins %s" $corner [spread [dict get $pin_times $corner]]]
        puts $report [format "  %s: top registers %s" $corner [spread $times]]
        puts $report [format "  %s: engine registers about %.1f ps (pin mean and %.1f ps inside)" $corner \
            [expr {[mean [dict get $pin_times $corner]] + [dict get $latency $tag]}] [dict get $latency $tag]]
    }
    close $report
}

# Setup and hold repair in the test modes, with scan_en free so that shift paths are timed. A test mode read over
# func would keep func's exceptions on the reset pins, so they are cleared first. The test modes' reset input
# delays can't be taken back in turn, so a stage ends in capture mode and the next one starts again from func.
# parasitics is placement or global_routing. The hold margin is the stage's functional one: func already times the
# shift hops with scan_en free, and 5 ps more here than in func at the tree cost 1,359 buffers on paths that met it.
proc repair_test_modes {parasitics file hold_margin} {
    unset_path_exceptions -from [get_ports {rst_n presetn}]
    foreach mode {shift capture} {
        read_constraints $mode
        estimate_parasitics -$parasitics
        report_slack "$mode, before repair" $file
        repair_timing -setup -setup_margin 20
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    }
}

