# Floorplan with a turned bank and a pin on the wrong edge

set source_dir $::env(CHECK_SOURCE)
set bad_dir $::env(CHECK_DIR)
file mkdir $bad_dir/rules
read_db $source_dir/3_place.odb
set block [ord::get_db_block]

# Turn the westmost bank from MY to R0, so that its pins face away from its channel
set west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
            set west $inst
        }
    }
}
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM
puts "floorplan_bad: [$west getName] turned to R0"

# Move scan_en to the north edge
set die [$block getDieArea]
place_pin -pin_name scan_en -layer M5 -location [list 20.0 [expr {[$die yMax] / 1000.0 - 0.12}]] -pin_size {0.024 0.24}
puts "floorplan_bad: scan_en moved to the north edge"

write_db $bad_dir/3_place.odb
foreach name {scan_chains.txt rules/yield_rules.tcl} {
    file copy -force $source_dir/$name $bad_dir/$name
}
