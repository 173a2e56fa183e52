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

# After detailed routing: each trunk net's wire off M6 and M7 away from its own pins, at most limit_um. A segment on
# M1 to M5 with both ends within reach_um of the net's pins is pin access: the feed inverters beside each tap put
# three of the trunk net's pins within 4 um in one row, and the router joins them on M2 (5.6 um at tap 0 in a scratch
# build of the views change, which a check on the whole off-layer length stopped at 10.6 um). A detour on the
# signal layers between taps is counted. report_file gets a line a net: total, off M6 and M7, and away from the pins.
# Stops on a net over the limit, on a trunk net without wires and on a path step that it can't read.
proc trunk_off_layer_wire {net reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend pins [list $x $y]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "trunk layers: trunk net [$net getName] has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set off 0
    set far 0
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                set total [expr {$total + $length}]
                if {$layer ni {M6 M7}} {
                    set off [expr {$off + $length}]
                    set near 1
                    foreach end [list $point $last] {
                        set close 0
                        foreach pin $pins {
                            if {abs([lindex $end 0] - [lindex $pin 0]) <= $reach && abs([lindex $end 1] - [lindex $pin 1]) <= $reach} {
                                set close 1
                                break
                            }
                        }
                        set near [expr {$near && $close}]
                    }
                    if {!$near} {
                        set far [expr {$far + $length}]
                    }
                }
            }
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } elseif {$op ni [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE \
                $::odb::dbWireDecoder_RECT $::odb::dbWireDecoder_VWIRE]} {
            error "trunk layers: unread path step $op on [$net getName]"
        }
    }
    return [lmap value [list $total $off $far] { ord::dbu_to_microns $value }]
}

proc check_trunk_routed_layers {report_file trunk_names limit_um {reach_um 5.0}} {
    set block [ord::get_db_block]
    set channel [open $report_file w]
    puts $channel [format "%-36s %10s %10s %12s" net total_um off_M6_M7 away_from_pins]
    set worst 0.0
    set worst_off 0.0
    foreach name $trunk_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            close $channel
            error "trunk layers: no trunk net $name"
        }
        lassign [trunk_off_layer_wire $net $reach_um] total off far
        puts $channel [format "%-36s %10.1f %10.1f %12.1f" $name $total $off $far]
        set worst [expr {max($worst, $far)}]
        set worst_off [expr {max($worst_off, $off)}]
        if {$far > $limit_um} {
            close $channel
            error [format "trunk layers: %s runs %.1f um off M6 and M7 away from its pins once routed (%.1f um in all), limit %.1f um" \
                $name $far $off $limit_um]
        }
    }
    close $channel
    if {![llength $trunk_names]} {
        error "trunk layers: no trunk net"
    }
    puts [format "trunk layers: %d trunk nets, at most %.1f um each off M6 and M7 away from their pins (%.1f um in all) once routed" \
        [llength $trunk_names] $worst $worst_off]
}
