# Floorplan

source [file dirname [info script]]/load.tcl
read_stage $build_dir/1_synth.odb
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * 1000)}]
}
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Remove logic that drives nothing
eliminate_dead_logic

# Give every tie cell one load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Sum cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core
# The outline is the one fixed at the RTL freeze, 161.784 x 115.560 um, where the netlist of that
# day filled 48% of the core, padding of rule 2 not counted. The chip's floorplan holds this
# outline, so a later RTL change raises the utilization instead of moving it. The margin of two
# rows and ten sites holds the pins clear of the supply straps.
set row_height 0.270
set site_width 0.054
set margin_y [expr {2 * $row_height}]
set margin_x [expr {10 * $site_width}]
set core_height [expr {424 * $row_height}]
set core_width [expr {2976 * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f" $core_width $core_height \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "Cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Apply the yield rules
source [file dirname [info script]]/setup_rules.tcl

# Map each top-level instance to its module
set netlist [open $build_dir/1_synth.v]
set in_top 0
set instance_module {}
foreach line [split [read $netlist] "\n"] {
    if {[regexp {^module (\S+?)\(} $line -> module]} {
        set in_top [expr {$module eq "gms"}]
    } elseif {$in_top && [regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> module name]} {
        regexp {^\\?\$paramod\\([^\\]+)\\} $module -> module
        dict set instance_module $name $module
    }
}
close $netlist

# Sum the cell area of each side of the readout band
set west_modules {gms_input gms_rank gms_scale gms_cancel gms_sort9 gms_merge8 gms_merge_sched}
set east_modules {gms_extrap gms_iso gms_calo_write gms_out gms_table_ram gms_calo_bank gms_ahb gms_bridge gms_config}
set west_area 0.0
set east_area $macro_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set top [lindex [split [$inst getName] /] 0]
    if {![dict exists $instance_module $top]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict get $instance_module $top] in $west_modules} {
        set west_area [expr {$west_area + $area}]
    } elseif {[dict get $instance_module $top] in $east_modules} {
        set east_area [expr {$east_area + $area}]
    }
}

# Place the readout band
# Its x gives both sides the same density. The pins of ro_in and ro_out face each other
# across the block, three M5 tracks apart, or two where the band would take more than
# a fifth of the core.
set m5_pitch 0.048
set m5_offset 0.012
set m4_pitch 0.048
set m4_offset 0.012
set readout_bits [llength [get_ports {ro_in[*]}]]
set readout_pitch [expr {3 * $m5_pitch}]
if {$readout_bits * $readout_pitch > 0.2 * $core_width} {
    set readout_pitch [expr {2 * $m5_pitch}]
}
set band_width [expr {$readout_bits * $readout_pitch}]
if {$west_area + $east_area > 0} {
    set west_share [expr {$west_area / ($west_area + $east_area)}]
} else {
    set west_share 0.5
}
set band_x0 [expr {$core_x0 + ($core_width - $band_width) * $west_share}]

# Keep the band west of the banks, which need two pairs and their channels along the north edge
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
# Each pair shares a 20 um channel. Run R4 overflowed in 10 um channels, with 420 macro pins and
# their hold buffers in each.
set bank_channel 20.0
set bank_pair [expr {2 * [microns [$bank_master getWidth]] + $bank_channel}]
set band_limit [expr {$core_x1 - 2 * $bank_pair - 2.0 - $band_width}]
if {$band_x0 > $band_limit} {
    puts [format "Band moved %.2f um west to leave room for the banks" [expr {$band_x0 - $band_limit}]]
    set band_x0 $band_limit
}
set band_x0 [expr {$m5_offset + floor(($band_x0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
set band_x1 [expr {$band_x0 + $band_width}]
puts [format "West %.1f um2, east %.1f um2 with macros, band x %.2f to %.2f um" \
    $west_area $east_area $band_x0 $band_x1]

# Place the macros
# Each pair is mirrored (MY, R0) so that both pin edges face one shared channel. Banks sit
# flush with the north edge of the core and tables with the south edge, east of the band.
proc natural_sort {names} {
    return [lsort -dictionary $names]
}
proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [natural_sort $names]
}
set banks [macros_of fakeregfile_128x64]
set tables [macros_of fakeram7_256x32]
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

# Size the channels
# A bank pair brings 290 inputs and 128 outputs into its channel, and a table pair 150 inputs,
# each with room for about five hold buffers on each input and the wires that leave it.
set table_channel 10.0
set pin_pitch_ahb [expr {4 * $m5_pitch}]
set ahb_ports [concat [get_ports hclk] [get_ports {hresetn hsel}] [get_ports {haddr[*]}] \
    [get_ports {htrans[*]}] [get_ports {hwrite hsize[*] hready}] [get_ports {hwdata[*]}] \
    [get_ports {hreadyout hresp}] [get_ports {hrdata[*]}]]
set ahb_x0 [expr {$band_x1 + 1.0}]
set ahb_x1 [expr {$ahb_x0 + [llength $ahb_ports] * $pin_pitch_ahb}]
set east_width [expr {$core_x1 - $band_x1}]
set bank_gap [expr {max(0.0, ($east_width - 2 * $bank_pair) / 3.0)}]
set table_pair [expr {2 * $table_width + $table_channel}]
set table_x0 [expr {max($ahb_x1 + 2.0, $ahb_x1 + ($core_x1 - $ahb_x1 - $table_pair) / 2.0)}]

# Align each macro so that its M4 pins lie on M4 tracks and an M5 track crosses each pin
proc align {value grid offset direction} {
    set steps [expr {($value - $offset) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : ($direction eq "down" ? floor($steps + 1e-9) : round($steps))}]
    return [expr {$offset + $steps * $grid}]
}
proc macro_x {x width orientation} {
    global m5_pitch m5_offset pin_width
    if {$orientation eq "R0"} {
        return [align $x $m5_pitch [expr {$m5_offset - $pin_width / 2}] near]
    }
    return [align $x $m5_pitch [expr {$m5_offset + $pin_width / 2 - $width}] near]
}
set pin_width 0.024
set macro_places {}
set bank_y [align [expr {$core_y1 - $bank_height}] $m4_pitch 0 down]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set x [expr {$band_x1 + $bank_gap + $pair * ($bank_pair + $bank_gap)}]
    lappend macro_places [lindex $banks [expr {2 * $pair}]] [macro_x $x $bank_width MY] $bank_y MY
    set x [expr {$x + $bank_width + $bank_channel}]
    lappend macro_places [lindex $banks [expr {2 * $pair + 1}]] [macro_x $x $bank_width R0] $bank_y R0
}
set table_y [align $core_y0 $m4_pitch 0 up]
lappend macro_places [lindex $tables 0] [macro_x $table_x0 $table_width MY] $table_y MY
set x [expr {$table_x0 + $table_width + $table_channel}]
lappend macro_places [lindex $tables 1] [macro_x $x $table_width R0] $table_y R0
foreach {name x y orientation} $macro_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s at %.3f %.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Place the pins
# West and east pins are on M4, north and south on M5, and every bus runs from bit 0 at
# the end nearest the south-west corner. Each group is spread over its span on the track grid.
set pin_length 0.240
set pin_report {}
proc bus {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}
proc place_group {names edge from to {most_tracks 0}} {
    global die_width die_height pin_length pin_width m4_pitch m4_offset m5_pitch m5_offset pin_report
    set count [llength $names]
    if {$edge in {west east}} {
        set layer M4
        set track $m4_pitch
        set offset $m4_offset
    } else {
        set layer M5
        set track $m5_pitch
        set offset $m5_offset
    }
    set tracks [expr {int(floor(($to - $from) / $count / $track + 1e-9))}]
    if {$most_tracks > 0 && $tracks > $most_tracks} {
        set tracks $most_tracks
    }
    if {$tracks < 2} {
        puts "Warning: $count pins from [lindex $names 0] get only $tracks tracks each on the $edge edge, placed two tracks apart"
        set tracks 2
    }
    set pitch [expr {$tracks * $track}]
    set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
    set start [expr {$offset + round(($start - $offset) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $along] -pin_size [list $pin_length $pin_width] }
            east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $along] -pin_size [list $pin_length $pin_width] }
            south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
            north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
        }
        incr index
    }
    lappend pin_report [list $edge [lindex $names 0] $count [format %.3f $pitch] \
        [expr {round($pitch / $track)}] [format %.2f $start] [format %.2f [expr {$start + ($count - 1) * $pitch}]]]
    return [expr {$start + ($count - 1) * $pitch}]
}

