# Sector mask ECO: insert and place the new logic

package require json
set project_dir $::env(PROJECT_DIR)
set mask_dir $::env(MASK_DIR)
set gms_dir $::env(GMS_DIR)
read_db $gms_dir/6_final.odb
source $gms_dir/rules/yield_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set report [open $mask_dir/reports/insert.rpt w]

proc note {text} {
    global report
    puts "mask_insert: $text"
    puts $report $text
}

# Record every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Remove the filler
# The gaps are filled again once the new cells are placed and routed.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
note "filler cells removed: $fillers"
set start_insts [$block getInsts]

# Find registers by their RTL name
set registers [dict create]
foreach inst $start_insts {
    if {[[$inst getMaster] isSequential]} {
        regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" base
        dict set registers $base $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "mask_insert: no register $name"
    }
    return [dict get $registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "mask_insert: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "mask_insert: net [$net getName] has no driver"
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_like {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Trace a port through its buffers to the loads
proc port_loads {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                lappend nets [pin_net $inst Y]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Read the new logic
set logic_file [open $mask_dir/logic/mask_logic.json]
set logic [dict get [json::json2dict [read $logic_file]] modules gms_mask_logic]
close $logic_file
set port_bits [dict create]
dict for {port data} [dict get $logic ports] {
    set index 0
    foreach bit [dict get $data bits] {
        dict set port_bits $bit [list $port $index]
        incr index
    }
}

# Tap the release's nets
# Each input bit of the logic is joined to an existing net, and each output bit takes over the
# pins that it drives.
set taps [dict create]
set moved [dict create]
proc tap {port index net} {
    global taps
    dict set taps "$port $index" $net
}
proc move {port index iterms} {
    global moved
    dict set moved "$port $index" $iterms
}
for {set bit 0} {$bit < 10} {incr bit} {
    set port haddr\[[expr {$bit + 2}]\]
    set loads [port_loads $port]
    set decode {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" base
        if {$base ne "u_ahb/access_address\[$bit\]"} {
            lappend decode $iterm
        }
    }
    if {[llength $decode] == 0} {
        error "mask_insert: $port has no decode load"
    }
    # Take the address for the new decode from the net that holds most decode loads
    set counts [dict create]
    foreach iterm $decode {
        dict incr counts [[$iterm getNet] getName]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    tap haddr_word $bit [$block findNet $best]
    if {$bit < 4} {
        tap decode_old $bit [$block findNet $best]
        move decode_new $bit $decode
    }
    note "$port: [llength $loads] loads, [llength $decode] in the decode, tapped at $best"
}
tap access_n 0 [pin_net [register u_bridge/access] QN]
tap take_write_n 0 [pin_net [register u_bridge/take_write] QN]
for {set bit 0} {$bit < 10} {incr bit} {
    tap take_address_n $bit [pin_net [register u_bridge/take_address\[$bit\]] QN]
}
for {set bit 0} {$bit < 12} {incr bit} {
    tap take_write_data_n $bit [pin_net [register u_bridge/take_write_data\[$bit\]] QN]
    set flop [register u_config/read_data\[$bit\]]
    tap read_old $bit [pin_net $flop D]
    move read_new $bit [list [$flop findITerm D]]
}
tap crossing_start 0 [pin_net [$block findInst u_input/u_hold_gate/u_icg] ENA]
tap commit_pending_n 0 [pin_net [register u_config/commit_pending] QN]
for {set bit 0} {$bit < 4} {incr bit} {
    tap sector_n $bit [pin_net [register u_input/sector_reg\[$bit\]] QN]
}
for {set bit 0} {$bit < 117} {incr bit} {
    set flop [register u_rank/key_reg\[$bit\]]
    tap key_old $bit [pin_net $flop D]
    move key_new $bit [list [$flop findITerm D]]
}
set reset_root [pin_net [register u_reset_sync/rst_reg] QN]
set reset_net [$block findNet rst]
if {$reset_net eq "NULL"} {
    error "mask_insert: no reset net"
}
tap rst 0 $reset_net
set clock_net [[$block findBTerm clk] getNet]
tap clk 0 $clock_net

# Name the new registers as the patched RTL's synthesis does
set synth_names [dict create]
set synth_file [open $mask_dir/synth/1_synth.v]
foreach line [split [read $synth_file] "\n"] {
    if {[regexp {\\((pending|active)_mask_\w+\[\d+\])(\$\S+)} $line -> bare kind suffix]} {
        dict set synth_names $bare "u_config/[string map {\[ \\\[ \] \\\]} $bare]$suffix"
    }
}
close $synth_file
note "registers named in the patched synthesis: [dict size $synth_names]"

# Make the nets and cells
set nets [dict create]
proc bit_net {bit} {
    global nets port_bits taps block
    if {[dict exists $nets $bit]} {
        return [dict get $nets $bit]
    }
    if {[dict exists $port_bits $bit]} {
        lassign [dict get $port_bits $bit] port index
        if {[dict exists $taps "$port $index"]} {
            set net [dict get $taps "$port $index"]
            dict set nets $bit $net
            return $net
        }
    }
    set net [odb::dbNet_create $block eco_mask_net_$bit]
    dict set nets $bit $net
    return $net
}
set new_insts {}
set new_flops {}
set index 0
dict for {cell_name cell} [dict get $logic cells] {
    set type [dict get $cell type]
    if {[regexp {^DFFHQN} $type]} {
        regsub {\$.*$} $cell_name "" bare
        if {![dict exists $synth_names $bare]} {
            error "mask_insert: register $bare is not in the patched synthesis"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] [dict get $synth_names $bare]]
        lappend new_flops $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $type] eco_mask_$index]
        incr index
    }
    if {$inst eq "NULL"} {
        error "mask_insert: could not make $cell_name ($type)"
    }
    dict for {pin bits} [dict get $cell connections] {
        [$inst findITerm $pin] connect [bit_net [lindex $bits 0]]
    }
    lappend new_insts $inst
}
note "cells made: [llength $new_insts], of which [llength $new_flops] registers"

# Give the outputs their loads
dict for {key iterms} $moved {
    lassign $key port index
    set bit [lindex [dict get $logic ports $port bits] $index]
    set net [bit_net $bit]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Choose leaf buffers for the new registers
# The registers are ungated, so they hang on leaf buffers of ungated registers. A leaf takes
# new registers up to a load that its size drove in the tree (8 for BUFx2, 12 for BUFx3,
# 16 above), and all of its registers must stay within 10 um. No leaf takes more than eight.
# Few leaves by the input stage have room and free sites (run K30): with at most four a leaf,
# 13 of the 36 active masks found a leaf only by the configuration registers, 110 um away, and
# the repair buffered each of their nets; with at most eight, 34 are within 43 um of the sector
# register, and the repair adds 116 slew buffers where it added 185.
proc leaf_capacity {inst} {
    set master [[$inst getMaster] getName]
    set sinks [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    if {[string match BUFx2_* $master]} {
        set limit 8
    } elseif {[string match BUFx3_* $master]} {
        set limit 12
    } else {
        set limit 16
    }
    return [expr {max(0, $limit - $sinks)}]
}
set leaf_share 8
proc sinks_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_point $iterm] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set leaves {}
foreach inst $start_insts {
    if {[regexp {^clk_leaf_\d+$} [$inst getName]]} {
        lappend leaves $inst
    }
}
proc nearest_leaves {point} {
    global leaves
    lassign $point x y
    set ranked {}
    foreach leaf $leaves {
        lassign [sinks_centre $leaf] lx ly
        lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf]
    }
    return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}
proc centre_of_insts {pattern} {
    global start_insts
    set x 0
    set y 0
    set count 0
    foreach inst $start_insts {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] px py
            incr x $px
            incr y $py
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Map the free sites and the M2 that the release's wires take
source $project_dir/eco/mask_sites.tcl
site_map $start_insts
read_m2_map $mask_dir/m2_taken.txt

# Pending masks beside the configuration registers, active masks beside the rank stage, whose
# quality cut reads them
set anchors [dict create \
    pending [centre_of_insts {u_config/pending_*}] \
    active [centre_of_insts {u_input/sector_reg*}]]
set positions [dict create]
set leaf_of [dict create]
foreach kind {pending active} {
    set flops [lmap inst $new_flops {expr {[string match "u_config/${kind}_mask*" [$inst getName]] ? $inst : [continue]}}]
    set leaf_list [nearest_leaves [dict get $anchors $kind]]
    foreach inst $flops {
        set width [[$inst getMaster] getWidth]
        while {1} {
            if {[llength $leaf_list] == 0} {
                foreach leaf [lrange [nearest_leaves [dict get $anchors $kind]] 0 15] {
                    set group [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
                        expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}
                    }]
                    note "  [$leaf getName]: room [leaf_capacity $leaf], slot [find_site $inst 0 0 0 $group]"
                }
                set free 0
                dict for {index row} $rows {
                    incr free [regexp -all {\.} [lindex $row 3]]
                }
                note "  free sites: $free"
                error "mask_insert: no leaf buffer has room for [$inst getName]"
            }
            set leaf [lindex $leaf_list 0]
            set taken [llength [lsearch -all [dict values $leaf_of] $leaf]]
            if {[leaf_capacity $leaf] > 0 && $taken < $leaf_share} {
                set group [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
                    expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}
                }]
                set slot [find_site $inst 0 0 0 $group]
                if {$slot ne ""} {
                    break
                }
            }
            set leaf_list [lrange $leaf_list 1 end]
        }
        put_on_site $inst $slot
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect [[$leaf findITerm Y] getNet]
        dict set positions $inst [inst_centre $inst]
        dict set leaf_of $inst $leaf
    }
}
foreach leaf [lsort -unique [dict values $leaf_of]] {
    set count [llength [lsearch -all [dict values $leaf_of] $leaf]]
    set loads [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
    note "leaf [$leaf getName] ([[$leaf getMaster] getName]): $count new registers, $loads loads now"
}
foreach iterm [$clock_net getITerms] {
    if {[lsearch $new_insts [$iterm getInst]] >= 0} {
        error "mask_insert: [[$iterm getInst] getName] is still on the clock port"
    }
}

# Place the logic between what it joins
# Each cell goes to the mean of its pins' other ends, in a few rounds. A cell that drives a
# register's D pin is drawn to that pin three times as hard, so that it lands beside it.
set fixed_points [dict create]
proc net_point {net inst} {
    global positions new_insts
    set x 0
    set y 0
    set weight 0
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
            continue
        }
        if {[dict exists $positions $other]} {
            lassign [dict get $positions $other] px py
        } elseif {[lsearch $new_insts $other] >= 0} {
            continue
        } else {
            lassign [pin_point $iterm] px py
        }
        set w [expr {[$iterm isInputSignal] && [lsearch $new_insts $other] < 0 ? 3 : 1}]
        if {![$iterm isInputSignal] && [lsearch $new_insts $other] < 0} {
            set w 1
        }
        set x [expr {$x + $w * $px}]
        set y [expr {$y + $w * $py}]
        incr weight $w
    }
    if {$weight == 0} {
        return {}
    }
    return [list [expr {$x / $weight}] [expr {$y / $weight}] $weight]
}
set logic_insts [lmap inst $new_insts {expr {[lsearch $new_flops $inst] < 0 ? $inst : [continue]}}]
set drives_register [dict create]
foreach inst $logic_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    dict set drives_register $inst 1
                }
            }
        }
    }
}
foreach inst $logic_insts {
    dict set positions $inst [dict get $anchors active]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $logic_insts {
        set x 0
        set y 0
        set weight 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set point [net_point $net $inst]
            if {$point ne {}} {
                lassign $point px py w
                set x [expr {$x + $w * $px}]
                set y [expr {$y + $w * $py}]
                incr weight $w
            }
        }
        if {$weight > 0} {
            dict set positions $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
        }
    }
}

