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

# The pin is on the west edge at the spine, and the centre branch point is 292 um from it. The extraction charges M6
# and M7 their minimum-width resistance, about 12 ohm/um, so a 145 um segment costs over 30 ps of wire and leaves
# about 100 ps of slew at the next cell. The trunk is repeated instead every 72 to 98 um by INVx13, which switches
# in about half the time of a buffer of the same drive. A BUFx16f at the pin keeps the port's load small. Every path
# from the pin to a tap then passes six inverters: two repeaters, the centre, two on each half, and the tap itself.
# These segments only pay off when they run straight, so global route takes the trunk first and alone
# (global_route_nets.tcl): routed with the other nets, it zigzagged through the spine and read 75 ps later.
# The trunk's twelve cells (root, repeaters, centre, halves and the four engine taps) are SLVT, the only SLVT cells
# of the top. With them LVT, the routed cluster's register clock pins read 533.9 to 640.3 ps at SS, over the
# window's end of 595 ps; the same twelve cells on their SLVT twins (same footprint and pins) read 497.3 to
# 586.1 ps on that database, with flat timing met in every mode (flow/cluster/clock_vt_what_if.tcl with
# WHAT_IF_CELLS "clk_trunk_* clk_tap_*"; record "Cluster clock trunk: global route against extraction").
set trunk_flavor SL
set root_net [clock_buffer clk_trunk_root BUFx16f_ASAP7_75t_$trunk_flavor 2.0 $spine_y $clock_net]
set repeater_net $root_net
set repeater_nets {}
foreach index {1 2} {
    set repeater_net [clock_buffer clk_trunk_repeater_$index INVx13_ASAP7_75t_$trunk_flavor [expr {$centre_x * $index / 3.0}] \
        $spine_y $repeater_net]
    lappend repeater_nets $repeater_net
}
set centre_net [clock_buffer clk_trunk_centre INVx13_ASAP7_75t_$trunk_flavor $centre_x $spine_y $repeater_net]
set half_nets {}
set middle_nets {}
foreach side {west east} half_x [list $west_x $east_x] {
    set middle_net [clock_buffer clk_trunk_${side}_middle INVx13_ASAP7_75t_$trunk_flavor [expr {($centre_x + $half_x) / 2}] \
        $spine_y $centre_net]
    lappend middle_nets $middle_net
    lappend half_nets [clock_buffer clk_trunk_$side INVx13_ASAP7_75t_$trunk_flavor $half_x $spine_y $middle_net]
}
set trunk_nets [list $clock_net $root_net {*}$repeater_nets $centre_net {*}$middle_nets {*}$half_nets]

# Taps
# Each column has three taps side by side: an inverter for the clock pins of its north and south engines, and behind
# a feed inverter of their own, one for the top's free registers nearest to it and one for its clock gates. The half
# nets carry the inverted clock, and the feeds keep the delay buffers of the balance off the trunk, where a net that
# the balance changes would be routed again on the signal layers.
set engine_pins {}
set register_nets {}
set gate_nets {}
foreach column {0 1 2 3} x $tap_x {
    set half_net [lindex $half_nets [expr {$column / 2}]]
    set engine_net [clock_buffer clk_tap_$column INVx13_ASAP7_75t_$trunk_flavor $x $spine_y $half_net]
    foreach engine [list [lindex $engines $column] [lindex $engines [expr {$column + 4}]]] {
        set pin [$engine findITerm clk]
        $pin disconnect
        $pin connect $engine_net
        lappend engine_pins [list [$engine getName] clk]
    }
    set register_feed [clock_buffer clk_register_feed_$column INVx4_ASAP7_75t_L [expr {$x - 2.0}] $spine_y $half_net]
    lappend register_nets [clock_buffer clk_register_tap_$column BUFx12f_ASAP7_75t_L [expr {$x - 2.0}] $spine_y \
        $register_feed]
    set gate_feed [clock_buffer clk_gate_feed_$column INVx4_ASAP7_75t_L [expr {$x + 2.0}] $spine_y $half_net]
    lappend gate_nets [clock_buffer clk_gate_tap_$column BUFx12f_ASAP7_75t_L [expr {$x + 2.0}] $spine_y $gate_feed]
}

