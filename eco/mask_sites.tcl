# Free sites and pin access for the ECO's cells

# Map the free sites
# Each row is a string of sites: X for a cell or a blockage, p for the padding site beside a
# padded cell, and . for a free site. A padded new cell takes free sites with a free site on each
# side for its own padding, since the legalizer lets no two paddings overlap, and any other new
# cell takes free sites only, so that no new cell takes the empty site of an existing cell.
set site_width 54
set row_height 270
set track_offsets {45 81 117 153 189 225}

proc site_map {cells} {
    global block core rows rows_at padded padded_masters row_height
    set padded [dict create]
    foreach name $padded_masters {
        dict set padded $name 1
    }
    set rows [dict create]
    set rows_at [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set level [expr {($y - [$core yMin]) / $row_height}]
        dict set rows "$level $x" [list $x $y [$row getOrient] [string repeat . [$row getSiteCount]]]
        dict lappend rows_at $level "$level $x"
    }
    foreach inst $cells {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] X [dict exists $padded [[$inst getMaster] getName]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] X
    }
}

proc mark {x0 y0 x1 y1 char {pad 0}} {
    global rows rows_at core site_width row_height
    set first_row [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
    set last_row [expr {($y1 - [$core yMin] - 1) / $row_height}]
    set keys {}
    for {set level $first_row} {$level <= $last_row} {incr level} {
        if {[dict exists $rows_at $level]} {
            lappend keys {*}[dict get $rows_at $level]
        }
    }
    foreach index $keys {
        lassign [dict get $rows $index] ox oy orient sites
        set first [expr {max(0, ($x0 - $ox) / $site_width)}]
        set last [expr {min([string length $sites] - 1, ($x1 - $ox + $site_width - 1) / $site_width - 1)}]
        if {$last < $first} {
            continue
        }
        set sites [string replace $sites $first $last [string repeat $char [expr {$last - $first + 1}]]]
        if {$pad} {
            foreach side [list [expr {$first - 1}] [expr {$last + 1}]] {
                if {$side >= 0 && $side < [string length $sites] && [string index $sites $side] eq "."} {
                    set sites [string replace $sites $side $side p]
                }
            }
        }
        dict set rows $index [list $ox $oy $orient $sites]
    }
}

# Read the M2 that release 1.2's wires take
# The router computes a cell's pin access points without looking at wires, so a new pin under a
# held M2 wire can be left shorted. Each pin of a new cell must keep two M2 tracks free at its x.
proc read_m2_map {file} {
    global m2_taken
    set m2_taken [dict create]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        set values [lassign $line y]
        set lows {}
        set highs {}
        foreach {low high} $values {
            lappend lows $low
            lappend highs $high
        }
        dict set m2_taken $y [list $lows $highs]
    }
    close $handle
    if {[dict size $m2_taken] == 0} {
        error "mask_sites: $file holds no M2 track"
    }
}

# Signal pins of a master as M1 strips: x centre, y low and y high in the cell
proc pin_strips {master orient} {
    global pin_cache
    set key "[$master getName] $orient"
    if {[info exists pin_cache($key)]} {
        return $pin_cache($key)
    }
    set height [$master getHeight]
    set strips {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$orient eq "MX"} {
                        lappend boxes [list $x [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
                    } else {
                        lappend boxes [list $x [$box yMin] [$box yMax]]
                    }
                }
            }
        }
        lappend strips $boxes
    }
    set pin_cache($key) $strips
    return $strips
}

# A pin's access on a track: a via's M2 pad (28 nm) with the end-to-end spacing of 31 nm on its
# own track, and no wire end on a neighbouring track within the corner spacing of its ends
# The pads that the router put where only a point on the track was free met held wires with
# end-of-line keep-outs and shorts (run K24).
proc pad_free {x track offset} {
    global track_offsets
    if {![m2_range_free [expr {$x - 27}] [expr {$x + 27}] $track]} {
        return 0
    }
    foreach side {-36 36} {
        if {[expr {$offset + $side}] in $track_offsets
                && ![m2_no_corner [expr {$x - 14}] [expr {$x + 14}] [expr {$track + $side}]]} {
            return 0
        }
    }
    return 1
}

proc pins_clear {master orient x y} {
    global row_height track_offsets
    foreach boxes [pin_strips $master $orient] {
        set free 0
        set tracks 0
        foreach box $boxes {
            lassign $box px low high
            foreach offset $track_offsets {
                set track [expr {$y + $offset}]
                if {$offset < $low + 9 || $offset > $high - 9} {
                    continue
                }
                incr tracks
                if {[pad_free [expr {$x + $px}] $track $offset]} {
                    incr free
                }
            }
        }
        if {$free < min(2, $tracks)} {
            return 0
        }
    }
    return 1
}

