# Hold repair of the ECO, at the fast corner alone

# The session loads the fast corner alone, reads the routed parasitics ahead of the constraints
# and so times hold as sign-off does: the port budgets then name the same reference register.
# The candidates of a failing path are, in this order:
#   - its data cells, launching register first, each to a slower flavour;
#   - the cells on the capturing clock's own branch, leaf first, each to a faster flavour, kept
#     only if hold from every register below the cell keeps its margin;
#   - the cells on the launching clock's own branch, leaf first, each to a slower flavour, kept
#     only if hold into every register below the cell keeps its margin.
# A swap is kept where it gains on the failing endpoint and where setup at the fast corner keeps
# a pre-filter margin; flow/eco_hold_setup.tcl then keeps only the swaps under which setup and
# slew hold at the slow corner.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_route.odb {FF}
set block [ord::get_db_block]
set reports $build_dir/reports

# The setup and slew swaps of flow/eco.tcl stay as they are
set earlier [read_swaps $build_dir/eco_swaps.txt]
apply_swaps $earlier
read_spef $build_dir/5_route.spef
read_constraints
set_propagated_clock [all_clocks]
set masters_before [current_masters]

# Margins
# Hold keeps 2 ps at FF, one more than the setup swaps' check, for the typical corner and the
# shift mode, which this session does not load. The setup pre-filter at FF is a third of the
# period; the slow corner decides in the next step.
set hold_margin 2.0
set setup_prefilter 330.0

# SLVT share, under the same limit as the setup swaps
set slvt_limit 0.28
lassign [slvt_counts] cell_count slvt_count

sta::redirect_file_begin $reports/eco_hold_before.rpt
puts "Hold at FF before the hold swaps, written by flow/eco_hold.tcl"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_tns -min
sta::redirect_file_end
puts [read [open $reports/eco_hold_before.rpt]]

# Try one swap for a failing endpoint
# kind is data, capture_clock or launch_clock.
set kinds {}
proc try_hold_swap {cell kind endpoint} {
    global slower faster hold_margin setup_prefilter slvt_count slvt_limit cell_count earlier kinds
    # Swap lists carry the database's names, with escaped brackets
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $earlier $name]} {
        return 0
    }
    set order [expr {$kind eq "capture_clock" ? $faster : $slower}]
    set new [swap_target $cell $order]
    if {$new eq "" || ([string match *_SL $new] && $slvt_count + 1 > $slvt_limit * $cell_count)} {
        return 0
    }
    set old [get_property $cell ref_name]
    set before [worst_slack min -to $endpoint]
    if {$kind eq "data"} {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
    } else {
        set sinks [clock_sinks $cell]
        set sink_cells [sink_cells $sinks]
        if {$kind eq "capture_clock"} {
            set side_before [worst_slack min -from $sinks]
        } else {
            set side_before [worst_slack min -to $sink_cells]
        }
    }
    swap_cell $cell $new
    set keep [expr {[worst_slack min -to $endpoint] > $before + 0.05}]
    if {$keep && $kind eq "data"} {
        set keep [expr {[worst_slack max -through $outputs] >= $setup_prefilter}]
    } elseif {$keep} {
        # A faster capturing branch launches its registers earlier too, and a slower launching
        # branch captures its registers later.
        if {$kind eq "capture_clock"} {
            set side [worst_slack min -from $sinks]
        } else {
            set side [worst_slack min -to $sink_cells]
        }
        set keep [expr {$side >= min($hold_margin, $side_before) &&
                        [worst_slack max -from $sinks] >= $setup_prefilter &&
                        [worst_slack max -to $sink_cells] >= $setup_prefilter}]
    }
    if {!$keep} {
        swap_cell $cell $old
        return 0
    }
    if {[string match *_SL $new]} {
        incr slvt_count
    } elseif {[string match *_SL $old]} {
        incr slvt_count -1
    }
    dict set kinds $name $kind
    return 1
}

# Repair round by round
set hold_swaps 0
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    if {![llength $paths]} {
        break
    }

    # Read the paths before any swap, which frees them
    set worst [get_property [lindex $paths 0] slack]
    set failing {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set capture_pin [capture_clock_pin $path]
        set launch_pin [launch_clock_pin $path]
        set capture_chain {}
        set launch_chain {}
        if {$capture_pin ne ""} {
            set capture_chain [clock_path_cells $capture_pin]
        }
        if {$launch_pin ne ""} {
            set launch_chain [clock_path_cells $launch_pin]
        }
        set capture_names [lmap cell $capture_chain {get_full_name $cell}]
        set launch_names [lmap cell $launch_chain {get_full_name $cell}]
        set candidates {}
        foreach cell [path_cells $path 1] {
            lappend candidates $cell data
        }
        foreach cell $capture_chain {
            if {[get_full_name $cell] ni $launch_names} {
                lappend candidates $cell capture_clock
            }
        }
        foreach cell $launch_chain {
            if {[get_full_name $cell] ni $capture_names} {
                lappend candidates $cell launch_clock
            }
        }
        lappend failing [list [get_full_name $endpoint] $candidates]
    }

    # One swap an endpoint, each cell tried once a round
    set swapped 0
    set tried {}
    foreach item $failing {
        lassign $item endpoint candidates
        if {[worst_slack min -to [get_pins $endpoint]] >= $hold_margin} {
            continue
        }
        foreach {cell kind} $candidates {
            if {[dict exists $tried [get_full_name $cell]]} {
                continue
            }
            dict set tried [get_full_name $cell] 1
            if {[try_hold_swap $cell $kind [get_pins $endpoint]]} {
                incr swapped
                puts [format "Hold swap: %s to %s (%s) for %s" [get_full_name $cell] \
                    [get_property $cell ref_name] $kind $endpoint]
                break
            }
        }
    }
    incr hold_swaps $swapped
    puts [format "Hold round %d: %d endpoints under %.1f ps, %d cells swapped, worst %.2f ps" $round \
        [llength $failing] $hold_margin $swapped $worst]
    if {!$swapped} {
        break
    }
}

# Write the summary and the swaps with their kind
sta::redirect_file_begin $reports/eco_hold_summary.rpt
puts "Hold ECO at FF, written by flow/eco_hold.tcl"
puts "hold_swaps $hold_swaps"
puts [format "slvt_share %.4f" [expr {double($slvt_count) / $cell_count}]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_tns -min
sta::redirect_file_end
puts [read [open $reports/eco_hold_summary.rpt]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 -format full_clock_expanded > $reports/eco_hold_paths.rpt
write_changed $build_dir/eco_hold_swaps.txt $masters_before $kinds
