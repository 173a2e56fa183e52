# Setup slack, free sites and clock leaf room around the registers that a later ECO changes, on a final database

set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. flow engine libraries.tcl]

set records [open $::env(CHECK_RECORDS) w]
proc record {args} {
  puts $::records [join $args " "]
  flush $::records
}

set level $::env(CHECK_LEVEL)
set reach [expr {$::env(CHECK_REACH_UM) * 1.0}]
set path_count $::env(CHECK_PATH_COUNT)
record session $level

# Database and views
# Setup is read at the slow corner and clock slew at the typical one, where sign-off holds it.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
define_corners slow typical
foreach {corner tag} {slow SS typical TT} {
  foreach flavor $threshold_flavors {
    set suffix ${flavor}VT_$tag
    foreach library [list AO_${suffix}_nldm_211120.lib.gz INVBUF_${suffix}_nldm_220122.lib.gz \
        OA_${suffix}_nldm_211120.lib.gz SEQ_${suffix}_nldm_220123.lib SIMPLE_${suffix}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$library
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
if {[info exists ::env(CHECK_BLOCK_LIBS)] && $::env(CHECK_BLOCK_LIBS) ne ""} {
  lassign $::env(CHECK_BLOCK_LIBS) slow_view typical_view
  read_liberty -corner slow $slow_view
  read_liberty -corner typical $typical_view
}

# Parasitics, then the functional constraints, then the parasitics again
# The SDC sets its port budgets from the mean clock arrival, which needs the wires, and OpenSTA times the SDC's
# output loads wrongly until the parasitics are read once more.
proc read_parasitics {} {
  foreach corner {slow typical} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
}
read_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
read_parasitics

# Annotation
# A driver without parasitics counts only when it has loads, as in the other timing checks.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set loaded {}
set dangling 0
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section drivers
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [get_fanout -from $pin -flat -pin_levels 1]] == 1} {
      incr dangling
    } else {
      lappend loaded $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
record annotation [llength $loaded] $dangling [llength $partial]
foreach name [lrange [concat $loaded $partial] 0 19] {
  record unannotated $name
}

# Reserve registers and their data pins
set cells [get_cells -quiet $::env(CHECK_RESERVE_CELLS)]
set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
record registers [llength $cells] [llength $data_pins]

# Setup at the slow corner into every reserve register
set timed [dict create]
set worst ""
if {[llength $data_pins]} {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to $data_pins -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set line [list [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      $endpoint]
    dict set timed $endpoint $line
    if {$worst eq ""} {
      set worst $line
    }
  }
}
record setup {*}[expr {$worst eq "" ? "none" : $worst}]
record unconstrained [expr {[llength $data_pins] - [dict size $timed]}]
set shown 0
foreach line [lsort -real -index 0 [dict values $timed]] {
  if {[incr shown] > $path_count} {
    break
  }
  record path {*}$line
}

# Loop paths for information: the worst endpoints of paths that start or end in the named unit's registers
if {[info exists ::env(CHECK_LOOP_CELLS)] && $::env(CHECK_LOOP_CELLS) ne ""} {
  set loop_registers [get_cells -quiet $::env(CHECK_LOOP_CELLS) -filter "ref_name =~ SDFH*"]
  set loop_clock_pins [get_pins -quiet -of_objects $loop_registers -filter "is_clock"]
  set loop_data_pins [get_pins -quiet -of_objects $loop_registers -filter "direction == input && name == D"]
  set loop_paths [dict create]
  foreach selection [list [list -from $loop_clock_pins] [list -to $loop_data_pins]] {
    if {![llength [lindex $selection 1]]} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -scenes slow {*}$selection -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set line [list [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
        $endpoint]
      if {![dict exists $loop_paths $endpoint] || [lindex $line 0] < [lindex [dict get $loop_paths $endpoint] 0]} {
        dict set loop_paths $endpoint $line
      }
    }
  }
  foreach line [lrange [lsort -real -index 0 [dict values $loop_paths]] 0 [expr {$path_count - 1}]] {
    record loop {*}$line
  }
}

# Region: every point within reach of a reserve register, on the rows of the core
# Each row gets the x spans of the registers' boxes grown by the reach, merged. Sites covered by any cell but fill
# are used; fill counts as free, because an ECO places its cells over it.
set boxes {}
foreach cell $cells {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach * $dbu}] [expr {[$box yMin] - $reach * $dbu}] \
    [expr {[$box xMax] + $reach * $dbu}] [expr {[$box yMax] + $reach * $dbu}]]
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc overlap {spans x0 x1} {
  set total 0.0
  foreach span $spans {
    set width [expr {min($x1, [lindex $span 1]) - max($x0, [lindex $span 0])}]
    if {$width > 0} {
      set total [expr {$total + $width}]
    }
  }
  return $total
}

set rows {}
set region_area 0.0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      lappend spans [list [expr {max($x0, [$bounds xMin])}] [expr {min($x1, [$bounds xMax])}]]
    }
  }
  set spans [merge_spans [lmap span $spans {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]]
  if {[llength $spans]} {
    lappend rows [list [$bounds yMin] [$bounds yMax] $spans]
    set region_area [expr {$region_area + [overlap $spans [$bounds xMin] [$bounds xMax]] * [$bounds dy]}]
  }
}
set used_area 0.0
if {[llength $rows]} {
  set region_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set region_y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} {
      continue
    }
    foreach row $rows {
      lassign $row y0 y1 spans
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$height > 0} {
        set used_area [expr {$used_area + [overlap $spans [$box xMin] [$box xMax]] * $height}]
      }
    }
  }
}
set square [expr {double($dbu) * $dbu}]
if {$region_area > 0} {
  record sites [format %.2f [expr {100.0 * (1.0 - $used_area / $region_area)}]] \
    [format %.1f [expr {$region_area / $square}]] [format %.1f [expr {$used_area / $square}]]
} else {
  record sites none 0 0
}

# Clock leaves within reach
# A leaf is a cell that drives register or macro clock pins. Each leaf whose cell lies within reach of the
# registers' bounding box is listed with its distance, its sinks and the worst clock-pin slew among them at the
# typical corner. The most sinks on any leaf of the block closes the list.
set register_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set register_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set register_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set register_y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set register_x0 [expr {$register_x0 + $reach * $dbu}]
set register_y0 [expr {$register_y0 + $reach * $dbu}]
set register_x1 [expr {$register_x1 - $reach * $dbu}]
set register_y1 [expr {$register_y1 - $reach * $dbu}]

set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
}

proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -scenes typical $pin]
  if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
    error "eco_reserve: cannot read the slew of [get_full_name $pin] from '$text'"
  }
  return [expr {max($rise, $fall)}]
}

set listed 0
dict for {name sinks} $leaves {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set dx [expr {max(0.0, max($register_x0 - $x, $x - $register_x1))}]
  set dy [expr {max(0.0, max($register_y0 - $y, $y - $register_y1))}]
  set distance [expr {hypot($dx, $dy) / $dbu}]
  if {$distance > $reach} {
    continue
  }
  set slew [tcl::mathfunc::max {*}[lmap pin $sinks {typical_slew $pin}]]
  record leaf [regsub -all {\\} $name ""] [format %.1f $distance] [llength $sinks] [format %.1f $slew]
  incr listed
}
set most_sinks [tcl::mathfunc::max {*}[lmap sinks [dict values $leaves] {llength $sinks}]]
record leaves [dict size $leaves] $listed $most_sinks

puts $records done
close $records
