# Supply grid: cell rails, M5 in the spine, channels and strips, M6 to M9 over the whole die
source [file join [file dirname [info script]] views.tcl]
open_stage 2_3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Above M5 each net has one strap every 20 um (rows on M6 and M8) or 12.5 um (columns on M7 and
# M9), and the nets alternate at half that pitch. M6 and M8 share their rows and M7 and M9 their
# columns, so each crossing is one stack from M6 to M9. The rows are placed symmetrically about the
# spine's centre line, so that the mirrored south engines see their M6 feed points at the same
# places as the north engines.
lassign [core_bounds] core_x0 core_y0 core_x1 core_y1
set spine_centre [expr {([tcl::mathop::+ {*}[spine_bounds]]) / 2}]
set row_pitch 20.0
set row_first [expr {fmod($spine_centre - $core_y0, $row_pitch)}]
set column_pitch 12.5
set column_first 12.5

proc alternating_stripe {layer width pitch first} {
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -starts_with POWER \
        -spacing [expr {$pitch / 2 - $width}] -offset $first
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails and the M5 straps between the engines
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 crosses each engine's M5 straps every 10 um, and those crossings are the engine's feed points
alternating_stripe M6 0.288 $row_pitch $row_first
alternating_stripe M7 0.544 $column_pitch $column_first
alternating_stripe M8 1.6 $row_pitch $row_first
alternating_stripe M9 1.6 $column_pitch $column_first

# The VDD row on the spine's centre line has VSS rows 3 um either side, so that the spine's M5
# straps of both nets reach M6
add_pdn_stripe -grid top -layer M6 -width 0.288 -nets VSS -pitch 6.0 -number_of_straps 2 \
    -offset [expr {$spine_centre - $core_y0 - 3.0}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the cut spacing rules of the kit's deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines join the M6 straps over their own M5 supply pins
define_pdn_grid -name engine -macro -cells rxe_engine -voltage_domains CORE \
    -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engine -layers {M5 M6}

pdngen

# Feed rows in engine coordinates, the same for the north and the south engines
set engine_y0 [lindex [spine_bounds] 1]
foreach {net first} [list VDD $row_first VSS [expr {$row_first + $row_pitch / 2}]] {
    set rows {}
    for {set y [expr {$core_y0 + $first}]} {$y < $core_y1} {set y [expr {$y + $row_pitch}]} {
        if {$y > $engine_y0} {
            lappend rows [format %.3f [expr {$y - $engine_y0}]]
        }
    }
    puts "$net feed rows in the engine (um): $rows"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
