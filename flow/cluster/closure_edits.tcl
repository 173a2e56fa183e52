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
# Each logic cell of the worst path in turn takes the drive strength of its function that gives the path's endpoint
# the best slack, until the paths meet the margin or no swap helps. Registers, clock gates and the clock tree keep
# their cells. A swap is kept only if neither the reserve paths nor the others fall below the margin or their worst
# before, and no load of the cell's nets goes over 290 ps of slew.
proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Worst slack of the arbiter's reserve endpoints and of every other endpoint, through the path group of the first
proc group_slacks {} {
  set reserve 1e9
  set other 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {[dict exists $::reserve_endpoints [get_full_name [get_property $path endpoint]]]} {
      set reserve [expr {min($reserve, $slack)}]
    } else {
      set other [expr {min($other, $slack)}]
    }
  }
  return [list $reserve $other]
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc worst_load_slew {cell} {
  set worst 0.0
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc same_function {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return {}
  }
  set masters {}
  # LVT only: the top's SLVT serves the clock trunk alone
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_L] {
    set name [get_name $cell]
    if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_\[A-Z\]+\$" $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

proc size_for_setup {mode margin limit {gain 0.1}} {
  set swaps 0
  while {$swaps < $limit} {
    # The path is read out before any other search, which leaves its objects stale
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }
    set endpoint [get_property $path endpoint]
    set before [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {[regexp {^(SDFH|DFF|ICG|DHL|DLL)} [get_property $cell ref_name]] || [string match clk* $name]
          || $name in [lmap known $cells {get_full_name $known}]} {
        continue
      }
      lappend cells $cell
    }
    lassign [group_slacks] reserve other
    set reserve_floor [expr {min($reserve, $margin)}]
    set other_floor [expr {min($other, $margin)}]
    set best [list $before "" ""]
    foreach cell $cells {
      set current [get_property $cell ref_name]
      set slew_limit [expr {max(290.0, [worst_load_slew $cell])}]
      foreach master [same_function $current] {
        if {$master eq $current} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set slack [endpoint_slack $endpoint]
        if {$slack > [lindex $best 0] + 0.1 && $slack >= $before + $gain} {
          lassign [group_slacks] reserve_after other_after
          if {$reserve_after >= $reserve_floor && $other_after >= $other_floor
              && [worst_load_slew $cell] <= $slew_limit} {
            set best [list $slack $cell $master]
          }
        }
        replace_cell $cell [lindex [get_lib_cells */$current] 0]
      }
    }
    lassign $best slack cell master
    if {$cell eq ""} {
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr swaps
    puts [format "closure: %s mode, %s to %s, %s %.1f -> %.1f ps" $mode [get_full_name $cell] $master \
      [get_full_name $endpoint] $before $slack]
  }
  puts [format "closure: %s mode, %d swaps, worst setup %.1f ps" $mode $swaps [worst_setup]]
}

# Repeaters on the worst path between from and to while it is under the margin: the longest net of the path with
# a single load, if its driver and load lie more than reach um apart, gets a buffer halfway between them, and a
# driver weaker than BUFx8 takes the repeater's BUFx12f. Wire delay grows with the square of the length, so halving
# a net of 100 um or more saves more than the buffer costs.
proc repeat_long_nets {mode margin limit from to {reach 80.0}} {
  set repeaters 0
  while {$repeaters < $limit} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack \
      -from $from -to $to] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }
    set endpoint [get_property $path endpoint]
    set before [get_property $path slack]
    set longest 0.0
    set chosen {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] != 1 || [llength $driver] != 1} {
        continue
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
      set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
      if {$length > $longest} {
        set longest $length
        set chosen [list $net $pin [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
      }
    }
    if {$longest < $reach} {
      break
    }
    lassign $chosen net pin x y
    set name closure_repeater$repeaters
    set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set driver_master [get_property $driver ref_name]
    insert_buffer -net $net -load_pins $pin -buffer_cell $strong -location [list $x $y] -buffer_name ${name}_buffer \
      -net_name ${name}_net
    # A weak buffer still drives the first half alone: it takes the repeater's strength
    if {[regexp {^BUFx[2-6]f?_ASAP7} $driver_master]} {
      replace_cell $driver $strong
      set driver_master "$driver_master to BUFx12f_ASAP7_75t_L"
    }
    incr repeaters
    puts [format "closure: %s mode, %s halfway along %s (%.1f um) after %s (%s), %s %.1f -> %.1f ps" $mode \
      ${name}_buffer [get_full_name $net] $longest [get_full_name $driver] $driver_master [get_full_name $endpoint] \
      $before [endpoint_slack $endpoint]]
  }
  puts [format "closure: %s mode, %d repeaters" $mode $repeaters]
}

