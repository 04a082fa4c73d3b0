# Routing: detailed route of the clock trunk, one depth parity
# Run through flow/route_trunk_even.tcl and flow/route_trunk_odd.tcl, each in a session of its
# own, since the router reads the temporary obstructions only when it first reads the design
# (see flow/trunk_route.tcl).

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/trunk_route.tcl
set input [expr {$trunk_parity == 0 ? "5_2_grt" : "5_3_trunk_even"}]
set output [expr {$trunk_parity == 0 ? "5_3_trunk_even" : "5_3_trunk"}]
read_stage $build_dir/$input.odb
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl
set reports $build_dir/reports

# Route the pass
# The router's result depends on its thread count, so the count is fixed. The trunk's lower-layer
# wires stay 16 nm inside the rule's reach of 256 nm around its pins, 40 nm of obstruction stays
# between the windows of two nets, and a closed trunk track reaches 100 nm past each supply shape
# beside it. The pass stops after 20 of the router's iterations; what it leaves, the detailed
# route of every net repairs.
set trunk [trunk_nets]
set_thread_count 8
set routed [route_trunk_pass $trunk $trunk_parity 240 40 100 20 $reports/route_trunk_${trunk_parity}_drc.rpt]
check_trunk $routed $reports/route_trunk_$trunk_parity.rpt
write_db $build_dir/$output.odb
