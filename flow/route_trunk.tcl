# Routing: detailed route of one group of the clock trunk
# Run through flow/route_trunk_even.tcl, flow/route_trunk_odd.tcl and flow/route_trunk_leaf.tcl,
# each in a session of its own, since the router reads the temporary obstructions only when it
# first reads the design (see flow/trunk_route.tcl).

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/trunk_route.tcl
set input [lindex {5_2_grt 5_3_trunk_even 5_3_trunk_odd} $trunk_group]
set output [lindex {5_3_trunk_even 5_3_trunk_odd 5_3_trunk} $trunk_group]
read_stage $build_dir/$input.odb
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl
set reports $build_dir/reports

# Route the pass
# The router's result depends on its thread count, so the count is fixed. The trunk's lower-layer
# wires stay 16 nm inside the rule's reach of 256 nm around its pins, 40 nm of obstruction stays
# between the windows of two pins, and a closed trunk track reaches 100 nm past each supply shape
# beside it. The pass stops after 20 of the router's iterations; what it leaves, the detailed
# route of every net repairs.
set trunk [trunk_nets]
set_thread_count 8
set routed [route_trunk_pass $trunk $trunk_group 240 40 100 20 $reports/route_trunk_${trunk_group}_drc.rpt]
check_trunk $routed $reports/route_trunk_$trunk_group.rpt
write_db $build_dir/$output.odb
