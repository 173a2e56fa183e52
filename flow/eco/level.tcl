# Libraries, constraints, fill and routing layers of the level that an ECO round works on (ECO_LEVEL, engine by default)

set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "engine"}]
set ::eco_level_dir [file dirname [file normalize [info script]]]

switch -- $eco_level {
  engine {
    source [file join [file dirname [info script]] .. engine corners.tcl]
    set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints rxe_engine.sdc]]
    set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    set signal_layers M2-M5
    set clock_layers M4-M5
    set layer_adjustments {M2-M5 0.15}

    proc eco_read_corners {} {
      read_engine_corners
    }
    proc eco_read_sdc {mode} {
      read_engine_sdc $mode
    }
    proc eco_set_rc {} {
      set_engine_rc
    }
    proc eco_set_dont_use {} {
      set_engine_dont_use
    }
    proc eco_report_slack {title file} {
      report_engine_slack $title $file
    }
    # The engine has no wire that its routed nets must keep away from
    proc eco_route_keepouts {} {
      return {}
    }
  }

  cluster {
    # The cluster's own session setup, with the engine views and SDC files named in the environment as the cluster
    # flow names them (ENGINE_LIB_SLOW, ENGINE_LIB_FAST, CLUSTER_SDC, CLUSTER_DONT_USE, CLUSTER_BUILD)
    source [file join [file dirname [info script]] .. cluster views.tcl]
    set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    # Resizing keeps to LVT: the top's SLVT library is read for the clock trunk's cells alone
    set ::resize_flavors {L}
    set signal_layers M2-M7
    set clock_layers M6-M7
    set layer_adjustments {M2-M5 0.15 M6-M7 0.0}

    proc eco_read_corners {} {
      read_libraries
    }
    # read_sdc adds to the constraints already read, so the reset pins' exceptions of the last mode go first. Their
    # test-mode input delays count from a reference pin, which OpenSTA can neither unset nor replace, so func setup
    # read after a test mode in one session still counts 4 ns on presetn (-3.4 ns). Each session reads func first.
    proc eco_read_sdc {mode} {
      unset_path_exceptions -from [get_ports {rst_n presetn}]
      read_constraints $mode
    }
    proc eco_set_rc {} {
      set_parasitics
    }
    proc eco_set_dont_use {} {
      set_dont_use $::env(CLUSTER_DONT_USE)
      set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    }
    proc eco_report_slack {title file} {
      report_slack $title $file
    }
    # Keep-outs of the routed nets along the clock trunk: each M6 and M7 segment of a trunk net, widened by
    # ECO_TRUNK_KEEPOUT um (0.5 by default) on every side, as {layer x1 y1 x2 y2} in database units. The cluster's
    # global route keeps other nets out of the trunk's M6 and M7 GCells, while a round's nets, routed inside guides along
    # their old wires, once took the tracks beside it: in change order 2's top of the layout run of ca4b0b8 the coupling
    # of the trunk's centre net rose from 13.3 fF to 24.2 fF, and every engine's clock entry came 10 to 16 ps later.
    proc eco_route_keepouts {} {
      source [file join $::eco_level_dir .. cluster trunk_route.tcl]
      set block [ord::get_db_block]
      set margin [expr {[info exists ::env(ECO_TRUNK_KEEPOUT)] ? $::env(ECO_TRUNK_KEEPOUT) : 0.5}]
      set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
      set keepouts {}
      foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          error "level.tcl: trunk net [$net getName] has no wire"
        }
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M6 M7}} {
              continue
            }
            lappend keepouts [list [[$shape getTechLayer] getName] [expr {[$shape xMin] - $margin}] \
              [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
          }
        }
        odb::delete_dbWirePathItr $paths
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $path_shape
      }
      if {![llength $keepouts]} {
        error "level.tcl: the clock trunk has no wire on M6 or M7"
      }
      return $keepouts
    }
  }

  default {
    error "level.tcl: no ECO level named '$eco_level'"
  }
}
