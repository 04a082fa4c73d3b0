# Yield rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rules_dir $build_dir/rules
file mkdir $rules_dir

# Read the kit's track grid
set kit_tracks {}
set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> layer_name options]} {
        dict lappend kit_tracks $layer_name $options
    }
}
close $tracks_file

# Find the reserved tracks
# Every fourth M6 and M7 track belongs to the chip. Of the three free tracks between two
# reserved ones, the middle one takes the clock trunk and the other two stay empty beside it.
set reserved_layers {M6 M7}
set track_period 4
set reserved_phase 0
set trunk_phase 2
set die [$block getDieArea]
set reserved_data {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set options [lindex [dict get $kit_tracks $layer_name] 0]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set axis y
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set axis x
        set low [$die xMin]
        set high [$die xMax]
    }
    set offset [expr {round([dict get $options -${axis}_offset] * 1000)}]
    set pitch [expr {round([dict get $options -${axis}_pitch] * 1000)}]
    set count [expr {($high - $low - $offset) / $pitch + 1}]
    dict set reserved_data $layer_name [dict create axis $axis origin [expr {$low + $offset}] \
        pitch $pitch count $count width [$layer getWidth] \
        clearance [$layer findV55Spacing [$layer getWidth] [expr {$high - $low}]] \
        wide_clearance [$layer findV55Spacing [expr {[$layer getWidth] + 1}] [expr {$high - $low}]]]
}

# Lay the track grid once, in the floorplan
# The kit's grid is copied for every layer, and on M6 and M7 the reserved tracks are left out.
set has_grid [expr {[$block findTrackGrid [$tech findLayer M1]] ne "NULL"}]
if {!$has_grid} {
    dict for {layer_name option_list} $kit_tracks {
        if {$layer_name ni $reserved_layers} {
            foreach options $option_list {
                make_tracks $layer_name {*}$options
            }
            continue
        }
        set layer [$tech findLayer $layer_name]
        set data [dict get $reserved_data $layer_name]
        set options [lindex $option_list 0]
        set grid [odb::dbTrackGrid_create $block $layer]
        set other [expr {[dict get $data axis] eq "y" ? "x" : "y"}]
        set other_offset [expr {round([dict get $options -${other}_offset] * 1000)}]
        set other_pitch [expr {round([dict get $options -${other}_pitch] * 1000)}]
        if {$other eq "x"} {
            set other_count [expr {([$die dx] - $other_offset) / $other_pitch + 1}]
            $grid addGridPatternX [expr {[$die xMin] + $other_offset}] $other_count $other_pitch
        } else {
            set other_count [expr {([$die dy] - $other_offset) / $other_pitch + 1}]
            $grid addGridPatternY [expr {[$die yMin] + $other_offset}] $other_count $other_pitch
        }
        set pitch [dict get $data pitch]
        set period_pitch [expr {$pitch * $track_period}]
        for {set phase 0} {$phase < $track_period} {incr phase} {
            if {$phase == $reserved_phase} {
                continue
            }
            set origin [expr {[dict get $data origin] + $phase * $pitch}]
            set count [expr {([dict get $data count] - 1 - $phase) / $track_period + 1}]
            if {[dict get $data axis] eq "y"} {
                $grid addGridPatternY $origin $count $period_pitch
            } else {
                $grid addGridPatternX $origin $count $period_pitch
            }
        }
    }
}

# Block the reserved tracks once
# Each obstruction is a minimum-width wire on a reserved track, so the router keeps every
# shape of the block at the spacing that the chip's own wire there will need.
set obstructed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
        incr obstructed
    }
}
if {!$obstructed} {
    dict for {layer_name data} $reserved_data {
        set layer [$tech findLayer $layer_name]
        set half [expr {[dict get $data width] / 2}]
        set pitch [dict get $data pitch]
        for {set index $reserved_phase} {$index < [dict get $data count]} {incr index $track_period} {
            set center [expr {[dict get $data origin] + $index * $pitch}]
            if {[dict get $data axis] eq "y"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] \
                    [$die xMax] [expr {$center + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$center - $half}] [$die yMin] \
                    [expr {$center + $half}] [$die yMax]
            }
            incr obstructed
        }
    }
}
puts "Rule 1: $obstructed reserved tracks blocked on $reserved_layers"

# Pad cells with five or more signal pins
# One empty site on each side, which only filler may take.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= 5} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "Rule 2: [llength $padded_masters] masters padded by one site on each side"

# Record the rules for later stages and the rule report
set clock_trunk_layers {M6 M7}
set data_file [open $rules_dir/yield_rules.tcl w]
puts $data_file "# Yield rule data, written by flow/setup_rules.tcl"
puts $data_file "set reserved_layers [list $reserved_layers]"
puts $data_file "set track_period $track_period"
puts $data_file "set reserved_phase $reserved_phase"
puts $data_file "set trunk_phase $trunk_phase"
puts $data_file "set reserved_tracks [list $reserved_data]"
puts $data_file "set clock_trunk_layers [list $clock_trunk_layers]"
puts $data_file "set padded_masters [list [lsort $padded_masters]]"
close $data_file
puts "Rule 3: clock trunk on $clock_trunk_layers, on track phase $trunk_phase of $track_period"
