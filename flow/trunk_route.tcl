# Detailed routing of the clock trunk ahead of every other net
#
# The trunk is routed in detail alone, with temporary obstructions that leave it only the shapes
# that the trunk rule allows: below M6 it may run only within a window around each trunk pin, and
# on M6 and M7 the trunk tracks beside a supply stack's pieces are closed. Every other net's
# guides are set aside and put back afterwards, with the obstructions removed, so that a later
# session routes the rest around the finished trunk. The router reads obstructions only when it
# first reads the design, so each pass needs a session of its own, apart from the global route's
# pin access and from the routing of the other nets.
#
# The trunk nets above the leaf level are routed first, those of even depth below their port with
# only their own windows open and those of odd depth next, and the leaf level last, with every
# trunk window open. A buffer's input and output nets lie one level apart, so in the first pass no
# net can reach its pin through the window of the buffer's other pin.

# Where a pin's window stops short of another trunk net's pin
# Along the axis that separates them, the pin spans a0 to a1 and the other pin b0 to b1 beyond
# it. A short pin, such as a buffer's input, keeps its whole reach when the longer pin beside it,
# such as the buffer's output, still has a reach's length of pin outside the short pin's window
# and the gap; the longer pin's window then starts beyond the gap. Otherwise both windows stop
# short of the line halfway between the pins. A supply stripe beside a buffer's input can leave
# the halved window too narrow for a stack of vias.
proc window_cut {a0 a1 b0 b1 margin gap} {
    set a_length [expr {$a1 - $a0}]
    set b_length [expr {$b1 - $b0}]
    if {$a_length < $b_length && $a1 + 2 * $margin + $gap <= $b1} {
        return [expr {$a1 + $margin}]
    }
    if {$b_length < $a_length && $b0 - 2 * $margin - $gap >= $a0} {
        return [expr {$b0 - $margin - $gap}]
    }
    return [expr {($a1 + $b0) / 2 - $gap / 2}]
}

# Windows around the pins of some trunk nets
# The rule allows a piece below M6 only inside the reach of one of its own net's pins, so where
# the window of a pin overlaps that of any other trunk pin, as at a buffer's input and output,
# it is cut back as window_cut says, and a gap of obstruction stays between them. Two pins of one
# net are cut apart too: otherwise the router joins clock gates in neighbouring rows on M2 or M3,
# a wire that is no via stack.
proc trunk_pin_windows {nets trunk margin gap} {
    set pins {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend pins [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set windows {}
    set index -1
    foreach pin $pins {
        incr index
        lassign $pin net px0 py0 px1 py1
        if {$net ni $nets} {
            continue
        }
        set wx0 [expr {$px0 - $margin}]
        set wy0 [expr {$py0 - $margin}]
        set wx1 [expr {$px1 + $margin}]
        set wy1 [expr {$py1 + $margin}]
        set other_index -1
        foreach other $pins {
            incr other_index
            lassign $other other_net ox0 oy0 ox1 oy1
            if {$other_index == $index} {
                continue
            }
            if {$ox0 - $margin >= $wx1 || $ox1 + $margin <= $wx0 || $oy0 - $margin >= $wy1 || $oy1 + $margin <= $wy0} {
                continue
            }
            # Cut along the axis that separates the two pins more
            set dx [expr {max($ox0 - $px1, $px0 - $ox1)}]
            set dy [expr {max($oy0 - $py1, $py0 - $oy1)}]
            if {$dx >= $dy} {
                if {$ox0 >= $px1} {
                    set wx1 [expr {min($wx1, [window_cut $px0 $px1 $ox0 $ox1 $margin $gap])}]
                } else {
                    set wx0 [expr {max($wx0, -[window_cut [expr {-$px1}] [expr {-$px0}] \
                        [expr {-$ox1}] [expr {-$ox0}] $margin $gap])}]
                }
            } else {
                if {$oy0 >= $py1} {
                    set wy1 [expr {min($wy1, [window_cut $py0 $py1 $oy0 $oy1 $margin $gap])}]
                } else {
                    set wy0 [expr {max($wy0, -[window_cut [expr {-$py1}] [expr {-$py0}] \
                        [expr {-$oy1}] [expr {-$oy0}] $margin $gap])}]
                }
            }
        }
        lappend windows [list $wx0 $wy0 $wx1 $wy1]
    }
    return $windows
}

# Trunk nets that reach the input of a leaf buffer
# These are the last level of the trunk: a buffer on them drives register, latch or SRAM clock
# pins itself.
proc trunk_leaf_nets {trunk} {
    set leaf {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pins [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getIoType]}
            }]
            if {[string match ICG* [$master getName]] || [$master isBlock] || [lsort $pins] ne {INPUT OUTPUT}} {
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$pin getNet] getITerms] {
                    if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getSigType] eq "CLOCK" &&
                        ![string match ICG* [[[$load getInst] getMaster] getName]]} {
                        dict set leaf $net 1
                    }
                }
            }
        }
    }
    return [dict keys $leaf]
}

