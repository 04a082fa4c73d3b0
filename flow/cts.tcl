# Clock tree

source [file dirname [info script]]/load.tcl
read_stage $build_dir/3_place.odb {SS FF}
read_constraints
source [file dirname [info script]]/setup_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu {microns} {
    return [expr {round($microns * 1000)}]
}
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Routing layers and cells
# Clock nets that drive only buffers form the trunk and take M6 and M7. Leaf nets take
# the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Take the SRAM clock pins off their gates
# The tree builder would balance each SRAM on a macro tree of its own, well before the
# registers. Each pin goes back onto its gate's output once the register tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            lappend sram_clocks $iterm $net
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins disconnected: [expr {[llength $sram_clocks] / 2}]"

# Strengthen the clock gates
# Each gate drives up to 16 registers or the root of a small tree, too many for ICGx1.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} $name -> vt]} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_$vt]
    }
}

# Split the clock gates
# A gate of a large register bank would sit above a subtree two or three buffers deep, that
# much earlier than its registers, and its enable would lose that time. Each gate is cloned
# for every group of at most 16 of its registers and placed among them, so that all gates
# sit at the leaf level of the tree. The clones share the enable and the test enable.
proc split_by_location {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_location [lrange $sorted $half end] $size]]
}
set gate_group_size 16
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $gate_group_size} {
        continue
    }
    set groups [split_by_location $sinks $gate_group_size]
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - 135}]
        $gate setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates cloned: $clones"

# Collect the sinks of the core clock
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set clock_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_sinks $iterm
    }
}
puts "Core clock sinks: [llength $clock_sinks]"

