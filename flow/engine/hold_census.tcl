# rxe_engine hold buffers by endpoint and class, with each endpoint's hold slack before repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
set sdc_file [file normalize $flow_dir/../../constraints/rxe_engine.sdc]
# Run once with CENSUS_STAGE=before on the tree before repair (clock_tree.odb), then with CENSUS_STAGE=after and
# CENSUS_BEFORE_RECORDS on a repaired database. CENSUS_SPEF replaces the placement estimate with extracted wires, and
# CENSUS_CORNERS=fast loads the fast corner alone instead of both corners as the flow does.
set stage $::env(CENSUS_STAGE)
set out $::env(CENSUS_OUT)
set tag [expr {[info exists ::env(CENSUS_TAG)] ? $::env(CENSUS_TAG) : $stage}]
set corners [expr {[info exists ::env(CENSUS_CORNERS)] ? $::env(CENSUS_CORNERS) : "slow fast"}]
if {$stage ni {before after}} {
  error "hold_census: CENSUS_STAGE is '$stage', not before or after"
}
file mkdir $out

# The flow's repair margin and hold uncertainty
set hold_margin 10.0
set hold_uncertainty 10.0

# Database, corners and parasitics
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
if {$corners eq "slow fast"} {
  read_engine_corners
} elseif {$corners eq "fast"} {
  set lib_dir $platform_dir/lib/NLDM
  source $platform_dir/liberty_suppressions.tcl
  define_corners fast
  foreach flavor $threshold_flavors {
    set suffix ${flavor}VT_FF
    foreach library [list AO_${suffix}_nldm_211120.lib.gz INVBUF_${suffix}_nldm_220122.lib.gz \
        OA_${suffix}_nldm_211120.lib.gz SEQ_${suffix}_nldm_220123.lib SIMPLE_${suffix}_nldm_211120.lib.gz] {
      read_liberty -corner fast $lib_dir/asap7sc7p5t_$library
    }
  }
  foreach master $sram_masters {
    read_liberty -corner fast $lib_dir/$master.lib
  }
} else {
  error "hold_census: CENSUS_CORNERS is '$corners', not 'slow fast' or 'fast'"
}
set ::clock_tree_built 1
read_engine_sdc func
set_engine_rc

proc load_parasitics {} {
  if {[info exists ::env(CENSUS_SPEF)]} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(CENSUS_SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics

# Names: odb escapes the brackets of bus bits and any slash inside a name, and STA reads that form. STA reports
# names plain, and records and keys use the plain form. A plain name is escaped again only for a bracket, which
# serves the register and macro pins that the records name.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pattern {name} {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

# A pin by odb name, by plain name, or by plain name with its brackets escaped
proc find_pin {name} {
  foreach candidate [list $name [plain $name] [pattern $name]] {
    set pin [get_pins -quiet $candidate]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  return ""
}

proc is_port {name} {
  foreach candidate [list $name [plain $name] [pattern $name]] {
    if {[llength [get_ports -quiet $candidate]] == 1} {
      return 1
    }
  }
  return 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Clock pin of the register or macro that owns a pin, or "" for a port
proc clock_pin_of {pin} {
  if {[is_port [get_full_name $pin]]} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
}

# Worst hold paths of one mode and corner below a slack bound, one line per endpoint:
#   mode corner endpoint slack capture lead hold arrival startpoint
# lead is the capture clock arrival less the launch clock arrival, and hold is the library hold time. Every field is
# read before the next query, which would free the path ends.
proc hold_records {mode corner bound} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max $bound] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set capture [ps [$path_end target_clk_delay]]
    set lead [format %.1f [expr {-[ps [$path_end clk_skew]] - $::hold_uncertainty}]]
    lappend lines [list $mode $corner $endpoint [ps [$path_end slack]] $capture $lead [ps [$path_end margin]] \
      [ps [$path_end data_arrival_time]] $start]
  }
  return $lines
}

# Before repair: every endpoint under a generous bound, in the functional mode and in both test modes
# The test modes are timed with the scan enable free, as the flow repairs them.
if {$stage eq "before"} {
  set bound 60.0
  set records [open $out/$tag.txt w]
  foreach mode {func shift capture} {
    read_engine_sdc $mode
    if {$mode ne "func"} {
      unset_case_analysis [get_ports scan_en]
    }
    load_parasitics
    foreach corner $corners {
      set lines [hold_records $mode $corner $bound]
      foreach line $lines {
        puts $records $line
      }
      puts "$mode $corner: [llength $lines] endpoints under $bound ps"
    }
  }
  close $records
  exit
}

# Hold buffers
# repair_timing names each hold buffer hold<N>, in the module of the net it splits.
set hold_buffers [dict create]
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold(\d+)$} [$inst getName] -> parent number] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set hold_buffers [$inst getName] $inst
    lappend numbers $number
  }
}
set numbers [lsort -integer $numbers]
puts "hold buffers: [dict size $hold_buffers] (hold[lindex $numbers 0] to hold[lindex $numbers end])"
if {![dict size $hold_buffers]} {
  error "hold_census: no hold buffer found in $::env(CENSUS_DB)"
}

proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] ""]
    }
  }
  return [list none "" ""]
}

# Chains
# A chain starts on a net that no hold buffer drives. Each load reached through one or more hold buffers is a leaf,
# and the buffers between the root net and a leaf are counted for it.
set leaves {}
set chain_count 0
dict for {name inst} $hold_buffers {
  lassign [buffer_pins $inst] input output
  set root_net [$input getNet]
  lassign [net_driver $root_net] kind driver_name driver_pin
  if {$kind eq "inst" && [dict exists $hold_buffers $driver_name]} {
    continue
  }
  incr chain_count
  set root [plain [expr {$kind eq "inst" ? "$driver_name/$driver_pin" : $driver_name}]]
  set pending [list [list $inst [list $name]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] buffer path
    set pending [lrange $pending 1 end]
    lassign [buffer_pins $buffer] input output
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold_buffers [$load getName]]} {
        lappend pending [list $load [concat $path [list [$load getName]]]]
      } else {
        lappend leaves [list "[$load getName]/[[$iterm getMTerm] getName]" $root $path]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend leaves [list [$bterm getName] $root $path]
    }
  }
}
puts "chains: $chain_count, leaves: [llength $leaves]"

# Endpoints
# A leaf on a register, clock gate, macro or output port is its own endpoint. A leaf on a logic gate is followed to
# the endpoint of its worst fast-corner hold path.
proc is_timing_endpoint {pin_name} {
  if {[is_port $pin_name]} {
    return 1
  }
  set pin [find_pin $pin_name]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [regexp {^(SDFH|DFF|ICG|fakeram)} $master]
}

set endpoint_buffers [dict create]
set endpoint_roots [dict create]
set unresolved 0
set endpoint_lookup [dict create]
foreach leaf $leaves {
  lassign $leaf pin_name root path
  set endpoint [plain $pin_name]
  set lookup $pin_name
  if {![is_timing_endpoint $pin_name]} {
    set path_end [lindex [find_timing_paths -path_delay min -scenes [lindex $corners end] \
      -through [find_pin $pin_name]] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      incr unresolved
      set endpoint "(unconstrained)$pin_name"
    } else {
      set endpoint [get_full_name [$path_end pin]]
      set lookup [pattern $endpoint]
    }
  }
  dict set endpoint_lookup $endpoint $lookup
  foreach buffer $path {
    dict set endpoint_buffers $endpoint $buffer 1
  }
  dict set endpoint_roots $endpoint $root
}
puts "endpoints: [dict size $endpoint_buffers], leaves on no constrained path: $unresolved"

# Before-repair records, when given
# Each endpoint keeps its worst slack per mode over the corners, and the fast functional figures for the causes.
set before [dict create]
if {[info exists ::env(CENSUS_BEFORE_RECORDS)]} {
  set file [open $::env(CENSUS_BEFORE_RECORDS)]
  while {[gets $file line] >= 0} {
    lassign $line mode corner endpoint slack capture lead hold arrival start
    set key [list $endpoint $mode]
    if {![dict exists $before $key] || $slack < [lindex [dict get $before $key] 0]} {
      dict set before $key [list $slack $corner]
    }
    if {$mode eq "func" && $corner eq "fast"} {
      dict set before [list $endpoint cause] [list $capture $lead $hold $arrival $start]
    }
  }
  close $file
}