# Depth of each trunk net below its clock port
proc trunk_depths {trunk} {
    set members {}
    foreach net $trunk {
        dict set members $net 1
    }
    set depths {}
    set queue {}
    foreach net $trunk {
        if {[llength [$net getBTerms]]} {
            dict set depths $net 0
            lappend queue $net
        }
    }
    for {set position 0} {$position < [llength $queue]} {incr position} {
        set net [lindex $queue $position]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            foreach pin [[$iterm getInst] getITerms] {
                set output [$pin getNet]
                if {[$pin getIoType] eq "OUTPUT" && $output ne "NULL" && [dict exists $members $output] &&
                    ![dict exists $depths $output]} {
                    dict set depths $output [expr {[dict get $depths $net] + 1}]
                    lappend queue $output
                }
            }
        }
    }
    foreach net $trunk {
        if {![dict exists $depths $net]} {
            error "trunk route: [$net getName] is not reached from a clock port through the trunk"
        }
    }
    return $depths
}

# Rectangles that cover an area outside a set of windows
# The area is cut into bands at every window edge, and each band into the spans between the
# windows that cover it.
proc area_outside {area windows} {
    lassign $area ax0 ay0 ax1 ay1
    set ys [list $ay0 $ay1]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        lappend ys [expr {max($ay0, min($ay1, $y0))}] [expr {max($ay0, min($ay1, $y1))}]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    for {set index 0} {$index < [llength $ys] - 1} {incr index} {
        set band_low [lindex $ys $index]
        set band_high [lindex $ys [expr {$index + 1}]]
        set spans {}
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {$y0 <= $band_low && $y1 >= $band_high} {
                lappend spans [list [expr {max($ax0, $x0)}] [expr {min($ax1, $x1)}]]
            }
        }
        set x $ax0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_low span_high
            if {$span_low > $x} {
                lappend rects [list $x $band_low $span_low $band_high]
            }
            set x [expr {max($x, $span_high)}]
        }
        if {$x < $ax1} {
            lappend rects [list $x $band_low $ax1 $band_high]
        }
    }
    return $rects
}

# Boxes of the supply wires and vias on M6 and M7
proc supply_boxes_on {layer_names} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                            lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                } elseif {[[$sbox getTechLayer] getName] in $layer_names} {
                    lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $boxes
}

# Close the trunk tracks beside supply shapes
# A trunk track is closed along a supply shape that touches the minimum-width footprint of either
# neighbouring track, lengthened by a margin at both ends. Returns the obstructions.
proc close_tracks_beside_supply {margin} {
    global reserved_tracks track_period trunk_phase
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set obstructions {}
    foreach box [supply_boxes_on {M6 M7}] {
        lassign $box layer_name x0 y0 x1 y1
        set data [dict get $reserved_tracks $layer_name]
        set origin [dict get $data origin]
        set pitch [dict get $data pitch]
        set half [expr {[dict get $data width] / 2}]
        if {[dict get $data axis] eq "y"} {
            lassign [list $y0 $y1 $x0 $x1] low high start end
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high start end
        }
        set first [expr {int(floor(double($low - $origin) / $pitch)) - 2}]
        set last [expr {int(ceil(double($high - $origin) / $pitch)) + 2}]
        for {set index $first} {$index <= $last} {incr index} {
            if {$index % $track_period != $trunk_phase} {
                continue
            }
            set centre [expr {$origin + $index * $pitch}]
            set touches 0
            foreach side [list [expr {$centre - $pitch}] $centre [expr {$centre + $pitch}]] {
                if {$side + $half > $low && $side - $half < $high} {
                    set touches 1
                }
            }
            if {!$touches} {
                continue
            }
            set s [expr {$start - $margin}]
            set e [expr {$end + $margin}]
            if {[dict get $data axis] eq "y"} {
                set rect [list $s [expr {$centre - $half}] $e [expr {$centre + $half}]]
            } else {
                set rect [list [expr {$centre - $half}] $s [expr {$centre + $half}] $e]
            }
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$rect]
        }
    }
    return $obstructions
}

