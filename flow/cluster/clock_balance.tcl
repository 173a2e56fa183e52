# Clock groups of the top and their balance to the engines' registers, shared by the tree and global-route stages
proc is_tree_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Register clock pins and clock gates reached from a net through tree buffers
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[is_tree_buffer [$pin getInst]]} {
                lappend pending [output_net [$pin getInst]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc late_arrival {pins} {
    return [lmap pin $pins {
        get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
    }]
}

# Register sinks of each group, where a group shares one point at which delay can be added. Each column has a
# group of free registers and one of gated registers, whose root is the column's gate tap, and each clock gate is a
# group of its own. A root group is {root sinks gates}, a gate group {gate sinks}.
proc clock_groups {} {
    set block [ord::get_db_block]
    set root_groups [dict create]
    set gate_groups [dict create]
    foreach column {0 1 2 3} {
        set register_net [$block findNet clknet_clk_register_tap_$column]
        set gate_net [$block findNet clknet_clk_gate_tap_$column]
        if {$register_net eq "NULL" || $gate_net eq "NULL"} {
            error "no clock taps of column $column"
        }
        dict set root_groups free_$column [list clk_register_tap_$column [sinks_below $register_net] {}]
        set gated {}
        set gates {}
        foreach gate_pin [sinks_below $gate_net] {
            set gate [$gate_pin getInst]
            set sinks [sinks_below [output_net $gate]]
            dict set gate_groups [$gate getName] [list [$gate getName] $sinks]
            lappend gated {*}$sinks
            lappend gates [$gate getName]
        }
        dict set root_groups gated_$column [list clk_gate_tap_$column $gated $gates]
    }
    return [list $root_groups $gate_groups]
}

# Delay buffers ahead of a group's root, nearest first
proc delay_chain {root} {
    set chain {}
    set inst [[ord::get_db_block] findInst $root]
    while 1 {
        set driver [[[clock_input $inst] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkdelay* [[$driver getInst] getName]]} {
            return $chain
        }
        set inst [$driver getInst]
        lappend chain $inst
    }
}

# Takes a delay buffer out of the tree: its loads move to its input net. The name is checked first, because
# remove_buffers with no instance strips every buffer of the design, the clock trees too.
proc remove_delay_buffer {inst} {
    set name [$inst getName]
    if {![string match clkdelay* $name]} {
        error "clock balance: $name is no delay buffer"
    }
    remove_buffers [get_cells $name]
}

# Moves one group's mean arrival towards the target by whole delay buffers ahead of its root, and returns the
# number of buffers added (negative when taken out). A late group loses buffers only where earlier balancing
# put them. offset is the group's arrival that counts, less its mean.
proc shift_group {root sinks target {offset 0.0}} {
    global delay_master delay_step
    set block [ord::get_db_block]
    if {![llength $sinks]} {
        return 0
    }
    set missing [expr {$target - [mean [late_arrival $sinks]] - $offset}]
    if {abs($missing) < $delay_step / 2} {
        return 0
    }
    set count [expr {max(1, int(0.75 * abs($missing) / $delay_step))}]
    if {$missing < 0} {
        set chain [delay_chain $root]
        set count [expr {min($count, [llength $chain])}]
        foreach inst [lrange $chain 0 [expr {$count - 1}]] {
            remove_delay_buffer $inst
        }
        return [expr {-$count}]
    }
    set inst [$block findInst $root]
    set pin [clock_input $inst]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [get_nets [[$pin getNet] getName]] -load_pins [get_pins $root/[[$pin getMTerm] getName]] \
            -buffer_cell $delay_master -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkdelay -net_name clknet_delay
    }
    return $count
}

proc update_parasitics {parasitics changed} {
    if {$parasitics eq "global_routing"} {
        global_route -start_incremental
        if {$changed} {
            detailed_placement
        }
        global_route -end_incremental
    } elseif {$changed} {
        detailed_placement
    }
    estimate_parasitics -$parasitics
}

# Clock gates whose registers are clocked later than the target, and by how much (ps)
# The arbiter's output and skid registers capture the grant paths from the slices across the spine, so their
# gates are clocked 25 ps late, which the window allows. The registers drive the event outputs, and the port skew
# limit of 62.5 ps from the mean arrival bounds the offset.
set gate_offsets {
    *u_event_arbiter.u_output_gate* 25.0
    *u_event_arbiter.u_skid_gate* 25.0
}

proc gate_offset {gate} {
    global gate_offsets
    foreach {pattern offset} $gate_offsets {
        if {[string match $pattern $gate]} {
            return $offset
        }
    }
    return 0.0
}

# Balances the column roots first and then each clock gate, in rounds until no group moves. A column's gated root
# is set by its latest gate, so that the shared delay never carries a gate past the target, and the other gates
# then get delay of their own. Returns the buffers added and taken out.
set delay_master BUFx2_ASAP7_75t_L
set delay_step 20.0
proc balance_groups {root_groups gate_groups target parasitics {rounds 20}} {
    set added 0
    set removed 0
    foreach level {roots gates} {
        for {set round 1} {$round <= $rounds} {incr round} {
            set moved 0
            if {$level eq "roots"} {
                dict for {name group} $root_groups {
                    lassign $group root sinks gates
                    set offset 0.0
                    if {[llength $gates]} {
                        set latest [tcl::mathfunc::max {*}[lmap gate $gates {
                            set gate_sinks [lindex [dict get $gate_groups $gate] 1]
                            expr {[llength $gate_sinks] ? [mean [late_arrival $gate_sinks]] - [gate_offset $gate] : -1e9}
                        }]]
                        set offset [expr {$latest - [mean [late_arrival $sinks]]}]
                    }
                    set count [shift_group $root $sinks $target $offset]
                    if {$count} {
                        incr moved
                        if {$count > 0} { incr added $count } else { incr removed [expr {-$count}] }
                    }
                }
            } else {
                dict for {name group} $gate_groups {
                    set count [shift_group {*}$group [expr {$target + [gate_offset $name]}]]
                    if {$count} {
                        incr moved
                        if {$count > 0} { incr added $count } else { incr removed [expr {-$count}] }
                    }
                }
            }
            puts "clock balance, $level round $round: $moved groups moved"
            if {!$moved} {
                break
            }
            update_parasitics $parasitics 1
        }
    }
    return [list $added $removed]
}

# Stops the stage when a trunk net runs less than three quarters of its guides on M6 and M7. The rest are the
# via stacks down to its pins, about 4 um a pin.
proc check_trunk_layers {} {
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
            continue
        }
        set total 0.0
        set top 0.0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy]) / 1000.0}]
            set total [expr {$total + $length}]
            if {[[$guide getLayer] getName] in {M6 M7}} {
                set top [expr {$top + $length}]
            }
        }
        if {$total > 20.0 && $top < 0.75 * $total} {
            error [format "trunk net %s runs %.0f of %.0f um of its guides on M6 and M7" [$net getName] $top $total]
        }
        puts [format "trunk net %s: %.0f of %.0f um of guides on M6 and M7" [$net getName] $top $total]
    }
}

