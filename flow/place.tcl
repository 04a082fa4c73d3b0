# Placement

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl
read_stage $build_dir/2_floorplan.odb
read_constraints
source [file dirname [info script]]/setup_rules.tcl

set block [ord::get_db_block]

# Routing layers and repair cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# The platform's clock wire estimate is 51 ohm/um; the tree will run on M5 and above.
set_wire_rc -clock -layer M5

# Swap in the scan flops
scan_swap

# Place globally
# CI sets FLOW_CI to check the flow and its constraints in a few minutes, without the timing-driven
# passes and setup repair.
set quick [expr {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI)}]
if {$quick} {
    global_placement -density 0.62
} else {
    global_placement -timing_driven -density 0.62
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Stitch the scan chains by location
scan_stitch $build_dir/scan_chains.txt
eliminate_dead_logic
estimate_parasitics -placement

# Buffer every port
# Sign-off wants a buffer between each port and its logic, so every timing repair from here on
# runs without buffer removal.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance, fanout and setup
repair_design
if {!$quick} {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
}

# Place in detail
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the macros
# Each lies inside the core, on the manufacturing grid, and apart from the others.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
puts "Macros: [llength $macros] inside the core, on grid and apart"

# Check every supply net
global_connect
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $build_dir/reports/power_grid_$net_name.rpt
}

# Check that every endpoint is constrained
estimate_parasitics -placement
check_constraints

# Report timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $build_dir/reports/place_setup_paths.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 500 -format end > $build_dir/reports/place_setup_endpoints.rpt
report_design_area
sta::redirect_file_begin $build_dir/reports/place_summary.rpt
puts "Placement summary, written by flow/place.tcl"
report_worst_slack -max
report_tns
report_design_area
sta::redirect_file_end

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# Report functional timing as sign-off times it
# Sign-off's functional mode holds scan_en at 0, which removes the scan enable's own paths.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $build_dir/reports/place_func_paths.rpt
sta::redirect_file_begin $build_dir/reports/place_func_summary.rpt
puts "Functional timing at placement, scan_en held at 0, written by flow/place.tcl"
report_worst_slack -max
report_tns
sta::redirect_file_end
