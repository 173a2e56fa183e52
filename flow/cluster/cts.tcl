# Clock trunk, register and pclk trees, then setup and hold repair against them in every mode
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
open_stage 3_place

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set clock_report $reports/4_cts_clock.txt
set slack_report $reports/4_cts_slack.txt
file delete $clock_report $slack_report

set engine_latency [engine_latency]
puts "engine register latency: $engine_latency"

# Trunk cells
# Each trunk buffer is placed at its branch point on the spine's centre line and drives one new clock net. The net
# takes a name of its own: with a cell and a wire of one name the netlist can't be read back, and the SPEF's
# names resolve to the cell, which left the trunk without parasitics.
proc clock_buffer {name master x y input_net} {
    global block
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

set clock_net [[$block findBTerm clk] getNet]
lassign [spine_bounds] spine_south spine_north
set spine_y [expr {($spine_south + $spine_north) / 2}]
set engines [engines]
set tap_x {}
foreach column {0 1 2 3} {
    lassign [[[lindex $engines $column] findITerm clk] getAvgXY] found x y
    lappend tap_x [expr {$x / 1000.0}]
}
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# The pin is on the west edge at the spine. A repeater halfway to the centre keeps each trunk segment near 145 um.
set root_net [clock_buffer clk_trunk_root BUFx16f_ASAP7_75t_L 2.0 $spine_y $clock_net]
set repeater_net [clock_buffer clk_trunk_repeater BUFx16f_ASAP7_75t_L [expr {$centre_x / 2}] $spine_y $root_net]
set centre_net [clock_buffer clk_trunk_centre BUFx24_ASAP7_75t_L $centre_x $spine_y $repeater_net]
set half_nets [list \
    [clock_buffer clk_trunk_west BUFx16f_ASAP7_75t_L $west_x $spine_y $centre_net] \
    [clock_buffer clk_trunk_east BUFx16f_ASAP7_75t_L $east_x $spine_y $centre_net]]
set trunk_nets [list $clock_net $root_net $repeater_net $centre_net {*}$half_nets]

# Taps
# Each column has three taps side by side: one for the clock pins of its north and south engines, one for the
# top's free registers nearest to it and one for its clock gates.
set engine_pins {}
set register_nets {}
set gate_nets {}
foreach column {0 1 2 3} x $tap_x {
    set half_net [lindex $half_nets [expr {$column / 2}]]
    set engine_net [clock_buffer clk_tap_$column BUFx12f_ASAP7_75t_L $x $spine_y $half_net]
    foreach engine [list [lindex $engines $column] [lindex $engines [expr {$column + 4}]]] {
        set pin [$engine findITerm clk]
        $pin disconnect
        $pin connect $engine_net
        lappend engine_pins [list [$engine getName] clk]
    }
    lappend register_nets [clock_buffer clk_register_tap_$column BUFx12f_ASAP7_75t_L [expr {$x - 2.0}] $spine_y $half_net]
    lappend gate_nets [clock_buffer clk_gate_tap_$column BUFx12f_ASAP7_75t_L [expr {$x + 2.0}] $spine_y $half_net]
}

# Register and clock gate sinks go to the tap of the nearest column
set moved 0
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {[$inst getName] eq "clk_trunk_root"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|ICG)} $master]} {
        error "cts: [$inst getName] ($master) on clk is neither register nor clock gate"
    }
    lassign [$pin getAvgXY] found x y
    set x [expr {$x / 1000.0}]
    set column 0
    foreach candidate {1 2 3} {
        if {abs($x - [lindex $tap_x $candidate]) < abs($x - [lindex $tap_x $column])} {
            set column $candidate
        }
    }
    $pin disconnect
    if {[string match ICG* $master]} {
        $pin connect [lindex $gate_nets $column]
    } else {
        $pin connect [lindex $register_nets $column]
    }
    incr moved
}
puts "clock sinks moved to the taps: $moved"
detailed_placement
foreach net $trunk_nets {
    foreach pin [$net getITerms] {
        [$pin getInst] setPlacementStatus FIRM
    }
}

# Register trees
# The tree builder works below the taps only, so the trunk stays as built. A gated net gets a tree only when it
# is listed, so every clock gate's output is named, and pclk gets its own small tree from its pin.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
set tree_nets [concat $register_nets $gate_nets $gated_nets [list [[$block findBTerm pclk] getNet]]]
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
detailed_placement

# Clock tree analysis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set groups [clock_groups]
set root_groups [lindex $groups 0]
set gate_groups [lindex $groups 1]

proc report_arrivals {title} {
    global root_groups engine_pins clock_report
    set report [open $clock_report a]
    puts $report "$title, slow corner late arrival"
    puts $report "  engine clock pins: [spread [lmap pin $engine_pins {get_property [get_pins [join $pin /]] arrival_max_rise}]]"
    set all {}
    dict for {name group} $root_groups {
        set times [late_arrival [lindex $group 1]]
        lappend all {*}$times
        puts $report "  $name: [spread $times]"
    }
    puts $report "  top registers on clk: [spread $all]"
    close $report
}

report_arrivals "tree as built"

# Top registers balanced to the engines' registers
# The target is the mean engine clock pin arrival plus the engine's own register latency, at the slow corner. The
# top's trees are shallower, so each group gets delay buffers ahead of its root: first the column groups, then each
# clock gate.
set pin_arrival [mean [lmap pin $engine_pins {get_property [get_pins [join $pin /]] arrival_max_rise}]]
set target [expr {$pin_arrival + [dict get $engine_latency SS]}]
puts [format "register target %.1f ps: engine clock pins %.1f ps and engine registers %.1f ps later" \
    $target $pin_arrival [dict get $engine_latency SS]]

lassign [balance_groups $root_groups $gate_groups $target placement] delay_count
report_arrivals [format "balanced to %.1f ps with %d delay buffers" $target $delay_count]

# Trunk wires
# The trunk is routed on M6 and M7, which the global router gives every clock net that drives no register or macro
# pin directly. ASAP7's decks forbid widths at even multiples of the minimum, so the trunk takes the first width of
# the layers' width table above double, 160 nm, and double spacing.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

report_clock_arrivals "4_cts, balanced" $clock_report
report_clock_skew -setup -scenes slow -digits 1 >> $clock_report
report_clock_skew -hold -scenes fast -digits 1 >> $clock_report

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_slack "tree, func" $slack_report

# Functional repair
# Setup at the slow corner and hold at the fast one, both with a margin for the routed wires. The long spine paths
# (scan pass-through to the east engines, events into the arbiter) read up to 100 ps worse once globally routed,
# so setup keeps a wide margin here, where repair is cheap.
repair_design
repair_timing -setup -setup_margin 80 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
report_slack "func repaired" $slack_report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

# Test modes
repair_test_modes placement $slack_report
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack "capture, legalized" $slack_report

save_stage 4_cts
