# Core clock skew

source $::env(PROJECT_DIR)/flow/load.tcl
set database $::env(CHECK_DB)
set corner [string toupper $::env(CHECK_CORNER)]
set report_file $::env(CHECK_REPORT)
set limit_ps 80.0
set port_window_ps 40.0
if {$corner ni {SS FF}} {
    error "clock_skew: corner $corner is neither SS nor FF"
}

# Read one corner
# Each corner gets a session of its own, because a session with both reports the slowest
# corner's late arrival and the fastest corner's early arrival.
puts "clock_skew $corner: reading $database"
set ::clock_tree_built 1
read_stage $database [list $corner]
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check that a tree is built
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct
    }
}
if {$direct} {
    error "clock_skew $corner: $direct registers sit on the clk port's own net, so no clock tree is built"
}

# Extract the routed wires, or estimate from placement before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    puts "clock_skew $corner: extracting the wires of the routed layout"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
} else {
    puts "clock_skew $corner: no routed clock wire, estimating parasitics from placement"
    estimate_parasitics -placement
}

# Take off the on-chip variation
# Skew is the spread of nominal arrivals, so the 5% derates of the constraints do not apply.
unset_timing_derate

# Read the arrival of the rising edge at every register clock pin
proc arrivals {clock_name} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock_name]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_skew: no arrival at [get_full_name $pin]"
        }
        if {[[$inst getMaster] isBlock]} {
            dict set macros [get_full_name $pin] $arrival
        } else {
            dict set flops [get_full_name $pin] $arrival
        }
    }
    return [list $flops $macros]
}
proc spread {values} {
    set sorted [lsort -real [dict values $values]]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}
proc pin_at {values target} {
    dict for {pin value} $values {
        if {$value == $target} {
            return $pin
        }
    }
    return ""
}

# Find the registers on port paths
# Data ports only: clocks, the asynchronous reset and the scan ports are left out.
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|rst_n|scan_en|scan_in\[\d+\])$} [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] input
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    dict set port_registers $name [expr {[dict exists $port_registers $name] ? "input and output" : "output"}]
}
puts "clock_skew $corner: [llength $inputs] data inputs and [llength $outputs] data outputs reach [dict size $port_registers] port registers"

# Measure each clock
set report [open $report_file w]
puts $report "# Clock arrival at register clock pins, $corner, from $database, without derates"
puts $report "# clock pin arrival_ps from_mean_ps kind"
set failures 0
foreach clock_name {clk hclk} {
    lassign [arrivals $clock_name] flops macros
    if {![dict size $flops]} {
        error "clock_skew $corner: no registers on $clock_name"
    }
    lassign [spread $flops] earliest latest mean
    set skew [expr {$latest - $earliest}]
    puts [format "clock_skew %s: %s, %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $corner $clock_name [dict size $flops] $earliest $latest $mean $skew]
    puts [format "clock_skew %s: %s earliest at %s, latest at %s" $corner $clock_name \
        [pin_at $flops $earliest] [pin_at $flops $latest]]
    if {[dict size $macros]} {
        lassign [spread $macros] macro_earliest macro_latest macro_mean
        puts [format "clock_skew %s: %s, %d SRAM clock pins, arrival %.1f to %.1f ps (not counted in the skew)" \
            $corner $clock_name [dict size $macros] $macro_earliest $macro_latest]
    }

    # List the port registers against the mean
    set deviations {}
    dict for {pin arrival} $flops {
        set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        set kind [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "core"}]
        puts $report [format "%s %s %.1f %+.1f %s" $clock_name $pin $arrival [expr {$arrival - $mean}] $kind]
        if {$kind ne "core"} {
            lappend deviations [list [expr {$arrival - $mean}] $pin $kind]
        }
    }
    dict for {pin arrival} $macros {
        puts $report [format "%s %s %.1f %+.1f sram" $clock_name $pin $arrival [expr {$arrival - $mean}]]
    }
    if {[llength $deviations]} {
        set deviations [lsort -real -index 0 $deviations]
        set outside [llength [lmap item $deviations {expr {abs([lindex $item 0]) > $port_window_ps ? 1 : [continue]}}]]
        puts [format "clock_skew %s: %s, %d port registers from %+.1f to %+.1f ps about the mean, %d beyond %.0f ps" \
            $corner $clock_name [llength $deviations] [lindex $deviations 0 0] [lindex $deviations end 0] \
            $outside $port_window_ps]
        foreach item [concat [lrange $deviations 0 2] [lrange $deviations end-2 end]] {
            puts [format "clock_skew %s:     %+.1f ps %s (%s)" $corner {*}$item]
        }
    }

    # Judge the core clock
    if {$clock_name eq "clk"} {
        set verdict [expr {$skew <= $limit_ps ? "PASS" : "FAIL"}]
        if {$verdict ne "PASS"} {
            incr failures
        }
        puts [format "%s clock_skew %s: clk skew %.1f ps at %d registers, limit %.0f ps" \
            $verdict $corner $skew [dict size $flops] $limit_ps]
    }
}
close $report
puts "clock_skew $corner: arrivals written to $report_file"
if {$failures} {
    exit 1
}
