# Routed database with one trunk wire piece moved down below M6

set source_db $::env(CHECK_SOURCE_DB)
set bad_db $::env(CHECK_BAD_DB)
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the trunk net to damage
# By default it is the net that the clock port's buffer drives, which runs from the south pin up
# to the die centre, far from any of its pins. With CHECK_BAD_NET = leaf it is the net on the
# input of a leaf buffer, the lowest level of the trunk.
set kind [expr {[info exists ::env(CHECK_BAD_NET)] ? $::env(CHECK_BAD_NET) : "port"}]
set low_layer [expr {[info exists ::env(CHECK_BAD_LAYER)] ? $::env(CHECK_BAD_LAYER) : "M5"}]
set net NULL
if {$kind eq "port"} {
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin getIoType] eq "OUTPUT"} {
                    set net [$pin getNet]
                }
            }
        }
    }
} elseif {$kind eq "leaf"} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match clk_leaf_* [$inst getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
                set net [$pin getNet]
            }
        }
        if {$net ne "NULL"} {
            break
        }
    }
} else {
    error "rule_report_trunk_bad: CHECK_BAD_NET is $kind, not port or leaf"
}
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "rule_report_trunk_bad: no routed $kind trunk net found"
}
set original [$net getName]

# Read the wire as boxes and vias
set wires {}
set vias {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set kind tech
            if {$via eq "NULL"} {
                set via [$shape getVia]
                set kind block
            }
            lappend vias [list $kind $via {*}[$shape getViaXY]]
        } else {
            lappend wires [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# Pick the longest M6 or M7 piece
set longest -1
set index 0
foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[$layer getName] in {M6 M7} && $length > $longest} {
        set longest $length
        set target $index
    }
    incr index
}
if {$longest < 0} {
    error "rule_report_trunk_bad: $original has no M6 or M7 wire"
}

# Find one cut for each step between two layers
proc step_via {lower upper} {
    foreach via [[ord::get_db_tech] getVias] {
        if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
            return $via
        }
    }
    error "rule_report_trunk_bad: no via from $lower to $upper"
}

# Write the wire again with the piece on the low layer
# Each box is drawn as its own path along its centre line. The moved piece keeps its centre
# line and gets a via stack up to its own layer at both ends.
proc centre_line {x0 y0 x1 y1} {
    if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        return [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
    }
    set half [expr {($x1 - $x0) / 2}]
    return [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set index 0
foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    lassign [centre_line $x0 $y0 $x1 $y1] start_x start_y end_x end_y
    if {$index == $target} {
        set moved [list [$layer getName] $x0 $y0 $x1 $y1]
        $encoder newPath [$tech findLayer $low_layer] ROUTED
        $encoder addPoint $start_x $start_y
        $encoder addPoint $end_x $end_y
        foreach {x y} [list $start_x $start_y $end_x $end_y] {
            $encoder newPath [$tech findLayer $low_layer] ROUTED
            $encoder addPoint $x $y
            set level [$tech findLayer $low_layer]
            while {[$level getName] ne [$layer getName]} {
                set upper [$level getUpperLayer]
                while {[$upper getType] ne "ROUTING"} {
                    set upper [$upper getUpperLayer]
                }
                $encoder addTechVia [step_via [$level getName] [$upper getName]]
                set level $upper
            }
        }
    } else {
        $encoder newPath $layer ROUTED
        $encoder addPoint $start_x $start_y
        $encoder addPoint $end_x $end_y
    }
    incr index
}
foreach item $vias {
    lassign $item kind via x y
    $encoder newPath [$via getBottomLayer] ROUTED
    $encoder addPoint $x $y
    if {$kind eq "tech"} {
        $encoder addTechVia $via
    } else {
        $encoder addVia $via
    }
}
$encoder end

# Name the net so that the report can be searched
$net rename trunk_probe
lassign $moved layer_name x0 y0 x1 y1
puts [format "rule_report_trunk_bad: %s renamed trunk_probe, its %s piece (%.3f %.3f %.3f %.3f) moved to %s" \
    $original $layer_name [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $low_layer]

# Write the line that the rule report must carry for the moved piece
set longest 0
$iterator begin [$net getWire]
while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $low_layer &&
            [$shape getLength] > $longest} {
            set longest [$shape getLength]
            set expected [format "trunk_probe wire %s (%.3f %.3f %.3f %.3f) off M6 and M7" $low_layer [expr {[$shape xMin] / 1000.0}] \
                [expr {[$shape yMin] / 1000.0}] [expr {[$shape xMax] / 1000.0}] [expr {[$shape yMax] / 1000.0}]]
        }
    }
}
set expected_file [open [file rootname $bad_db].expected w]
puts $expected_file $expected
close $expected_file
puts "rule_report_trunk_bad: the report must list \"$expected\""
write_db $bad_db
