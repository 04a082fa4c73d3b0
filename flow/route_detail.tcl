# Routing: detailed route of every net but the trunk

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
source [file dirname [info script]]/trunk_route.tcl
read_stage $build_dir/5_3_trunk.odb
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
set trunk [trunk_nets]
set trunk_wires {}
foreach net $trunk {
    dict set trunk_wires $net [wire_signature $net]
}

# Route in detail
# The router's result depends on its thread count, so the count is fixed. The trunk's wires from
# the trunk passes are kept, and the others are routed around them.
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
    -drc_report_iter_step 10 -verbose 1

# Count the trunk nets that this pass changed
set trunk_changed 0
foreach net $trunk {
    if {[wire_signature $net] ne [dict get $trunk_wires $net]} {
        incr trunk_changed
        puts "Detailed route: [$net getName] was changed after the trunk passes"
    }
}
puts "Detailed route: changed $trunk_changed of [llength $trunk] trunk nets"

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
puts "Routing summary, written by flow/route_detail.tcl"
set grt_file [open $reports/route_grt_summary.rpt]
foreach line [lrange [split [string trim [read $grt_file]] "\n"] 1 end] {
    puts $line
}
close $grt_file
puts "drc_violations $violations"
puts "unrouted_nets $unrouted"
puts "trunk_problems $trunk_problems"
puts "trunk_nets_changed_after_trunk_passes $trunk_changed"
report_design_area
sta::redirect_file_end

# Report what is left
# Sign-off and the rule report judge what remains, so an open item does not stop the flow.
if {$violations || $unrouted || $trunk_problems} {
    puts "Warning: route left $violations violations, $unrouted unrouted nets and $trunk_problems trunk pieces off the rule"
}
