# Yield rule report

set database $::env(CHECK_DB)
set rules_file $::env(CHECK_RULES)
set report_file $::env(CHECK_REPORT)
# A trunk net may leave M6 and M7, or its own track, only within this reach of one of its
# pins: one reservation period, so that a via stack can reach the nearest trunk track.
set pin_reach 256
set listed 20

puts "check_rules: reading $rules_file"
source $rules_file
foreach name {reserved_layers track_period reserved_phase trunk_phase reserved_tracks padded_masters} {
    if {![info exists $name]} {
        error "check_rules: $rules_file does not set $name"
    }
}
puts "check_rules: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set report [open $report_file w]
puts $report "Yield rule report for [file tail $database]"
puts $report "Database: [file normalize $database]"
puts $report "Rules: [file normalize $rules_file]"
puts $report ""

# Record one violation
proc violation {rule text} {
    global report violations listed
    dict incr violations $rule
    puts $report "  $text"
    if {[dict get $violations $rule] <= $listed} {
        puts "check_rules: rule $rule: $text"
    }
}
set violations [dict create a 0 b 0 c 0]

# Geometry of the tracks on each reserved layer
foreach layer_name $reserved_layers {
    set data [dict get $reserved_tracks $layer_name]
    foreach key {axis origin pitch count} {
        if {![dict exists $data $key]} {
            error "check_rules: $rules_file gives no $key for $layer_name"
        }
    }
    set layer [$tech findLayer $layer_name]
    dict set data layer $layer
    dict set data half [expr {[$layer getWidth] / 2}]
    dict set data min_width [$layer getWidth]
    dict set reserved_tracks $layer_name $data
}

# Perpendicular and along-track extents of a box on a reserved layer
proc extents {data x0 y0 x1 y1} {
    if {[dict get $data axis] eq "y"} {
        return [list $y0 $y1 $x0 $x1]
    }
    return [list $x0 $x1 $y0 $y1]
}

# Track indices whose centre lies in the open interval (low, high)
proc tracks_between {data low high} {
    set origin [dict get $data origin]
    set pitch [dict get $data pitch]
    set first [expr {int(floor(double($low - $origin) / $pitch)) + 1}]
    set last [expr {int(ceil(double($high - $origin) / $pitch)) - 1}]
    set first [expr {max($first, 0)}]
    set last [expr {min($last, [dict get $data count] - 1)}]
    set found {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend found $index
    }
    return $found
}

# Find the clock trunk
# The trunk of a clock runs from its port down to the input of the last buffer above each leaf
# cluster, the register, latch or SRAM clock pins on one net. The tree is
# traced in the netlist through buffers, inverters and the clock inputs of the gates, from
# every input port that reaches a clock pin. An inverter without an output is a dummy load.
set cell_kinds {}
proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        if {[string match ICG* $name]} {
            dict set cell_kinds $name gate
        } elseif {![$master isBlock] && $inputs == 1 && $outputs == 1} {
            dict set cell_kinds $name buffer
        } else {
            dict set cell_kinds $name other
        }
    }
    return [dict get $cell_kinds $name]
}

# Trace the tree below each input port
# Each traced net keeps the input net of the tree cell that drives it.
set roots {}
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
            set kind [cell_kind [$inst getMaster]]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {$kind eq "buffer" || ($kind eq "gate" && $clock_pin)} {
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
        lappend roots [$bterm getName]
        set parents [dict merge $parents $tree]
        set cluster_nets [dict merge $cluster_nets $clusters]
    }
}
if {![llength $roots]} {
    error "check_rules: no input port reaches a register, latch or SRAM clock pin"
}

# Collect every net down to the input of each cluster's last buffer
# A buffer that drives a cluster is its last buffer, so the net on its input is trunk. Above a
# clock gate, the last buffer is the one that drives the gate.
set trunk_set {}
dict for {cluster_net unused} $cluster_nets {
    set cluster_input [dict get $parents $cluster_net]
    if {$cluster_input eq ""} {
        continue
    }
    set net $cluster_input
    if {[dict get $drivers $cluster_net] eq "gate"} {
        set net [dict get $parents $cluster_input]
    }
    while {$net ne "" && ![dict exists $trunk_set $net]} {
        dict set trunk_set $net 1
        set net [dict get $parents $net]
    }
}
set trunk [dict keys $trunk_set]
if {![llength $trunk]} {
    error "check_rules: no trunk net found below [join $roots {, }]"
}
puts "check_rules: clock roots [join $roots {, }], [dict size $cluster_nets] leaf clusters, [llength $trunk] trunk nets"
set trunk_names {}
foreach net $trunk {
    dict set trunk_names [$net getName] 1
}

