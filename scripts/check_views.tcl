# View check sessions

set step $::env(CHECK_STEP)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set out [open $::env(CHECK_OUT) w]

proc say {text} {
    global step
    puts "check_views $step: $text"
}

proc row {args} {
    global out
    puts $out [join $args "\t"]
}

proc microns {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Read the technology and cell abstracts of the kit
proc read_kit_lefs {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
        fakeram7_256x32.lef fakeregfile_128x64.lef} {
        read_lef $lef_dir/$lef
    }
}

# Read the Liberty files of one corner
# The same set as the flow's: every threshold voltage, without the later FF release.
proc read_kit_libraries {corner} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set releases [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            foreach lib [lsearch -all -inline -not $releases *_250407.lib*] {
                read_liberty $lib
            }
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

# Write the slacks of every port but the clocks
proc port_slacks {tag} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk}} {
            continue
        }
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [format %.4f [get_property $port $property]]
        }
        row slack $tag $name [get_property $port direction] {*}$values
    }
}

# Apply the derates of the functional constraints
# Derates on library cells that the session does not hold are left out.
proc apply_derates {file} {
    set count 0
    set derate_file [open $file]
    foreach line [split [read $derate_file] "\n"] {
        if {![regexp {^\s*set_timing_derate\s} $line]} {
            continue
        }
        if {[regexp {get_lib_cells\s+([^\]]+)\]} $line -> pattern] && ![llength [get_lib_cells -quiet $pattern]]} {
            continue
        }
        eval $line
        incr count
    }
    close $derate_file
    return $count
}

# Layout and abstract
# Both are dumped, and the driver compares them.
if {$step eq "abstract"} {
    say "reading the layout [file tail $::env(CHECK_LAYOUT)]"
    read_db $::env(CHECK_LAYOUT)
    source $::env(CHECK_RULES)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    row die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    row rules $track_period $reserved_phase
    foreach layer_name $reserved_layers {
        set data [dict get $reserved_tracks $layer_name]
        row reserved $layer_name [dict get $data axis] [dict get $data origin] [dict get $data pitch] \
            [dict get $data count] [dict get $data width]
    }

    # Pins and masters of the layout
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                row pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    dict for {name count} $masters {
        set master [[ord::get_db] findMaster $name]
        set reserved_shapes 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] in $reserved_layers} {
                incr reserved_shapes
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $reserved_layers} {
                        incr reserved_shapes
                    }
                }
            }
        }
        row master $name $count $reserved_shapes
    }
    say "[llength [$block getBTerms]] pins and [dict size $masters] masters in the layout"

    # Shapes of the layout on the reserved layers
    set via_boxes {}
    proc via_shapes {via x y owner kind} {
        global via_boxes reserved_layers
        set name [$via getName]
        if {![dict exists $via_boxes $name]} {
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            dict set via_boxes $name $boxes
        }
        foreach box [dict get $via_boxes $name] {
            lassign $box layer_name x0 y0 x1 y1
            if {$layer_name in $reserved_layers} {
                row shape $layer_name $kind $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            }
        }
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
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
                        via_shapes $via $x $y [$net getName] via
                    } elseif {[[$shape getTechLayer] getName] in $reserved_layers} {
                        row shape [[$shape getTechLayer] getName] wire [$net getName] \
                            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lassign [$sbox getViaXY] x y
                    via_shapes $via $x $y [$net getName] supply_via
                } elseif {[[$sbox getTechLayer] getName] in $reserved_layers} {
                    row shape [[$sbox getTechLayer] getName] supply_wire [$net getName] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }
    foreach fill [$block getFills] {
        set layer_name [[$fill getTechLayer] getName]
        if {$layer_name in $reserved_layers} {
            set rect [$fill getRect]
            row shape $layer_name fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
    say "layout shapes on $reserved_layers written"

    # Abstract
    say "reading the abstract [file tail $::env(CHECK_LEF)]"
    read_lef -library $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster gms]
    if {$master eq "NULL"} {
        error "the abstract has no macro gms"
    }
    lassign [$master getOrigin] origin_x origin_y
    row macro [$master getName] [$master getType] [$master getWidth] [$master getHeight] $origin_x $origin_y
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                row lefpin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        row obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth]
    }
    set property [odb::dbStringProperty_find $master RESERVED_TRACKS]
    if {$property ne "NULL"} {
        row property RESERVED_TRACKS [$property getValue]
    }

    # Spacing of the reserved layers for every width up to the largest shape
    foreach layer_name $reserved_layers {
        set layer [$tech findLayer $layer_name]
        set previous -1
        for {set width [$layer getWidth]} {$width <= 2000} {incr width} {
            set spacing [$layer findV55Spacing $width 0]
            if {$spacing != $previous} {
                row spacing $layer_name $width $spacing
                set previous $spacing
            }
        }
    }
    say "abstract written"
}

