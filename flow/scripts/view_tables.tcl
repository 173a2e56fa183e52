# Timing views whose input checks are tables over the input's transition, for the engine's and the cluster's views
#
# write_timing_model gives each input's setup and hold as one figure, at the transition that the session sets on the
# port, and with the views' ideal drivers that is 0 ps. The cluster drives the engine's pins with 40 to 290 ps (the
# SLVT trunk's scratch build, extracted, slow corner), and the first cell behind an engine pin, a hold delay cell
# among them, is 19 ps slower at 60 ps than at 0 (engine 3's scan_in[0]): the top's flow then read that scan input's
# setup 48 ps better than flat timing, of which the view's transition is one part (the other is the port budgets'
# reference, see flow/cluster/flat_mean.tcl). write_view_with_tables writes the view once for each transition of
# view_slews and turns each input check into a table over the constrained pin's transition, with the first write as
# the frame. Output arcs and the clock's own transition are left as write_timing_model gives them.

set view_slews {10 40 80 160 320}

# {pin timing_type rise|fall} -> value, from the scalar setup and hold constraints of a written view
proc view_scalar_checks {file} {
  set channel [open $file]
  set pin ""
  set type ""
  set edge ""
  set checks [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^\s*values\("([^",]+)"\);} $line -> value] && $edge ne ""} {
      if {$type ni {setup_rising hold_rising}} {
        error "view_tables: a scalar constraint of $pin in $file is of type '$type'"
      }
      dict set checks [list $pin $type $edge] $value
      set edge ""
    }
  }
  close $channel
  return $checks
}

proc write_view_with_tables {library cell view_file} {
  global view_slews
  set data_inputs [all_inputs -no_clocks]
  if {![llength $data_inputs]} {
    error "view_tables: no data input"
  }

  set tables [dict create]
  foreach slew $view_slews {
    set_input_transition $slew $data_inputs
    set file [expr {$slew == [lindex $view_slews 0] ? $view_file : "$view_file.$slew"}]
    write_timing_model -library_name $library -cell_name $cell $file
    dict for {key value} [view_scalar_checks $file] {
      dict lappend tables $key $value
    }
    if {$file ne $view_file} {
      file delete $file
    }
  }
  set_input_transition 0 $data_inputs
  if {![dict size $tables]} {
    error "view_tables: $view_file holds no setup or hold constraint"
  }
  dict for {key values} $tables {
    if {[llength $values] != [llength $view_slews]} {
      error "view_tables: [join $key /] is in [llength $values] of the [llength $view_slews] writes"
    }
  }

  # The frame, with the constraints as tables over the template view_input_transition
  set channel [open $view_file]
  set frame [split [read $channel] \n]
  close $channel
  set index [join $view_slews ", "]
  set lines {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set templates 0
  foreach line $frame {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      set line "${indent}${edge}_constraint(view_input_transition)$rest"
    } elseif {[regexp {^(\s*)values\("([^",]+)"\);} $line -> indent value] && $edge ne ""} {
      lappend lines "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join [dict get $tables [list $pin $type $edge]] {, }]\");"
      set edge ""
      incr replaced
    } elseif {[regexp {^(\s*)library_features\(} $line -> indent]} {
      lappend lines $line
      lappend lines "${indent}lu_table_template(view_input_transition) {"
      lappend lines "${indent}  variable_1 : constrained_pin_transition;"
      lappend lines "${indent}  index_1(\"$index\");"
      lappend lines "${indent}}"
      incr templates
      continue
    }
    lappend lines $line
  }
  if {$replaced != [dict size $tables] || $templates != 1} {
    error "view_tables: $replaced constraints became tables, of [dict size $tables], with $templates templates"
  }
  set channel [open $view_file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "view_tables: $replaced input constraints of $view_file written as tables over transitions of $index ps"
}
