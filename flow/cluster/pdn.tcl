# Supply grid: cell rails, M5 in the spine, channels and strips, M6 to M9 over the whole die
source [file join [file dirname [info script]] views.tcl]
open_stage 2_3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every layer from M6 up carries VDD and VSS in pairs 4 um apart (centre to centre). M6 and M8
# share their pair rows and M7 and M9 their pair columns, so each crossing is one stack from M6 to M9.
set pair_gap 4.0
set row_pitch 20.0
set row_first 12.0
set column_pitch 12.5
set column_first 12.5

# VDD lies 2 um west or south of each pair centre, VSS 2 um east or north. The offset places a strap's centre.
proc pair_stripe {layer width pitch first} {
    global pair_gap
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -starts_with POWER \
        -spacing [expr {$pair_gap - $width}] -offset [expr {$first - $pair_gap / 2}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails and the M5 straps between the engines
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 crosses each engine's M5 straps every 20 um, which are the engine's feed points
pair_stripe M6 0.288 $row_pitch $row_first
pair_stripe M7 0.544 $column_pitch $column_first
pair_stripe M8 1.6 $row_pitch $row_first
pair_stripe M9 1.6 $column_pitch $column_first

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

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
