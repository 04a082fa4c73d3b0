# Power grid

source [file dirname [info script]]/load.tcl
read_stage $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $build_dir/rules/yield_rules.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, vertical M5 straps, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins. No supply shape is wider than a minimum wire on M6 or M7.
set m5_width 0.216
set m5_pitch 8.192
set m8_width 1.600
set m8_pitch 5.400
set m9_width 1.600
set m9_pitch 10.800
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
    -pitch $m5_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's default M8 to M9 via array breaks the GDS check, so its cuts are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps over each SRAM reach its M4 supply pins.
set macros {}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -cells [lsort -unique $macro_masters] -name sram -voltage_domains CORE \
    -halo {1.0 0.54 1.0 0.54} -grid_over_boundary
# Banks 1 and 2 stand 0.68 um apart, so each one's halo reaches into the other, and pdngen drops a
# strap that comes near the other grid. An offset of 0.7 keeps all eight straps of each macro clear.
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing [expr {1.0 - $m5_width}] -pitch 2.0 -offset 0.7
add_pdn_connect -grid sram -layers {M4 M5}

# Keep the straps whole
# The trim step would cut each M8 strap back to its outermost M9 via, so that a macro strap beyond
# it, over the bank at the east edge, gets no stack to M8.
pdngen -skip_trim

# Draw the M5 to M8 stacks
# The kit's wide M6 and M7 vias would break the spacing to a reserved track, so each crossing
# of an M5 and an M8 strap of one net gets one stack of single cuts, with 0.032 um pieces of M6
# and M7 on free tracks that are neither reserved nor kept for the clock trunk.
proc free_tracks {layer_name low high} {
    global reserved_tracks track_period reserved_phase trunk_phase
    set data [dict get $reserved_tracks $layer_name]
    set origin [dict get $data origin]
    set pitch [dict get $data pitch]
    set found {}
    set first [expr {int(ceil(double($low - $origin) / $pitch))}]
    set last [expr {int(floor(double($high - $origin) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
        set phase [expr {$index % $track_period}]
        if {$phase != $reserved_phase && $phase != $trunk_phase} {
            lappend found [expr {$origin + $index * $pitch}]
        }
    }
    return $found
}
proc nearest {values target} {
    set best ""
    foreach value $values {
        if {$best eq "" || abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set piece_half_length 40
set piece_half_width [expr {[$m6 getWidth] / 2}]
set enclosure 32
set stacks {}
set macro_stacks {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name in {M5 M8}} {
                dict lappend straps $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach vertical [dict get $straps M5] {
        lassign $vertical x5a y5a x5b y5b
        foreach horizontal [dict get $straps M8] {
            lassign $horizontal x8a y8a x8b y8b
            if {$x5b <= $x8a || $x5a >= $x8b || $y8b <= $y5a || $y8a >= $y5b} {
                continue
            }
            set x [nearest [free_tracks M7 [expr {$x5a + $enclosure}] [expr {$x5b - $enclosure}]] [expr {($x5a + $x5b) / 2}]]
            set y [nearest [free_tracks M6 [expr {max($y8a, $y5a) + $enclosure}] [expr {min($y8b, $y5b) - $enclosure}]] [expr {($y8a + $y8b) / 2}]]
            if {$x eq "" || $y eq ""} {
                puts "Warning: no free track pair for $net_name at M5 [expr {$x5a / 1000.0}] and M8 [expr {$y8a / 1000.0}]"
                continue
            }
            odb::dbSBox_create $swire $via56 $x $y STRIPE
            odb::dbSBox_create $swire $m6 [expr {$x - $piece_half_length}] [expr {$y - $piece_half_width}] \
                [expr {$x + $piece_half_length}] [expr {$y + $piece_half_width}] STRIPE
            odb::dbSBox_create $swire $via67 $x $y STRIPE
            odb::dbSBox_create $swire $m7 [expr {$x - $piece_half_width}] [expr {$y - $piece_half_length}] \
                [expr {$x + $piece_half_width}] [expr {$y + $piece_half_length}] STRIPE
            odb::dbSBox_create $swire $via78 $x $y STRIPE
            incr count
            foreach inst $macros {
                set box [$inst getBBox]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    dict incr macro_stacks "[$inst getName] $net_name"
                }
            }
        }
    }
    dict set stacks $net_name $count
    puts "Stacks M5 to M8 on $net_name: $count"
}

# Check the stacks over each macro
# Each net of a macro needs enough single-cut stacks (28.2 ohm each) to carry its current within
# the drop limit: 14 for a bank at 4 mW and 6 for a table at 1.5 mW.
set min_stacks [dict create fakeregfile_128x64 14 fakeram7_256x32 6]
set short 0
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $min_stacks $master_name]} {
        error "pdn: no stack minimum for macro $master_name"
    }
    foreach net_name {VDD VSS} {
        set count 0
        if {[dict exists $macro_stacks "[$inst getName] $net_name"]} {
            set count [dict get $macro_stacks "[$inst getName] $net_name"]
        }
        puts "Stacks over [$inst getName] on $net_name: $count"
        if {$count < [dict get $min_stacks $master_name]} {
            puts "Error: [$inst getName] has $count stacks on $net_name, fewer than [dict get $min_stacks $master_name]"
            incr short
        }
    }
}
if {$short} {
    error "pdn: $short macro supplies short of stacks to M8"
}

# Check every supply net
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $build_dir/reports/power_grid_$net_name.rpt
}

write_db $build_dir/2_floorplan.odb