# Muon streams, west
set muon_pins [concat [bus mu_valid] [bus mu_first] [bus {mu_bx[*]}] [bus {mu_b_data[*]}] \
    [bus {mu_o_data[*]}] [bus {mu_e_data[*]}]]
place_group $muon_pins west $core_y0 $core_y1

# Sorted muons, east
set output_pins [concat [bus gm_valid] [bus gm_first] [bus {gm_bx[*]}] [bus {gm_muon0[*]}] [bus {gm_muon1[*]}]]
place_group $output_pins east $core_y0 $core_y1

# Readout bus, bit n of both edges at one x
set readout_x [expr {$band_x0 + $readout_pitch / 2}]
set readout_tracks [expr {round($readout_pitch / $m5_pitch)}]
place_group [bus {ro_in[*]}] south $band_x0 $band_x1 $readout_tracks
place_group [bus {ro_out[*]}] north $band_x0 $band_x1 $readout_tracks

# Calorimeter stream, its control first and then each bank's slice above the bank and half its channel
set calo_control [concat [bus calo_valid] [bus {calo_beat[*]}] [bus {calo_bx[*]}]]
set next_x [expr {[place_group $calo_control north [expr {$band_x1 + 0.5}] \
    [expr {$band_x1 + 0.5 + [llength $calo_control] * 4 * $m5_pitch}] 4] + 4 * $m5_pitch}]
