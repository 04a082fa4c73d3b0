# Setup and slew under the hold swaps of the ECO, at the slow corner alone

# flow/eco_hold.tcl chose its swaps at the fast corner. Here each one is kept only if setup
# through its cell, or to and from the registers below a clock cell, keeps the setup swaps'
# margin at SS, and if no pin that the cell drives goes over the ECO's slew limit.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_route.odb {SS}
set reports $build_dir/reports
apply_swaps [read_swaps $build_dir/eco_swaps.txt]
read_spef $build_dir/5_route.spef
read_constraints
set_propagated_clock [all_clocks]

set setup_margin 2.0
set slew_limit_ps [expr {320.0 * (1 - 0.05)}]
set_max_transition $slew_limit_ps [current_design]
set before [worst_slack max]
puts [format "Setup at SS after the setup swaps: %.2f ps" $before]

# Read the hold swaps with their kinds
set hold_swaps {}
set handle [open $build_dir/eco_hold_swaps.txt]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (data|capture_clock|launch_clock)$} $line -> name master kind]} {
        error "ECO: cannot read '$line' in eco_hold_swaps.txt"
    }
    lappend hold_swaps [list $name $master $kind]
}
close $handle
set block [ord::get_db_block]
foreach swap $hold_swaps {
    lassign $swap name master
    dict set old_master $name [[[$block findInst $name] getMaster] getName]
}
apply_swaps [dict create {*}[concat {*}[lmap swap $hold_swaps {lrange $swap 0 1}]]]

# Check each swap with all of them in place; drop the failing ones and check again
proc pins_over_limit {cell violators} {
    set over 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output]] {
            if {[get_full_name $pin] in $violators} {
                incr over
            }
        }
    }
    return $over
}
set kept $hold_swaps
for {set pass 1} {$pass <= 5} {incr pass} {
    set dropped {}
    set next {}
    set violators [slew_violators]
    foreach swap $kept {
        lassign $swap name master kind
        set cell [sta_instance $name]
        if {$kind eq "data"} {
            set setup [worst_slack max -through [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            set sinks [clock_sinks $cell]
            set setup [expr {min([worst_slack max -from $sinks], [worst_slack max -to [sink_cells $sinks]])}]
        }
        set over [pins_over_limit $cell $violators]
        if {$setup < $setup_margin || $over} {
            lappend dropped $swap
            puts [format "Hold swap dropped: %s %s (%s), setup %.2f ps, %d pins over %.0f ps" $name $master $kind \
                $setup $over $slew_limit_ps]
        } else {
            lappend next $swap
        }
    }
    foreach swap $dropped {
        lassign $swap name
        swap_cell [sta_instance $name] [dict get $old_master $name]
    }
    set kept $next
    if {![llength $dropped]} {
        break
    }
}

# Write the summary and the kept swaps
sta::redirect_file_begin $reports/eco_hold_setup.rpt
puts "Setup and slew at SS under the hold swaps, written by flow/eco_hold_setup.tcl"
puts "hold_swaps_chosen [llength $hold_swaps]"
puts "hold_swaps_kept [llength $kept]"
puts [format "setup_before_hold_swaps %.2f" $before]
puts [format "setup_after_hold_swaps %.2f" [worst_slack max]]
puts "slew_pins_over_[format %.0f $slew_limit_ps]_ps [sta::max_slew_violation_count]"
sta::redirect_file_end
puts [read [open $reports/eco_hold_setup.rpt]]
set handle [open $build_dir/eco_hold_kept.txt w]
foreach swap $kept {
    puts $handle [join [lrange $swap 0 1] " "]
}
close $handle
