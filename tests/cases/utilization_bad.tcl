# Netlist with cells added and floorplan with a shrunk core

set synth_db $::env(CHECK_SYNTH_DB)
set floorplan_db $::env(CHECK_FLOORPLAN_DB)
set bad_dir $::env(CHECK_BAD_DIR)
set mode $::env(CHECK_BAD_MODE)

if {$mode eq "cells"} {
    # Add unconnected scan flops worth 2% of the netlist's cell area
    read_db $synth_db
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
    set count [expr {int(ceil(0.02 * $area / ([$master getWidth] * double([$master getHeight]))))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master utilization_probe_$index
    }
    puts "utilization_bad: $count cells added to the netlist"
    write_db $bad_dir/1_synth.odb
} else {
    # Remove the top tenth of the rows
    read_db $floorplan_db
    set block [ord::get_db_block]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
    set keep [expr {int(0.9 * [llength $rows])}]
    foreach item [lrange $rows $keep end] {
        odb::dbRow_destroy [lindex $item 1]
    }
    set core [$block getCoreArea]
    set top [[[lindex $rows [expr {$keep - 1}] 1] getBBox] yMax]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
    set core [$block getCoreArea]
    puts "utilization_bad: [expr {[llength $rows] - $keep}] rows removed, core now [expr {[$core dy] / 1000.0}] um tall"
    write_db $bad_dir/2_floorplan.odb
}
