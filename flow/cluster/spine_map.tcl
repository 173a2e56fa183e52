# Cell area, pins and the main cell groups of the spine in bins of 8 um along it, for one stage's database
source [file join [file dirname [info script]] views.tcl]
read_db $build/$::env(SPINE_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spine_bounds] spine_south spine_north
set step 8.0
set area [dict create]
set pins [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $spine_south || $y > $spine_north} {
        continue
    }
    set bin [expr {int($x / $step)}]
    if {![string match TAPCELL* [$master getName]]} {
        dict incr area $bin [expr {[$master getWidth] * [$master getHeight]}]
    }
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    dict incr pins $bin $count

    # Cells group by their module, or by the name prefix that the repair and tree steps give
    set name [$inst getName]
    regsub {[/.].*} $name {} group
    regexp {^(hold|rebuffer|split|wire|clkbuf|clkdelay|output|input|place)} $name -> group
    dict incr groups "$bin $group"
}

set height [expr {$spine_north - $spine_south}]
foreach bin [lsort -integer [dict keys $area]] {
    set top {}
    dict for {key count} $groups {
        if {[lindex $key 0] == $bin} {
            lappend top [list [lindex $key 1] $count]
        }
    }
    set top [lrange [lsort -integer -decreasing -index 1 $top] 0 3]
    set used [expr {[dict get $area $bin] / double($dbu * $dbu)}]
    puts [format "x %5.0f-%5.0f area %5.1f%% pins/um2 %5.2f  %s" [expr {$bin * $step}] [expr {($bin + 1) * $step}] \
        [expr {100 * $used / ($step * $height)}] [expr {[dict get $pins $bin] / ($step * $height)}] \
        [join [lmap item $top {join $item " "}] ", "]]
}
