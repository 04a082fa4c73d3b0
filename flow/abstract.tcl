# Abstract with the reserved tracks open

source [file dirname [info script]]/load.tcl

set source $::env(VIEW_SOURCE)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir
read_db $source.odb
source $::env(VIEW_RULES)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Write the abstract
# Every occupied layer becomes one obstruction over the whole block.
set full_lef $views_dir/gms_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Cut the M6 and M7 obstructions into strips between the reserved tracks
# Each reserved track stays open with the spacing that a minimum-width wire on it needs.
# The strips carry a design rule width of one minimum-width wire, because the router would
# otherwise take them as wide shapes, which need 0.072 um of spacing on these layers instead of
# 0.032 um, and find every reserved track blocked. Every shape of the block on M6 and M7 is a
# minimum-width wire, which the view check confirms.
set strips {}
set marks {}
dict for {layer_name data} $reserved_tracks {
    set keep [expr {[dict get $data width] / 2 + [dict get $data clearance]}]
    set period [expr {[dict get $data pitch] * $track_period}]
    set first [expr {[dict get $data origin] + $reserved_phase * [dict get $data pitch]}]
    set count [expr {([dict get $data count] - 1 - $reserved_phase) / $track_period + 1}]
    if {[dict get $data axis] eq "y"} {
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set low [$die xMin]
        set high [$die xMax]
    }
    set edges [list [expr {$low - $keep}]]
    for {set index 0} {$index < $count} {incr index} {
        lappend edges [expr {$first + $index * $period}]
    }
    lappend edges [expr {$high + $keep}]
    foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
        set from [expr {max($low, $below + $keep)}]
        set to [expr {min($high, $above - $keep)}]
        if {$to <= $from} {
            continue
        }
        if {[dict get $data axis] eq "y"} {
            dict lappend strips $layer_name [list 0 [expr {$from - $low}] [$die dx] [expr {$to - $low}]]
        } else {
            dict lappend strips $layer_name [list [expr {$from - $low}] 0 [expr {$to - $low}] [$die dy]]
        }
    }
    lappend marks [format "TRACKS %s %.3f DO %d STEP %.3f LAYER %s ;" [string toupper [dict get $data axis]] \
        [expr {($first - $low) / 1000.0}] $count [expr {$period / 1000.0}] $layer_name]
    dict set rule_width $layer_name [dict get $data width]
}

# Rewrite the abstract
# The reserved tracks are also listed in the macro property RESERVED_TRACKS, in the syntax of
# DEF TRACKS statements and in microns from the macro's origin.
set full_file [open $full_lef]
set lines [split [read $full_file] "\n"]
close $full_file
set lef_file [open $views_dir/gms.lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "END UNITS"} {
        puts $lef_file $line
        puts $lef_file ""
        puts $lef_file "PROPERTYDEFINITIONS"
        puts $lef_file "  MACRO RESERVED_TRACKS STRING ;"
        puts $lef_file "END PROPERTYDEFINITIONS"
        continue
    }
    if {$words eq "OBS"} {
        set in_obstruction 1
        puts $lef_file $line
        continue
    }
    if {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer_name]} {
        set skip [dict exists $strips $layer_name]
        if {$skip} {
            puts $lef_file [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [expr {[dict get $rule_width $layer_name] / 1000.0}]]
            foreach box [dict get $strips $layer_name] {
                puts $lef_file [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / 1000.0}}]]
            }
            continue
        }
    }
    if {$in_obstruction && $words eq "END"} {
        puts $lef_file $line
        puts $lef_file "  PROPERTY RESERVED_TRACKS \"[join $marks { }]\" ;"
        set in_obstruction 0
        set skip 0
        continue
    }
    if {!$skip} {
        puts $lef_file $line
    }
}
close $lef_file
file delete $full_lef
dict for {layer_name boxes} $strips {
    puts "Abstract: $layer_name obstructed in [llength $boxes] strips between the reserved tracks"
}
puts "Abstract: RESERVED_TRACKS [join $marks { }]"
