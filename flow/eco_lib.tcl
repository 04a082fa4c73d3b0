# Threshold swaps shared by the ECO steps

# The three flavours of a cell share one layout, pins included, so a swap leaves every wire
# and every spacing as the router left them. Each swap is checked against the pin shapes of
# both masters.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc flavour {name order} {
    foreach {from to} $order {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
proc same_layout {master other} {
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set twin_box [$twin getBBox]
        foreach side {xMin yMin xMax yMax} {
            if {[$box $side] != [$twin_box $side]} {
                return 0
            }
        }
    }
    return 1
}

# The master that a swap in the given order would give a cell, or "" where none fits
proc swap_target {cell order} {
    set db [ord::get_db]
    set inst [sta::sta_to_db_inst $cell]
    set new [flavour [[$inst getMaster] getName] $order]
    if {$new eq "" || [$db findMaster $new] eq "NULL" || ![same_layout [$inst getMaster] [$db findMaster $new]]} {
        return ""
    }
    return $new
}
proc swap_cell {cell master_name} {
    replace_cell $cell [lindex [get_lib_cells */$master_name] 0]
}

# Cells of a path's data part, slowest stage first
# The path's points begin at the launching cell's output, whose delay from the clock pin is not
# among them. With with_start, that cell comes first, ahead of the rest.
proc path_cells {path {with_start 0}} {
    set stages {}
    set start {}
    set previous_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            if {$previous_arrival ne ""} {
                lappend stages [list [get_cells -of_objects $pin] [expr {$arrival - $previous_arrival}]]
            } elseif {$with_start && ![llength [get_ports -quiet [get_full_name $pin]]]} {
                set start [get_cells -of_objects $pin]
            }
        }
        set previous_arrival $arrival
    }
    return [concat $start [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]]
}

# Standard cells, and those of them in SLVT
# The share of SLVT cells is held under a limit, for leakage.
proc slvt_counts {} {
    set cell_count 0
    set slvt_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cell_count
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt_count
            }
        }
    }
    return [list $cell_count $slvt_count]
}

# Read a swap list, one "instance master" line each, and apply it to the timer's netlist
proc read_swaps {file} {
    set swaps {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+)} $line -> name master]} {
            error "ECO: cannot read '$line' in $file"
        }
        dict set swaps $name $master
    }
    close $handle
    return $swaps
}
# The timer's instance of a database name
# Database names escape brackets and some slashes, which the timer's lookup does not all undo.
proc sta_instance {name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set inst [sta::find_instance $candidate]
        if {$inst ni {NULL {}} && [[sta::sta_to_db_inst $inst] getName] eq $name} {
            return $inst
        }
    }
    error "ECO: no instance $name in the timer's netlist"
}
proc apply_swaps {swaps} {
    dict for {name master} $swaps {
        swap_cell [sta_instance $name] $master
    }
}

# Worst slack of the paths that the given options select, or 1e9 where there is none
# Each search frees the paths of the one before, so each slack is read at once.
proc worst_slack {delay args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Clock tree: the buffers and gates from a clock pin up to the root, leaf first, and the clock
# pins below a tree cell
proc clock_tree_cell {cell} {
    regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]
}
proc clock_input {cell} {
    set name [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "ECO: clock tree cell [get_full_name $cell] has no pin $name"
}
# The net on a pin, or "" where the pin is open
# The timer returns NULL for an open pin, so the database decides whether the pin is open. A
# connection that the timer cannot follow stops the step, since the branch behind it would be lost.
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL}} {
        return $net
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "ECO: the timer finds no net on [get_full_name $pin]"
    }
    return ""
}
proc clock_path_cells {clock_pin} {
    set chain {}
    set pin $clock_pin
    while {1} {
        set net [pin_net $pin]
        if {$net eq ""} {
            error "ECO: clock pin [get_full_name $pin] is open"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            if {[llength [get_ports -quiet -of_objects $net]]} {
                break
            }
            error "ECO: clock net [get_full_name $net] above [get_full_name $clock_pin] has no driver"
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {![clock_tree_cell $cell]} {
            break
        }
        lappend chain $cell
        set pin [clock_input $cell]
    }
    return $chain
}
proc clock_sinks {cell} {
    set sinks {}
    set queue [list $cell]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [get_pins -of_objects $current -filter "direction == output"] {
            # Skip the open outputs of the dummy loads that balance the tree
            set net [pin_net $output]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[llength [get_ports -quiet [get_full_name $load]]]} {
                    continue
                }
                set load_cell [get_cells -of_objects $load]
                if {[clock_tree_cell $load_cell] && [get_full_name $load] eq [get_full_name [clock_input $load_cell]]} {
                    lappend queue $load_cell
                } else {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}
# The registers and macros whose clock pins these are
proc sink_cells {sinks} {
    return [get_cells -of_objects $sinks]
}

# Clock pins that capture and launch a path, or "" at a port
# The timer's own arcs name them, because the register file macros have two clock pins.
proc capture_clock_pin {path} {
    set endpoint [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} {
        return ""
    }
    set pin [get_property $path endpoint_clock_pin]
    if {$pin in {{} NULL}} {
        error "ECO: no clock pin captures [get_full_name $endpoint]"
    }
    return $pin
}
proc launch_clock_pin {path} {
    set startpoint [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $startpoint]]]} {
        return ""
    }
    set pins {}
    foreach edge [get_timing_edges -to $startpoint] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_register_clock] && [get_full_name $from] ni [lmap pin $pins {get_full_name $pin}]} {
            lappend pins $from
        }
    }
    if {[llength $pins] != 1} {
        error "ECO: [llength $pins] clock pins launch [get_full_name $startpoint]"
    }
    return [lindex $pins 0]
}

# Pins over the slew limit that the session set
proc capture_report {command} {
    set file [file tempfile name]
    close $file
    sta::redirect_file_begin $name
    uplevel 1 $command
    sta::redirect_file_end
    set file [open $name]
    set text [read $file]
    close $file
    file delete $name
    return $text
}
proc slew_violators {} {
    set pins {}
    foreach line [split [capture_report {report_check_types -max_slew -violators}] "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend pins $pin
        }
    }
    # A line that the pattern misses must not read as a clean pin
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "ECO: read [llength $pins] slew violators, the timer counts [sta::max_slew_violation_count]"
    }
    return $pins
}
# Write the cells whose master differs from the given list of masters
proc write_changed {file masters_before {extra {}}} {
    set handle [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $masters_before [$inst getName]]} {
            set note [expr {[dict exists $extra [$inst getName]] ? [dict get $extra [$inst getName]] : ""}]
            puts $handle [string trim "[$inst getName] $master $note"]
        }
    }
    close $handle
}
proc current_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
