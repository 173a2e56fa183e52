# ECO round: edits on a routed database, new and resized cells placed, their nets routed alone

set flow_dir [file dirname [info script]]
source $flow_dir/level.tcl
source $flow_dir/clear_sites.tcl
source $flow_dir/hold_wires.tcl
set output $::env(ECO_OUTPUT)
set reports $output/reports
file mkdir $reports $output/logs
set round_start [clock seconds]

proc round_log {text} {
  set line [format "round %6.1f min  %s" [expr {([clock seconds] - $::round_start) / 60.0}] $text]
  puts $line
  set channel [open $::reports/round.txt a]
  puts $channel $line
  close $channel
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] \n] {string trim $line}]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

file delete $reports/round.txt $reports/slack.txt
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
eco_read_corners
set ::clock_tree_built 1
eco_read_sdc func
eco_set_rc
eco_set_dont_use

# Parasitics of the start
# Sign-off's extraction of the start, read into both corners. Nets that the edits create fall back to estimates.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  eco_report_slack "start, extracted" $reports/slack.txt
}
round_log "start read: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Pins of every signal net, with the master, place and orientation of each cell
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Fill out, start state
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set start_pins [net_pins $block]

# Edits
source $::env(ECO_EDITS)
round_log "edits sourced from $::env(ECO_EDITS)"

# Placement of new, resized and moved cells
# Cells that the edits left alone are locked, so the legalizer moves only the new, resized and moved ones. They
# return to their own status afterwards.
set free_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]
      || [lindex [dict get $start_cells $name] 2] ne [$inst getLocation]} {
    lappend free_cells $name
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "round: $name is not placed; the edit script gives each new cell a location"
    }
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
set new_cells {}
foreach name $free_cells {
  if {![dict exists $start_cells $name]
      || [lindex [dict get $start_cells $name] 2] ne [[$block findInst $name] getLocation]} {
    lappend new_cells $name
  }
}
set reach [expr {[info exists ::env(ECO_PLACE_REACH)] ? $::env(ECO_PLACE_REACH) : 8.0}]
write_lines $reports/clear_sites.txt [clear_sites_place $block $new_cells $reach 2.0]
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set channel [open $reports/placed_cells.txt w]
puts $channel [join $free_cells \n]
close $channel
round_log "placement: [llength $free_cells] new, resized or moved cells, listed in placed_cells.txt"

# Nets whose pins changed or moved
set end_pins [net_pins $block]
set rerouted {}
dict for {name pins} $end_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend rerouted $name
  }
}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set channel [open $::env(ECO_REROUTE)]
  foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "round: net $name of $::env(ECO_REROUTE) not found"
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  close $channel
}
set pin_changes $rerouted

# Nets over the new cells
# A held wire on M2 over a new cell's pins leaves it no access point. In the top's spine most sites lie under such
# wires, so with ECO_CLEAR_MARGIN (um) set, every net with an M2 wire or a via to M2 within that margin of a new cell
# is routed afresh too. These nets count as held nets let go.
set cleared {}
if {[info exists ::env(ECO_CLEAR_MARGIN)] && $::env(ECO_CLEAR_MARGIN) ne ""} {
  set margin [expr {round($::env(ECO_CLEAR_MARGIN) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]]
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $rerouted} {
      continue
    }
    set over 0
    $paths begin $wire
    while {!$over && [$paths getNextPath $path]} {
      while {!$over && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || "M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
            set over 1
            break
          }
        }
      }
    }
    if {$over} {
      lappend cleared [$net getName]
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  lappend rerouted {*}$cleared
  round_log "nets over the new cells: [llength $cleared] within $::env(ECO_CLEAR_MARGIN) um, routed afresh"
}

# Route of those nets alone, in passes of their own sessions
# The edited database goes to the first pass with the changed nets' wires removed. Where that pass leaves markers,
# the next one starts from it, routes afresh the changed nets that a marker names, and lets go the other nets that a
# marker names and every held net but a clock net with a shape within ECO_RELEASE_MARGIN of a marker. Nets let go
# keep their wires as ordinary nets without guides, and the router has left them as they were. The router needs
# some net routed afresh, so when a marker names no changed net, its nets are routed afresh. Every other net stays
# held. The pass with the fewest markers is kept. The nets that it let go are listed in reports/let_go.txt,
# and compare_wires.py names those whose wires changed.
#
# With ECO_GUIDE_REACH (GCells) set, a net that had a wire is routed inside guides along that wire, when none of its
# pins lies farther than that from it (wire_guides in hold_wires.tcl), and every net that a marker names, held or
# changed, is routed afresh in the next pass inside guides along its wire of the last pass. The global router routes
# only the nets without guides. Let go instead, held nets got no guides and the router left them as they were (16
# shorts with new pins stayed through two passes), and routed afresh by the global router they came back up to 2.3
# times as long.
set guided {}
if {[info exists ::env(ECO_GUIDE_REACH)] && $::env(ECO_GUIDE_REACH) ne ""} {
  guide_grid
}
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  $net clearGuides
  if {$wire ne "NULL"} {
    if {[info exists ::guide_xs] && [wire_guides $net $::env(ECO_GUIDE_REACH)]} {
      lappend guided $name
    }
    odb::dbWire_destroy $wire
  }
}
write_db $output/edited.odb
if {[info exists ::guide_xs]} {
  round_log "nets routed inside their old wires' guides: [llength $guided] of [llength $rerouted]"
}
set changed $rerouted
round_log "nets to route: [llength $changed]"

set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set dbu [$block getDbUnitsPerMicron]
set ::env(ECO_ROUTE_ITERATIONS) [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 4}]
set margin [expr {[info exists ::env(ECO_RELEASE_MARGIN)] ? $::env(ECO_RELEASE_MARGIN) : 0.5}]

