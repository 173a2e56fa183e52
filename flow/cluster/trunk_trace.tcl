# Clock trunk trace: the arrival at each engine's clock pin and, for every net of the trunk (the nets with the
# clock_trunk rule), each load's wire delay and slew at the slow corner, on the global route's estimate
# (TRUNK_STAGE=5_1_global_route), on the final extraction (TRUNK_STAGE=final, which reads final.spef) or on the trunk
# routed alone (TRUNK_STAGE=alone, see trunk_alone.tcl). It changes no database. The readings side by side show
# where the extracted trunk departs from the one that was balanced.
# Output: TRUNK_OUT, lines "entry ENGINE ARRIVAL" and "wire NET EDGE DRIVER LOAD DELAY SLEW", in ps.

source [file join [file dirname [info script]] views.tcl]
set ::clock_tree_built 1
set stage $::env(TRUNK_STAGE)
if {$stage ni {5_1_global_route final alone}} {
    error "trunk trace: TRUNK_STAGE is $stage, not 5_1_global_route, final or alone"
}
# alone: the global route's database with the extraction of make cluster-trunk-alone (TRUNK_SPEF), in which only the
# trunk nets carry wires
open_stage [expr {$stage eq "final" ? "final" : "5_1_global_route"}]
if {$stage eq "5_1_global_route"} {
    estimate_parasitics -global_routing
} else {
    set spef [expr {$stage eq "final" ? "$build/final.spef" : $::env(TRUNK_SPEF)}]
    if {![file exists $spef]} {
        error "trunk trace: no extraction at $spef"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
read_constraints func

set trunk {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk [$net getName]
    }
}
if {[llength $trunk] < 8} {
    error "trunk trace: [llength $trunk] nets with the clock_trunk rule, expected the trunk's eight or more"
}

set out [open $::env(TRUNK_OUT) w]
set entries 0
foreach engine [engines] {
    set pin [get_pins [$engine getName]/clk]
    puts $out [format "entry %s %.1f" [$engine getName] [get_property $pin arrival_max_rise]]
    incr entries
}
foreach name [lsort $trunk] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        # The port's net: its load's arrival is its wire delay
        set driver_name clk
    } else {
        set driver_name [get_full_name $driver]
    }
    foreach edge {rise fall} {
        set start [expr {$driver eq "" ? 0.0 : [get_property $driver arrival_max_$edge]}]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            puts $out [format "wire %s %s %s %s %.1f %.1f" $name $edge $driver_name [get_full_name $pin] \
                [expr {[get_property $pin arrival_max_$edge] - $start}] [get_property $pin slew_max_$edge]]
        }
    }
}
close $out
puts "trunk trace: $stage, $entries engine entries and [llength $trunk] trunk nets in $::env(TRUNK_OUT)"
