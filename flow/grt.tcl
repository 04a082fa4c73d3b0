# Global route and repair

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
read_stage $build_dir/4_cts.odb {SS FF}
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Route globally with the trunk as the only clock nets
# The settings are those of the routing stage, so that the repair sees the wires that the
# detailed router will follow.
set trunk [trunk_nets]
set trunk_cells [route_trunk_as_clock $trunk]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.10
pin_access
global_route -allow_congestion -congestion_report_file $reports/grt_repair_congestion.rpt
set guides_off [trunk_guides_off $trunk $reports/grt_trunk_guides.rpt]
delete_clock [get_clocks trunk_route]
unset_disable_timing $trunk_cells

# Time the block on global-route parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Measure the clock arrival at every register and SRAM clock pin
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend arrivals "$clock $corner" [expr {$time * 1e12}]
        }
    }
}
set arrival_lines {}
dict for {key times} $arrivals {
    set times [lsort -real $times]
    lappend arrival_lines [format "clock_arrival %s %s pins %d min %.1f max %.1f mean %.1f skew %.1f" {*}$key \
        [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
}
puts [join $arrival_lines "\n"]
sta::redirect_file_begin $reports/grt_before_repair.rpt
puts "Timing on global-route parasitics before repair, written by flow/grt.tcl"
puts [join $arrival_lines "\n"]
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# Repair on global-route parasitics
# The margins cover what the detailed router adds to the global routes (run L1): setup at SS
# by the measured loss, slew by 35%, hold at FF by 8 ps. With a fifth of slew margin the scan
# enable nets of the split clock gates reached 0.3615 ns at FF once routed, 41% over the 0.256 ns
# aimed for and over the limit of 0.32 ns (run W10); with 35% no pin was over (run Y15). Run E4 read hold at FF 4.7 ps worse
# on the extracted routes than G1 did on the global routes after a repair with 3 ps of margin
# (+2.7 to -1.97 ps), so 3 ps was short.
set grt_setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 40}]
set grt_hold_margin 8
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $grt_hold_margin

# Legalize the repaired cells and route their nets again
if {[catch {detailed_placement -max_displacement {40 20}} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route repair: $message"
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_repair_congestion_after.rpt
estimate_parasitics -global_routing

# Write the summary
sta::redirect_file_begin $reports/grt_summary.rpt
puts "Global route repair summary, written by flow/grt.tcl"
puts "setup_margin_ps $grt_setup_margin"
puts "hold_margin_ps $grt_hold_margin"
puts "trunk_nets [llength $trunk]"
puts "trunk_nets_with_guides_off_M6_M7 $guides_off"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_checks -path_delay min -scenes ss -format slack_only
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_design_area
sta::redirect_file_end
puts [read [open $reports/grt_summary.rpt]]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/grt_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/grt_hold_paths.rpt

write_db $build_dir/5_1_grt.odb
