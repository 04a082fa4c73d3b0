# Clock trunk

# Find the trunk nets
# The trunk is the H-tree of the core clock: the nets from the clock port through the feed and
# H-tree buffers down to the inputs of the sixteen taps. The taps' own nets and everything below
# them, the balance chains and the clock gates' trees, are leaf nets on the signal layers.
proc trunk_nets {} {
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