# Put each cell on the nearest free site with free pin access
# Cells that drive a register's D pin go first, so that they find a site beside it.
set ordered_logic [lsort -command {apply {{a b} {
    global drives_register
    return [expr {[dict exists $drives_register $b] - [dict exists $drives_register $a]}]
}}} $logic_insts]
set displacement 0
foreach inst $ordered_logic {
    lassign [dict get $positions $inst] x y
    set distance [place_near $inst [expr {int($x)}] [expr {int($y)}]]
    set displacement [expr {max($displacement, $distance)}]
}
note "logic placed on free sites, at most [expr {$displacement / 1000.0}] um from its aim"

# Join the reset at the nearest branch of its tree
# The reset register's QN feeds an inverter, whose output is the reset that the logic reads, and
# a tree of buffers and inverters below it. The new logic takes the reset high, so any net of
# the tree with that polarity serves.
set reset_nets {}
set queue [list [list $reset_root 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$inverted} {
        lappend reset_nets $net
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
            lappend queue [list [pin_net [$iterm getInst] Y] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
    }
}
set reset_root [dict get $taps "rst 0"]
set reset_loads [lmap iterm [$reset_root getITerms] {
    expr {[lsearch $new_insts [$iterm getInst]] >= 0 ? $iterm : [continue]}
}]
foreach iterm $reset_loads {
    lassign [pin_point $iterm] x y
    set best ""
    set best_distance 0
    foreach net $reset_nets {
        lassign [driver_point $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
}
note "reset: [llength $reset_nets] nets in the tree, [llength $reset_loads] new loads joined to the nearest"

# Check the placement
set_placement_padding -masters $padded_masters -left 1 -right 1
check_placement -verbose

# Check the leaf groups
foreach leaf [lsort -unique [dict values $leaf_of]] {
    set group [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]}
    }]
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    note "leaf [$leaf getName]: [llength $group] registers within [expr {$span / 1000.0}] um"
    if {[llength $group] > 16 || $span > 10000} {
        error "mask_insert: leaf [$leaf getName] breaks the group limits"
    }
}

