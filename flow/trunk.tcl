# Clock trunk

# Find the trunk nets
# The trunk of a clock runs from its port down to the input of the last buffer above each leaf
# cluster, a buffer or clock gate that drives register, latch or SRAM clock pins. That takes in
# the H-tree, the tree builder's levels below the taps and the balance chains, and stops one
# buffer above the registers. The tree is traced through buffers, inverters and the clock
# inputs of the gates, from every input port that reaches a clock pin.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set kinds {}
    set parents {}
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
    dict for {net unused} $cluster_nets {
        set cluster_input [dict get $parents $net]
        if {$cluster_input eq ""} {
            continue
        }
        set net [dict get $parents $cluster_input]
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

# Find the H-tree nets
# The nets from the clock port through the feed and H-tree buffers down to the inputs of the
# sixteen taps. Only these are routed as clock nets on M6 and M7 with double spacing: with the
# whole trunk below the taps as clock nets, the global router ran for 39 minutes and dropped the
# rule on 123 nets (run T2).
proc htree_nets {} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm clk] getNet]]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            continue
        }
        set next {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![regexp {^clk_(feed|htree_\d+_\d+)$} [$inst getName]]} {
                set next {}
                break
            }
            lappend next [[$inst findITerm Y] getNet]
        }
        if {[llength $next]} {
            lappend found $net
            lappend queue {*}$next
        }
    }
    return $found
}

# Check the trunk wires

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