# Tree of a clock leaf: free for the ungated register tree
proc tree_of {leaf} {
  if {$leaf eq "-"} {
    return port
  }
  return [expr {[string match *_clk_regs $leaf] ? "free" : "gated"}]
}

# Clock leaf: the cell that drives the clock pin's net
proc clock_leaf {pin} {
  if {$pin eq ""} {
    return "-"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "-"
  }
  return [lindex [net_driver [$iterm getNet]] 1]
}

# Classes
#   sram   input pin of an SRAM macro
#   scan   scan input of a scan flop, from another flop or from a scan_in port
#   test   met hold in the functional mode before repair and failed only in shift or capture, or a scan enable pin
#   port   functional path from an input port or to an output port
#   data   functional path between registers
proc endpoint_class {endpoint lookup start} {
  global before hold_margin
  if {[string match (unconstrained)* $endpoint]} {
    return unconstrained
  }
  set pin_tail [lindex [split $endpoint /] end]
  if {![is_port $lookup]} {
    set master [get_property [get_cells -of_objects [find_pin $lookup]] ref_name]
    if {[string match fakeram* $master]} {
      return sram
    }
  }
  if {$pin_tail eq "SI"} {
    return scan
  }
  if {$pin_tail eq "SE"} {
    return test
  }
  set slacks [dict create func 1e9 test 1e9]
  foreach {mode group} {func func shift test capture test} {
    if {[dict exists $before [list $endpoint $mode]]} {
      set slack [lindex [dict get $before [list $endpoint $mode]] 0]
      dict set slacks $group [expr {min([dict get $slacks $group], $slack)}]
    }
  }
  if {[dict get $slacks func] >= $hold_margin && [dict get $slacks test] < $hold_margin} {
    return test
  }
  if {[is_port $lookup] || [is_port $start]} {
    return port
  }
  return data
}

# Slack after repair, per endpoint and corner, functional mode
read_engine_sdc func
load_parasitics
set after [dict create]
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max 400] {
    dict set after [list [get_full_name [get_property $path_end endpoint]] $corner] [ps [$path_end slack]]
  }
}

# One line per endpoint
set buffer_classes [dict create]
set rows [open $out/${tag}_endpoints.txt w]
puts $rows "# class endpoint buffers root before_func before_func_corner before_test lead_fast hold_fast capture_fast\
  launch_leaf capture_leaf after_fast after_slow startpoint data_delay_fast buffers"
set class_rows [dict create]
dict for {endpoint buffers} $endpoint_buffers {
  set root [dict get $endpoint_roots $endpoint]
  set start $root
  if {[dict exists $before [list $endpoint cause]]} {
    set start [lindex [dict get $before [list $endpoint cause]] 4]
  }
  set lookup [dict get $endpoint_lookup $endpoint]
  set class [endpoint_class $endpoint $lookup $start]
  foreach buffer [dict keys $buffers] {
    dict set buffer_classes $buffer $class 1
  }
  set before_func -
  set before_corner -
  if {[dict exists $before [list $endpoint func]]} {
    lassign [dict get $before [list $endpoint func]] before_func before_corner
  }
  set before_test -
  foreach mode {shift capture} {
    if {[dict exists $before [list $endpoint $mode]]} {
      set slack [lindex [dict get $before [list $endpoint $mode]] 0]
      set before_test [expr {$before_test eq "-" ? $slack : min($before_test, $slack)}]
    }
  }
  lassign {- - - -} capture lead hold data_delay
  if {[dict exists $before [list $endpoint cause]]} {
    lassign [dict get $before [list $endpoint cause]] capture lead hold arrival
    # A port's input delay counts from the registers' mean clock arrival, which the path's skew leaves out
    if {[is_port $start]} {
      set lead -
    } else {
      set data_delay [format %.1f [expr {$arrival - ($capture - $lead)}]]
    }
  }
  set launch_leaf -
  if {[find_pin $start] ne ""} {
    set launch_leaf [clock_leaf [clock_pin_of [find_pin $start]]]
  }
  set capture_leaf -
  if {![string match (unconstrained)* $endpoint] && ![is_port $lookup]} {
    set capture_leaf [clock_leaf [clock_pin_of [find_pin $lookup]]]
  }
  set after_fast [expr {[dict exists $after [list $endpoint fast]] ? [dict get $after [list $endpoint fast]] : "-"}]
  set after_slow [expr {[dict exists $after [list $endpoint slow]] ? [dict get $after [list $endpoint slow]] : "-"}]
  set row [list $class $endpoint [dict size $buffers] $root $before_func $before_corner $before_test $lead $hold \
    $capture $launch_leaf $capture_leaf $after_fast $after_slow $start $data_delay \
    [lsort -dictionary [dict keys $buffers]]]
  puts $rows $row
  dict lappend class_rows $class $row
}
close $rows

