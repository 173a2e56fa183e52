# Libraries, constraints, fill and routing layers of the level that an ECO round works on (ECO_LEVEL, engine by default)

set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "engine"}]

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
  }

  default {
    error "level.tcl: no ECO level named '$eco_level'"
  }
}
