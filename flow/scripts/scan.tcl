# Scan insertion by odb on ASAP7: swap the flops for scan flops, order them by location and stitch the chains

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold flavor, with SE on the scan enable net. Both cells have an
# inverted output only, so the functional path keeps its polarity. odb cannot swap masters with different pins, so
# each flop is rebuilt under its own name. Returns the new instances.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> strength flavor]} {
      continue
    }
    set master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      error "scan_swap_flops: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    if {[llength $connections] != 6} {
      error "scan_swap_flops: $inst_name has connections {$connections}, not CLK, D and QN"
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $inst_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    lappend swapped $scan_flop
  }
  return $swapped
}

# A U-shaped walk through placed flops: north through the west half of their spread and south through the east half,
# in bands of band_height that alternate direction. A chain so ordered starts and ends at its south end, where the
# scan pins are.
proc scan_order_flops {flops {band_height 5.0}} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 0}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * 1000))}]
    if {$x < $split} {
      lappend west [list $band $x $inst]
    } else {
      lappend east [list $band $x $inst]
    }
  }

  set order {}
  foreach {half direction} [list $west -increasing $east -decreasing] {
    set band_order [lsort -integer -unique $direction [lmap item $half {lindex $item 0}]]
    set forward 1
    foreach band $band_order {
      set members [lsearch -all -inline -index 0 -integer $half $band]
      set sorted [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
      foreach item $sorted {
        lappend order [lindex $item 2]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Scan input port, SI to QN along the list, QN of the last flop to the scan output port. The RTL ties the scan
# outputs low, so the output port leaves its tie, and a buffer left without loads goes with it.
proc scan_connect_chain {flops scan_in_port scan_out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in_port]
  set previous_net [$in_term getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block $scan_in_port]
    $in_term connect $previous_net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
  }

  set out_term [$block findBTerm $scan_out_port]
  set tied_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous_net
  if {$tied_net ne "NULL"} {
    remove_idle_driver $tied_net
  }
}

# Drivers of a net that has no load left, back through buffers to the tie cell
proc remove_idle_driver {net} {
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
  set inputs {}
  if {$driver ne "NULL"} {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} {
      error "remove_idle_driver: [$driver getName] drives [$net getName], which has no load, and is no tie or buffer"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_idle_driver $input
  }
}
