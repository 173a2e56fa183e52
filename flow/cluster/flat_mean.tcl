# The engines' register latency from their views, and the reference for the core clock's port budgets where the
# engines are timing views: the cluster flow (flow/cluster/views.tcl) and the hand-off SDCs (flow/handoff). The
# latency files are ENGINE_LATENCY. A session of one corner names it in ::flat_mean_corner (SS, TT or FF).

# Mean register clock latency inside the engine, from its clock pin, in ps for each of SS, TT and FF: the late arrival,
# the number of registers and the arrival midway between early and late. The views give them in one file or in one
# file a corner, a line a corner.
proc engine_latency_file {} {
    set latency [dict create]
    foreach file $::env(ENGINE_LATENCY) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*(SS|TT|FF)\s+([0-9.]+)\s+([0-9]+)\s+([0-9.]+)\s*$} $line -> corner value count middle]} {
                dict set latency $corner [list $value $count $middle]
            } elseif {[string trim $line] ne ""} {
                error "line '$line' of $file is no corner, latency, register count and middle latency"
            }
        }
        close $channel
    }
    foreach corner {SS FF} {
        if {![dict exists $latency $corner]} {
            error "no $corner engine latency in '$::env(ENGINE_LATENCY)'"
        }
    }
    return $latency
}

proc engine_latency {} {
    return [dict map {corner entry} [engine_latency_file] { lindex $entry 0 }]
}

proc engine_registers {} {
    set counts [lsort -unique [dict values [dict map {corner entry} [engine_latency_file] { lindex $entry 1 }]]]
    if {[llength $counts] != 1 || $counts == 0} {
        error "the engine views give register counts '$counts', not one count"
    }
    return $counts
}

# The reference for the core clock's port budgets, in place of at_mean_arrival in the constraints
# Sign-off reads the cluster flat, where the engines' registers are most of those on clk and set the mean arrival that
# the port budgets count from. With the engines as timing views, at_mean_arrival sees the top's registers alone: in
# the SLVT scratch build their mean lay 28 ps (SS) before the flat one, so the flow gave every core input that much
# more time than flat timing did, and every core output that much less. This reference counts each engine's registers
# at its clock pin's arrival and the views' mean latency inside (midway between early and late, as the flat mean takes
# each register; 0 in the placed views, whose clocks are ideal), and names the top register nearest that mean at every
# corner, as at_mean_arrival does with the registers it sees. Before the tree it is '-clock clk' alike.
proc flat_mean_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    if {$name ne "clk"} {
        error "flat_mean_reference: the engines take clk alone, not $name"
    }
    set middle [dict map {corner entry} [engine_latency_file] { lindex $entry 2 }]
    set count [engine_registers]
    set engines [get_cells -filter "ref_name == rxe_engine" *]
    if {[llength $engines] != 8} {
        error "flat_mean_reference: [llength $engines] rxe_engine instances, not 8"
    }
    set top [dict size $pins]
    set targets [dict create]
    dict for {corner mean} $means {
        if {[dict exists {slow SS fast FF} $corner]} {
            set tag [dict get {slow SS fast FF} $corner]
        } elseif {[info exists ::flat_mean_corner]} {
            set tag $::flat_mean_corner
        } else {
            error "flat_mean_reference: no engine corner for the session's corner $corner; set ::flat_mean_corner"
        }
        set sum [expr {$mean * $top}]
        foreach engine $engines {
            set pin [lindex [get_pins [get_full_name $engine]/clk] 0]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrivals clk $corner]} {
                error "flat_mean_reference: no clk arrival at [get_full_name $engine]/clk at $corner"
            }
            set sum [expr {$sum + $count * ([dict get $arrivals clk $corner] + [dict get $middle $tag] * 1e-12)}]
        }
        dict set targets $corner [expr {$sum / ($top + [llength $engines] * $count)}]
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising clk]} continue
        set off 0
        dict for {corner time} [dict get $rising clk] {
            set off [expr {max($off, abs($time - [dict get $targets $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "flat_mean_reference: clk reaches every top register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set line [format "port budget reference: %s, %.1f ps from the flat mean (%s)" $label [expr {$off * 1e12}] \
        [join [lmap {corner time} $targets { format "%s %.1f ps" $corner [expr {$time * 1e12}] }] ", "]]
    if {$line ne [expr {[info exists ::flat_mean_line] ? $::flat_mean_line : ""}]} {
        puts $line
        set ::flat_mean_line $line
    }
    return [list -clock clk -reference_pin $pin]
}
