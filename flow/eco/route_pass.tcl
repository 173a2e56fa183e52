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

# Nets routed afresh in this pass lose their wires. Listed as guided, a net that still has a wire gets guides along it
# first, unless a pin lies beyond ECO_GUIDE_REACH of it, and one without a wire keeps the guides it has. The others
# lose their guides. Nets let go keep their wires as ordinary nets.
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
release_wires

write_db $::env(ECO_PASS_OUTPUT)
