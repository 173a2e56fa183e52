# Held wiring for an ECO route: nets that keep their wires are turned into special nets for the router

# The router rips up and reroutes every signal net of a routed block, so each held net is made special for the
# duration, with its segments, vias and patches copied into a special wire. The router then sees them as fixed
# shapes. Its own wire is detached meanwhile and attached again afterwards, so it comes back bit for bit. Its route
# guides are deleted, because the router stops on guides of a net that it does not route (DRT-0218).

# Patches (RECT after a point) are left out by the path iterator, so they are read from the raw opcodes. Opcode
# values are those of the wire encoding (path 0 with the layer id, x 4, y 5, rect 14, in the low five bits).
proc held_wire_patches {wire} {
  set patches {}
  set x 0
  set y 0
  set layer ""
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [expr {[$wire getOpcode $i] & 31}]
    switch -- $opcode {
      0 {
        set layer [dict get $::held_layers [$wire getData $i]]
      }
      4 {
        set x [$wire getData $i]
      }
      5 {
        set y [$wire getData $i]
      }
      14 {
        if {$layer eq ""} {
          error "hold_wires: patch without a layer on [[$wire getNet] getName]"
        }
        set dx1 [$wire getData $i]
        set dy1 [$wire getData [expr {$i + 1}]]
        set dx2 [$wire getData [expr {$i + 2}]]
        set dy2 [$wire getData [expr {$i + 3}]]
        lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        incr i 3
      }
    }
  }
  return $patches
}

# Segments, vias and patches of a wire: {via VIA x y box} or {box LAYER x1 y1 x2 y2}
proc held_wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY] $box]
      } else {
        lappend shapes [list box [$shape getTechLayer] {*}$box]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  foreach patch [held_wire_patches $wire] {
    lappend shapes [list box {*}$patch]
  }
  return $shapes
}

proc held_box {shape} {
  if {[lindex $shape 0] eq "via"} {
    return [lindex $shape 4]
  }
  return [lrange $shape 2 5]
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1}]
}