# Splits every clock net that drives register or clock gate pins over more than max_span um (x and y spans added)
# in two, by its loads' x, until none is that wide. The loads farther from the driver move to a copy of the driver
# at their centre, fed from the driver's input. Returns the copies made.
proc split_wide_leaves {max_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    set pending {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend pending $net
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set loads {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set master [[[$pin getInst] getMaster] getName]
            if {![regexp {^(SDFH|DFF|ICG)} $master]} {
                set loads {}
                break
            }
            lassign [$pin getAvgXY] found x y
            lappend loads [list $x $y $pin]
        }
        if {[llength $loads] < 2} {
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= $max_span} {
            continue
        }
        set buffer [$driver getInst]
        lassign [$buffer getLocation] driver_x driver_y
        set loads [lsort -integer -index 0 $loads]
        set half [expr {[llength $loads] / 2}]
        set west [lrange $loads 0 [expr {$half - 1}]]
        set east [lrange $loads $half end]
        set west_x [mean [lmap load $west {lindex $load 0}]]
        set east_x [mean [lmap load $east {lindex $load 0}]]
        set moved [expr {abs($west_x - $driver_x) > abs($east_x - $driver_x) ? $west : $east}]
        set copy_x [expr {round([mean [lmap load $moved {lindex $load 0}]])}]
        set copy_y [expr {round([mean [lmap load $moved {lindex $load 1}]])}]
        set name [$buffer getName]_split
        while {[$block findInst $name] ne "NULL"} {
            append name _1
        }
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block clknet_$name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        $copy setLocation $copy_x $copy_y
        $copy setPlacementStatus PLACED
        foreach load $moved {
            set pin [lindex $load 2]
            $pin disconnect
            $pin connect $copy_net
        }
        incr copies
        lappend pending $net $copy_net
    }
    return $copies
}

# Leaf drivers that legalization pushed away from their registers
# Where the registers fill their rows, as in the west strip beside the APB pins, the legalizer put a leaf's buffer
# 40 um from its 21 registers, which then read 98 ps of clock slew at SS. Such a buffer is set FIRM on the free site
# nearest its loads' centre, and the next legalization moves the ordinary cells out of its way.
proc pull_leaf_drivers {max_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockers {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            lappend blockers [$inst getBBox]
        }
    }
    set pulled {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set buffer [$driver getInst]
        if {[$buffer getPlacementStatus] ne "PLACED"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {![regexp {^(SDFH|DFF|ICG)} [[[$pin getInst] getMaster] getName]]} {
                set xs {}
                break
            }
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} {
            continue
        }
        set centre_x [expr {round([mean $xs])}]
        set centre_y [expr {round([mean $ys])}]
        set box [$buffer getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($driver_x - $centre_x) + abs($driver_y - $centre_y) <= $max_distance * $dbu} {
            continue
        }
        set site [leaf_driver_site $block $buffer $centre_x $centre_y $blockers]
        if {![llength $site]} {
            puts "clock: no free site near the loads of [$net getName] for [$buffer getName]"
            continue
        }
        lassign $site x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend blockers [$buffer getBBox]
        lappend pulled [format "%s %.1f um" [$buffer getName] \
            [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]]
    }
    return $pulled
}

# The row site nearest a point where a cell overlaps no fixed or firm cell, within about 2 um
proc leaf_driver_site {block inst x y blockers} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set near {}
    foreach box $blockers {
        if {[$box xMax] > $x - 5000 && [$box xMin] < $x + 5000 && [$box yMax] > $y - 5000 && [$box yMin] < $y + 5000} {
            lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y) > 2200 || [$row_box xMin] > $x + 2200 || [$row_box xMax] < $x - 2200} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set origin_x [lindex [$row getOrigin] 0]
        set centre [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
        for {set step -40} {$step <= 40} {incr step} {
            set left [expr {$centre + $step * $site_width}]
            if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
                continue
            }
            set free 1
            foreach box $near {
                lassign $box x1 y1 x2 y2
                if {$left < $x2 && $left + $width > $x1 && $row_y < $y2 && $row_y + $height > $y1} {
                    set free 0
                    break
                }
            }
            if {!$free} {
                continue
            }
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $left $row_y [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}