# Summary by class
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return -
  }
  if {$count % 2} {
    return [format %.1f [lindex $values [expr {$count / 2}]]]
  }
  return [format %.1f [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]]
}

proc column {rows index} {
  return [lmap row $rows {expr {[lindex $row $index] eq "-" ? [continue] : [lindex $row $index]}}]
}

set summary [open $out/$tag.txt w]
puts $summary "database $::env(CENSUS_DB), corners $corners"
puts $summary "hold buffers [dict size $hold_buffers], chains $chain_count, endpoints [dict size $endpoint_buffers]"
puts $summary ""
puts $summary [format "%-13s %9s %8s %8s %8s %8s %8s %8s %8s %8s %9s %9s" class endpoints buffers "buf/end" \
  "med bef" "worst" "in marg" "med lead" "med hold" "med data" "other lf" "med after"]
set shared 0
dict for {buffer classes} $buffer_classes {
  if {[dict size $classes] > 1} {
    incr shared
  }
}
foreach class {scan sram data port test unconstrained} {
  if {![dict exists $class_rows $class]} {
    continue
  }
  set class_list [dict get $class_rows $class]
  set owned 0
  dict for {buffer classes} $buffer_classes {
    if {[dict size $classes] == 1 && [dict exists $classes $class]} {
      incr owned
    }
  }
  set slacks [column $class_list 4]
  set in_margin [llength [lmap slack $slacks {expr {$slack >= 0 && $slack < $hold_margin ? 1 : [continue]}}]]
  set apart 0
  foreach row $class_list {
    lassign [lrange $row 10 11] launch_leaf capture_leaf
    if {$launch_leaf ne "-" && $capture_leaf ne "-" && $launch_leaf ne $capture_leaf} {
      incr apart
    }
  }
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  puts $summary [format "%-13s %9d %8d %8s %8s %8s %8d %8s %8s %8s %9d %9s" $class [llength $class_list] $owned \
    [median [column $class_list 2]] [median $slacks] $worst $in_margin [median [column $class_list 7]] \
    [median [column $class_list 8]] [median [column $class_list 15]] $apart [median [column $class_list 12]]]
}
puts $summary [format "%-13s %9s %8d" "shared" "" $shared]
puts $summary ""
puts $summary "buffers: hold buffers that serve only endpoints of the class (shared: serve more than one class)"
puts $summary "buf/end: median buffers on the way to one endpoint"
puts $summary "med bef, worst: functional hold slack before repair, worst of the corners, ps"
puts $summary "in marg: endpoints that met hold before repair and were short only of the $hold_margin ps margin"
puts $summary "med lead: capture clock arrival less launch clock arrival at the fast corner, ps"
puts $summary "med hold: library hold time at the fast corner, ps"
puts $summary "other lf: launch and capture clock pins on different clock leaf cells"
puts $summary "med data: data path delay from the launch clock pin at the fast corner, ps"
puts $summary "med after: fast-corner hold slack on this database, ps"