# Collect every shape on M6 and M7
# Each entry: layer, owner, kind, box. Signal and clock wires with their vias, supply wires
# and vias, block pins, obstructions and fill.
set shapes {}
set via_boxes {}
proc via_layer_boxes {via x y} {
    global via_boxes
    set name [$via getName]
    if {![dict exists $via_boxes $name]} {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set via_boxes $name $boxes
    }
    set placed {}
    foreach box [dict get $via_boxes $name] {
        lassign $box layer_name x0 y0 x1 y1
        lappend placed [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    return $placed
}

# Read a routed net's wire as segments and via boxes
proc wire_boxes {wire} {
    set boxes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [via_layer_boxes $via $x $y] {
                    lappend boxes [list via {*}$box $x $y]
                }
            } else {
                lappend boxes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

puts "check_rules: reading the wires"
set net_wires {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set boxes [wire_boxes $wire]
    if {[dict exists $trunk_names [$net getName]]} {
        dict set net_wires [$net getName] $boxes
    }
    foreach box $boxes {
        lassign $box kind layer_name x0 y0 x1 y1
        if {$layer_name in $reserved_layers} {
            lappend shapes [list $layer_name [$net getName] $kind $x0 $y0 $x1 $y1]
        }
    }
}
if {!$routed} {
    error "check_rules: $database has no routed wire"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [via_layer_boxes $via $x $y] {
                    lassign $box layer_name x0 y0 x1 y1
                    if {$layer_name in $reserved_layers} {
                        lappend shapes [list $layer_name [$net getName] supply_via $x0 $y0 $x1 $y1]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] in $reserved_layers} {
                lappend shapes [list [[$sbox getTechLayer] getName] [$net getName] supply_wire \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $reserved_layers} {
                lappend shapes [list [[$box getTechLayer] getName] [$bterm getName] pin \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach fill [$block getFills] {
    set layer_name [[$fill getTechLayer] getName]
    if {$layer_name in $reserved_layers} {
        set rect [$fill getRect]
        lappend shapes [list $layer_name fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

# Refuse masters with geometry on the reserved layers, which this script does not place
set used_masters {}
foreach inst [$block getInsts] {
    dict set used_masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $used_masters {
    set found 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] in $reserved_layers} {
            incr found
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
                    incr found
                }
            }
        }
    }
    if {$found} {
        error "check_rules: master $name has $found shapes on $reserved_layers, which this check cannot judge"
    }
}

# Sort the obstructions into reservations and others
set reservations {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name ni $reserved_layers} {
        continue
    }
    set data [dict get $reserved_tracks $layer_name]
    lassign [extents $data [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low high start end
    set centre [expr {($low + $high) / 2}]
    set offset [expr {$centre - [dict get $data origin]}]
    set full [expr {[dict get $data axis] eq "y" ? $start <= [$die xMin] && $end >= [$die xMax] : $start <= [$die yMin] && $end >= [$die yMax]}]
    if {$high - $low == [dict get $data min_width] && $offset % [dict get $data pitch] == 0 &&
        ($offset / [dict get $data pitch]) % $track_period == $reserved_phase && $full} {
        dict set reservations $layer_name [expr {$offset / [dict get $data pitch]}] 1
    } else {
        lappend shapes [list $layer_name obstruction obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "check_rules: [llength $shapes] shapes on $reserved_layers, $routed routed nets"

# Rule a: reserved tracks
puts $report "Rule a: no shape on or too near a reserved M6 or M7 track"
puts $report "A shape must leave room for a minimum-width wire on every reserved track at the kit's spacing for the shape's width."
set expected 0
set missing 0
foreach layer_name $reserved_layers {
    set data [dict get $reserved_tracks $layer_name]
    for {set index $reserved_phase} {$index < [dict get $data count]} {incr index $track_period} {
        incr expected
        if {![dict exists $reservations $layer_name $index]} {
            incr missing
            violation a "$layer_name reserved track $index at [expr {[dict get $data origin] + $index * [dict get $data pitch]}] has no reservation obstruction"
        }
    }
}
set track_shapes {}
foreach shape $shapes {
    lassign $shape layer_name owner kind x0 y0 x1 y1
    set data [dict get $reserved_tracks $layer_name]
    lassign [extents $data $x0 $y0 $x1 $y1] low high start end
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set clearance [[dict get $data layer] findV55Spacing $width [expr {$end - $start}]]
    set reach [expr {[dict get $data half] + $clearance}]
    foreach index [tracks_between $data [expr {$low - $reach}] [expr {$high + $reach}]] {
        if {$index % $track_period != $reserved_phase} {
            continue
        }
        set centre [expr {[dict get $data origin] + $index * [dict get $data pitch]}]
        set gap [expr {max($low - $centre, $centre - $high) - [dict get $data half]}]
        violation a [format "%s %s %s (%.3f %.3f %.3f %.3f), width %d nm, %d nm from reserved track %d at %.3f, needs %d nm" \
            $layer_name $kind $owner [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] \
            [expr {$y1 / 1000.0}] $width $gap $index [expr {$centre / 1000.0}] $clearance]
    }

    # Index the shape by every track whose minimum-width footprint it touches
    set half [dict get $data half]
    foreach index [tracks_between $data [expr {$low - $half}] [expr {$high + $half}]] {
        dict lappend track_shapes "$layer_name $index" [list $start $end $owner $kind]
    }
}
puts $report "Reserved tracks with their obstruction: [expr {$expected - $missing}] of $expected"
puts $report "Rule a: [dict get $violations a] violations"
puts $report ""

# Rule b: clock trunk
puts $report "Rule b: clock trunk on M6 and M7, on the middle free track, both side tracks empty"
puts $report "Pieces below M6 and off the trunk tracks are allowed within $pin_reach nm of one of the net's own pins."
puts $report "Trunk nets: [llength $trunk], from [join $roots {, }] down to [dict size $cluster_nets] leaf clusters"

# Windows around each pin of a net
proc pin_windows {net} {
    global pin_reach
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
            [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend windows [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
        }
    }
    return $windows
}
proc inside {windows x0 y0 x1 y1} {
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
            return 1
        }
    }
    return 0
}

# Cut layers, and the cuts that join the trunk layers to each other
set cut_layers {}
set trunk_cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_layers [$layer getName] 1
        set lower [$layer getLowerLayer]
        set upper [$layer getUpperLayer]
        if {$lower ne "NULL" && $upper ne "NULL" && [$lower getName] in $reserved_layers && [$upper getName] in $reserved_layers} {
            lappend trunk_cuts [$layer getName]
        }
    }
}

set upper_length 0
set pin_length 0
foreach net $trunk {
    set name [$net getName]
    if {![dict exists $net_wires $name]} {
        violation b "$name is not routed"
        continue
    }
    set windows [pin_windows $net]
    foreach box [dict get $net_wires $name] {
        lassign $box kind layer_name x0 y0 x1 y1
        set text [format "%s %s %s (%.3f %.3f %.3f %.3f)" $name $kind $layer_name [expr {$x0 / 1000.0}] \
            [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
        if {$kind eq "via"} {
            lassign $box kind layer_name x0 y0 x1 y1 x y
            if {[dict exists $cut_layers $layer_name] && $layer_name ni $trunk_cuts && ![inside $windows $x $y $x $y]} {
                violation b "$text away from the net's pins"
            }
            continue
        }
        if {[inside $windows $x0 $y0 $x1 $y1]} {
            incr pin_length [expr {max($x1 - $x0, $y1 - $y0)}]
            continue
        }
        if {$layer_name ni $reserved_layers} {
            violation b "$text off M6 and M7, away from the net's pins"
            continue
        }
        set data [dict get $reserved_tracks $layer_name]
        lassign [extents $data $x0 $y0 $x1 $y1] low high start end
        incr upper_length [expr {$end - $start}]
        set centre [expr {($low + $high) / 2}]
        set offset [expr {$centre - [dict get $data origin]}]
        set pitch [dict get $data pitch]
        if {$high - $low > $end - $start} {
            violation b "$text runs across the tracks"
            continue
        }
        if {$offset % $pitch || ($offset / $pitch) % $track_period != $trunk_phase} {
            violation b "$text is not on a middle free track"
            continue
        }
        set index [expr {$offset / $pitch}]
        foreach side [list [expr {$index - 1}] [expr {$index + 1}]] {
            if {![dict exists $track_shapes "$layer_name $side"]} {
                continue
            }
            foreach item [dict get $track_shapes "$layer_name $side"] {
                lassign $item other_start other_end owner other_kind
                if {$other_start < $end && $other_end > $start} {
                    violation b "$text has $other_kind of $owner beside it on free track $side"
                }
            }
        }
    }
}
puts $report [format "Trunk wire on M6 and M7 away from pins: %.1f um, near pins: %.1f um" \
    [expr {$upper_length / 1000.0}] [expr {$pin_length / 1000.0}]]
puts $report "Rule b: [dict get $violations b] violations"
puts $report ""

# Rule c: padding
# Every cell of a master with five or more signal pins keeps one empty site on each side,
# which only filler may take.
puts $report "Rule c: one empty or filler site on each side of every cell with five or more signal pins"
set padded {}
set filler_masters {}
dict for {name master} $used_masters {
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict set filler_masters $name 1
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals >= 5} {
        dict set padded $name 1
        if {$name ni $padded_masters} {
            puts $report "  note: $name has $signals signal pins but is not in the rule data's padded list"
        }
    }
}
set rows [$block getRows]
if {![llength $rows]} {
    error "check_rules: $database has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_origin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_cells {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $filler_masters $name] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $row_origin) / $row_height))}]
    set last [expr {int(ceil(double([$box yMax] - $row_origin) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend row_cells $row [list [$box xMin] [$box xMax] $inst]
    }
}

# Compare each padded cell with the cells just before and after it in its row
set checked 0
set neighbours 4
dict for {row cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set position 0} {$position < $count} {incr position} {
        lassign [lindex $cells $position] x0 x1 inst
        if {![dict exists $padded [[$inst getMaster] getName]]} {
            continue
        }
        incr checked
        set from [expr {max(0, $position - $neighbours)}]
        set to [expr {min($count - 1, $position + $neighbours)}]
        for {set other $from} {$other <= $to} {incr other} {
            lassign [lindex $cells $other] other_x0 other_x1 other_inst
            if {$other == $position} {
                continue
            }
            set left [expr {$other_x1 > $x0 - $site_width && $other_x0 < $x0}]
            set right [expr {$other_x0 < $x1 + $site_width && $other_x1 > $x1}]
            set over [expr {$other_x0 >= $x0 && $other_x1 <= $x1}]
            if {$left || $right || $over} {
                set side [expr {$over ? "on" : ($left ? "left of" : "right of")}]
                violation c [format "%s (%s) at %.3f %.3f has %s (%s) %s it" [$inst getName] \
                    [[$inst getMaster] getName] [expr {$x0 / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}] \
                    [$other_inst getName] [[$other_inst getMaster] getName] $side]
            }
        }
    }
}
puts $report "Padded cells checked: $checked, of [dict size $padded] masters"
puts $report "Rule c: [dict get $violations c] violations"
puts $report ""
if {!$checked} {
    close $report
    error "check_rules: no cell with five or more signal pins found"
}

# Verdict
set total [tcl::mathop::+ {*}[dict values $violations]]
set summary "rule a [dict get $violations a], rule b [dict get $violations b], rule c [dict get $violations c]"
if {$total} {
    puts $report "RULES VIOLATED: $summary"
} else {
    puts $report "RULES CLEAN"
}
close $report
puts "check_rules: report written to $report_file"
if {$total} {
    puts "FAIL check_rules: $summary"
    exit 1
}
puts "PASS check_rules: no violation of the three yield rules"
