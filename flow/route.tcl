# Routing

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
read_stage $build_dir/4_cts.odb
source [file dirname [info script]]/setup_rules.tcl

set block [ord::get_db_block]
set reports $build_dir/reports

# Routing layers
# Signals take M2 to M7, and the clock trunk M6 and M7 only.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Mark only the trunk as a clock for the router
# The router takes every clock net that drives no register to the clock layers. Below the taps,
# the tree builder's nets and the balance chains are leaf wiring, so for routing the core clock
# alone is defined and stopped at the taps' outputs. Timing is read afresh in the next stage.
create_clock -name clk -period 998 [get_ports clk]
set taps [get_cells clk_htree_4_*]
set_sense -type clock -stop_propagation -clocks clk [get_pins -of_objects $taps -filter "direction == output"]
set trunk [trunk_nets]
set leaf_rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $trunk} {
        $net setNonDefaultRule NULL
        incr leaf_rules
    }
}
puts "Clock trunk: [llength $trunk] nets down to [llength $taps] taps on M6 and M7, rule taken off $leaf_rules leaf nets"

# Route globally
# Any overflow stops the stage, with the congestion report and the database kept for review.
pin_access
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route: $message"
}
write_guides $build_dir/route.guide

# Repair antennas
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
if {[check_antennas -report_file $reports/grt_antennas.rpt]} {
    repair_antennas -iterations 3
    check_placement -verbose
}

# Route in detail
# The router's result depends on its thread count, so the count is fixed.
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 10 -verbose 1

# Count the violations that are left
set violations 0
set drc_file [open $reports/route_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc_file
puts "Detailed route: $violations violations"

# Check antennas, opens and the clock trunk
check_antennas -report_file $reports/route_antennas.rpt
set trunk_problems [check_trunk $trunk $reports/route_trunk.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "Unrouted nets: $unrouted"

# Write the summary
sta::redirect_file_begin $reports/route_summary.rpt
puts "Routing summary, written by flow/route.tcl"
puts "drc_violations $violations"
puts "unrouted_nets $unrouted"
puts "trunk_problems $trunk_problems"
report_design_area
sta::redirect_file_end

if {$violations || $unrouted || $trunk_problems} {
    write_db $build_dir/5_route_failed.odb
    error "route: $violations violations, $unrouted unrouted nets, $trunk_problems trunk pieces off the rule"
}
write_db $build_dir/5_route.odb
