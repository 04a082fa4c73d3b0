# Timing ECO on the routed block

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/trunk.tcl
set ::clock_tree_built 1
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_final"}]
read_stage $build_dir/$eco_source.odb {SS FF}
read_constraints
source [file dirname [info script]]/setup_rules.tcl
source $build_dir/rules/yield_rules.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports

# Read the extracted parasitics of each corner
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Record each net's pins and their places
# A net whose pins change or move loses its detailed wires below, so the router rebuilds it.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Repair setup, then hold at both corners
remove_fillers
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Buffer every input port that meets logic directly
# Timing repair removed some port buffers, and each switching port needs one.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {clk hclk}} {
        continue
    }
    set bterm [$block findBTerm $name]
    set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
    if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] ref_name] in {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
        -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    incr port_buffers
}
puts "ECO: $port_buffers input ports buffered"

# Repair slew and setup without new buffers on data paths
# Rebuffering needs trees from the global routes, which the incremental router does not give
# for every net (RSZ-0074), so setup is repaired by sizing, threshold swaps and pin swaps.
if {[catch {repair_design} message]} {
    puts "ECO: repair_design stopped: $message"
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_buffer_removal

# Legalize only the new and resized cells
# Every other cell is locked, so the routing around it stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every changed net
set pins_after [net_pins]
set changed 0
dict for {name places} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "ECO: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets in detail
set_thread_count 6
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations 0
set drc_file [open $reports/eco_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $drc_file
set trunk_problems [check_trunk [trunk_nets] $reports/eco_trunk.rpt]

# Fill and connect
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Report the estimate on the new routing
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/eco_summary.rpt
puts "ECO summary, written by flow/eco.tcl from $eco_source"
puts "changed_nets $changed"
puts "drc_violations $violations"
puts "trunk_problems $trunk_problems"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_tns -max
report_tns -min
report_design_area
sta::redirect_file_end
puts [read [open $reports/eco_summary.rpt]]

if {$violations || $trunk_problems} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: $violations violations, $trunk_problems trunk pieces off the rule"
}
write_db $build_dir/7_eco.odb
