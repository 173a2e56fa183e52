# What-if on the cluster's clock window: the arrival of every register clock pin of clk, flat, before and after the
# top's clock buffers, inverters and clock gates take their SLVT twins (same footprint and pins, so no wire moves).
# It changes no database. Run in sta with the environment of the project's flat checks (checks/own_checks.py) at SS
# in func; the arrivals include the 5% derate of those checks. WHAT_IF_CELLS narrows the cells swapped (see below).

source [file join [file dirname [file normalize [info script]]] .. .. checks timing_session.tcl]

set engines $block_instances

# Earliest and latest rise arrival of the top's clk registers, and of each engine's registers with its entry
proc window {tag} {
  set top_lo 1e9
  set top_hi -1e9
  set lo [dict create]
  set hi [dict create]
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set group top
    regexp {^(u_engine[0-9]+)/} [get_full_name $pin] -> group
    if {![dict exists $lo $group] || $arrival < [dict get $lo $group]} {
      dict set lo $group $arrival
    }
    if {![dict exists $hi $group] || $arrival > [dict get $hi $group]} {
      dict set hi $group $arrival
    }
  }
  set all_lo [tcl::mathfunc::min {*}[dict values $lo]]
  set all_hi [tcl::mathfunc::max {*}[dict values $hi]]
  puts [format "%s: window %.1f to %.1f ps (%.1f ps); top %.1f to %.1f ps" $tag $all_lo $all_hi \
    [expr {$all_hi - $all_lo}] [dict get $lo top] [dict get $hi top]]
  foreach engine $::engines {
    set entry 1e9
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $engine/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        set entry [expr {min($entry, [get_property $pin arrival_max_rise])}]
      }
    }
    puts [format "%s: %s entry %.1f ps, registers %.1f to %.1f ps (%.1f to %.1f ps after entry)" $tag $engine \
      $entry [dict get $lo $engine] [dict get $hi $engine] [expr {[dict get $lo $engine] - $entry}] \
      [expr {[dict get $hi $engine] - $entry}]]
  }
}

# The top's clock cells: every buffer, inverter and clock gate reached from the clk port through clock pins,
# outside the engines
set seen [dict create]
set frontier [list [get_nets clk]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match u_engine* $name] || [dict exists $seen $name] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      dict set seen $name $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next [get_nets -of_objects $output]
      }
    }
  }
  set frontier $next
}
puts "clock cells at the top: [dict size $seen]"

# WHAT_IF_CELLS, when set, keeps only the clock cells whose names match one of its glob patterns (the trunk's, say:
# "clk_trunk_* clk_tap_*")
if {[info exists ::env(WHAT_IF_CELLS)] && $::env(WHAT_IF_CELLS) ne ""} {
  dict for {name cell} $seen {
    set keep 0
    foreach pattern $::env(WHAT_IF_CELLS) {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {!$keep} {
      dict unset seen $name
    }
  }
  if {![dict size $seen]} {
    error "what-if: no clock cell matches '$::env(WHAT_IF_CELLS)'"
  }
  puts "clock cells kept by '$::env(WHAT_IF_CELLS)': [dict size $seen] ([join [lsort [dict keys $seen]] { }])"
}

window before
set swapped 0
dict for {name cell} $seen {
  set master [get_property $cell ref_name]
  regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin
  set twin_cell [get_lib_cells -quiet */$twin]
  if {$twin eq $master || $twin_cell eq ""} {
    error "what-if: no SLVT twin of $master"
  }
  replace_cell $cell [lindex $twin_cell 0]
  incr swapped
}
puts "swapped $swapped"
window slvt
