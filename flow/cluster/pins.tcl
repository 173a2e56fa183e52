# Cluster pins: ingress, APB, clocks and scan_in on the west edge, events and scan_out on the east
source [file join [file dirname [info script]] views.tcl]
open_stage 2_2_engines

set spine_y [expr {([tcl::mathop::+ {*}[spine_bounds]]) / 2}]

proc port_names {ports} {
    return [lmap port $ports { get_full_name $port }]
}

proc band {edge low high} {
    global spine_y
    return [format "%s:%.2f-%.2f" $edge [expr {$spine_y + $low}] [expr {$spine_y + $high}]]
}

# West edge: the clock and ingress straddle the spine, APB lies north of them and test south
set_io_pin_constraint -region [band left -1 1] -pin_names {clk}
set_io_pin_constraint -region [band left -40 40] \
    -pin_names [concat rst_n [port_names [get_ports s_axis_*]]]
set_io_pin_constraint -region [band left 42 80] \
    -pin_names [concat pclk presetn [port_names [get_ports apb_*]]]
set_io_pin_constraint -region [band left -70 -42] \
    -pin_names [concat scan_en test_mode [port_names [get_ports scan_in*]]]

# East edge: events at the spine, scan_out south of them
set_io_pin_constraint -region [band right -25 25] -pin_names [port_names [get_ports m_evt_*]]
set_io_pin_constraint -region [band right -60 -27] -pin_names [port_names [get_ports scan_out*]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

save_stage 2_3_pins
