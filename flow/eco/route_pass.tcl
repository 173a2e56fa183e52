# One detailed-routing pass of an ECO round, in a session of its own: the listed nets are routed, or mended where
# they are let go, while every other signal net keeps its wires

# Each pass needs a fresh session. A second detailed_route in one session keeps the router's view of the first,
# in which the nets let go since were still special, and stops with DRT-0218 on their pins.

set flow_dir [file dirname [info script]]
source $flow_dir/level.tcl
source $flow_dir/hold_wires.tcl

proc read_lines {path} {
  set lines {}
  if {$path ne "" && [file exists $path]} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne ""} {
        lappend lines [string trim $line]
      }
    }
    close $channel
  }
  return $lines
}

read_db $::env(ECO_PASS_INPUT)
set block [ord::get_db_block]

# Keep-outs of both routers in this pass, as obstructions that go before the database is written: the level's
# (eco_route_keepouts in level.tcl) and, from ECO_PASS_SUPPLY, one around each marker between a supply and a signal
# net that an earlier pass of the round left on M3 or above. The router kept a short between an M4 wire and the pad
# of a VDD via, whose edge met the wire's track, through four passes of two rounds in change order 2's top of the
# layout run of ca4b0b8. Each line is {layer x1 y1 x2 y2} in database units.
set keepouts [eco_route_keepouts]
if {[info exists ::env(ECO_PASS_SUPPLY)]} {
  lappend keepouts {*}[read_lines $::env(ECO_PASS_SUPPLY)]
}
# hold_wires holds the nets with a wire in a keep-out rather than letting them go
set ::route_keepouts $keepouts

# Nets routed afresh in this pass lose their wires. Listed as guided, a net that still has a wire gets guides along it
# first, unless a pin lies beyond ECO_GUIDE_REACH of it, and one without a wire keeps the guides it has. A guided net
# with a guide on a keep-out goes to the global router instead, whose guides keep out of it: inside guides along the
# trunk a net's only tracks lie in the keep-out, and a pass of change order 2's mend round that routed three such nets
# started its detailed route at 227 markers. The others lose their guides. Nets let go keep their wires as ordinary nets.
proc guides_in_keepout {net} {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    set box [$guide getBox]
    foreach keepout $::route_keepouts {
      if {[lindex $keepout 0] eq $name && [boxes_touch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [lrange $keepout 1 4]]} {
        return 1
      }
    }
  }
  return 0
}
set route_nets [read_lines $::env(ECO_PASS_NETS)]
set listed [expr {[info exists ::env(ECO_PASS_GUIDED)] ? [read_lines $::env(ECO_PASS_GUIDED)] : {}}]
set guided {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_pass: no net $name"
  }
  set wire [$net getWire]
  if {$name in $listed} {
    if {$wire eq "NULL"} {
      lappend guided $name
    } else {
      if {![info exists ::guide_xs]} {
        guide_grid
      }
      $net clearGuides
      if {[wire_guides $net $::env(ECO_GUIDE_REACH)]} {
        lappend guided $name
      }
    }
    if {$name in $guided && [guides_in_keepout $net]} {
      set guided [lsearch -all -inline -not -exact $guided $name]
      puts "route_pass: $name has a guide on a keep-out, routed by the global router"
    }
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$name ni $guided} {
    $net clearGuides
  }
}
set let_go [read_lines $::env(ECO_PASS_LET_GO)]
foreach name $let_go {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_pass: no net $name"
  }
  $net clearGuides
}

# Held nets with a shape in a marker window of the last pass are let go as well
set windows [read_lines $::env(ECO_PASS_WINDOWS)]
lappend let_go {*}[hold_wires [concat $route_nets $let_go] $windows]
set channel [open $::env(ECO_PASS_FREE) w]
puts $channel [join [concat $route_nets $let_go] \n]
close $channel

# Route
# The global router counts the wires of special nets as blockages only on supply nets, so the held nets pass as
# supply nets while it runs. Without that it saw free tracks over the held wires, and its guides led 222 let-go nets
# of a short into 5,991 markers.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set tech [[ord::get_db] getTech]
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
    error "route_pass: unread keep-out '$keepout'"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
puts "route_pass: [llength $obstructions] keep-outs"
set held_types {}
dict for {name wire} $held_wires {
  set net [$block findNet $name]
  dict set held_types $name [$net getSigType]
  $net setSigType POWER
}
# The global router routes only the nets without guides.
set global_nets $route_nets
if {[llength $guided]} {
  set global_nets {}
  foreach name $route_nets {
    if {$name ni $guided} {
      ::grt::add_net_to_route [$block findNet $name]
      lappend global_nets $name
    }
  }
}
if {![llength $guided] || [llength $global_nets]} {
  global_route -verbose -allow_congestion -congestion_report_file [file rootname $::env(ECO_PASS_DRC)]_congestion.rpt
}
dict for {name type} $held_types {
  [$block findNet $name] setSigType $type
}
detailed_route \
  -output_drc $::env(ECO_PASS_DRC) \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
release_wires

write_db $::env(ECO_PASS_OUTPUT)
