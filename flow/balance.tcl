# Leaf driver balance

set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_steps {2 5 10 14}
set sram_clock_load 40

# Clock slew at SS, in ps
# Sign-off allows 60 ps at the register clock pins at TT, and SS reads about 1.3 times TT (run
# W9: 128 against 98 ps at one pin). A leaf driver is not made smaller above the guard, and is
# made larger above the limit.
set slew_guard 55.0
set slew_limit 70.0

# Pick a size by load
proc sized {sizes steps count suffix} {
    set index 0
    foreach step $steps {
        if {$count > $step} {
            incr index
        }
    }
    return [lindex $sizes [expr {min($index, [llength $sizes] - 1)}]]_ASAP7_75t_$suffix
}

# Count clock pins as register loads
# An SRAM clock pin (25 fF) counts as 40 register clock pins.
proc clock_load {iterms} {
    set load 0
    foreach iterm $iterms {
        incr load [expr {[[[$iterm getInst] getMaster] isBlock] ? $::sram_clock_load : 1}]
    }
    return $load
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Mean SS arrival of each leaf driver's registers and SRAM clock pins, in ps
proc cluster_arrivals {} {
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
            dict lappend times $driver [expr {[dict get $corners ss] * 1e12}]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict lappend times [driver_of [$iterm getNet]] [expr {[dict get $corners ss] * 1e12}]
            }
        }
    }
    return [dict map {driver values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Worst slew at the clock pins that a leaf driver drives, in ps
proc sink_slew {inst} {
    set name [$inst getName]
    set cell ""
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set found [sta::find_instance $candidate]
        if {$found ni {NULL {}} && [[sta::sta_to_db_inst $found] getName] eq $name} {
            set cell $found
            break
        }
    }
    if {$cell eq ""} {
        error "clock tree: no instance $name in the timer's netlist"
    }
    set worst 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# Resize a leaf or leaf driver by one step
# A cell is never resized back, which would only swing, and a gate never goes more than one size
# below the size that its load gives, which would break the slew limit.
proc resize {inst step} {
    if {[dict exists $::last_step $inst] && [dict get $::last_step $inst] == -$step} {
        return 0
    }
    regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set gate [string match ICG* $size]
    set sizes [expr {$gate ? $::gate_sizes : $::buffer_sizes}]
    set index [expr {[lsearch -exact $sizes $size] + $step}]
    set smallest 0
    if {$gate} {
        set load [clock_load [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
        }]]
        regexp {^ICGx(\d+)} [sized $sizes $::gate_steps $load $vt] -> load_size
        set smallest [expr {max(0, [lsearch -exact $sizes ICGx$load_size] - 1)}]
    }
    if {$index < $smallest || $index >= [llength $sizes]} {
        return 0
    }
    if {$step < 0 && [dict exists $::leaf_driver_set $inst] && [sink_slew $inst] > $::slew_guard} {
        return 0
    }
    dict set ::last_step $inst $step
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]_ASAP7_75t_$vt]
    return 1
}

# Balance the leaf drivers by size
# Each leaf driver's mean arrival at SS is set against the median of its clock. A leaf of the
# H-tree whose drivers are early on average is made one size smaller, and a late one one size
# larger. A leaf driver early or late against the rest of its leaf is resized the same way.
# No buffer is added. The estimate command times the tree again after each round.
proc balance_leaf_drivers {leaves rounds estimate} {
    set driver_tolerance 3.0
    set leaf_tolerance 4.0
    set ::last_step {}
    set ::leaf_driver_set {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set ::leaf_driver_set [$iterm getInst] 1
            }
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set means [cluster_arrivals]
        set resized 0
        set by_clock {}
        set leaf_loads {}
        foreach leaf $leaves {
            set port [lindex [split [$leaf getName] _] 0]
            set drivers [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
                expr {[$iterm isInputSignal] && [dict exists $means [$iterm getInst]] ? [$iterm getInst] : [continue]}
            }]
            if {![llength $drivers]} {
                error "clock tree: leaf [$leaf getName] drives no timed register"
            }
            dict lappend by_clock $port {*}[lmap driver $drivers {dict get $means $driver}]
            dict set leaf_loads $leaf $drivers
        }
        set targets [dict map {port values} $by_clock {lindex [lsort -real $values] [expr {[llength $values] / 2}]}]
        set spread {}
        foreach leaf $leaves {
            set port [lindex [split [$leaf getName] _] 0]
            set target [dict get $targets $port]
            set drivers [dict get $leaf_loads $leaf]
            set offsets [lmap driver $drivers {expr {[dict get $means $driver] - $target}}]
            set leaf_offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            if {abs($leaf_offset) > $leaf_tolerance} {
                incr resized [resize $leaf [expr {$leaf_offset > 0 ? 1 : -1}]]
            }
            foreach driver $drivers offset $offsets {
                set own [expr {$offset - $leaf_offset}]
                if {abs($own) > $driver_tolerance} {
                    incr resized [resize $driver [expr {$own > 0 ? 1 : -1}]]
                }
                dict lappend spread $port $offset
            }
        }
        dict for {port offsets} $spread {
            puts [format "Balance round %d on %s: leaf drivers %d, target %.1f ps, %.1f to %+.1f ps" $round $port \
                [llength $offsets] [dict get $targets $port] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        puts "Balance round $round: cells resized $resized"
        if {!$resized} {
            break
        }
        {*}$estimate
    }

    # Upsize every leaf driver whose clock pins exceed the slew limit, whatever the balance
    set upsized 0
    dict for {driver unused} $::leaf_driver_set {
        while {[sink_slew $driver] > $::slew_limit} {
            set ::last_step {}
            if {![resize $driver 1]} {
                puts "Balance: [$driver getName] stays at [format %.1f [sink_slew $driver]] ps of clock slew at its largest size"
                break
            }
            incr upsized
            {*}$estimate
        }
    }
    puts "Balance: leaf drivers upsized for slew $upsized"
}
