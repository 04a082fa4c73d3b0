# Floorplan and scan check

set check_dir $::env(CHECK_DIR)
set project_dir $::env(PROJECT_DIR)
set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc microns {value} {
    return [expr {$value / 1000.0}]
}

# Read the placed design
puts "check_floorplan: reading $check_dir/3_place.odb"
read_db $check_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {$aspect >= 1.39 && $aspect <= 1.41}] [format "die %.3f x %.3f um, aspect %.4f" \
    [microns [$die dx]] [microns [$die dy]] $aspect]

# Readout band from the pins
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return ""
}
proc edge_of {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}
proc bus_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set readout_x {}
foreach name [bus_names {ro_in\[*\]}] {
    lappend readout_x [lindex [pin_box $name] 0]
}
set band_x0 [tcl::mathfunc::min {*}$readout_x]
set band_x1 [tcl::mathfunc::max {*}$readout_x]
puts [format "check_floorplan: readout band %.2f to %.2f um" [microns $band_x0] [microns $band_x1]]

# Pin sides, layers and order
proc check_group {label patterns edge layer {from ""} {to ""}} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[bus_names $pattern]
    }
    set bad {}
    set last ""
    set order_ok 1
    foreach pattern $patterns {
        set last ""
        foreach name [bus_names $pattern] {
            set box [pin_box $name]
            if {$box eq "" || [edge_of $box] ne $edge || [lindex $box 4] ne $layer} {
                lappend bad $name
                continue
            }
            set along [expr {$edge in {west east} ? [lindex $box 1] : [lindex $box 0]}]
            if {$from ne "" && ($along < $from || $along > $to)} {
                lappend bad $name
            }
            if {$last ne "" && $along <= $last} {
                set order_ok 0
            }
            set last $along
        }
    }
    result pins_$label [expr {[llength $names] && ![llength $bad] && $order_ok}] \
        "[llength $names] pins on the $edge edge ($layer), [llength $bad] misplaced, bit 0 nearest the south-west corner: [expr {$order_ok ? "yes" : "no"}]"
}
check_group muons {mu_b_data* mu_o_data* mu_e_data* mu_valid mu_first mu_bx*} west M4
check_group sorted {gm_muon0* gm_muon1* gm_valid gm_first gm_bx*} east M4
check_group calorimeter {calo_data* calo_valid calo_beat* calo_bx*} north M5 $band_x1 [$die xMax]
check_group readout_in {ro_in*} south M5
check_group readout_out {ro_out*} north M5
check_group ahb {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*} south M5 $band_x1 [$die xMax]
check_group scan {scan_en scan_in* scan_out*} south M5 [$die xMin] $band_x0
check_group clock {clk rst_n} south M5 [expr {$band_x0 - 5000}] $band_x0
set misaligned 0
foreach name [bus_names {ro_in\[*\]}] {
    regsub {ro_in} $name ro_out partner
    if {[lindex [pin_box $name] 0] != [lindex [pin_box $partner] 0]} {
        incr misaligned
    }
}
result pins_readout_aligned [expr {!$misaligned}] "$misaligned ro_in bits lack an ro_out bit at the same x"

# Port buffers
# Every port but the clocks meets buffers only, each tied to both supplies. An input may drive
# several, where repair split its load, and one that drives nothing needs none.
set checked 0
set unloaded 0
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {clk hclk}} {
        continue
    }
    incr checked
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend problems "$name has no net"
        continue
    }
    if {[llength [$net getBTerms]] != 1} {
        lappend problems "$name shares its net with another port"
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    switch [$bterm getIoType] {
        INPUT {
            if {![llength [$net getITerms]]} {
                incr unloaded
                continue
            }
            set buffers $loads
        }
        OUTPUT {
            if {[llength $loads]} {
                lappend problems "$name also drives [llength $loads] cells"
                continue
            }
            set buffers $drivers
        }
        default {
            lappend problems "$name is an [string tolower [$bterm getIoType]] port"
            continue
        }
    }
    set masters [lmap iterm $buffers {[[$iterm getInst] getMaster] getName}]
    set others [lsearch -all -inline -not -regexp $masters {^BUF}]
    if {![llength $buffers] || [llength $others] || ([$bterm getIoType] eq "OUTPUT" && [llength $buffers] != 1)} {
        lappend problems "$name meets [llength $buffers] cells ([join [lsort -unique $masters] {, }]), not buffers only"
        continue
    }

    # Catch a buffer left without supply
    foreach buffer_pin $buffers {
        set buffer [$buffer_pin getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend problems "buffer [$buffer getName] of $name has no [[$iterm getMTerm] getName] connection"
                break
            }
        }
    }
}
result port_buffers [expr {$checked && ![llength $problems]}] \
    "$checked ports besides clk and hclk, $unloaded unused inputs, [llength $problems] without powered buffers only[expr {[llength $problems] ? ": [join [lrange $problems 0 7] {; }][expr {[llength $problems] > 8 ? "; ..." : ""}]" : ""}]"

