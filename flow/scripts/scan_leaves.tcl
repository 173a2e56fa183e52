# Scan chains reordered by clock leaf once the clock tree is built

# Non-buffer loads of a net, through any buffers, and the ports it reaches
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    lappend loads {*}[$net getBTerms]
  }
  return $loads
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

# Flops of a chain in shift order, from its scan input port to its scan output port
proc scan_trace_chain {scan_in_port scan_out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in_port] getNet]
  set flops {}
  while 1 {
    set next {}
    set ended 0
    foreach load [scan_loads $net] {
      if {[is_port $load]} {
        if {[$load getName] eq $scan_out_port} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] > 1} {
      error "scan_trace_chain: [$net getName] feeds [llength $next] scan inputs"
    }
    if {![llength $next]} {
      if {!$ended} {
        error "scan_trace_chain: $scan_in_port ends at [$net getName] without reaching $scan_out_port"
      }
      return $flops
    }
    lappend flops [lindex $next 0]
    if {[llength $flops] > 100000} {
      error "scan_trace_chain: $scan_in_port does not end"
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# The pin on a flop's output net that leads to the scan output port
proc scan_port_feed {net scan_out_port} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $scan_out_port} {
      return $term
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [scan_loads [[$inst findITerm Y] getNet]] {
      if {[is_port $load] && [$load getName] eq $scan_out_port} {
        return $iterm
      }
    }
  }
  error "scan_port_feed: [$net getName] does not reach $scan_out_port"
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaves in nearest-first order from the chain's start, and each leaf's flops nearest-first from where the last leaf
# ended, so that a chain crosses from one leaf to another once per leaf
proc scan_order_by_leaf {flops start} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres [dict create]
  dict for {leaf members} $leaves {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    dict set centres $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set here $start
  while {[dict size $centres]} {
    set best ""
    set best_distance 1e18
    dict for {leaf centre} $centres {
      set distance [scan_distance $here $centre]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    dict unset centres $best
    set members [dict get $leaves $best]
    while {[llength $members]} {
      set index 0
      set best_distance 1e18
      for {set candidate 0} {$candidate < [llength $members]} {incr candidate} {
        set distance [scan_distance $here [[lindex $members $candidate] getLocation]]
        if {$distance < $best_distance} {
          set index $candidate
          set best_distance $distance
        }
      }
      set inst [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend order $inst
      set here [$inst getLocation]
    }
  }
  return $order
}

# A buffer left without loads goes, and so do the buffers before it
proc scan_remove_idle_buffers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    scan_remove_idle_buffers $input
  }
}

# Each chain keeps its flops and its ports, in a new order. Returns the leaf crossings before and after.
proc scan_restitch_by_leaf {chains} {
  set before 0
  set after 0
  foreach {scan_in_port scan_out_port} $chains {
    set flops [scan_trace_chain $scan_in_port $scan_out_port]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_pin [scan_port_feed [[[lindex $flops end] findITerm QN] getNet] $scan_out_port]
    set order [scan_order_by_leaf $flops [[lindex $flops 0] getLocation]]
    foreach {list name} [list $flops before $order after] {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $name
        }
        set previous $leaf
      }
    }

    set old_nets {}
    foreach inst $flops {
      set pin [$inst findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
    set previous_net $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $previous_net
    set block [ord::get_db_block]
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        scan_remove_idle_buffers $net
      }
    }
    if {[scan_trace_chain $scan_in_port $scan_out_port] ne $order} {
      error "scan_restitch_by_leaf: $scan_in_port does not trace in the new order"
    }
  }
  return [list $before $after]
}
