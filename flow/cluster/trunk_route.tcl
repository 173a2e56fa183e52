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