# Macro places and orientations
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
foreach {label master_name edge} {banks fakeregfile_128x64 north tables fakeram7_256x32 south} {
    set macros [macros_of $master_name]
    set problems {}
    foreach {west east} $macros {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend problems "[$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face one channel"
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < $band_x1} {
            lappend problems "[$inst getName] lies west of the band's east end"
        }
        set gap [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        if {$gap < 0 || $gap > 48} {
            lappend problems "[$inst getName] is [microns $gap] um from the $edge edge of the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "[$inst getName] is not fixed"
        }
    }
    result macros_$label [expr {[llength $macros] && [llength $macros] % 2 == 0 && ![llength $problems]}] \
        "[llength $macros] $master_name in MY and R0 pairs along the $edge edge east of the band[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

# Keep-outs beside the macros
set halo_x 1000
set halo_y 540
set intruders 0
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x &&
            [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y} {
            incr intruders
        }
    }
}
result keepouts [expr {!$intruders}] "$intruders cells inside the keep-out of 1.0 um beside and 0.54 um above and below each macro"

# Find a net and the nets that buffers behind it drive, up to eight buffers deep
proc buffered_nets {net} {
    set reached {}
    set frontier [list $net]
    for {set depth 0} {$depth <= 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach candidate $frontier {
            if {$candidate eq "NULL" || $candidate in $reached} {
                continue
            }
            lappend reached $candidate
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return $reached
}

# Find the loads of a net that lie off the scan path
# Scan inputs, lockup latches and the buffers that lead only to a scan_out port do not count.
proc functional_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} {
            lappend loads port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match {SDF*} $master_name] && $pin eq "SI") || ([string match {DLL*} $master_name] && $pin eq "D")} {
            continue
        }
        if {[regexp {^BUF} $master_name] && ![llength [functional_loads [[$inst findITerm Y] getNet]]]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

# Scan chains
set chains_file $check_dir/scan_chains.txt
set leftover 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master_name]} {
        incr leftover
    } elseif {[string match {SDF*} $master_name]} {
        incr scan_flops
    }
}
result scan_swap [expr {!$leftover && $scan_flops}] "$scan_flops scan flops, $leftover flops without scan"
if {[file exists $chains_file]} {
    set chains {}
    set current ""
    set file [open $chains_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) (\S+) scan_in (\S+) scan_out (\S+) length (\d+)} $line -> index clock scan_in scan_out length]} {
            set current $index
            dict set chains $index [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length flops {}]
        } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
            dict with chains $current { lappend flops $name }
        }
    }
    close $file
    set broken {}
    set lengths {}
    set covered 0
    dict for {index chain} $chains {
        set net [[$block findBTerm [dict get $chain scan_in]] getNet]

        # Pass the port buffer and any repair buffers after scan_in
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                break
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        set clocks {}
        set flop_count 0
        foreach name [dict get $chain flops] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend broken "chain $index at $name"
                break
            }

            # Pass a lockup latch from D to Q
            if {[string match {DLL*} [[$inst getMaster] getName]]} {
                set data_pin D
                set output_pin Q
            } else {
                set data_pin SI
                set output_pin QN
                incr flop_count
            }
            # Repair may buffer a long step between two flops, so the buffers that the previous
            # output drives are followed to the data pin.
            set data_net [[$inst findITerm $data_pin] getNet]
            if {$data_net ni [buffered_nets $net]} {
                lappend broken "chain $index at $name"
                break
            }
            set net [[$inst findITerm $output_pin] getNet]
        }
        # Follow the buffers that repair put before the scan output
        # The last flop's output can also feed logic, so every buffer among its loads is tried.
        set scan_out_net [[$block findBTerm [dict get $chain scan_out]] getNet]
        if {$scan_out_net in [buffered_nets $net]} {
            set net $scan_out_net
        }
        if {$scan_out_net ne $net} {
            lappend broken "chain $index at [dict get $chain scan_out]"
        }
        dict lappend lengths all $flop_count
        incr covered $flop_count
    }
    result scan_chains [expr {[dict size $chains] == 16 && ![llength $broken] && $covered == $scan_flops}] \
        "[dict size $chains] chains covering $covered of $scan_flops scan flops, traced from scan_in to scan_out[expr {[llength $broken] ? ", broken: [join $broken {, }]" : ""}]"
    set spread_ok 1
    set spread_text {}
    dict for {clock values} $lengths {
        set most [tcl::mathfunc::max {*}$values]
        set least [tcl::mathfunc::min {*}$values]
        if {[llength $values] > 1 && $most - $least > max(2, $most / 50)} {
            set spread_ok 0
        }
        lappend spread_text "$clock [llength $values] chains of $least to $most"
    }
    result scan_balance $spread_ok [join $spread_text ", "]

    # Synchronizer stages in the chains
    # A stage pair is a flop of a gms_sync or gms_reset_sync instance and the flop of the same
    # instance that alone takes its output, through combinational cells that each have no other
    # load. The chain must go from the first flop straight to the second, and must not end on the
    # first. The scan flops sit in the top module after the swap, so they are found by name.
    set places {}
    dict for {index chain} $chains {
        set flops [lmap name [dict get $chain flops] {expr {[string match {scan_lockup*} $name] ? [continue] : $name}}]
        for {set position 0} {$position < [llength $flops]} {incr position} {
            dict set places [lindex $flops $position] [list $index [lindex $flops [expr {$position + 1}]]]
        }
    }
    set flops_by_path {}
    foreach inst [$block getInsts] {
        if {[string match {SDF*} [[$inst getMaster] getName]]} {
            set name [$inst getName]
            dict lappend flops_by_path [string range $name 0 [expr {[string last / $name] - 1}]] $inst
        }
    }
    set synchronizers 0
    set pairs 0
    set problems {}
    foreach mod_inst [$block getModInsts] {
        if {![regexp {^(\$paramod\\+)?gms_(reset_)?sync(\\|_|$)} [[$mod_inst getMaster] getName]]} {
            continue
        }
        set path [$mod_inst getHierarchicalName]
        incr synchronizers
        if {![dict exists $flops_by_path $path]} {
            lappend problems "$path has no scan flop"
            continue
        }
        set members [dict get $flops_by_path $path]
        set found 0
        foreach first $members {
            set second ""
            set net [[$first findITerm QN] getNet]
            for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
                set loads [functional_loads $net]
                if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
                    break
                }
                set load [lindex $loads 0]
                set master [[$load getInst] getMaster]
                if {[string match {SDF*} [$master getName]]} {
                    if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $members} {
                        set second [$load getInst]
                    }
                    break
                }
                set outputs [lmap iterm [[$load getInst] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
                if {[$master isSequential] || [llength $outputs] != 1} {
                    break
                }
                set net [[lindex $outputs 0] getNet]
            }
            if {$second eq "" || $second eq $first} {
                continue
            }
            incr found
            set first_name [$first getName]
            set second_name [$second getName]
            if {![dict exists $places $first_name]} {
                lappend problems "$first_name is in no chain"
                continue
            }
            lassign [dict get $places $first_name] index next
            if {$next eq ""} {
                lappend problems "chain $index ends on $first_name"
            } elseif {$next ne $second_name} {
                lappend problems "chain $index goes from $first_name to $next, not to $second_name"
            }
            if {[[$second findITerm SI] getNet] ne [[$first findITerm QN] getNet]} {
                lappend problems "scan input of $second_name does not come from $first_name"
            }
        }
        if {!$found} {
            lappend problems "$path has [llength $members] flops but no stage pair"
        }
        incr pairs $found
    }
    if {!$synchronizers} {
        lappend problems "no gms_sync or gms_reset_sync instance in the database"
    }
    result scan_synchronizers [expr {$pairs && ![llength $problems]}] \
        "$pairs stage pairs in $synchronizers synchronizers, each kept in order and none at a chain's end[expr {[llength $problems] ? ", wrong: [join $problems {; }]" : ""}]"
} else {
    result scan_chains 0 "no chain list at $chains_file"
}

