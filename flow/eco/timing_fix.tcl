# Timing repair of a routed revision, as the edits of a route round: the patch's own cells sized for setup, then a
# delay cell in front of each endpoint that misses hold at the fast corner, on the extracted wires of the last round

# Setup
# Only logic cells whose names match one of the patterns of ECO_PATCH_CELLS change, never a register or a clock gate:
# on the worst path, each of them in turn takes the drive strength or threshold flavour of its function that gives
# the best slack, until the paths meet the margin or no swap helps. The resizer is not used, because each of its
# swaps went to the global router's incremental update on this database, which crashed (a segfault in
# GlobalRouter::addDirtyNet). The worst path is taken over all path groups, since the top has several.
set setup_margin 5.0
set patch_pattern $::env(ECO_PATCH_CELLS)

proc sizable {name master} {
  if {[string match SDF* $master] || [string match ICG* $master]} {
    return 0
  }
  foreach pattern $::patch_pattern {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# Masters of the same function: the name without its drive strength and flavour, no weak (xp) cells, and at a
# level that sets ::resize_flavors only those flavours (the cluster's: LVT, since its SLVT serves the clock trunk)
proc same_function {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
    return {}
  }
  set masters {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[info exists ::resize_flavors] && ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
      continue
    }
    if {[info exists ::resize_flavors] && $flavor ni $::resize_flavors} {
      continue
    }
    if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_\[A-Z\]+\$" $name] && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

set sized {}
for {set round 0} {$round < 40} {incr round} {
  set worst [worst_setup]
  if {$worst >= $setup_margin} {
    break
  }
  # The path is read out before any swap, which makes its objects stale
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[sizable $name [get_property $cell ref_name]] && $name ni $names} {
        lappend names $name
      }
    }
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
  lappend sized "$name $master"
  puts [format "timing_fix: %s to %s, worst setup %.1f -> %.1f ps" $name $master $worst $slack]
}
puts [format "timing_fix: %d swaps of patch cells, worst setup %.1f ps" [llength $sized] [worst_setup]]

# Hold
# The functional round routes the clock leaves that gain a flop again, which moves their arrival by a picosecond or
# two, so scan paths with no margin (SI pins of flops on those leaves) can miss hold afterwards.
set hold_margin 2.0
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fixed {}
foreach mode {func capture shift} {
  eco_read_sdc $mode
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {$name in $fixed} {
      continue
    }
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
      error "timing_fix: endpoint $name is not a cell input"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set index [llength $fixed]
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold$index -net_name eco_hold_net$index
    lappend fixed $name
    puts [format "timing_fix: %s, %s mode, %.1f ps" $name $mode [get_property $path slack]]
  }
}
eco_read_sdc func
eco_set_dont_use
puts "timing_fix: [llength $fixed] delay cells inserted"