set calo_data [bus {calo_data[*]}]
set slice [expr {[llength $calo_data] / max(1, [llength $banks])}]
set index 0
foreach {name x y orientation} [lrange $macro_places 0 [expr {4 * [llength $banks] - 1}]] {
    if {$orientation eq "MY"} {
        set from $x
        set to [expr {$x + $bank_width + $bank_channel / 2}]
    } else {
        set from [expr {$x - $bank_channel / 2}]
        set to [expr {$x + $bank_width}]
    }
    set bits [lrange $calo_data [expr {$index * $slice}] [expr {($index + 1) * $slice - 1}]]
    set next_x [expr {[place_group $bits north [expr {max($from, $next_x)}] $to 4] + 2 * $m5_pitch}]
    incr index
}

# Clocks, reset and AHB-Lite, south
place_group [bus rst_n] south [expr {$band_x0 - 1.2}] [expr {$band_x0 - 1.0}]
place_group [bus clk] south [expr {$band_x0 - 0.6}] [expr {$band_x0 - 0.4}]
place_group [concat [bus hclk] [bus hresetn] [bus hsel] [bus {haddr[*]}] [bus {htrans[*]}] [bus hwrite] \
    [bus {hsize[*]}] [bus hready] [bus {hwdata[*]}] [bus hreadyout] [bus hresp] [bus {hrdata[*]}]] south $ahb_x0 $ahb_x1 4

# Scan, south and west of the band
set scan_pins [concat [bus scan_en] [bus {scan_in[*]}] [bus {scan_out[*]}]]
set scan_x1 [expr {$band_x0 - 2.0}]
place_group $scan_pins south [expr {$scan_x1 - [llength $scan_pins] * 4 * $m5_pitch}] $scan_x1 4

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "Unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins have no place"
}