# Wide clock gates
# The entry registers of slices 1 and 5 lie along 100 um of the spine's hot stretch, and each entry's clock gate
# reached them through a three-level tree that ended 70 to 120 ps after every other group at global route, too late
# for the balance to follow. A gate whose registers span more than 40 um in x is copied once for each further 40 um.
# Each copy shares the gate's inputs and clocks the registers of its own stretch from their centre.
set dbu [$block getDbUnitsPerMicron]
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set loads {}
    set registers_only 1
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        if {![regexp {^(SDFH|DFF)} [[[$pin getInst] getMaster] getName]]} {
            set registers_only 0
        }
        lassign [$pin getAvgXY] found x y
        lappend loads [list $x $y $pin]
    }
    if {!$registers_only || [llength $loads] < 2} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set west [lindex $loads 0 0]
    set parts [expr {int(ceil(([lindex $loads end 0] - $west) / (40.0 * $dbu)))}]
    if {$parts < 2} {
        continue
    }
    set groups [lrepeat $parts {}]
    foreach load $loads {
        set part [expr {min($parts - 1, int(([lindex $load 0] - $west) / (40.0 * $dbu)))}]
        lset groups $part [concat [lindex $groups $part] [list $load]]
    }
    set index 0
    foreach group $groups {
        if {![llength $group]} {
            continue
        }
        set x [expr {round([mean [lmap load $group {lindex $load 0}]])}]
        set y [expr {round([mean [lmap load $group {lindex $load 1}]])}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set copy_net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$index]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
        incr index
    }
}
puts "clock gate copies for wide gates: $gate_copies"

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
# is listed, so every clock gate's output is named, and pclk gets its own small tree from its pin. Clusters span at
# most 30 um: clustered by load alone, one leaf ran 73 um along the spine to the statistics registers, whose clock
# pins then read 72 ps of slew at the typical corner.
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
    -sink_clustering_size 15 \
    -sink_clustering_max_diameter 30 \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

# The tree builder's clusters still left a few leaves of 70 to 110 um along the spine, whose sinks read 100 ps of
# clock slew at the slow corner. Each is split until it spans at most 40 um.
puts "wide clock leaves split: [split_wide_leaves 40.0]"
detailed_placement
set pulled_drivers [pull_leaf_drivers 10.0]
puts "leaf drivers set beside their loads: [llength $pulled_drivers]"
foreach line $pulled_drivers {
    puts "  $line"
}
if {[llength $pulled_drivers]} {
    detailed_placement
}

# Scan chains by clock leaf
# The chains were stitched at placement by clock gate and location, before the leaves existed. Each is ordered
# again at a cost of 4 um of wire a leaf crossing, with the same flops and ports, as in the engine. A chain must
# still not end on a synchronizer stage. When one comes last, the flop nearest the output port that is none is
# moved to the end: the last flop that is none was once a head_beat register at the west end, 500 um from the port.
source [file join [file dirname [info script]] .. scripts scan_leaves.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# The pin that carries a chain's end to its scan_out port, for the restitch to move
# Placement's repeaters can serve a flop's logic loads and the port at once: the pclk chain ended on request_write,
# whose three BUFx6f also fed the configuration bus, and moving the first of them put request_toggle on bus_write.
# So we follow the repeaters toward the port and take the first pin behind which the port is the only load.
proc scan_port_feed {net scan_out_port} {
  while {1} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $scan_out_port} {
        return $term
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set loads [scan_loads [[$inst findITerm Y] getNet]]
      if {[lsearch -exact [lmap load $loads {expr {[is_port $load] ? [$load getName] : ""}}] $scan_out_port] < 0} {
        continue
      }
      if {[llength $loads] == 1} {
        return $iterm
      }
      set next [[$inst findITerm Y] getNet]
      break
    }
    if {$next eq ""} {
      error "scan_port_feed: [$net getName] does not reach $scan_out_port"
    }
    set net $next
  }
}
set chain_ports {}
foreach chain {32 33 34 35} {
    lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
}
lassign [scan_restitch_by_leaf $chain_ports 4.0] crossings_before crossings_after wire_before wire_after
puts [format "scan hops across clock leaves: %d before, %d after; chain wire %.0f um before, %.0f um after" \
    $crossings_before $crossings_after $wire_before $wire_after]

