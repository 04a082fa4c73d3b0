# Routing: global route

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

# Save the global route for the detailed passes
# Each detailed pass runs in a session of its own (see flow/trunk_route.tcl), and reads the guides
# from the database.
write_db $build_dir/5_2_grt.odb
set summary [open $reports/route_grt_summary.rpt w]
puts $summary "Global route of the routing stage, written by flow/route.tcl"
puts $summary "grt_congested_edges $overflow_marks"
puts $summary "grt_trunk_nets_off_M6_M7 $guides_off"
close $summary
