# Slow and fast corners in one session, for clock tree, routing and repair

source [file join [file dirname [info script]] libraries.tcl]

proc read_engine_corners {} {
  global platform_dir sram_masters threshold_flavors
  set lib_dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach flavor $threshold_flavors {
      set suffix ${flavor}VT_$tag
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${suffix}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${suffix}_nldm_211120.lib.gz
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# Wire parasitics for estimates before routing. The platform's clock wire is about 51 ohm/um and M5 has about 19.
# The clock takes M5's values, so that the tree is sized for trunks on the upper layers.
proc set_engine_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# Timing in one mode: func, capture or shift
proc read_engine_sdc {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::sdc_file
  read_sdc [file rootname $::sdc_file]_scan.sdc
}

# Worst setup and hold slack at each corner, into a report file and the log
proc report_engine_slack {title file} {
  set report [open $file a]
  foreach corner {slow fast} {
    set slacks {}
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    set line [format "%-24s %-5s setup %8s ps  hold %8s ps" $title $corner {*}$slacks]
    puts $report $line
    puts $line
  }
  close $report
}

# Clock arrival at the register and SRAM clock pins, late and at the slow corner
proc report_engine_clock_arrivals {title file} {
  set report [open $file a]
  foreach {kind filter} {registers "ref_name =~ SDFH*" SRAMs "ref_name =~ fakeram*"} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter $filter] -filter "is_clock"]
    set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-28s %-9s min %6.1f mean %6.1f max %6.1f ps (%d pins)" $title $kind [lindex $times 0] \
      $mean [lindex $times end] [llength $times]]
    puts $report $line
    puts $line
  }
  close $report
}

# Hold repair may also use the kit's delay cells, which set_engine_dont_use bars with the other xp cells. One HB3xp67
# or HB4xp67 gives about 30 ps at the fast corner, where a BUFx2 gives 13.
proc repair_engine_hold {margin} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -max_utilization 75
  set_engine_dont_use
}
