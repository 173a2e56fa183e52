# Global route of the tree stage's database, the clock trunk first and alone, then every other net around it
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
set ::clock_tree_built 1
open_stage 4_cts

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# The spine carries more wires along it than its M2, M4 and M6 tracks hold, and the router moves the rest onto
# M6 over the engines. Full M6 and M7 capacity let it converge in a few rounds, where a derating of 0.25 on
# every layer left overflow after 30 rounds of 80 s each.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

set trunk_nets {}
set other_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets $net
    } else {
        lappend other_nets $net
    }
}
if {![llength $trunk_nets]} {
    error "global route: no net has the clock_trunk rule"
}

# Trunk
# Routed with the others, the trunk lost its tracks in the spine's negotiation and zigzagged between M6 rows on M7
# (288 um of guides for a net of 144 um), which put the engine pins 60 to 75 ps later at this stage's estimate.
# Routed alone it runs straight.
foreach net $trunk_nets {
    ::grt::add_net_to_route $net
}
global_route -congestion_iterations 30

# Every other net, stopping on any overflow
foreach net $other_nets {
    ::grt::add_net_to_route $net
}
route_around_trunk $trunk_nets $reports/5_1_global_route_congestion.rpt

save_stage 5_1_global_route_nets
