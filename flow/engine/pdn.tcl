# rxe_engine power grid: cell rails, M5 straps as the supply pins, SRAMs joined from M5

source [file join [file dirname [info script]] libraries.tcl]
set build $::env(ENGINE_BUILD)

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# The cluster crosses these straps with its M6 straps about every 20 um, and those crossings are the only feed points
# of the engine, so the straps themselves carry the current between them.
define_pdn_grid -name engine -voltage_domains CORE -pins M5
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.216 -spacing 0.264 -pitch 5.4 -offset 2.7
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}

# SRAMs
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/grid.odb
