# Routing

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
read_stage $build_dir/5_1_grt.odb
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl

set block [ord::get_db_block]
set reports $build_dir/reports

# Routing layers
# Only the trunk is routed as clock nets, on M6 and M7 (see flow/trunk.tcl). Signals take M2 to
# M7. A quarter of the M6 and M7 tracks is reserved already, so the adjustment is small.
set trunk [trunk_nets]
set trunk_cells [route_trunk_as_clock $trunk]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.10

# Route globally
# Detailed routing starts only from a global route without overflow and with every trunk net
# kept on M6 and M7. With ROUTE_ALLOW_OVERFLOW=1 the stage goes on regardless, and both counts
# are written to the summary.
pin_access
file delete -force $reports/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $build_dir/5_2_grt.odb
write_guides $build_dir/route.guide
set overflow_marks 0
if {[file exists $reports/route_congestion.rpt]} {
    set congestion_file [open $reports/route_congestion.rpt]
    set overflow_marks [llength [regexp -all -inline {violation type} [read $congestion_file]]]
    close $congestion_file
}
puts "Global route: $overflow_marks congested edges left"
if {$overflow_marks && !([info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW))} {
    error "global route left $overflow_marks congested edges; detailed routing not started"
}
set guides_off [trunk_guides_off $trunk $reports/route_trunk_guides.rpt]
if {$guides_off && !([info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW))} {
    error "global route left $guides_off trunk nets off M6 and M7; detailed routing not started"
}
delete_clock [get_clocks trunk_route]
unset_disable_timing $trunk_cells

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

# Save the routed database before the checks
write_db $build_dir/5_route.odb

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
puts "grt_congested_edges $overflow_marks"
puts "grt_trunk_nets_off_M6_M7 $guides_off"
puts "drc_violations $violations"
puts "unrouted_nets $unrouted"
puts "trunk_problems $trunk_problems"
report_design_area
sta::redirect_file_end

# Report what is left
# Sign-off and the rule report judge what remains, so an open item does not stop the flow.
if {$violations || $unrouted || $trunk_problems || $overflow_marks} {
    puts "Warning: route left $overflow_marks congested edges, $violations violations, $unrouted unrouted nets and $trunk_problems trunk pieces off the rule"
}