# Stitch the new registers into the scan chains
# The new registers form 16 runs of four or five, the registers of one leaf next to each other,
# so that few scan paths cross between leaves, whose clocks differ. A run goes in ahead of the register whose scan
# input is nearest, in any chain that has taken fewer than two runs, so that the chains stay
# within ten registers of each other. No run goes ahead of a chain's first register or of the
# lockup latch, so every chain keeps its ends. SDFH has only QN, so each new register adds one
# inversion to its chain.
set chains {}
set chain_file [open $gms_dir/scan_chains.txt]
set header_lines {}
foreach line [split [read $chain_file] "\n"] {
    if {[string match "#*" $line]} {
        lappend header_lines $line
    } elseif {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } elseif {[string trim $line] ne ""} {
        lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
}
close $chain_file
if {[llength $chains] != 16} {
    error "mask_insert: [llength $chains] scan chains read, 16 expected"
}
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set runs_per_chain 2
set runs {}
foreach kind {pending active} {
    set flops [lmap inst $new_flops {expr {[string match "u_config/${kind}_mask*" [$inst getName]] ? $inst : [continue]}}]
    set ordered [lsort -command {apply {{a b} {
        global leaf_of
        set leaf_a [[dict get $leaf_of $a] getName]
        set leaf_b [[dict get $leaf_of $b] getName]
        if {$leaf_a ne $leaf_b} {
            return [string compare $leaf_a $leaf_b]
        }
        lassign [inst_point $a] ax ay
        lassign [inst_point $b] bx by
        set row_a [expr {$ay / 2700}]
        set row_b [expr {$by / 2700}]
        if {$row_a != $row_b} {
            return [expr {$row_a - $row_b}]
        }
        return [expr {$row_a % 2 ? $bx - $ax : $ax - $bx}]
    }}} $flops]
    set count [llength $ordered]
    for {set run 0} {$run < 8} {incr run} {
        set first [expr {$run * $count / 8}]
        set last [expr {($run + 1) * $count / 8 - 1}]
        lappend runs [lrange $ordered $first $last]
    }
}
set options {}
set run_index 0
foreach run $runs {
    set head [inst_point [lindex $run 0]]
    set tail [inst_point [lindex $run end]]
    set chain_index 0
    foreach chain $chains {
        set names [lindex $chain 1]
        set lockup [lsearch -glob $names scan_lockup_*]
        set best ""
        for {set position [expr {max(1, $lockup + 2)}]} {$position < [llength $names]} {incr position} {
            set inst [$block findInst [lindex $names $position]]
            set inst_before [$block findInst [lindex $names [expr {$position - 1}]]]
            if {$inst eq "NULL" || $inst_before eq "NULL"} {
                error "mask_insert: chain $chain_index names an unknown cell"
            }
            set cost [expr {[distance [inst_point $inst_before] $head] + [distance $tail [inst_point $inst]] \
                - [distance [inst_point $inst_before] [inst_point $inst]]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $position]
            }
        }
        lappend options [list [lindex $best 0] $run_index $chain_index [lindex $best 1]]
        incr chain_index
    }
    incr run_index
}
set run_done {}
set chain_runs [dict create]
set inserts {}
foreach option [lsort -integer -index 0 $options] {
    lassign $option cost run chain position
    if {$run in $run_done || ([dict exists $chain_runs $chain] && [dict get $chain_runs $chain] >= $runs_per_chain)} {
        continue
    }
    lappend run_done $run
    dict incr chain_runs $chain
    lappend inserts [list $chain $position $run $cost]
}
foreach insert [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $inserts]] {
    lassign $insert chain position run cost
    set names [lindex $chains $chain 1]
    set next [$block findInst [lindex $names $position]]
    set scan_net [pin_net $next SI]
    set enable_net [pin_net $next SE]
    set source $scan_net
    foreach inst [lindex $runs $run] {
        [$inst findITerm SI] connect $source
        [$inst findITerm SE] connect $enable_net
        set source [pin_net $inst QN]
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $source
    set run_names [lmap inst [lindex $runs $run] {$inst getName}]
    lset chains $chain 1 [concat [lrange $names 0 [expr {$position - 1}]] $run_names [lrange $names $position end]]
    note "chain $chain: [llength $run_names] new registers ahead of [lindex $names $position], [expr {$cost / 1000.0}] um more scan wire"
}
set chain_out [open $mask_dir/scan_chains.txt w]
puts $chain_out "# Scan chains of the sector mask ECO, written by eco/mask_insert.tcl from release 1.2's chains"
foreach line [lrange $header_lines 1 end] {
    puts $chain_out $line
}
foreach chain $chains {
    lassign $chain line names
    set length [llength [lsearch -all -inline -not -glob $names scan_lockup_*]]
    regsub {length \d+ inversions \d+} $line "length $length inversions $length" line
    puts $chain_out $line
    foreach name $names {
        puts $chain_out "  $name"
    }
}
close $chain_out
foreach inst $new_flops {
    foreach pin {SI SE CLK D QN} {
        pin_net $inst $pin
    }
}

# List the changed nets and clear their wires
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
set cleared 0
set changed_file [open $mask_dir/changed_nets.txt w]
foreach net $changed {
    puts $changed_file [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
close $changed_file
note "nets changed: [llength $changed], of which [expr {[llength $changed] - $cleared}] new and $cleared with wires cleared"

write_db $mask_dir/7_1_insert.odb
set new_file [open $mask_dir/new_cells.txt w]
foreach inst $new_insts {
    puts $new_file [$inst getName]
}
close $new_file
note "written $mask_dir/7_1_insert.odb"
close $report
