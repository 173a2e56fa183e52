# Global route around the clock trunk, shared by the global-route stage's two sessions

# Global route of every net but the trunk, whose saved guides are kept and whose M6 and M7 gcells are blocked for
# the others. The trunk nets are marked special meanwhile, so that the router leaves them alone.
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {![$net isSpecial] && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "global route: no net has the clock_trunk rule"
    }
    return $nets
}

proc route_around_trunk {trunk_nets congestion_report} {
    set block [ord::get_db_block]
    set_global_routing_layer_adjustment M2-M5 0.15
    set_global_routing_layer_adjustment M6-M7 0.0
    set obstructions {}
    foreach net $trunk_nets {
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getName] in {M6 M7}} {
                set box [$guide getBox]
                lappend obstructions [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
        $net setSpecial
    }
    global_route -congestion_iterations 30 -verbose -congestion_report_file $congestion_report
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    foreach net $trunk_nets {
        $net clearSpecial
    }
}

# Each long M6 guide of the trunk is one gcell row tall, and the trunk's nets overlap along the spine's centre line
# at double spacing, so the detailed router found too few M6 tracks in that row and put 55 um and 21.5 um of the two
# half nets' inner branches and 8.6 um of a repeater net on M4, also with the trunk routed alone (record "Cluster
# clock trunk: global route against extraction"). Widened by 1.2 um above and below, the trunk stayed on M6.
# Only runs along the spine are widened (longer than five times their height), not the pin gcells' stacks.
proc widen_trunk_guides {trunk_nets widen_um} {
    set block [ord::get_db_block]
    set widen [expr {round($widen_um * [$block getDbUnitsPerMicron])}]
    set widened 0
    foreach net $trunk_nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] ne "M6" || [$box dx] < 5 * [$box dy]} {
                continue
            }
            set rect [odb::new_Rect [$box xMin] [expr {[$box yMin] - $widen}] [$box xMax] [expr {[$box yMax] + $widen}]]
            odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0
            incr widened
        }
    }
    if {$widen > 0 && $widened == 0} {
        error "global route: no long M6 guide of the trunk to widen"
    }
    puts "global route: $widened M6 guides of the trunk widened by $widen_um um"
    return $widened
}

# After detailed routing: each trunk net's wire off M6 and M7, from report_wire_length's detailed-route lines
# ("drt: NET total #pins #vias M1 ... M9 Pad"), at most limit_um. Stops on a net over it, on an unread line and on a
# report without the trunk's nets.
proc check_trunk_routed_layers {report_file trunk_names limit_um} {
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set seen {}
    foreach line $lines {
        if {$line eq "" || [string match "tool net *" $line]} {
            continue
        }
        if {![regexp {^drt: (\S+) (.*)$} $line -> name values] || [llength $values] != 13} {
            error "trunk layers: unread line '$line' in $report_file"
        }
        lassign $values total pins vias m1 m2 m3 m4 m5 m6 m7
        set off [expr {$m1 + $m2 + $m3 + $m4 + $m5}]
        dict set seen $name $off
        if {$off > $limit_um} {
            error [format "trunk layers: %s runs %.1f um off M6 and M7 once routed (M4 %.1f um), limit %.1f um" \
                $name $off $m4 $limit_um]
        }
    }
    foreach name $trunk_names {
        if {![dict exists $seen $name]} {
            error "trunk layers: no routed length for trunk net $name in $report_file"
        }
    }
    puts [format "trunk layers: %d trunk nets, at most %.1f um each off M6 and M7 once routed" [dict size $seen] \
        [tcl::mathfunc::max {*}[dict values $seen]]]
}
