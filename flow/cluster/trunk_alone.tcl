# The clock trunk alone in detailed routing, on a copy of the global route's database in memory: every other signal
# net is marked special and its guides cleared, so the router routes the trunk nets (the clock_trunk rule) only.
# TRUNK_WIDEN (um) widens each long M6 guide of the trunk by that much above and below (0 keeps the saved guides).
# Writes TRUNK_ALONE_OUT/trunk.def and trunk.spef (the extraction: trunk nets only carry wires, without neighbours to
# couple to). The stage's own databases are not written.

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
set out $::env(TRUNK_ALONE_OUT)
set widen_um $::env(TRUNK_WIDEN)
file mkdir $out
read_db $build/5_1_global_route.odb
set block [ord::get_db_block]

set trunk {}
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
    } else {
        lappend trunk $net
    }
}
set widened 0
if {$widen_um > 0} {
    set widened [widen_trunk_guides $trunk $widen_um]
}
set trunk [llength $trunk]
if {$trunk < 8} {
    error "trunk alone: $trunk nets with the clock_trunk rule, expected the trunk's eight or more"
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
