# Starting utilization

set synth_database $::env(SYNTH_DB)
set floorplan_database $::env(FLOORPLAN_DB)
set target_pct 48.0
# The core is rounded to whole rows and sites at a fixed aspect ratio, so the target holds to
# half a point.
set tolerance_pct 0.5
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Sum the netlist's cell and macro area
# The netlist is the floorplan's, without the logic that drives nothing. Each cell counts at its own
# footprint, so the padding sites of the yield rules are not counted.
puts "utilization: reading $synth_database"
if {![file exists $synth_database]} {
    error "utilization: $synth_database not found"
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_database
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set physical 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
odb::dbDatabase_destroy $synth_db
if {!$cells || !$macros} {
    error "utilization: $synth_database holds $cells cells and $macros macros"
}
puts [format "utilization: %d cells %.1f um2, %d macros %.1f um2, %d taps, fillers and decaps left out" \
    $cells $cell_area $macros $macro_area $physical]

# Measure the floorplan's core
puts "utilization: reading $floorplan_database"
read_db $floorplan_database
set block [ord::get_db_block]
if {![llength [$block getRows]]} {
    error "utilization: $floorplan_database has no rows"
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]

# Judge
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$target_pct - $tolerance_pct}]
set high [expr {$target_pct + $tolerance_pct}]
set verdict [expr {$utilization_pct >= $low && $utilization_pct <= $high ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% of the core, target %.1f%% within %.1f to %.1f%%" \
    $verdict $utilization_pct $target_pct $low $high]
if {$verdict ne "PASS"} {
    exit 1
}
