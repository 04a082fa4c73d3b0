# Clock tree

source [file dirname [info script]]/load.tcl
read_stage $build_dir/3_place.odb {SS FF}
read_constraints
source [file dirname [info script]]/setup_rules.tcl
source [file dirname [info script]]/balance.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Routing layers and cells
# The H-tree takes M6 and M7, and the nets below its leaves the signal layers. Clock wires are
# estimated at M6: with the signal figures the tree read 50 ps slower than on its global routes
# and the hold repair added 1,300 more buffers, for no less skew (runs Y6, Y7).
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_wire_rc -clock -layer M6
set trunk_master BUFx12f_ASAP7_75t_L
set core [$block getCoreArea]

# Add and place one clock cell
# The cell is centred on its point and moved sideways out of any macro and its halo.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 1000}] \
            [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 1000}]]
    }
}
proc place_cell {inst x y} {
    global macro_boxes core
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    set site 54
    set row 270
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin] + $row), [$core yMax] - $row)}]
    set left [expr {[$core xMin] + round(($x - $width / 2 - [$core xMin]) / double($site)) * $site}]
    set bottom [expr {[$core yMin] + round(($y - $row / 2 - [$core yMin]) / double($row)) * $row}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}
proc add_cell {name master_name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    place_cell $inst $x $y
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc clock_loads {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
    }]
}

# Split the clock gates
# Each gate is cloned for every group of at most 16 of its registers within 10 um of each other,
# since a gate of ten registers spread along the die drove them at 98 ps of slew at TT (run W9,
# limit 60 ps). Every gate is placed at the centre of the clock pins it drives, so that it drives
# them directly as a leaf driver. The clones share the enable and the test enable.
proc split_by_location {iterms size span} {
    if {[llength $iterms] <= 1} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && max($width, $height) <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_location [lrange $sorted $half end] $size $span]]
}
set group_size 16
set group_span 10000
set clones 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set index 0
    foreach group [split_by_location [clock_loads $gated_net] $group_size $group_span] {
        set master [sized $gate_sizes $gate_steps [clock_load $group] $vt]
        if {$index == 0} {
            set gate $inst
            $gate swapMaster [$db findMaster $master]
        } else {
            set gate [odb::dbInst_create $block [$db findMaster $master] [$inst getName]_clone$index]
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
        place_cell $gate {*}[centre_of $group]
        incr index
    }
}
puts "Clock gates cloned: $clones"

# Give the ungated registers leaf buffers
# Registers on a clock port are grouped by location, as a gate's are, and each group gets a
# buffer at its centre. The gates and these buffers are the leaf drivers.
set leaf_drivers {}
foreach port {clk hclk} {
    set port_net [[$block findBTerm $port] getNet]
    set ungated {}
    foreach iterm [clock_loads $port_net] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend leaf_drivers $port $iterm
        } else {
            lappend ungated $iterm
        }
    }
    set index 0
    foreach group [split_by_location $ungated $group_size $group_span] {
        set buffer [add_cell ${port}_leaf_$index [sized $buffer_sizes {8} [llength $group] L] {*}[centre_of $group]]
        set net [add_net ${port}_leaf_${index}_out]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        dict lappend leaf_drivers $port [$buffer findITerm A]
        incr index
    }
    foreach iterm [dict get $leaf_drivers $port] {
        $iterm disconnect
    }
    puts "Leaf drivers on $port: [llength [dict get $leaf_drivers $port]], $index of them buffers"
}

