# rxe_cluster closure ECO: slew, setup and hold misses of the final extraction, mended with new and resized cells
# Sourced by flow/eco/route_round.tcl (ECO_LEVEL=cluster) on the final database with its extraction. In the seventh
# pass the routed wires left 7 pins over the 320 ps transition limit, -13.0 ps of setup at SS on m_evt_ready into the
# arbiter's output gate, and up to -22.5 ps of hold at FF on scan hops between the slices, none of which global route
# had shown. The resizer is not used here, because its incremental global route crashes on a routed database.

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Slew
# The loads of each net over 290 ps get a buffer of their own halfway between the driver and their median location.
# Most such nets in the seventh pass had one load at the end of a long wire.
set closure_index 0
set slow_loads [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 290.0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict lappend slow_loads [get_full_name $net] $pin
  }
}
dict for {net_name pins} $slow_loads {
  set xs [lsort -integer [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] == 1} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  insert_buffer -net [get_nets $net_name] -load_pins $pins \
    -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -location [list $x $y] \
    -buffer_name closure_slew${closure_index}_buffer -net_name closure_slew${closure_index}_net
  puts "closure: [llength $pins] loads of $net_name behind closure_slew${closure_index}_buffer"
  incr closure_index
}

# Setup, in every mode
# Each logic cell of the worst path in turn takes the drive strength of its function that gives the best slack,
# until the paths meet the margin or no swap helps. Registers, clock gates and the clock tree keep their cells.
proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc same_function {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return {}
  }
  set masters {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_\[A-Z\]+\$" $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

proc size_for_setup {mode margin} {
  set swaps 0
  for {set round 0} {$round < 40} {incr round} {
    set worst [worst_setup]
    if {$worst >= $margin} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {[regexp {^(SDFH|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]] || [string match clk* $name]
          || $name in $names} {
        continue
      }
      lappend names $name
    }
    set best [list $worst "" ""]
    foreach name $names {
      set cell [get_cells $name]
      set current [get_property $cell ref_name]
      foreach master [same_function $current] {
        if {$master eq $current} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set slack [worst_setup]
        if {$slack > [lindex $best 0] + 0.1} {
          set best [list $slack $name $master]
        }
        replace_cell $cell [lindex [get_lib_cells */$current] 0]
      }
    }
    lassign $best slack name master
    if {$name eq ""} {
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr swaps
    puts [format "closure: %s mode, %s to %s, worst setup %.1f -> %.1f ps" $mode $name $master $worst $slack]
  }
  puts [format "closure: %s mode, %d swaps, worst setup %.1f ps" $mode $swaps [worst_setup]]
}

# A driver far from one load of the worst path gets a copy beside that load, which takes the load over. In the
# seventh pass the test-mode rst_n reached the core reset's copy on pclk through the reset tree's first inverter,
# which stood 50 um east of the copy, and came back along the spine (-32.2 ps in capture and shift).
proc clone_far_driver {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 0
  }
  # Only the endpoint's own driver is copied, so that the copy keeps the stronger upstream driver on its input wire.
  # The copy of a buffer 104 um upstream had moved the long wire onto a weak AO21 (-87.4 ps once extracted).
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  for {set index [expr {[llength $pins] - 2}]} {$index >= [llength $pins] - 2} {incr index -1} {
    set driver_pin [lindex $pins $index]
    set load_pin [lindex $pins [expr {$index + 1}]]
    set driver_cell [get_cells -quiet -of_objects $driver_pin]
    if {$driver_cell eq "" || [get_property $driver_pin direction] ne "output"
        || [regexp {^(SDFH|DFF|ICG)} [get_property $driver_cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $driver_pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} {
      continue
    }
    set driver [sta::sta_to_db_inst $driver_cell]
    set load [sta::sta_to_db_pin $load_pin]
    lassign [$driver getLocation] driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 40 * $dbu} {
      continue
    }
    set name [$driver getName]_copy
    while {[$block findInst $name] ne "NULL"} {
      append name _1
    }
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[[sta::sta_to_db_pin $driver_pin] getMTerm] getName]] connect $copy_net
    $load disconnect
    $load connect $copy_net
    $copy setLocation $load_x $load_y
    $copy setPlacementStatus PLACED
    puts [format "closure: %s mode, %s copied as %s beside %s (%.0f um away)" $mode [$driver getName] $name \
      [get_full_name $load_pin] [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]]
    return 1
  }
  return 0
}

foreach mode {func capture shift} {
  eco_read_sdc $mode
  size_for_setup $mode 5.0
  for {set copies 0} {$copies < 3 && [worst_setup] < 5.0} {incr copies} {
    if {![clone_far_driver $mode]} {
      break
    }
    size_for_setup $mode 5.0
  }
}

# Hold, in every mode
# A delay cell goes in front of each endpoint under the margin, and again while one stays under it.
set hold_margin 5.0
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set delay_count 0
foreach mode {func capture shift} {
  eco_read_sdc $mode
  for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        error "closure: hold endpoint [get_full_name $pin] is not a cell input"
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name closure_hold$delay_count -net_name closure_hold_net$delay_count
      puts [format "closure: %s mode, %s at %.1f ps" $mode [get_full_name $pin] [get_property $path slack]]
      incr delay_count
    }
  }
}
eco_read_sdc func
eco_set_dont_use
puts "closure: $closure_index slew buffers, $delay_count delay cells"