# Test-mode reset into the core reset's copy on pclk
# In capture and shift the tester drives rst_n 500 ps after the clock, and the crossing into the copy's first stage
# is bounded by one functional period, which leaves about 120 ps from the pin. The test mux sits by the pin, and the
# copy stood 55 um east by its pclk leaf, behind a buffer that also drives the core reset tree. So the mux logic of
# that path is copied beside the pin for the first stage alone, and both stages, with the inverter between them, are
# moved next to it. Buffers of the path are left out of the copy.
proc copy_reset_path {margin} {
  set block [ord::get_db_block]
  set first [get_cells u_reset_control.u_core_reset_to_apb.stage*]
  set second [get_cells u_reset_control.u_core_reset_to_apb.q*]
  if {[llength $first] != 1 || [llength $second] != 1} {
    error "closure: the core reset's copy on pclk has [llength $first] first and [llength $second] second stages"
  }
  set data_pin [get_pins -of_objects $first -filter "name == D"]
  set path [lindex [find_timing_paths -path_delay max -scenes slow -from [get_ports rst_n] -to $data_pin] 0]
  if {$path eq "" || [get_property $path slack] >= $margin} {
    return
  }
  set slack [get_property $path slack]
  set data [sta::sta_to_db_pin $data_pin]
  if {[string match reset_copy* [[[[$data getNet] getFirstOutput] getInst] getName]]} {
    return
  }
  # The points of an input path begin with the clock path of its reference register
  set points [lmap point [get_property $path points] {get_property $point pin}]
  set start [lsearch -exact [lmap pin $points {get_full_name $pin}] rst_n]
  set pins [lmap pin [lrange $points [expr {$start + 1}] end] {sta::sta_to_db_pin $pin}]
  set port_buffer [[lindex $pins 0] getInst]
  lassign [$port_buffer getLocation] x y
  set source [[lindex $pins 1] getNet]
  set copies {}
  for {set index 2} {$index < [llength $pins] - 1} {incr index 2} {
    set input [lindex $pins $index]
    set output [lindex $pins [expr {$index + 1}]]
    set inst [$input getInst]
    if {[$output getInst] ne $inst} {
      error "closure: the rst_n path to [get_full_name $data_pin] does not pair its pins at [$inst getName]"
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set name reset_copy[llength $copies]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [expr {[[$iterm getMTerm] getName] eq [[$input getMTerm] getName] ? $source : [$iterm getNet]}]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set source [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $source
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies "[$inst getName] as $name"
  }
  if {![llength $copies]} {
    error "closure: no logic cell on the rst_n path to [get_full_name $data_pin]"
  }
  $data disconnect
  $data connect $source

  set moved [list [sta::sta_to_db_inst $first] [sta::sta_to_db_inst $second]]
  set second_driver [[[[sta::sta_to_db_pin [get_pins -of_objects $second -filter "name == D"]] getNet] getFirstOutput] \
    getInst]
  foreach iterm [$second_driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[[$iterm getNet] getFirstOutput] getInst] eq [lindex $moved 0]} {
      lappend moved $second_driver
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "closure: rst_n path at %.1f ps, %s beside %s, with %s moved there" $slack \
    [join $copies ", "] [$port_buffer getName] [join [lmap inst $moved {$inst getName}] ", "]]
}

# Arbiter reserve
# In func mode, once the plain constraints are met, the swaps read the 100 ps that the grant paths keep for change
# order 2 as a setup uncertainty on the arbiter's clock pins, as repair does before routing, and in a path group of
# their own. A resized cell's nets are routed again and come back a few percent longer, which costs 5 to 20 ps on
# the spine's long wires, so a reserve swap must gain 10 ps at its endpoint. Swaps of 1 to 6 ps on m_evt_data[0]
# had taken it from +31.0 to -7.6 ps once routed. The sizing stops at the first endpoint that no swap helps.
set reserve_endpoints [dict create]
foreach mode {func capture shift} {
  eco_read_sdc $mode
  if {$mode eq "capture"} {
    copy_reset_path 5.0
  }
  if {$mode eq "func"} {
    size_for_setup $mode 5.0 40
    # Input ports into the engines. These paths cross the spine on single-load nets of 100 um and more, so their
    # long nets get repeaters, and a weak buffer before one of them is sized up with it. Sizing the BUFx3 alone read
    # +70 ps on the eighth pass, but its net came back from routing with 8% more capacitance and 28 ps more wire
    # delay (-9.8 ps flat); a repeater behind the BUFx3 alone left 45 ps of wire delay on the first half (-6.3 ps
    # flat). Until the engine views' input checks became tables over the transition and the port budgets counted
    # from the flat mean (flow/scripts/view_tables.tcl, flow/cluster/flat_mean.tcl), the rounds read these paths up to
    # 48 ps better than flat timing and held them to 50 ps. With both, the rounds and flat timing agreed within 1 ps
    # on the scratch build of that change, where the 50 ps rule put a repeater on scan_in[11] into u_engine2 at
    # +47.0 ps: the slack read +101.9 ps before its new nets had wires and -14.5 ps flat once routed, since the
    # BUFx12f that replaced the BUFx3 before it loads the BUFx3 upstream. They now take the common 5 ps.
    repeat_long_nets "$mode engine inputs" 5.0 10 [all_inputs] \
      [get_pins -of_objects [get_cells -quiet u_engine*] -filter "direction == input"]
    read_sdc $::reserve_sdc
    set reserve_pins [get_pins -of_objects [get_cells -of_objects $::arbiter_reserve_pins] -filter "name == D"]
    group_path -name arbiter_reserve -to $reserve_pins
    foreach pin $reserve_pins {
      dict set reserve_endpoints [get_full_name $pin] 1
    }
    puts [format "closure: arbiter reserve before the swaps %.1f ps" [expr {[lindex [group_slacks] 0] + 100.0}]]
    size_for_setup "$mode reserve" 5.0 40 10.0
    puts [format "closure: arbiter reserve after the swaps %.1f ps" [expr {[lindex [group_slacks] 0] + 100.0}]]
    unset_clock_uncertainty -setup -hold $::arbiter_reserve_pins
    set reserve_endpoints [dict create]
  } else {
    size_for_setup $mode 5.0 40
  }
}

# Hold, in every mode and against both references of the core clock's port budgets
# A delay cell goes in front of each endpoint under the margin, and again while one stays under it. The sign-off
# command reads the cluster with the engines as timing views, so its at_mean_arrival counts from the mean of the
# top's registers alone, while flat timing counts from the mean of every register, which flat_mean_reference
# estimates here. In the layout run of abd8422 the two lay 4.9 ps apart at FF: the rounds, judged on the flat mean
# alone, read the s_axis inputs into the ingress at +2.9 ps, and sign-off read them at -1.7 ps. A port path is
# therefore held to the margin under each reference in turn ("flat mean", then "views' mean").
set hold_margin 5.0
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set delay_count 0
proc eco_read_sdc_views_mean {mode} {
  rename ::flat_mean_reference ::flat_mean_reference_held
  set failed [catch {eco_read_sdc $mode} message options]
  rename ::flat_mean_reference_held ::flat_mean_reference
  if {$failed} {
    return -options $options $message
  }
}
foreach {mode reference} {func "flat mean" func "views' mean" capture "flat mean" capture "views' mean"
    shift "flat mean" shift "views' mean"} {
  if {$reference eq "flat mean"} {
    eco_read_sdc $mode
  } else {
    eco_read_sdc_views_mean $mode
  }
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
      puts [format "closure: %s mode (%s), %s at %.1f ps" $mode $reference [get_full_name $pin] \
        [get_property $path slack]]
      incr delay_count
    }
  }
}
eco_read_sdc func
eco_set_dont_use
puts "closure: $closure_index slew buffers, $delay_count delay cells"