# Build an H-tree
# A buffer beside the port drives the wire to the root at the centre of the area. Every level
# halves each region across its longer side, and the levels a multiple of the step above the
# leaves put a buffer at the centre of each region, so that every leaf lies the same wire length
# from the root. Each leaf drives the leaf drivers of its region directly, and leaves without
# any are removed.
proc build_htree {port area levels step drivers} {
    global block core trunk_master buffer_sizes leaf_buffers
    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set feed [add_cell ${port}_feed $trunk_master [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    [$feed findITerm A] connect $port_net
    set feed_net [add_net ${port}_feed_out]
    [$feed findITerm Y] connect $feed_net
    lassign $area x0 y0 x1 y1
    set root [add_cell ${port}_htree_0_0 $trunk_master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    [$root findITerm A] connect $feed_net
    set nodes [list [list $root {*}$area]]
    set root_net [add_net [$root getName]_out]
    [$root findITerm Y] connect $root_net
    for {set level 1} {$level <= $levels} {incr level} {
        set buffered [expr {($levels - $level) % $step == 0}]
        set children {}
        set index 0
        foreach node $nodes {
            lassign $node parent x0 y0 x1 y1
            if {$x1 - $x0 >= $y1 - $y0} {
                set middle [expr {($x0 + $x1) / 2}]
                set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
            } else {
                set middle [expr {($y0 + $y1) / 2}]
                set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
            }
            foreach half $halves {
                lassign $half hx0 hy0 hx1 hy1
                if {$buffered} {
                    set child [add_cell ${port}_htree_${level}_$index $trunk_master \
                        [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
                    [$child findITerm A] connect [[$parent findITerm Y] getNet]
                    if {$level < $levels} {
                        [$child findITerm Y] connect [add_net [$child getName]_out]
                    }
                } else {
                    set child $parent
                }
                lappend children [list $child {*}$half]
                incr index
            }
        }
        set nodes $children
    }

    # Hang each leaf driver on the leaf of its region
    set loads {}
    foreach iterm $drivers {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best ""
        foreach node $nodes {
            lassign $node leaf nx0 ny0 nx1 ny1
            set distance [expr {max($nx0 - $x, $x - $nx1, 0) + max($ny0 - $y, $y - $ny1, 0)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        dict lappend loads $nearest $iterm
    }

    # Move the loads of nearly empty leaves to the nearest full one
    # A leaf with one or two loads is early even at the smallest size.
    set centres {}
    foreach node $nodes {
        lassign $node leaf nx0 ny0 nx1 ny1
        dict set centres $leaf [list [expr {($nx0 + $nx1) / 2}] [expr {($ny0 + $ny1) / 2}]]
    }
    set full [dict filter $loads script {leaf iterms} {expr {[llength $iterms] >= 3}}]
    if {[dict size $full]} {
        dict for {leaf iterms} $loads {
            if {[dict exists $full $leaf]} {
                continue
            }
            lassign [dict get $centres $leaf] x y
            set nearest ""
            set best ""
            dict for {other unused} $full {
                lassign [dict get $centres $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            dict lappend full $nearest {*}$iterms
        }
        set loads $full
    }

    # Move the farthest loads of crowded leaves to the nearest leaf with room
    # A leaf of more than 16 loads is late even at the largest size.
    set leaf_limit 16
    foreach leaf [dict keys $loads] {
        set iterms [dict get $loads $leaf]
        if {[llength $iterms] <= $leaf_limit} {
            continue
        }
        lassign [dict get $centres $leaf] x y
        set ranked [lsort -integer -decreasing -index 0 [lmap iterm $iterms {
            set box [[$iterm getInst] getBBox]
            list [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $iterm
        }]]
        set keep [lmap item [lrange $ranked end-[expr {$leaf_limit - 1}] end] {lindex $item 1}]
        foreach item [lrange $ranked 0 end-$leaf_limit] {
            set iterm [lindex $item 1]
            set box [[$iterm getInst] getBBox]
            set ix [expr {([$box xMin] + [$box xMax]) / 2}]
            set iy [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest ""
            set best ""
            dict for {other others} $loads {
                if {$other eq $leaf || [llength $others] >= $leaf_limit} {
                    continue
                }
                lassign [dict get $centres $other] ox oy
                set distance [expr {abs($ox - $ix) + abs($oy - $iy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            if {$nearest eq ""} {
                lappend keep $iterm
            } else {
                dict lappend loads $nearest $iterm
            }
        }
        dict set loads $leaf $keep
    }
    foreach node $nodes {
        set leaf [lindex $node 0]
        if {$levels == 0} {
            set net [[$leaf findITerm Y] getNet]
        } else {
            set net [add_net [$leaf getName]_out]
            [$leaf findITerm Y] connect $net
        }
        if {![dict exists $loads $leaf]} {
            continue
        }
        foreach iterm [dict get $loads $leaf] {
            $iterm connect $net
        }
        $leaf swapMaster [[ord::get_db] findMaster [sized [lrange $buffer_sizes 2 end] {1 2 4 6 8 11 14 18 24} \
            [llength [dict get $loads $leaf]] L]]
        lappend leaf_buffers $leaf
    }

    # Remove the branches left without loads
    set pruned 1
    while {$pruned} {
        set pruned 0
        foreach inst [$block getInsts] {
            if {![string match ${port}_htree_* [$inst getName]]} {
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
    set leaves [llength [lmap leaf $leaf_buffers {expr {[string match ${port}_* [$leaf getName]] ? $leaf : [continue]}}]]
    puts "H-tree of $port: $levels levels, [llength $drivers] leaf drivers on $leaves leaves"
}

# Build the trunks
# The core clock's tree spans the core, seven levels deep with a buffer on every second level,
# so that a leaf drives about eight leaf drivers over a region 10 um by 14 um. The fabric
# clock's tree spans its own leaf drivers.
set leaf_buffers {}
set clk_levels [expr {[info exists ::env(CTS_TREE_LEVELS)] ? $::env(CTS_TREE_LEVELS) : 7}]
set clk_step [expr {[info exists ::env(CTS_TREE_STEP)] ? $::env(CTS_TREE_STEP) : 2}]
build_htree clk [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $clk_levels $clk_step [dict get $leaf_drivers clk]
set hclk_drivers [dict get $leaf_drivers hclk]
set xs [lmap iterm $hclk_drivers {[[$iterm getInst] getBBox] xMin}]
set ys [lmap iterm $hclk_drivers {[[$iterm getInst] getBBox] yMin}]
set hclk_levels [expr {max(0, int(ceil(log([llength $hclk_drivers] / 12.0) / log(2))))}]
build_htree hclk [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $hclk_levels 2 $hclk_drivers
detailed_placement

# Time the built tree
# The constraints are read again so that the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew > $build_dir/reports/cts_skew_before_balance.rpt

# Balance the leaf drivers
balance_leaf_drivers $leaf_buffers 8 {estimate_parasitics -placement}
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