set pass_input $output/edited.odb
set route_nets $changed
set let_go {}
set pass_guided {}
set windows {}
set supply_keepouts {}
set best {}
file delete {*}[glob -nocomplain $reports/route_*_pass*.txt $reports/route_drc_pass*.rpt $output/route_pass*.odb]
# An edit that changed no net leaves nothing to route
if {![llength $changed]} {
  set passes 0
  file copy -force $output/edited.odb $output/route_pass0.odb
  set best [list 0 0 {}]
}
for {set pass 1} {$pass <= $passes} {incr pass} {
  write_lines $reports/route_nets_pass$pass.txt $route_nets
  write_lines $reports/route_let_go_pass$pass.txt $let_go
  write_lines $reports/route_windows_pass$pass.txt $windows
  set ::env(ECO_PASS_INPUT) $pass_input
  set ::env(ECO_PASS_OUTPUT) $output/route_pass$pass.odb
  set ::env(ECO_PASS_NETS) $reports/route_nets_pass$pass.txt
  set ::env(ECO_PASS_LET_GO) $reports/route_let_go_pass$pass.txt
  set ::env(ECO_PASS_GUIDED) $reports/route_guided_pass$pass.txt
  write_lines $reports/route_guided_pass$pass.txt [expr {$pass == 1 ? $guided : $pass_guided}]
  set ::env(ECO_PASS_WINDOWS) $reports/route_windows_pass$pass.txt
  write_lines $reports/route_supply_pass$pass.txt $supply_keepouts
  set ::env(ECO_PASS_SUPPLY) $reports/route_supply_pass$pass.txt
  set ::env(ECO_PASS_FREE) $reports/route_free_pass$pass.txt
  set ::env(ECO_PASS_DRC) $reports/route_drc_pass$pass.rpt
  exec openroad -no_init -threads $threads -exit $flow_dir/route_pass.tcl > $output/logs/route_pass$pass.log 2>@1
  if {![file exists $output/route_pass$pass.odb]} {
    error "round: pass $pass wrote no database, see logs/route_pass$pass.log"
  }

  # Markers, the nets that they name and their windows
  set markers 0
  set named {}
  set windows {}
  set lines {}
  if {[file exists $::env(ECO_PASS_DRC)]} {
    set channel [open $::env(ECO_PASS_DRC)]
    set lines [split [read $channel] \n]
    close $channel
  }
  # A marker between a supply and a signal net on M3 or above keeps the later passes' routes one pitch of its layer
  # away from its box (route_pass.tcl)
  set supply_marker 0
  foreach line $lines {
    if {[string match "violation type:*" $line]} {
      incr markers
      set supply_marker 0
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        set supply_marker 1
      } elseif {$net ne "NULL" && $name ni $named} {
        lappend named $name
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend windows [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]] {expr {round($value * $dbu)}}]
      if {$supply_marker} {
        if {![regexp {on Layer (\S+)} $line -> layer_name]} {
          error "round: no layer in the marker line '$line' of $::env(ECO_PASS_DRC)"
        }
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "round: unknown layer $layer_name in $::env(ECO_PASS_DRC)"
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 3} {
          set pitch [expr {[$layer getPitch] / double($dbu)}]
          set keepout [list $layer_name {*}[lmap value [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] \
            [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]] {expr {round($value * $dbu)}}]]
          if {$keepout ni $supply_keepouts} {
            lappend supply_keepouts $keepout
          }
        }
      }
    }
  }
  if {$markers != [llength $windows]} {
    error "round: $markers markers but [llength $windows] boxes read from $::env(ECO_PASS_DRC)"
  }
  set free [read_lines $::env(ECO_PASS_FREE)]
  set rerouted [lsort -unique [concat $rerouted $free]]
  round_log "detailed route, pass $pass: [llength $route_nets] nets routed afresh, [expr {[llength $free] -\
    [llength $route_nets]}] let go, $markers markers on [llength $named] nets"
  if {![llength $best] || $markers < [lindex $best 1]} {
    set best [list $pass $markers $rerouted]
  }
  if {!$markers || $pass == $passes} {
    break
  }
  set route_nets {}
  set let_go {}
  foreach name $named {
    if {$name in $changed || [info exists ::guide_xs]} {
      lappend route_nets $name
    } else {
      lappend let_go $name
    }
  }
  set pass_guided [expr {[info exists ::guide_xs] ? $route_nets : {}}]
  if {![llength $route_nets]} {
    set route_nets $let_go
    set let_go {}
  }
  set pass_input $output/route_pass$pass.odb
}
lassign $best pass markers rerouted
if {[file exists $reports/route_drc_pass$pass.rpt]} {
  file copy -force $reports/route_drc_pass$pass.rpt $reports/route_drc.rpt
} else {
  write_lines $reports/route_drc.rpt {}
}
write_lines $reports/rerouted.txt $rerouted
write_lines $reports/changed_nets.txt $pin_changes
set released {}
foreach name $rerouted {
  if {$name ni $pin_changes} {
    lappend released $name
  }
}
write_lines $reports/let_go.txt $released
round_log "kept pass $pass: $markers markers, [llength $pin_changes] changed nets routed, [llength $released] held nets\
  let go (let_go.txt)"

# Fill, database and extracted timing, in a session of their own
set ::env(ECO_FINISH_INPUT) $output/route_pass$pass.odb
exec openroad -no_init -threads $threads -exit $flow_dir/round_finish.tcl > $output/logs/round_finish.log 2>@1
round_log "written to $output, timing extracted"
