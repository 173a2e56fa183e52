# Timing round of change order 2, as the edits of a route round

# Setup, endpoint by endpoint
# The grant paths fail together at many endpoints that share the patch's few roots but not their data bits, so a
# swap behind one bit never lifts the design's worst slack. Each failing endpoint is taken in turn, worst first:
# every logic cell on its worst path tries each stronger drive of its function, and the swap that helps that
# endpoint most is kept if the worst slack does not fall and either it or the total negative slack improves. An
# endpoint where no swap helps is left. ECO_SIZE_LIMIT caps the cells resized, because each counts against the top's
# reserve, and ECO_SIZE_MINUTES the time, since each endpoint costs some seconds of trial swaps on this database.
set setup_margin 5.0
set size_limit [expr {[info exists ::env(ECO_SIZE_LIMIT)] ? $::env(ECO_SIZE_LIMIT) : 150}]
set size_end [expr {[clock seconds] + 60 * ([info exists ::env(ECO_SIZE_MINUTES)] ? $::env(ECO_SIZE_MINUTES) : 60)}]
set patch_pattern $::env(ECO_PATCH_CELLS)

# A scan flop on the path may take a stronger drive too: the grant paths start at the slices' out_valid flops, whose
# QN drives the old grant logic and the patch's copies (21 fF and a 213 ps transition at SS from SDFHx1 on the
# layout run of ca4b0b8). The stronger flop keeps its name, pins, clock leaf and scan order.
proc sizable {name master} {
  if {[regexp {^(SDFL|DFF|ICG|TAP|FILL|DECAP|TIE)} $master]} {
    return 0
  }
  foreach pattern $::patch_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stronger masters of the same function and flavour, no weak (xp) cells
proc stronger {master} {
  if {![regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> function drive flavour]} {
    return {}
  }
  set masters {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_$flavour\$" $name -> other] && $other >= $drive
        && $name ne $master && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc total_negative {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

# Worst transition at the loads of the nets into a cell's inputs. A stronger cell loads the cells that drive it: in
# the layout run of ca4b0b8 a repeater sized from BUFx3 to BUFx12f left its AO222x2 driver's net at 396.5 ps against
# the 320 ps limit. A swap may not take that transition over ECO_MAX_TRANSITION_PS, nor raise it where it already is.
set max_transition [expr {[info exists ::env(ECO_MAX_TRANSITION_PS)] ? $::env(ECO_MAX_TRANSITION_PS) : 300.0}]

proc input_transition {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

set resized {}
set settled {}
set swaps 0
set start_worst [worst_setup]
set start_total [total_negative]
while {[clock seconds] < $size_end} {
  set endpoint ""
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin in $settled} {
      continue
    }
    set endpoint $pin
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[sizable $name [get_property $cell ref_name]] && $name ni $names} {
        lappend names $name
      }
    }
    break
  }
  if {$endpoint eq ""} {
    break
  }

  set endpoint_pin [get_pins $endpoint]
  set slack [get_property $endpoint_pin slack_max]
  set worst [worst_setup]
  set total [total_negative]
  set best [list 0.5 "" ""]
  foreach name $names {
    if {![dict exists $resized $name] && [dict size $resized] >= $size_limit} {
      continue
    }
    set current [get_property [get_cells $name] ref_name]
    set transition_limit [expr {max($max_transition, [input_transition $name])}]
    foreach master [stronger $current] {
      if {$master eq $current} {
        continue
      }
      swap $name $master
      set gain [expr {[get_property $endpoint_pin slack_max] - $slack}]
      if {$gain > [lindex $best 0] && [input_transition $name] <= $transition_limit + 0.1} {
        set new_worst [worst_setup]
        if {$new_worst >= $worst - 0.1 && ([total_negative] > $total + 0.1 || $new_worst > $worst + 0.1)} {
          set best [list $gain $name $master]
        }
      }
      swap $name $current
    }
  }
  lassign $best gain name master
  if {$name eq ""} {
    lappend settled $endpoint
    continue
  }
  set original [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] \
    : [get_property [get_cells $name] ref_name]}]
  swap $name $master
  dict set resized $name [list $original $master]
  incr swaps
  puts [format "eco2_timing: %s to %s, +%.1f ps at %s, worst %.1f ps, total %.1f ps" $name $master $gain $endpoint \
    [worst_setup] [total_negative]]
}

# Cells back at their own master count as unchanged
dict for {name masters} $resized {
  if {[lindex $masters 0] eq [get_property [get_cells $name] ref_name]} {
    dict unset resized $name
  }
}
puts [format "eco2_timing: %d swaps on %d cells, %d endpoints left as they were; worst setup %.1f -> %.1f ps, total\
  negative %.1f -> %.1f ps" $swaps [dict size $resized] [llength $settled] $start_worst [worst_setup] $start_total \
  [total_negative]]

# Repeaters on long wires
# A two-pin net on a failing path whose routed wire alone costs more than ECO_REPEATER_PS gets a BUFx12f halfway
# between its driver and its load. The placement estimates of this session read such a wire at a quarter of its
# extracted delay, so they can't judge a repeater. The rule is taken as it is, and the round's extraction judges it.
set repeater_delay [expr {[info exists ::env(ECO_REPEATER_PS)] ? $::env(ECO_REPEATER_PS) : 0}]
set repeater_limit [expr {[info exists ::env(ECO_REPEATER_LIMIT)] ? $::env(ECO_REPEATER_LIMIT) : 20}]
set repeater_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeaters {}
if {$repeater_delay > 0} {
  set wires {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous driver driver_arrival
        set net [get_nets -quiet -of_objects $pin]
        set delay [expr {$arrival - $driver_arrival}]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1
            && $delay > $repeater_delay && ![dict exists $wires [get_full_name $net]]} {
          dict set wires [get_full_name $net] [list $delay $driver [get_full_name $pin]]
        }
      }
      set previous [expr {[get_property $pin direction] eq "output" ? [list [get_full_name $pin] $arrival] : ""}]
    }
  }
  foreach {name facts} [lsort -stride 2 -index {1 0} -real -decreasing $wires] {
    if {[llength $repeaters] >= $repeater_limit} {
      break
    }
    lassign $facts delay driver load
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]] getLocation] x1 y1
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getLocation] x2 y2
    set index [llength $repeaters]
    insert_buffer -load_pins [get_pins $load] -buffer_cell $repeater_cell \
      -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
      -buffer_name eco2_repeater$index -net_name eco2_repeater_net$index
    lappend repeaters $name
    puts [format "eco2_timing: repeater on %s (%.1f ps of wire from %s to %s)" $name $delay $driver $load]
  }
}
puts "eco2_timing: [llength $repeaters] repeaters"

source [file join [file dirname [info script]] timing_fix.tcl]
