# The clock trunk alone in detailed routing, on a copy of the global route's database in memory: every other signal
# net is marked special and its guides cleared, so the router routes the trunk nets (the clock_trunk rule) only.
# TRUNK_WIDEN (um) widens each long M6 guide of the trunk by that much above and below (0 keeps the saved guides).
# Writes TRUNK_ALONE_OUT/trunk.def and trunk.spef (the extraction: trunk nets only carry wires, without neighbours to
# couple to). The stage's own databases are not written.

source [file join [file dirname [info script]] views.tcl]
set out $::env(TRUNK_ALONE_OUT)
set widen_um $::env(TRUNK_WIDEN)
file mkdir $out
read_db $build/5_1_global_route.odb
set block [ord::get_db_block]
set widen [expr {round($widen_um * [$block getDbUnitsPerMicron])}]

set trunk 0
set widened 0
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        $net setSpecial
        $net clearGuides
        lappend others $net
        continue
    }
    incr trunk
    if {$widen <= 0} {
        continue
    }
    # Long M6 guides only (the runs along the spine), not the pin gcells' stacks
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] ne "M6" || [$box dx] < 5 * [$box dy]} {
            continue
        }
        set rect [odb::new_Rect [$box xMin] [expr {[$box yMin] - $widen}] [$box xMax] [expr {[$box yMax] + $widen}]]
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $rect 0
        incr widened
    }
}
if {$trunk < 8} {
    error "trunk alone: $trunk nets with the clock_trunk rule, expected the trunk's eight or more"
}
if {$widen > 0 && $widened == 0} {
    error "trunk alone: no M6 guide of the trunk was widened"
}
puts "trunk alone: $trunk trunk nets, $widened M6 guides widened by $widen_um um, [llength $others] other nets left out"

set start [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter 20 -verbose 1
puts "trunk alone: detailed route in [expr {[clock seconds] - $start}] s"
foreach net $others {
    $net clearSpecial
}
write_def $out/trunk.def
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/trunk.spef