# Confine the readout registers
# Stage 1 stays near the south edge and stage 2 near the north edge, inside the band, so that
# the long wire across the block runs from register to register with a full cycle.
set region_density 0.5
set region_boxes {}
foreach {stage pattern edge} {1 {readout.*/.*stage1} south 2 {readout.*/.*stage2} north} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    if {![llength $members]} {
        error "no readout stage $stage registers match $pattern"
    }
    set rows [expr {max(2, int(ceil($area / $band_width / $region_density / $row_height)))}]
    set height [expr {$rows * $row_height}]
    if {$edge eq "south"} {
        set y0 $core_y0
        set y1 [expr {$core_y0 + $height}]
    } else {
        set y0 [expr {$core_y1 - $height}]
        set y1 $core_y1
    }
    set region [odb::dbRegion_create $block readout_stage$stage]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $band_x0] [dbu $y0] [dbu $band_x1] [dbu $y1]
    foreach inst $members {
        $region addInst $inst
    }
    lappend region_boxes [list readout_stage$stage [llength $members] $band_x0 $y0 $band_x1 $y1]
    puts [format "Region readout_stage%d: %d registers in %.2f %.2f %.2f %.2f" $stage [llength $members] $band_x0 $y0 $band_x1 $y1]
}

# Insert tap cells
# Rows are cut one micron beside each macro and two rows above and below it.
set halo_x 1.0
set halo_y [expr {2 * $row_height}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Check the tap distance in every row
# Every point of a row must lie within 30 um of a tap in that row, the short rows beside
# the macros included.
set tap_limit 30.0
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set taps_by_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
        set box [$inst getBBox]
        dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set bad_rows 0
dict for {y segments} $rows_by_y {
    set taps [lsort -integer [expr {[dict exists $taps_by_y $y] ? [dict get $taps_by_y $y] : {}}]]
    foreach segment $segments {
        lassign $segment x0 x1
        set inside {}
        foreach tap $taps {
            if {$tap >= $x0 && $tap <= $x1} {
                lappend inside $tap
            }
        }
        if {![llength $inside]} {
            incr bad_rows
            puts [format "Row at y %.3f from %.3f to %.3f has no tap" [microns $y] [microns $x0] [microns $x1]]
            continue
        }
        set worst [expr {max([lindex $inside 0] - $x0, $x1 - [lindex $inside end])}]
        foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
            set worst [expr {max($worst, ($right - $left) / 2)}]
        }
        if {[microns $worst] > $tap_limit} {
            incr bad_rows
            puts [format "Row at y %.3f has a point %.2f um from its nearest tap" [microns $y] [microns $worst]]
        }
    }
}
if {$bad_rows} {
    error "$bad_rows rows exceed the tap distance"
}
puts "Taps: every row within $tap_limit um"

# Write the floorplan report
set report [open $build_dir/reports/floorplan.txt w]
puts $report "Floorplan, written by flow/floorplan.tcl"
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "die %.3f %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band %.3f %.3f" $band_x0 $band_x1]
puts $report [format "side_area_um2 west %.1f east %.1f" $west_area $east_area]
puts $report [format "macro_halo %.3f %.3f" $halo_x $halo_y]
foreach {name x y orientation} $macro_places {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $report [format "macro %s %s %.3f %.3f %.3f %.3f %s" $name [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}
foreach box $region_boxes {
    puts $report "region $box"
}
puts $report "# pins: edge, first pin, count, pitch um, pitch in tracks, first and last position um"
foreach entry $pin_report {
    puts $report "pins $entry"
}
foreach edge {west east south north} {
    set count 0
    foreach entry $pin_report {
        if {[lindex $entry 0] eq $edge} {
            incr count [lindex $entry 2]
        }
    }
    set length [expr {$edge in {west east} ? $core_height : $core_width}]
    set tracks [expr {int($length / ($edge in {west east} ? $m4_pitch : $m5_pitch))}]
    puts $report [format "edge %s pins %d tracks %d tracks_per_pin %.1f" $edge $count $tracks [expr {double($tracks) / max(1, $count)}]]
}
close $report

write_db $build_dir/2_1_floorplan.odb
