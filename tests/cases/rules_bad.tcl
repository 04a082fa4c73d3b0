# Routed database with a wire on a reserved track, or with two padded cells abutted

set source_db $::env(CHECK_SOURCE_DB)
set rules_file $::env(CHECK_RULES)
set bad_db $::env(CHECK_BAD_DB)
set mode $::env(CHECK_BAD_MODE)
source $rules_file
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

if {$mode eq "track"} {
    # Draw a two-micron M6 wire on the reserved track nearest the middle of the core
    set data [dict get $reserved_tracks M6]
    set origin [dict get $data origin]
    set pitch [dict get $data pitch]
    set period_pitch [expr {$pitch * $track_period}]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set y [expr {$origin + $reserved_phase * $pitch + (($middle - $origin) / $period_pitch) * $period_pitch}]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set net [odb::dbNet_create $block reserved_track_probe]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 2000}] $y
    $encoder end
    puts "rules_bad: wire reserved_track_probe drawn on M6 at y [expr {$y / 1000.0}]"
} else {
    # Move a padded cell left against the padded cell before it
    set padded {}
    foreach name $padded_masters {
        dict set padded $name 1
    }
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set moved ""
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
            lassign $left x0 x1 first
            lassign $right x2 x3 second
            if {[dict exists $padded [[$first getMaster] getName]] && [dict exists $padded [[$second getMaster] getName]] && $x2 > $x1} {
                set moved $second
                break
            }
        }
        if {$moved ne ""} {
            break
        }
    }
    if {$moved eq ""} {
        error "rules_bad: no two padded cells next to each other in a row"
    }
    set status [$moved getPlacementStatus]
    $moved setPlacementStatus PLACED
    $moved setLocation $x1 [lindex [$moved getLocation] 1]
    $moved setPlacementStatus $status
    puts "rules_bad: [$moved getName] moved against [$first getName] at x [expr {$x1 / 1000.0}]"
    $moved rename padding_probe
}
write_db $bad_db
