# Timing ECO on the routed block

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/eco_lib.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_route.odb {SS FF}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports

# Check the routed block
# The ECO changes no wire, so the router's own result must already be clean.
set violations 0
set drc_file [open $reports/route_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc_file
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}
set unrouted [unrouted_nets]
puts "Routed block: $violations routing violations, [llength $unrouted] nets without wire"
if {$violations || [llength $unrouted]} {
    error "ECO: the routed block has $violations routing violations and [llength $unrouted] unrouted nets"
}

# Note each cell's master before any swap
set masters_before [current_masters]

# Extract the routed wires
# Extraction drops the router's patches from the block in memory, so this session writes no
# database. It writes its swaps instead, and flow/eco_apply.tcl puts them on the routed database.
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}
sta::redirect_file_begin $reports/eco_before.rpt
puts "Timing of the routed block before the ECO, written by flow/eco.tcl"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_checks -path_delay min -scenes ss -format slack_only
report_tns -max
report_tns -min
sta::redirect_file_end
puts [read [open $reports/eco_before.rpt]]

# Swap threshold flavours only
# New or resized cells would need the detailed router again, which on this block reroutes every
# net, so the ECO swaps flavours alone (flow/eco_lib.tcl).

# Find the worst slack through a cell
# Each search frees the paths of the one before, so each slack is read at once.
proc worst_through {inst delay scene} {
    set worst 1e9
    foreach {option direction} {-through output -to input} {
        set pins [get_pins -of_objects $inst -filter "direction == $direction"]
        if {![llength $pins]} {
            continue
        }
        foreach path [find_timing_paths -path_delay $delay -scenes $scene $option $pins -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Swap one cell, keeping it only if the other check keeps its margin
set slvt_limit 0.28
lassign [slvt_counts] cell_count slvt_count
proc try_swap {cell order check_delay check_scene margin} {
    global db slvt_count slvt_limit cell_count
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    set new [flavour $old $order]
    if {$new eq "" || [$db findMaster $new] eq "NULL" || ![same_layout [$inst getMaster] [$db findMaster $new]]} {
        return 0
    }
    if {[string match *_SL $new] && $slvt_count + 1 > $slvt_limit * $cell_count} {
        return 0
    }
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    if {[worst_through $cell $check_delay $check_scene] < $margin} {
        replace_cell $cell [lindex [get_lib_cells */$old] 0]
        return 0
    }
    if {[string match *_SL $new]} {
        incr slvt_count
    } elseif {[string match *_SL $old]} {
        incr slvt_count -1
    }
    return 1
}

# Swap cells on failing paths, round by round
# Each failing path swaps its slowest cell that has a flavour in the given order, where every
# path of the other check through that cell keeps its margin.
proc repair_rounds {delay scene margin order check_delay check_scene check_margin label} {
    set total 0
    for {set round 1} {$round <= 30} {incr round} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin]
        if {![llength $paths]} {
            break
        }

        # Read the paths before any swap, which frees them
        set worst [get_property [lindex $paths 0] slack]
        set failing {}
        foreach path $paths {
            if {[get_property $path slack] < $margin} {
                lappend failing [path_cells $path]
            }
        }

        # Swap one cell a path
        set swapped 0
        set tried {}
        foreach cells $failing {
            foreach cell $cells {
                if {[dict exists $tried [get_full_name $cell]]} {
                    continue
                }
                dict set tried [get_full_name $cell] 1
                if {[try_swap $cell $order $check_delay $check_scene $check_margin]} {
                    incr swapped
                    break
                }
            }
        }
        incr total $swapped
        puts [format "%s round %d: %d paths under %.1f ps, %d cells swapped, worst %.2f ps" $label $round \
            [llength $failing] $margin $swapped $worst]
        if {!$swapped} {
            break
        }
    }
    return $total
}

# Repair setup at SS
# Each setup swap keeps hold at FF through its cell. Hold itself is repaired afterwards by
# flow/eco_hold.tcl, in a session with the fast corner alone, as sign-off times it: with both
# corners loaded, the port budgets' reference register gets another clock arrival (run E7:
# -6.35 ps here against -12.06 ps with FF alone on one input path).
set setup_margin 2.0
set hold_margin 1.0
set setup_swaps [repair_rounds max ss $setup_margin $faster min ff $hold_margin Setup]

# Repair slew by faster drivers
# The detailed routes can leave a few pins over the Liberty limit of 320 ps at SS that the
# global routes kept under it (run P2: one pin at 321.4 ps). The limit is tightened by 5% here,
# the ECO's own margin, and the driver of each net with a pin over it is swapped to a faster
# flavour, kept only if hold through it keeps its margin at FF. The tightened limit stays in
# this session alone; the database holds no constraint.
set slew_limit_ps 320.0
set slew_margin 0.05
set_max_transition [expr {$slew_limit_ps * (1 - $slew_margin)}] [current_design]
set slew_swaps 0
for {set round 1} {$round <= 5} {incr round} {
    set pins [slew_violators]
    set swapped 0
    set tried {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[dict exists $tried [get_full_name $cell]]} {
                continue
            }
            dict set tried [get_full_name $cell] 1
            incr swapped [try_swap $cell $faster min ff $hold_margin]
        }
    }
    incr slew_swaps $swapped
    puts [format "Slew round %d: %d pins over %.0f ps, %d drivers swapped" $round [llength $pins] \
        [expr {$slew_limit_ps * (1 - $slew_margin)}] $swapped]
    if {!$swapped} {
        break
    }
}
set slew_left [llength [slew_violators]]

# Check that the swaps left every wire
set unrouted [unrouted_nets]
if {[llength $unrouted]} {
    error "ECO left [llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}

# Write the summary
sta::redirect_file_begin $reports/eco_summary.rpt
puts "ECO summary, written by flow/eco.tcl"
puts "setup_swaps $setup_swaps"
puts "slew_swaps $slew_swaps"
puts [format "slew_pins_over_%.0f_ps %d" [expr {$slew_limit_ps * (1 - $slew_margin)}] $slew_left]
puts "route_violations $violations"
puts "unrouted_nets [llength $unrouted]"
puts [format "slvt_share %.4f" [expr {double($slvt_count) / $cell_count}]]
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_checks -path_delay min -scenes ss -format slack_only
report_tns -max
report_tns -min
report_design_area
sta::redirect_file_end
puts [read [open $reports/eco_summary.rpt]]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/eco_setup_paths.rpt

# Write the swaps
write_changed $build_dir/eco_swaps.txt $masters_before
