# Clock trunk

# Find the trunk nets
# The trunk of a clock runs from its port down to the input of the last buffer above each leaf
# cluster, the registers, latches or SRAMs on one clock net. Where a buffer drives the cluster,
# the net on that buffer's input is trunk. Where a clock gate drives it, the last buffer is the
# one above the gate, and the gate's input net is not trunk unless it also reaches a buffer. The
# tree is traced through buffers, inverters and the clock inputs of the gates, from every input
# port that reaches a clock pin.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set kinds {}
    set parents {}
    set drivers {}
    set cluster_nets {}
    foreach bterm [$block getBTerms] {
        set root [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $root eq "NULL"} {
            continue
        }
        set tree [dict create $root ""]
        set clusters {}
        set queue [list $root]
        for {set position 0} {$position < [llength $queue]} {incr position} {
            set net [lindex $queue $position]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![dict exists $kinds [$master getName]]} {
                    set pins [lmap mterm [$master getMTerms] {
                        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getIoType]}
                    }]
                    if {[string match ICG* [$master getName]]} {
                        dict set kinds [$master getName] gate
                    } elseif {![$master isBlock] && [lsort $pins] eq {INPUT OUTPUT}} {
                        dict set kinds [$master getName] buffer
                    } else {
                        dict set kinds [$master getName] other
                    }
                }
                set kind [dict get $kinds [$master getName]]
                set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
                if {$kind eq "buffer" || ($kind eq "gate" && $clock_pin)} {
                    # An inverter without an output is a dummy load of the tree builder
                    set output NULL
                    foreach pin [$inst getITerms] {
                        if {[$pin getIoType] eq "OUTPUT"} {
                            set output [$pin getNet]
                        }
                    }
                    if {$output ne "NULL" && ![dict exists $tree $output]} {
                        dict set tree $output $net
                        dict set drivers $output $kind
                        lappend queue $output
                    }
                } elseif {$clock_pin} {
                    dict set clusters $net 1
                }
            }
        }
        if {[dict size $clusters]} {
            set parents [dict merge $parents $tree]
            set cluster_nets [dict merge $cluster_nets $clusters]
        }
    }

    # Walk up from the input of each cluster's last buffer
    set found {}
    dict for {cluster_net unused} $cluster_nets {
        set cluster_input [dict get $parents $cluster_net]
        if {$cluster_input eq ""} {
            continue
        }
        set net $cluster_input
        if {[dict get $drivers $cluster_net] eq "gate"} {
            set net [dict get $parents $cluster_input]
        }
        while {$net ne "" && ![dict exists $found $net]} {
            dict set found $net 1
            set net [dict get $parents $net]
        }
    }
    if {![dict size $found]} {
        error "trunk: no clock net found above a leaf cluster"
    }
    return [dict keys $found]
}

# Route the trunk as the only clock nets
# The global router takes its clock nets from the timer's clock network. A clock defined for
# routing alone on both clock ports, whose network stops at the cells below the trunk, leaves
# exactly the trunk as clock nets, and those take M6 and M7 with the double-spacing rule. The
# rule is taken off every other net. Returns the cells below the trunk, to be released after
# global routing.
proc route_trunk_as_clock {trunk} {
    set block [ord::get_db_block]
    set ends [trunk_ends $trunk]
    set cells {}
    foreach inst $ends {
        lappend cells {*}[get_cells [$inst getName]]
    }
    if {[llength $cells] != [llength $ends]} {
        error "trunk: found [llength $cells] of [llength $ends] cells below the trunk"
    }
    create_clock -name trunk_route -period 1000 [get_ports {clk hclk}]
    set_disable_timing $cells
    set rule [$block findNonDefaultRule clock_trunk_rule]
    if {$rule eq "NULL"} {
        error "trunk: no clock_trunk_rule in the database"
    }
    set members {}
    foreach net $trunk {
        dict set members $net 1
        $net setSigType CLOCK
        $net setNonDefaultRule $rule
    }
    set taken 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $members $net]} {
            $net setNonDefaultRule NULL
            incr taken
        }
    }
    puts "Clock trunk: [llength $trunk] nets, routing clock stopped at [llength $cells] cells, rule taken off $taken nets"
    return $cells
}