# Check that no held M2 wire crosses the master's own M2
# Pins and obstructions of some masters (the scan flops among them) lie on M2 across most of
# the cell, and the router holds release wires as fixed, so a wire over them is a short that
# only LVS finds. Every M2 track within spacing of such a shape must be free over its width.
proc m2_shapes {master orient} {
    global m2_shape_cache
    set key "[$master getName] $orient"
    if {[info exists m2_shape_cache($key)]} {
        return $m2_shape_cache($key)
    }
    set height [$master getHeight]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} {
            continue
        }
        if {$orient eq "MX"} {
            lappend shapes [list [$box xMin] [$box xMax] [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
        } else {
            lappend shapes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set m2_shape_cache($key) $shapes
    return $shapes
}

proc m2_range_free {low high y} {
    global m2_taken
    if {![dict exists $m2_taken $y]} {
        return 1
    }
    lassign [dict get $m2_taken $y] lows highs
    set index [lsearch -sorted -integer -bisect $lows $high]
    return [expr {$index < 0 || [lindex $highs $index] < $low}]
}

# Check that no wire on a neighbouring track ends diagonally near a shape's end
# The map's intervals reach 18 nm past a wire's metal, so a wire end within the corner spacing of
# the shape's end leaves an interval boundary just inside the shape's span.
proc m2_no_corner {low high y} {
    global m2_taken
    if {![dict exists $m2_taken $y]} {
        return 1
    }
    lassign [dict get $m2_taken $y] lows highs
    set index [lsearch -sorted -integer -bisect $highs [expr {$low + 20}]]
    if {$index >= 0 && [lindex $highs $index] >= $low} {
        return 0
    }
    set index [lsearch -sorted -integer -bisect $lows $high]
    return [expr {$index < 0 || [lindex $lows $index] < $high - 20}]
}

proc m2_clear {master orient x y} {
    global track_offsets
    foreach shape [m2_shapes $master $orient] {
        lassign $shape low high bottom top
        foreach offset $track_offsets {
            set left [expr {$x + $low}]
            set right [expr {$x + $high}]
            set track [expr {$y + $offset}]
            if {$offset > $bottom - 27 && $offset < $top + 27} {
                # Keep the end-of-line keep-out of 25 nm as well as the spacing
                if {![m2_range_free [expr {$left - 10}] [expr {$right + 10}] $track]} {
                    return 0
                }
            } elseif {$offset > $bottom - 63 && $offset < $top + 63} {
                if {![m2_no_corner $left $right $track]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Find the free site nearest a point within a reach, with free pin access
# With a group of points, the site must also keep the group within 10 um.
proc find_site {inst cx cy reach {group {}}} {
    global rows site_width row_height padded
    set master [$inst getMaster]
    set width [$master getWidth]
    set sites_wide [expr {$width / $site_width}]
    set is_padded [dict exists $padded [$master getName]]
    if {[llength $group]} {
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set span 9000
        set x_low [expr {[tcl::mathfunc::max {*}$xs] - $span}]
        set x_high [expr {[tcl::mathfunc::min {*}$xs] + $span}]
        set y_low [expr {[tcl::mathfunc::max {*}$ys] - $span}]
        set y_high [expr {[tcl::mathfunc::min {*}$ys] + $span}]
    } else {
        set x_low [expr {$cx - $reach}]
        set x_high [expr {$cx + $reach}]
        set y_low [expr {$cy - $reach}]
        set y_high [expr {$cy + $reach}]
    }
    set candidates {}
    dict for {index row} $rows {
        lassign $row ox oy orient sites
        set y [expr {$oy + $row_height / 2}]
        if {$y < $y_low || $y > $y_high} {
            continue
        }
        set first [expr {max(1, ($x_low - $ox - $width / 2) / $site_width)}]
        set last [expr {min([string length $sites] - $sites_wide - 1, ($x_high - $ox - $width / 2) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
            if {$is_padded} {
                set need [string range $sites [expr {$site - 1}] [expr {$site + $sites_wide}]]
                if {$need ne [string repeat . [expr {$sites_wide + 2}]]} {
                    continue
                }
            } elseif {[string range $sites $site [expr {$site + $sites_wide - 1}]] ne [string repeat . $sites_wide]} {
                continue
            }
            set x [expr {$ox + $site * $site_width + $width / 2}]
            lappend candidates [list [expr {abs($x - $cx) + abs($y - $cy)}] $index [expr {$ox + $site * $site_width}] $oy $orient]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost index x y orient
        if {[pins_clear $master $orient $x $y] && [m2_clear $master $orient $x $y]} {
            return $candidate
        }
    }
    return ""
}

proc put_on_site {inst slot} {
    global padded
    lassign $slot cost index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] X [dict exists $padded [[$inst getMaster] getName]]
}

# Place a cell on the nearest good site, reaching further until one is found
proc place_near {inst cx cy} {
    foreach reach {3000 6000 12000 24000 48000} {
        set slot [find_site $inst $cx $cy $reach]
        if {$slot ne ""} {
            put_on_site $inst $slot
            return [lindex $slot 0]
        }
    }
    error "mask_sites: no site for [$inst getName] within 48 um of $cx $cy"
}