# Every scan hop, buffered or not
# The scan input is traced back through hold buffers to the flop or port that drives it. A hop crosses leaves when
# the two clock pins hang on different leaf cells.
set hops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set buffered 0
  while {1} {
    lassign [net_driver $net] kind driver_name driver_pin
    if {$kind ne "inst" || ![dict exists $hold_buffers $driver_name]} {
      break
    }
    set buffered 1
    set net [[lindex [buffer_pins [dict get $hold_buffers $driver_name]] 0] getNet]
  }
  set capture_leaf [lindex [net_driver [[$inst findITerm CLK] getNet]] 1]
  set kind_name "port or buffer"
  if {$kind eq "inst"} {
    set driver [$block findInst $driver_name]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set launch_leaf [lindex [net_driver [[$driver findITerm CLK] getNet]] 1]
      set kind_name [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "other leaf"}]
    }
  }
  dict incr hops "$kind_name $buffered"
}
puts $summary ""
puts $summary "Scan hops: launch and capture clock leaves, and whether hold buffers stand between them"
foreach kind_name {"same leaf" "other leaf" "port or buffer"} {
  set plain_count [expr {[dict exists $hops "$kind_name 0"] ? [dict get $hops "$kind_name 0"] : 0}]
  set buffered_count [expr {[dict exists $hops "$kind_name 1"] ? [dict get $hops "$kind_name 1"] : 0}]
  puts $summary [format "  %-14s %6d hops, %6d with hold buffers" $kind_name [expr {$plain_count + $buffered_count}] \
    $buffered_count]
}

# Clock leaves
# Early arrival at the fast corner and late arrival at the slow corner of every register clock pin, by leaf cell.
# A pin's min arrival is the fast corner's, because that corner is faster everywhere.
set leaf_times [dict create]
foreach pin [all_registers -clock_pins] {
  set leaf [clock_leaf $pin]
  set gated [expr {[string match *clkbuf_sram* $leaf] ? "sram" : [tree_of $leaf]}]
  dict lappend leaf_times $gated [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $leaf]
}
puts $summary ""
puts $summary "Register and SRAM clock pins by tree (free: leaves of the ungated register tree), ps"
puts $summary [format "  %-6s %6s %6s   %-26s %-26s" tree pins leaves "fast early min/median/max" \
  "slow late min/median/max"]
dict for {gated entries} $leaf_times {
  set early [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set late [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set leaves [llength [lsort -unique [lmap entry $entries {lindex $entry 2}]]]
  puts $summary [format "  %-6s %6d %6d   %6.1f %6.1f %6.1f        %6.1f %6.1f %6.1f" $gated [llength $entries] \
    $leaves [lindex $early 0] [median $early] [lindex $early end] [lindex $late 0] [median $late] [lindex $late end]]
}

# By macro and by unit
# Buffers here are summed over endpoints, so a buffer shared by two endpoints counts twice.

proc group_table {title rows key_script} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [apply [list row $key_script] $row] $row
  }
  set lines [list "" $title [format "  %-48s %9s %8s %8s %8s %8s %8s" group endpoints buffers "med bef" \
    "med lead" "med capt" "med data"]]
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set buffers [tcl::mathop::+ {*}[column $members 2]]
    lappend lines [format "  %-48s %9d %8d %8s %8s %8s %8s" $group [llength $members] $buffers \
      [median [column $members 4]] [median [column $members 7]] [median [column $members 9]] \
      [median [column $members 15]]]
  }
  return [join $lines "\n"]
}

foreach {class title key} {
  sram "SRAM inputs by macro and pin (med capt: macro clock arrival at the fast corner)"
    {regsub {\[\d+\]$} [lindex $row 1] {}}
  scan "Scan hops by unit and clock leaves (free: a leaf of the ungated tree)"
    {format "%s %s>%s" [lindex [split [lindex $row 1] /] 0] [tree_of [lindex $row 10]] [tree_of [lindex $row 11]]}
  data "Functional data endpoints by unit"
    {lindex [split [lindex $row 1] /] 0}
  port "Port endpoints by unit"
    {lindex [split [lindex $row 1] /] 0}
} {
  if {[dict exists $class_rows $class]} {
    puts $summary [group_table $title [dict get $class_rows $class] $key]
  }
}
close $summary
set summary [open $out/$tag.txt]
puts [read $summary]
close $summary