# Router check of the reserved tracks
# The abstract is placed in an empty block on the kit's track grid, with a minimum-width wire
# on every reserved track that its property lists, and the router's checker must find nothing
# on those wires. One control wire on a free track of each layer must break a rule.
if {$step eq "route"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_LEF)
    set db [ord::get_db]
    set tech [$db getTech]
    set master [$db findMaster gms]
    set property [odb::dbStringProperty_find $master RESERVED_TRACKS]
    if {$property eq "NULL"} {
        error "the abstract has no RESERVED_TRACKS property"
    }
    set margin 2048
    set chip [odb::dbChip_create $db $tech]
    set block [odb::dbBlock_create $chip views_route]
    $block setDefUnits 1000
    set width [$master getWidth]
    set height [$master getHeight]
    set die_x [expr {$width + 2 * $margin}]
    set die_y [expr {$height + 2 * $margin}]
    $block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
    set inst [odb::dbInst_create $block $master u_gms]
    $inst setLocation $margin $margin
    $inst setPlacementStatus FIRM
    source $platform_dir/openRoad/make_tracks.tcl
    set grid [odb::dbGCellGrid_create $block]
    $grid addGridPatternX 0 [expr {$die_x / 2048 + 1}] 2048
    $grid addGridPatternY 0 [expr {$die_y / 2048 + 1}] 2048

    # Draw one wire
    proc draw {name layer_name axis centre} {
        global block tech margin width height
        set net [odb::dbNet_create $block $name]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        if {$axis eq "Y"} {
            $encoder addPoint [expr {$margin / 2}] $centre
            $encoder addPoint [expr {$margin + $width + $margin / 2}] $centre
        } else {
            $encoder addPoint $centre [expr {$margin / 2}]
            $encoder addPoint $centre [expr {$margin + $height + $margin / 2}]
        }
        $encoder end
    }

    set drawn 0
    foreach entry [split [$property getValue] ";"] {
        if {[string trim $entry] eq ""} {
            continue
        }
        if {![regexp {^\s*TRACKS\s+([XY])\s+([0-9.]+)\s+DO\s+([0-9]+)\s+STEP\s+([0-9.]+)\s+LAYER\s+(\S+)\s*$} $entry \
            -> axis start count step_size layer_name]} {
            error "RESERVED_TRACKS entry not understood: $entry"
        }
        set start [expr {round($start * 1000) + $margin}]
        set step_dbu [expr {round($step_size * 1000)}]
        for {set index 0} {$index < $count} {incr index} {
            draw reserved_${layer_name}_$index $layer_name $axis [expr {$start + $index * $step_dbu}]
            incr drawn
        }
        set pitch [[$tech findLayer $layer_name] getPitch]
        draw control_$layer_name $layer_name $axis [expr {$start + ($count / 2) * $step_dbu + $pitch}]
    }
    say "$drawn wires on reserved tracks and two control wires drawn, checking"
    drt::check_drc -output_file $::env(CHECK_DRC) -box [list 0 0 $die_x $die_y]
    row wires $drawn
    say "router check written"
}

# Flat timing of the hand-off netlist with its parasitics
if {$step eq "flat"} {
    set corner $::env(CHECK_CORNER)
    read_kit_lefs
    read_kit_libraries $corner
    read_verilog $::env(CHECK_NETLIST)
    link_design gms
    read_spef $::env(CHECK_SPEF)

    # Count the drivers without parasitics, and those of them that drive no pin
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set listing 0
    set floating 0
    foreach line [split $annotation "\n"] {
        if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
            row unannotated $count
            set listing 1
        } elseif {[regexp {Found \d+ partially} $line]} {
            set listing 0
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            set loads 0
            set nets [get_nets -quiet $name]
            foreach pin [get_pins -quiet $name] {
                lappend nets {*}[get_nets -quiet -of_objects $pin]
            }
            foreach net $nets {
                if {$net ne "NULL"} {
                    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
            }
            if {!$loads} {
                incr floating
            }
        }
    }
    row floating $floating
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    say "$corner netlist, parasitics and constraints read"
    port_slacks nominal
    row derates [apply_derates $::env(CHECK_DERATES)]
    port_slacks derated
    say "$corner port slacks written"
}

# Timing of the models in a wrapper with the same ports
if {$step eq "model"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_LEF)
    read_liberty -max $::env(CHECK_LATE)
    read_liberty -min $::env(CHECK_EARLY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design gms_wrapper
    set master [[ord::get_db] findMaster gms]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        row port $name [expr {[llength [get_lib_pins -quiet */gms/$name]] > 0}] [expr {[$master findMTerm $name] ne "NULL"}]
    }
    foreach lib_pin [get_lib_pins */gms/*] {
        row lib_pin [get_full_name $lib_pin]
    }
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    say "$::env(CHECK_CORNER) models and constraints read"
    port_slacks nominal
    row derates [apply_derates $::env(CHECK_DERATES)]
    port_slacks derated
    say "$::env(CHECK_CORNER) port slacks written"
}

# Constraints of one mode against the hand-off netlist
if {$step eq "sdc"} {
    read_kit_lefs
    read_kit_libraries SS
    read_verilog $::env(CHECK_NETLIST)
    link_design gms
    read_sdc $::env(CHECK_SDC)
    row clocks [llength [all_clocks]]
    say "[file tail $::env(CHECK_SDC)] read"
}

row done $step
close $out