proc scan_reconnect {scan_in_port scan_out_port order} {
    set block [ord::get_db_block]
    set flops [scan_trace_chain $scan_in_port $scan_out_port]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_pin [scan_port_feed [[[lindex $flops end] findITerm QN] getNet] $scan_out_port]
    set old_nets [lmap inst $flops {[[$inst findITerm SI] getNet] getName}]
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    set previous_net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $previous_net
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_remove_idle_buffers $net
        }
    }
    if {[scan_trace_chain $scan_in_port $scan_out_port] ne $order} {
        error "cts: $scan_in_port does not trace in its new order"
    }
}

set clock_of [dict create]
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [sta::sta_to_db_inst $cell] $clock
    }
}
foreach {scan_in_port scan_out_port} $chain_ports {
    set flops [scan_trace_chain $scan_in_port $scan_out_port]
    if {[scan_synchronizer_stage [lindex $flops end] $clock_of]} {
        set box [[$block findBTerm $scan_out_port] getBBox]
        set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set last ""
        foreach item [lsort -integer -index 0 [lmap inst $flops {
                list [scan_distance [$inst getLocation] $port] $inst}]] {
            if {![scan_synchronizer_stage [lindex $item 1] $clock_of]} {
                set last [lindex $item 1]
                break
            }
        }
        if {$last eq ""} {
            error "cts: every flop of $scan_in_port takes data from another clock"
        }
        set index [lsearch -exact $flops $last]
        scan_reconnect $scan_in_port $scan_out_port [concat [lreplace $flops $index $index] [list $last]]
    }
    puts "scan chain $scan_in_port: [llength $flops] flops, last [[lindex [scan_trace_chain $scan_in_port \
        $scan_out_port] end] getName]"
}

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
# pin directly, at the minimum width and double spacing. The kit's extraction rules give each layer one width, so the
# extraction charges a wider wire the minimum width's resistance. Global route's estimate scales it by the rule's
# width, and at 160 nm it read the trunk 70 ps short of the extraction.
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

report_clock_arrivals "4_cts, balanced" $clock_report
report_clock_skew -setup -scenes slow -digits 1 >> $clock_report
report_clock_skew -hold -scenes fast -digits 1 >> $clock_report

# Core reset copy on pclk
# In the test modes rst_n reaches the first stage of the core reset's copy on pclk through the test mux and the
# whole core reset tree, within one functional period that counts from the input delay at the mean clock arrival.
# Its data pin is taken from the end of the tree to the net of the tree's source, ahead of about 55 ps of buffers.
set copy_stage ""
foreach inst [$block getInsts] {
    if {[regexp {^u_reset_control\.u_core_reset_to_apb\.stage\\?\[0\\?\]} [$inst getName]]} {
        set copy_stage $inst
    }
}
if {$copy_stage eq ""} {
    error "cts: no first stage of u_reset_control.u_core_reset_to_apb"
}
set copy_pin [$copy_stage findITerm D]
set source_net [$copy_pin getNet]
while 1 {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set source_net [[[$driver getInst] findITerm A] getNet]
}
puts "core reset copy: [$copy_stage getName] moved from [[$copy_pin getNet] getName] to [$source_net getName]"
$copy_pin disconnect
$copy_pin connect $source_net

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
repair_timing_reserved -setup -setup_margin 80 -repair_tns 100
repair_timing_reserved -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
report_slack "func repaired" $slack_report
report_reserve_and_clock_slew "func repaired" $slack_report
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

# Test modes
repair_test_modes placement $slack_report 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack "capture, legalized" $slack_report

save_stage 4_cts