# Add and place one trunk buffer
# Each buffer is centred on its point, moved sideways out of any macro and its halo.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 1000}] \
            [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 1000}]]
    }
}
proc add_buffer {name master_name x y} {
    global block db macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set site 54
    set row 270
    set core [$block getCoreArea]
    set left [expr {[$core xMin] + round(($x - [$master getWidth] / 2 - [$core xMin]) / double($site)) * $site}]
    set bottom [expr {[$core yMin] + round(($y - $row / 2 - [$core yMin]) / double($row)) * $row}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Feed the die centre from the clock pin
# A buffer beside the south pin drives the wire up to the root buffer at the centre.
set trunk_master BUFx12f_ASAP7_75t_L
set core [$block getCoreArea]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach iterm $clock_sinks {
    $iterm disconnect
}
set feed [add_buffer clk_feed $trunk_master $pin_x [expr {[$core yMin] + 405}]]
[$feed findITerm A] connect $clock_net
set feed_net [add_net clk_feed_out]
[$feed findITerm Y] connect $feed_net
set root [add_buffer clk_htree_0_0 $trunk_master $centre_x $centre_y]
[$root findITerm A] connect $feed_net

# Build the H-tree
# Every level halves each region across its longer side and puts a buffer at the centre
# of each half, so that every tap lies the same wire length from the root.
set trunk_levels 4
set nodes [list [list $root [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set children {}
    set index 0
    foreach node $nodes {
        lassign $node parent x0 y0 x1 y1
        set net [add_net [$parent getName]_out]
        [$parent findITerm Y] connect $net
        if {$x1 - $x0 >= $y1 - $y0} {
            set xm [expr {($x0 + $x1) / 2}]
            set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
        } else {
            set ym [expr {($y0 + $y1) / 2}]
            set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
        }
        foreach half $halves {
            lassign $half hx0 hy0 hx1 hy1
            set child [add_buffer clk_htree_${level}_$index $trunk_master \
                [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
            [$child findITerm A] connect $net
            lappend children [list $child {*}$half]
            incr index
        }
    }
    set nodes $children
}

# Hang every sink on the tap of its region
set tap_sinks {}
foreach iterm $clock_sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach node $nodes {
        lassign $node tap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict lappend tap_sinks [$tap getName] $iterm
            break
        }
    }
}
set tap_nets {}
foreach node $nodes {
    set tap [lindex $node 0]
    set name [$tap getName]
    set net [add_net ${name}_out]
    [$tap findITerm Y] connect $net
    if {![dict exists $tap_sinks $name]} {
        puts "Tap $name has no sinks"
        continue
    }
    foreach iterm [dict get $tap_sinks $name] {
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts "Tap $name: [llength [dict get $tap_sinks $name]] sinks"
}

# Remove the taps and branches left without sinks
set pruned 1
while {$pruned} {
    set pruned 0
    foreach inst [$block getInsts] {
        if {![string match clk_htree_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            set pruned 1
        }
    }
}

# Legalize the trunk buffers
detailed_placement

# Collect the nets that get a tree
# The taps of the core clock, the fabric clock, and the output of every clock gate that
# clocks registers.
set tree_nets $tap_nets
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            $net setSigType CLOCK
            lappend tree_nets [$net getName]
        }
    }
}
puts "Tree nets: [llength $tree_nets]"

# Build the trees below the taps and gates
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -balance_levels \
    -apply_ndr none -repair_clock_nets

# Hang the SRAM clock pins back on their gates
# Each gate is a sink of the register tree, so every SRAM is clocked one gate delay after
# the registers around it.
foreach {iterm net} $sram_clocks {
    $iterm connect $net
}
puts "SRAM clock pins reconnected: [expr {[llength $sram_clocks] / 2}]"

# Time the built tree
# The constraints are read again so that the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $build_dir/reports/cts_skew_before_balance.rpt

# Balance the leaf clusters
# The tree builder does not balance the taps' trees against each other, so register clusters
# and SRAM clocks arrive up to 150 ps apart. Each early cluster gets a chain of clock buffers
# in front of its registers for its shortfall, round by round, until every cluster lies within
# half a buffer delay of the first round's latest arrival at SS. An SRAM's chain goes in front
# of its gate, which gives the gate's enable the same time as a register's data.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 28.0
set balance_added 0
set target ""
for {set round 1} {$round <= 12} {incr round} {
    set clusters {}
    set arrival {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict lappend clusters $net [get_full_name $pin]
        dict lappend arrival $net [expr {[dict get $corners ss] * 1e12}]
    }
    set means {}
    dict for {net times} $arrival {
        dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$target eq ""} {
        set target $latest
    }
    set inserted 0
    dict for {net mean} $means {
        if {$target - $mean < 0.5 * $balance_step} {
            continue
        }
        set x 0
        set y 0
        set pins [dict get $clusters $net]
        foreach name $pins {
            set box [[[sta::sta_to_db_pin [get_pins $name]] getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list [expr {$x / [llength $pins] / 1000.0}] [expr {$y / [llength $pins] / 1000.0}]]
        set count [expr {max(1, int(($target - $mean) / $balance_step + 0.3))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $pins] -location $location \
                -buffer_name clk_balance_${round}_$inserted -net_name clk_balance_${round}_$inserted
            [[sta::sta_to_db_pin [lindex [get_pins [lindex $pins 0]] 0]] getNet] setSigType CLOCK
            incr inserted
        }
    }
    foreach {iterm net} $sram_clocks {
        set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$sram_pin vertices] 0] rise]
        set mean [expr {[dict get $times clk ss] * 1e12}]
        if {$target - $mean < 0.5 * $balance_step} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        set gate_pin [get_pins [$gate getName]/CLK]
        set location [lmap value [$gate getLocation] {expr {$value / 1000.0}}]
        set count [expr {max(1, int(($target - $mean) / $balance_step + 0.3))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $balance_buffer -load_pins $gate_pin -location $location \
                -buffer_name clk_balance_${round}_$inserted -net_name clk_balance_${round}_$inserted
            [[sta::sta_to_db_pin $gate_pin] getNet] setSigType CLOCK
            incr inserted
        }
    }
    puts [format "Balance round %d: clusters %d, arrival %.1f to %.1f ps, target %.1f ps, buffers added %d" \
        $round [dict size $means] $earliest $latest $target $inserted]
    incr balance_added $inserted
    if {!$inserted} {
        break
    }
    estimate_parasitics -placement
}
puts "Balance buffers: $balance_added"
detailed_placement
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew_before_repair.rpt

# Repair slew, capacitance and fanout, then setup, then hold at both corners
# The split gates multiply the loads of their enables.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0

# Legalize the repair buffers
# The hold buffers crowd the channels beside the SRAMs, so they may move further than the
# default window. A failure keeps the database for review.
if {[catch {detailed_placement -max_displacement {80 40}} message]} {
    write_db $build_dir/4_cts_failed.odb
    error "clock tree: $message"
}
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the worst paths
set reports $build_dir/reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency -clocks clk > $reports/cts_latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_design_area

# Measure the clock arrival at the port registers
# A register on a port path takes data from an input or drives an output. Its arrival is held
# against the mean arrival of every register of its clock, at each corner.
set port_limit 30.0
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|hclk|scan_en|scan_in\[\d+\])$}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out\[\d+\]$}]
set port_registers {}
foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat -trace_arcs timing] {
    dict set port_registers [get_full_name $inst] input
}
foreach inst [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat -trace_arcs timing] {
    dict set port_registers [get_full_name $inst] output
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival_report [open $reports/cts_port_arrival.rpt w]
puts $arrival_report "# clock corner registers port_registers mean_ps worst_offset_ps worst_register beyond_${port_limit}_ps"
set worst_port_offset 0.0
dict for {clock pins} $latencies {
    set sums {}
    set counts {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict incr counts $corner
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        }
    }
    dict for {corner count} $counts {
        set mean [expr {[dict get $sums $corner] / $count}]
        set worst 0.0
        set worst_name ""
        set beyond 0
        set ports 0
        dict for {pin corners} $pins {
            set name [sta::get_full_name [$pin instance]]
            if {![dict exists $port_registers $name] || ![dict exists $corners $corner]} {
                continue
            }
            incr ports
            set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
            if {abs($offset) > $port_limit} {
                incr beyond
            }
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        puts $arrival_report [format "%s %s %d %d %.1f %.1f %s %d" $clock $corner $count $ports \
            [expr {$mean * 1e12}] $worst $worst_name $beyond]
        puts [format "Port registers on %s at %s: %d, mean arrival %.1f ps, worst offset %.1f ps, %d beyond %.0f ps" \
            $clock $corner $ports [expr {$mean * 1e12}] $worst $beyond $port_limit]
        if {$clock eq "clk"} {
            set worst_port_offset [expr {max($worst_port_offset, abs($worst))}]
        }
    }
}
close $arrival_report

# Give the trunk its rule
# Double spacing on M6 and M7 keeps the free track on each side of a trunk wire empty. It also
# keeps the wire off the free tracks next to a reserved one, whose obstruction then lies too
# near, so the router can only use the middle track of the three.
source [file dirname [info script]]/trunk.tcl
create_ndr -name clock_trunk_rule -spacing {M6:M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk_rule]
set trunk [trunk_nets]
foreach net $trunk {
    $net setSigType CLOCK
    $net setNonDefaultRule $trunk_rule
}
puts "Trunk nets with the double-spacing rule: [llength $trunk]"

# Write the summary
sta::redirect_file_begin $reports/cts_summary.rpt
puts "Clock tree summary, written by flow/cts.tcl"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_checks -path_delay min -scenes ss -format slack_only
report_tns -max
report_tns -min
report_design_area
puts [format "port_register_worst_offset_ps %.1f" $worst_port_offset]
puts "trunk_nets [llength $trunk]"
sta::redirect_file_end
puts [read [open $reports/cts_summary.rpt]]

write_db $build_dir/4_cts.odb