# Set guides aside, and put them back
proc set_guides_aside {nets} {
    set saved {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested]]
            odb::dbGuide_destroy $guide
        }
    }
    return $saved
}
proc put_guides_back {saved} {
    foreach item $saved {
        lassign $item net layer via_layer x0 y0 x1 y1 congested
        set rect [odb::new_Rect $x0 $y0 $x1 $y1]
        odb::dbGuide_create $net $layer $via_layer $rect $congested
        odb::delete_Rect $rect
    }
}

# Route one group of the trunk alone
# group 0 routes the nets of even depth above the leaf level with only their windows open, while
# the others wait without guides; group 1 routes the odd ones with the windows of every net above
# the leaf level open; group 2 routes the leaf level, the nets that reach a leaf buffer, with every
# trunk window open. The leaf level comes last so that its many pins, whose windows lie beside the
# H-tree's buffers, offer no way under a wire to the nets above it.
# pin_margin: how far the lower layers stay open around each trunk pin, inside the rule's reach.
# pin_gap: the obstruction left between the windows of two pins.
# beside_margin: how far a closed trunk track reaches past the end of the supply shape.
# The pass runs at most max_iterations of the router's repair. Returns the nets it routed.
proc route_trunk_pass {trunk group pin_margin pin_gap beside_margin max_iterations drc_report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set depths [trunk_depths $trunk]
    set leaf {}
    foreach net [trunk_leaf_nets $trunk] {
        dict set leaf $net 1
    }
    set members {}
    set open {}
    set waiting {}
    foreach net $trunk {
        dict set members $net 1
        if {$group < 2 && [dict exists $leaf $net]} {
            lappend waiting $net
        } elseif {$group == 0 && [dict get $depths $net] % 2 == 1} {
            lappend waiting $net
        } else {
            lappend open $net
        }
    }
    set others [lmap net [$block getNets] {expr {[dict exists $members $net] ? [continue] : $net}}]
    set saved [concat [set_guides_aside $others] [set_guides_aside $waiting]]

    # Close everything below M6 outside the windows, and the tracks beside the supply
    set die [$block getDieArea]
    set windows [trunk_pin_windows $open $trunk $pin_margin $pin_gap]
    set rects [area_outside [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
    set obstructions {}
    foreach layer_name {M1 M2 M3 M4 M5} {
        set layer [$tech findLayer $layer_name]
        foreach rect $rects {
            lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
        }
    }
    set below [llength $obstructions]
    set beside [close_tracks_beside_supply $beside_margin]
    lappend obstructions {*}$beside
    puts "Trunk pass $group: [llength $open] trunk nets open, [llength $waiting] waiting,\
        [llength $saved] guides set aside, [llength $windows] pin windows open below M6,\
        $below obstructions there, [llength $beside] on trunk tracks beside supply shapes"

    detailed_route -output_drc $drc_report -droute_end_iter $max_iterations -verbose 1

    # Put the obstructions and guides back as they were
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    put_guides_back $saved
    puts "Trunk pass $group: obstructions removed and [llength $saved] guides put back"
    return $open
}

# A net's wire as a list of its points and vias, to tell whether a later pass changed it
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend items [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend items [[$decoder getTechVia] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend items [[$decoder getVia] getName]
        }
    }
    return [lsort $items]
}
