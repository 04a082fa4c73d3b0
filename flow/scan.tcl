# Scan insertion

# Swap every flop for its scan twin
# scan_replace fails on ASAP7, so each DFFHQN is replaced by the SDFH of the same drive and
# threshold voltage, with its name, place, region and connections. SE goes to scan_en.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set others {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDF|ICG)} $master_name]} {
                dict incr others $master_name
            }
            continue
        }
        set name [$inst getName]
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        set region [$inst getRegion]
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        if {$region ne "NULL"} {
            $region addInst $scan_inst
        }
        incr swapped
    }
    puts "Scan swap: $swapped flops replaced by scan flops"
    dict for {master_name count} $others {
        puts "Warning: $count $master_name have no scan twin"
    }
    if {[dict size $others]} {
        error "flops without a scan twin remain"
    }
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the flop that alone takes this flop's output
# The path may pass up to depth cells whose master matches cell_pattern, each the only load of the
# net before it, and must end on the next flop's D.
proc only_successor {inst scan_masters {cell_pattern {^(INV|BUF)}} {depth 1}} {
    set net [[$inst findITerm QN] getNet]
    for {set step 0} {$step <= $depth} {incr step} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] != 1} {
            return ""
        }
        set sink [lindex $sinks 0]
        set next [$sink getInst]
        set master [$next getMaster]
        if {[$master getName] in $scan_masters} {
            return [expr {[[$sink getMTerm] getName] eq "D" ? $next : ""}]
        }
        if {$step == $depth || [$master isSequential] || ![regexp $cell_pattern [$master getName]]} {
            return ""
        }
        set outputs [lmap iterm [$next getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# Find the stage pairs of every synchronizer
# A pair is a flop of a gms_sync or gms_reset_sync instance and the flop of the same instance that
# alone takes its output. Synthesis leaves the module's reset gate between the stages, so any
# combinational cell may stand on the path. The scan swap moves the flops to the top module, so
# they are found by their hierarchical name.
proc synchronizer_pairs {scan_masters} {
    set block [ord::get_db_block]
    set flops_by_path {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            set name [$inst getName]
            dict lappend flops_by_path [string range $name 0 [expr {[string last / $name] - 1}]] $inst
        }
    }
    set pairs {}
    foreach mod_inst [$block getModInsts] {
        if {![regexp {^(\$paramod\\+)?gms_(reset_)?sync(\\|_|$)} [[$mod_inst getMaster] getName]]} {
            continue
        }
        set path [$mod_inst getHierarchicalName]
        if {![dict exists $flops_by_path $path]} {
            continue
        }
        set members [dict get $flops_by_path $path]
        set found 0
        foreach inst $members {
            set next [only_successor $inst $scan_masters . 3]
            if {$next ne "" && $next ne $inst && $next in $members} {
                lappend pairs $inst $next
                incr found
            }
        }
        if {!$found} {
            error "synchronizer $path has [llength $members] flops but no stage pair"
        }
        puts "Scan synchronizer $path: $found stage pairs kept together"
    }
    return $pairs
}

# Order one chain's units by location
# The chain climbs the west half of its strip and comes down the east half, zigzagging in bands
# of four rows, so that both of its ends lie near the south edge and its scan ports.
proc order_strip {units locations} {
    set band 1080
    set xs [lsort -integer [lmap unit $units {lindex [dict get $locations [lindex $unit 0]] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $units {
        lassign [dict get $locations [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend up [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        } else {
            lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $unit]
        }
    }
    set ordered {}
    foreach half [list $up $down] {
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# Connect a pin to a net, creating the net where the pin has none
proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch the chains
# Sixteen chains of near-equal length. Chains 0 to 14 hold core flops only. Chain 15 starts with
# the fabric flops and goes on through a lockup latch into the core flops, because the fabric
# domain alone would make a chain a quarter as long as the others. Each synchronizer stage, and each
# flop whose output only feeds the next flop, is always followed by that flop, so no chain ends on
# a synchronizer's first stage or enters between its stages. SDFH has only QN, so every flop
# inverts the shifted data.
proc scan_stitch {chains_file {chain_count 16}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_masters {}
    set locations {}
    set domains {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match {SDF*} $master_name]} {
            continue
        }
        lappend scan_masters $master_name
        set box [$inst getBBox]
        dict set locations $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has no clock port behind it"
        }
        dict lappend domains $clock $inst
    }
    set scan_masters [lsort -unique $scan_masters]
    foreach clock [dict keys $domains] {
        if {$clock ni {clk hclk}} {
            error "scan flops on clock $clock have no chain"
        }
    }

    # Keep each synchronizer stage right before the next one
    set successor {}
    set has_predecessor {}
    foreach {inst next} [synchronizer_pairs $scan_masters] {
        if {[clock_source [$inst findITerm CLK]] ne [clock_source [$next findITerm CLK]]} {
            error "synchronizer stages [$inst getName] and [$next getName] are on different clocks"
        }
        if {[dict exists $has_predecessor $next]} {
            error "synchronizer stage [$next getName] follows two flops"
        }
        dict set successor $inst $next
        dict set has_predecessor $next 1
    }

    # Keep each other flop whose output only feeds another flop right before that flop
    # Only within one clock: a pair across the clocks would put a core flop into the fabric part
    # of chain 15, ahead of the lockup latch, where shift misses hold.
    dict for {inst location} $locations {
        if {[dict exists $successor $inst]} {
            continue
        }
        set next [only_successor $inst $scan_masters]
        if {$next ne "" && $next ne $inst && ![dict exists $has_predecessor $next] &&
            [clock_source [$inst findITerm CLK]] eq [clock_source [$next findITerm CLK]]} {
            dict set successor $inst $next
            dict set has_predecessor $next 1
        }
    }

    # Group each run of flops that must stay together into one unit
    set domain_units {}
    dict for {clock members} $domains {
        set units {}
        foreach inst $members {
            if {[dict exists $has_predecessor $inst]} {
                continue
            }
            set unit [list $inst]
            set seen [dict create $inst 1]
            while {[dict exists $successor [lindex $unit end]]} {
                set next [dict get $successor [lindex $unit end]]
                if {[dict exists $seen $next]} {
                    break
                }
                dict set seen $next 1
                lappend unit $next
            }
            lappend units $unit
        }
        dict set domain_units $clock $units
    }
    set total [dict size $locations]
    set target [expr {$total / double($chain_count)}]

    # Cut the core domain into vertical strips, one a chain
    # The last strip is shorter by the fabric flops that lead its chain.
    set units [lsort -integer -index 0 [lmap unit [dict get $domain_units clk] \
        {list [lindex [dict get $locations [lindex $unit 0]] 0] $unit}]]
    set strip 0
    set filled 0
    set strips [dict create]
    foreach item $units {
        set unit [lindex $item 1]
        if {$filled >= ($strip + 1) * $target && $strip < $chain_count - 1} {
            incr strip
        }
        dict lappend strips $strip $unit
        incr filled [llength $unit]
    }

    set file [open $chains_file w]
    puts $file "# Scan chains, written by flow/scan.tcl"
    puts $file "# chain INDEX CLOCKS scan_in PORT scan_out PORT length FLOPS inversions FLOPS, then the flops and"
    puts $file "# lockup latches from scan_in to scan_out"
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [concat {*}[order_strip [dict get $strips $index] $locations]]
        set clocks clk
        set lockup ""

        # Lead the last chain with the fabric flops and a lockup latch
        # The latch is clocked by hclk and open while it is low, so the core flop after it
        # takes the fabric flop's old value even where the core clock arrives late.
        if {$index == $chain_count - 1 && [dict exists $domain_units hclk]} {
            set fabric [concat {*}[order_strip [dict get $domain_units hclk] $locations]]
            set last [lindex $fabric end]
            set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$index]
            $lockup setLocation {*}[$last getLocation]
            $lockup setPlacementStatus PLACED
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            set flops [concat $fabric [list $lockup] $flops]
            set clocks hclk,clk
        }

        # Connect the chain from its scan_in port to its scan_out port
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $flops {
            if {$inst eq $lockup} {
                [$inst findITerm D] connect $net
                set net [net_of_output $inst Q]
            } else {
                [$inst findITerm SI] connect $net
                set net [net_of_output $inst QN]
            }
        }

        # Take the scan_out port off its tie cell
        # The tie cell and any buffer behind the port then drive nothing, and placement removes them.
        if {[$scan_out getNet] ne "NULL"} {
            $scan_out disconnect
        }
        $scan_out connect $net
        set length [expr {[llength $flops] - ($lockup ne "" ? 1 : 0)}]
        lappend lengths $length
        puts $file "chain $index $clocks scan_in scan_in\[$index\] scan_out scan_out\[$index\] length $length inversions $length"
        foreach inst $flops {
            puts $file "  [$inst getName]"
        }
        puts "Scan chain $index on $clocks: $length flops"
    }
    close $file
    puts "Scan stitch: [llength $lengths] chains, longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths]"
}