# A held net is let go when one of its shapes lies in a window, unless it is a clock net or one of its wires lies in or
# within 0.1 um of a keep-out of the pass (::route_keepouts, {layer x1 y1 x2 y2} each, set by route_pass.tcl): let go,
# such a net is an ordinary net in or beside an obstruction, and in a pass of change order 2's mend round 84 nets let
# go beside the clock trunk gave 188 shorts on M6 that the router kept through 15 iterations, and with those inside
# held, 5 spacing markers stayed on nets just outside.
proc held_in_window {net shapes windows} {
  if {![llength $windows] || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set boxes [lmap shape $shapes {held_box $shape}]
  set outline [lindex $boxes 0]
  foreach box $boxes {
    set outline [list [expr {min([lindex $outline 0], [lindex $box 0])}] \
      [expr {min([lindex $outline 1], [lindex $box 1])}] [expr {max([lindex $outline 2], [lindex $box 2])}] \
      [expr {max([lindex $outline 3], [lindex $box 3])}]]
  }
  foreach window $windows {
    if {![boxes_touch $outline $window]} {
      continue
    }
    foreach box $boxes {
      if {[boxes_touch $box $window]} {
        return [expr {![held_in_keepout $shapes]}]
      }
    }
  }
  return 0
}

proc held_in_keepout {shapes} {
  if {![info exists ::route_keepouts] || ![llength $::route_keepouts]} {
    return 0
  }
  set margin [expr {round(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach shape $shapes {
    if {[lindex $shape 0] ne "box"} {
      continue
    }
    set name [[lindex $shape 1] getName]
    foreach keepout $::route_keepouts {
      lassign $keepout layer x1 y1 x2 y2
      if {$layer eq $name && [boxes_touch [lrange $shape 2 5] [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
          [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]} {
        return 1
      }
    }
  }
  return 0
}

# The router extends a special wire of shape type NONE by half its width at both ends, which made the held wires
# longer than they are and gave false end-of-line markers against the routed nets. Any other type is read as drawn.
proc hold_net_wire {net shapes} {
  global held_wires
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 5] COREWIRE
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held_wires [$net getName] $wire
}

# Every signal net outside the given list is held; nets without wires are held too, so that the router leaves them.
# Nets with a shape in one of the windows (boxes in database units) are let go instead: they keep their wires as
# ordinary nets, which the router may rip up and mend where it repairs a marker. Their names are returned.
# The access points that the last route stored on the instance pins are cleared first, because the router crashed
# writing its own over them (a segfault in dbITerm::setAccessPoint). It stores new ones for the pins that it routes.
proc hold_wires {free {windows {}}} {
  global held_wires
  foreach iterm [[ord::get_db_block] getITerms] {
    $iterm clearPrefAccessPoints
  }
  set held_wires {}
  set ::held_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set ::held_layers [$layer getId] $layer
  }
  set skip {}
  foreach name $free {
    dict set skip $name 1
  }
  set shape_count 0
  set bare {}
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $net clearGuides
      $net setSpecial
      lappend bare $net
      continue
    }
    set shapes [held_wire_shapes $wire]
    if {[held_in_window $net $shapes $windows]} {
      $net clearGuides
      lappend released [$net getName]
      continue
    }
    hold_net_wire $net $shapes
    incr shape_count [llength $shapes]
  }
  set ::held_bare_nets $bare
  puts "hold_wires: [dict size $held_wires] nets held with $shape_count shapes, [llength $bare] nets without wires\
    held, [llength $released] nets let go in [llength $windows] windows"
  return $released
}

proc release_wires {} {
  global held_wires
  set block [ord::get_db_block]
  dict for {name wire} $held_wires {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  foreach net $::held_bare_nets {
    $net clearSpecial
  }
  puts "release_wires: [dict size $held_wires] wires attached again"
  set held_wires {}
}


# Route guides from a net's old wire, for a net routed afresh in its own corridor: every GCell that one of its shapes
# touches and the GCells beside them, on that shape's layer and on both layers of a via. A pin outside them is joined to the nearest one by an
# L of GCells on M2 and M3, with every layer up to the ones there at the join. Routed afresh by the global router
# instead, one in six of the spine's nets in a closure round grew by more than a fifth, some to 2.3 times, and went
# over the slew limit. The guides are made only when every pin lies within reach GCells of the old wire, and the count of
# guides is returned, or 0 when a pin lies farther.
proc guide_grid {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "hold_wires: no GCell grid in the database for route guides"
  }
  set die [$block getDieArea]
  set ::guide_xs [concat [lsort -integer [$grid getGridX]] [$die xMax]]
  set ::guide_ys [concat [lsort -integer [$grid getGridY]] [$die yMax]]
  set ::held_layers {}
  set ::guide_levels {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set ::held_layers [$layer getId] $layer
    if {[$layer getRoutingLevel] > 0} {
      dict set ::guide_levels [$layer getRoutingLevel] $layer
    }
  }
}

proc guide_cell {x y} {
  return [list [expr {max(0, min([llength $::guide_xs] - 2, [lsearch -bisect -integer $::guide_xs $x]))}] \
    [expr {max(0, min([llength $::guide_ys] - 2, [lsearch -bisect -integer $::guide_ys $y]))}]]
}

proc wire_guides {net reach} {
  set cells {}
  set levels {}
  foreach shape [held_wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
      lassign [lindex $shape 4] x1 y1 x2 y2
    } else {
      set layers [list [lindex $shape 1]]
      lassign [lrange $shape 2 5] x1 y1 x2 y2
    }
    lassign [guide_cell $x1 $y1] first_i first_j
    lassign [guide_cell $x2 $y2] last_i last_j
    foreach layer $layers {
      for {set i $first_i} {$i <= $last_i} {incr i} {
        for {set j $first_j} {$j <= $last_j} {incr j} {
          dict set cells [list [$layer getRoutingLevel] $i $j] 1
          dict lappend levels "$i $j" [$layer getRoutingLevel]
        }
      }
    }
  }

  # Pins outside the old wire
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    lassign [guide_cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] pin_i pin_j
    if {[dict exists $levels "$pin_i $pin_j"]} {
      for {set level 2} {$level <= [tcl::mathfunc::max {*}[dict get $levels "$pin_i $pin_j"]]} {incr level} {
        dict set cells [list $level $pin_i $pin_j] 1
      }
      continue
    }
    set nearest {}
    dict for {cell -} $levels {
      lassign $cell i j
      set distance [expr {abs($i - $pin_i) + abs($j - $pin_j)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $i $j]
      }
    }
    lassign $nearest distance join_i join_j
    if {$distance > $reach} {
      return 0
    }
    for {set i [expr {min($pin_i, $join_i)}]} {$i <= max($pin_i, $join_i)} {incr i} {
      dict set cells [list 2 $i $pin_j] 1
    }
    for {set j [expr {min($pin_j, $join_j)}]} {$j <= max($pin_j, $join_j)} {incr j} {
      dict set cells [list 3 $join_i $j] 1
    }
    dict set cells [list 3 $join_i $pin_j] 1
    dict set cells [list 2 $pin_i $pin_j] 1
    for {set level 2} {$level <= max(3, [tcl::mathfunc::max {*}[dict get $levels "$join_i $join_j"]])} {incr level} {
      dict set cells [list $level $join_i $join_j] 1
    }
  }

  # One GCell to each side, so that nets routed together in one corridor have room to pass
  set last_i [expr {[llength $::guide_xs] - 2}]
  set last_j [expr {[llength $::guide_ys] - 2}]
  foreach key [dict keys $cells] {
    lassign $key level i j
    foreach {di dj} {-1 0 1 0 0 -1 0 1} {
      if {$i + $di >= 0 && $i + $di <= $last_i && $j + $dj >= 0 && $j + $dj <= $last_j} {
        dict set cells [list $level [expr {$i + $di}] [expr {$j + $dj}]] 1
      }
    }
  }
  foreach key [dict keys $cells] {
    lassign $key level i j
    set layer [dict get $::guide_levels $level]
    set box [odb::new_Rect [lindex $::guide_xs $i] [lindex $::guide_ys $j] [lindex $::guide_xs [expr {$i + 1}]] \
      [lindex $::guide_ys [expr {$j + 1}]]]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  return [dict size $cells]
}