# Routing layers
# Signals use M1 to M7, and M8 and M9 carry only supply, whose pins are the M9 straps.
set top_signal 7
set high_signal 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        error "check_floorplan reads placed databases only, and [$net getName] is routed"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_signal
            }
        }
    }
}
set place_script [open $project_dir/flow/place.tcl]
set place_text [read $place_script]
close $place_script
set layers_ok [regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $place_text]
result signal_layers [expr {!$high_signal && $layers_ok}] "$high_signal signal shapes above M7, flow limits signals to M2-M7: [expr {$layers_ok ? "yes" : "no"}]"
set supply_pins {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set m8 0
set wide {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq "M8"} {
                incr m8
            }
            if {$layer_name in {M6 M7} && min([$box getDX], [$box getDY]) > [[$box getTechLayer] getWidth]} {
                lappend wide $layer_name
            }
        }
    }
}
set pin_layers [lsort -unique $supply_pins]
result supply_layers [expr {$pin_layers eq "M9" && $m8 > 0 && ![llength $wide]}] \
    "supply pins on $pin_layers, $m8 M8 straps, [llength $wide] supply shapes on M6 or M7 wider than a minimum wire"

# Reserved tracks
source $check_dir/rules/yield_rules.tcl
set blocked 0
set expected 0
foreach layer_name $reserved_layers {
    set data [dict get $reserved_tracks $layer_name]
    incr expected [expr {([dict get $data count] - 1 - $reserved_phase) / $track_period + 1}]
}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
        incr blocked
    }
}
result reserved_tracks [expr {$blocked == $expected}] "$blocked of $expected reserved M6 and M7 tracks held by obstructions"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
