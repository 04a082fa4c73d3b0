# Timing ECO on the routed block

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage $build_dir/6_final.odb {SS FF}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build_dir/reports

# Read the extracted parasitics of each corner
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair setup by threshold swaps alone
# The three threshold flavours of a cell share one layout, pins included, so a swap leaves every
# wire valid. New or resized cells would need an incremental route, whose detailed router stopped
# on a pin without access point next to them (DRT-1231). The global router is opened for
# incremental work only because a swap outside it crashes in its callback.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp

# Slow the launching flop of each hold miss
# The misses are scan shift paths, a flop's output straight into the next one's scan input. An
# LVT flop becomes RVT where its own setup paths keep a 5 ps margin at SS.
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set flops {}
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set cell [get_cells -of_objects [get_property $path startpoint]]
        if {[llength $cell] == 1 && [get_full_name $cell] ni $flops} {
            lappend flops [get_full_name $cell]
        }
    }
    set swapped 0
    foreach name $flops {
        set cell [get_cells $name]
        set old [get_property $cell ref_name]
        set new [slower_master $old]
        if {$new eq "" || [llength [get_lib_cells */$new]] == 0} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
        set setup [find_timing_paths -path_delay max -scenes ss -from $cell -group_path_count 1]
        if {[llength $setup] && [get_property [lindex $setup 0] slack] < 5.0} {
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
            continue
        }
        incr swapped
    }
    puts "Hold round $round: [llength $flops] launching flops, $swapped made slower"
    incr hold_swaps $swapped
    if {!$swapped} {
        break
    }
}

# Write the summary
sta::redirect_file_begin $reports/eco_summary.rpt
puts "ECO summary, written by flow/eco.tcl"
puts "hold_swaps $hold_swaps"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_tns -max
report_tns -min
report_design_area
sta::redirect_file_end
puts [read [open $reports/eco_summary.rpt]]
write_db $build_dir/7_eco.odb
