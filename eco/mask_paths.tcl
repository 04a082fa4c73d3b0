# Sector mask ECO: worst paths through the new logic on the finished layout
#
# One corner a session, as sign-off times them: setup at SS, hold at FF. Each path passes through
# an output pin of a cell that the ECO added, the repair's buffers among them, on the extracted
# parasitics of the final stage. The report is written to reports/mask_paths_CORNER.rpt.

source $::env(PROJECT_DIR)/flow/load.tcl
set mask_dir $::env(MASK_DIR)
set corner $::env(MASK_PATH_CORNER)
set scene [string tolower $corner]
set ::clock_tree_built 1
read_stage $mask_dir/6_final.odb [list $corner]
read_constraints
read_spef $mask_dir/6_final_$scene.spef
set_propagated_clock [all_clocks]

set names [split [string trim [read [set handle [open $mask_dir/eco_cells.txt]]]] "\n"]
close $handle
set pins {}
foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "mask_paths: ECO cell $name is not in the layout"
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
}
puts "mask_paths: [llength $names] ECO cells, [llength $pins] output pins, $corner"
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set report $mask_dir/reports/mask_paths_$scene.rpt
report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 2 > $report
set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
if {![llength $paths]} {
    error "mask_paths: no path through the ECO's cells at $corner"
}
puts [format "mask_paths: worst %s slack through the ECO's cells at %s: %.2f ps" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack]]
