# Hand-off views

source [file dirname [info script]]/load.tcl

# Load one corner
# Each corner is written in a session of its own. With both loaded, the fast view would get
# the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set scene [string tolower $corner]
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1
read_stage $build_dir/6_final.odb [list $corner]

# Read the constraints without the port drivers
# The timing model would count the clock port's driving cell into every arc, so the views
# are written from a run-time copy of the functional constraints without set_driving_cell.
set source_file [open $project_dir/constraints/gms_func.sdc]
set copy_file [open $views_dir/gms_views.sdc w]
foreach line [split [read $source_file] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy_file $line
    }
}
close $source_file
close $copy_file
read_constraints $views_dir/gms_views.sdc
read_spef $build_dir/6_final_$scene.spef
set_propagated_clock [all_clocks]

# Write the timing model
# The model includes the source latency, which the top sets itself.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name gms_$scene -cell_name gms $views_dir/gms_$scene.lib
puts "Timing model: $views_dir/gms_$scene.lib"

# Write the abstract once, from the slow session
if {$corner ne "SS"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $views_dir/gms_full.lef

# Open the reserved tracks in the abstract
# Every occupied layer is one obstruction, except M6 and M7, where each reserved track and
# the spacing that a minimum-width wire on it needs stay free for the chip's nets.
source $build_dir/rules/yield_rules.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set strips {}
dict for {layer_name data} $reserved_tracks {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set keep [expr {[$layer getWidth] / 2 + [dict get $data clearance]}]
    set period [expr {[dict get $data pitch] * $track_period}]
    set first [expr {[dict get $data origin] + $reserved_phase * [dict get $data pitch]}]
    if {[dict get $data axis] eq "y"} {
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set low [$die xMin]
        set high [$die xMax]
    }
    set edges [list [expr {$low - $keep}]]
    for {set centre $first} {$centre <= $high} {incr centre $period} {
        lappend edges $centre
    }
    lappend edges [expr {$high + $keep}]
    foreach below [lrange $edges 0 end-1] above [lrange $edges 1 end] {
        set from [expr {max($low, $below + $keep)}]
        set to [expr {min($high, $above - $keep)}]
        if {$to <= $from} {
            continue
        }
        if {[dict get $data axis] eq "y"} {
            dict lappend strips $layer_name [list [$die xMin] $from [$die xMax] $to]
        } else {
            dict lappend strips $layer_name [list $from [$die yMin] $to [$die yMax]]
        }
    }
}

# Rewrite the obstructions of M6 and M7
set full_file [open $views_dir/gms_full.lef]
set lines [split [read $full_file] "\n"]
close $full_file
set lef_file [open $views_dir/gms.lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstruction 1
        puts $lef_file $line
        continue
    }
    if {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer_name]} {
        set skip [expr {$layer_name in [dict keys $strips]}]
    }
    if {$in_obstruction && $words eq "END"} {
        dict for {layer_name boxes} $strips {
            puts $lef_file "      LAYER $layer_name ;"
            foreach box $boxes {
                puts $lef_file [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {$value / 1000.0}}]]
            }
        }
        set in_obstruction 0
        set skip 0
    }
    if {!$skip} {
        puts $lef_file $line
    }
}
close $lef_file
file delete $views_dir/gms_full.lef
dict for {layer_name boxes} $strips {
    puts "Abstract: $layer_name obstructed in [llength $boxes] strips between the reserved tracks"
}