# Count the trunk nets whose guides leave M6 and M7
# A guide below M6 that touches none of the net's pins will become wire off the trunk layers.
proc trunk_guides_off {trunk report_file} {
    set report [open $report_file w]
    puts $report "# net guides_below_M6_away_from_pins"
    set off_nets 0
    set unguided 0
    foreach net $trunk {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                lappend pins [$bpin getBBox]
            }
        }
        set guides [$net getGuides]
        if {![llength $guides]} {
            incr unguided
            puts $report "[$net getName] unguided"
            continue
        }
        set off 0
        foreach guide $guides {
            if {[[$guide getLayer] getName] in {M6 M7}} {
                continue
            }
            set box [$guide getBox]
            set near 0
            foreach pin $pins {
                if {[$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax] && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax]} {
                    set near 1
                    break
                }
            }
            incr off [expr {!$near}]
        }
        if {$off} {
            incr off_nets
            puts $report "[$net getName] $off"
        }
    }
    close $report
    puts "Trunk guides: [llength $trunk] nets, $off_nets with guides below M6 away from their pins, $unguided without guides"
    return [expr {$off_nets + $unguided}]
}

# Find the cells below the trunk
# These are the cells that the trunk nets drive whose outputs are not trunk nets: the last
# buffer above each cluster, and any gate or buffer that hangs directly on the trunk. A clock
# whose arcs stop there gives the global router the trunk as its only clock nets.
proc trunk_ends {trunk} {
    set members {}
    foreach net $trunk {
        dict set members $net 1
    }
    set ends {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL" && ![dict exists $members [$pin getNet]]} {
                    dict set ends $inst 1
                }
            }
        }
    }
    return [dict keys $ends]
}

# Check the trunk wires
# Every M6 and M7 piece of a trunk net must run along a track of the trunk phase. Pieces below
# M6 longer than a via stack's landing are listed and counted apart. Returns the number of
# unrouted nets and of M6 and M7 pieces off the trunk tracks.
proc check_trunk {nets report_file} {
    global reserved_tracks track_period trunk_phase
    set longest_stack_piece 1000
    set report [open $report_file w]
    puts $report "# net layer x0 y0 x1 y1 problem"
    set bad 0
    set long_lower 0
    set length_upper 0
    set length_lower 0
    set decoder [odb::dbWireDecoder]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $report "[$net getName] - - - - - unrouted"
            incr bad
            continue
        }
        $decoder begin $wire
        set previous ""
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set previous ""
                continue
            }
            if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                continue
            }
            if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                continue
            }
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 0] eq $layer} {
                lassign [lindex $previous 1] x0 y0
                lassign $point x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$layer in {M6 M7}} {
                    incr length_upper $length
                    set data [dict get $reserved_tracks $layer]
                    if {[dict get $data axis] eq "y"} {
                        set along [expr {$y0 == $y1}]
                        set centre $y0
                    } else {
                        set along [expr {$x0 == $x1}]
                        set centre $x0
                    }
                    set offset [expr {$centre - [dict get $data origin]}]
                    set pitch [dict get $data pitch]
                    if {$length > 0 && !$along} {
                        puts $report "[$net getName] $layer $x0 $y0 $x1 $y1 across_tracks"
                        incr bad
                    } elseif {$length > 0 && ($offset % $pitch || ($offset / $pitch) % $track_period != $trunk_phase)} {
                        puts $report "[$net getName] $layer $x0 $y0 $x1 $y1 off_trunk_track"
                        incr bad
                    }
                } else {
                    incr length_lower $length
                    if {$length > $longest_stack_piece} {
                        puts $report "[$net getName] $layer $x0 $y0 $x1 $y1 below_M6"
                        incr long_lower
                    }
                }
            }
            set previous [list $layer $point]
        }
    }
    set summary [format "%d nets, M6 and M7 %.1f um, below M6 %.1f um with %d pieces over %.1f um, %d pieces off the trunk tracks" \
        [llength $nets] [expr {$length_upper / 1000.0}] [expr {$length_lower / 1000.0}] $long_lower \
        [expr {$longest_stack_piece / 1000.0}] $bad]
    puts $report "# $summary"
    close $report
    puts "Trunk: $summary"
    return $bad
}
