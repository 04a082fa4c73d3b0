# Hold buffer breakdown

foreach name {PROJECT_DIR BUILD_DIR FLOW_HOME} {
    if {![info exists ::env($name)]} {
        error "hold_breakdown: $name is not set"
    }
}
source $::env(PROJECT_DIR)/flow/load.tcl
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/4_cts.odb"}]
set report_dir [expr {[info exists ::env(HOLD_REPORTS)] ? $::env(HOLD_REPORTS) : "$build_dir/reports/hold_breakdown"}]
if {![file readable $database]} {
    error "hold_breakdown: no database at $database"
}
file mkdir $report_dir
set corners {ff ss}

# Read the stage with both corners and the built tree
puts "hold_breakdown: reading $database"
read_stage $database {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# Estimate the clock wires on M5, as the clock tree stage did when it repaired hold.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The two clocks are asynchronous, so every report would repeat that they share no period.
suppress_message STA 1010
set block [ord::get_db_block]
foreach key [array names ::clock_arrival::chosen] {
    puts "hold_breakdown: port budgets count from $key"
}

# Find the hold buffers
# The resizer names every buffer of repair_timing -hold "hold" and a number, inside the
# module of its net. The name alone must not decide, so each one must also be a buffer
# whose input lies off the clock network.
set holds {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name]} {
        continue
    }
    set master [$inst getMaster]
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
        error "hold_breakdown: $name is a [$master getName], not a buffer"
    }
    set input_pin [get_pins $name/A]
    if {[sta::is_clock [lindex $input_pin 0]]} {
        error "hold_breakdown: $name sits on the clock network"
    }
    dict set holds $name $inst
    dict incr masters [$master getName]
}
if {![dict size $holds]} {
    error "hold_breakdown: no hold buffer in $database"
}
puts "hold_breakdown: [dict size $holds] hold buffers: $masters"

# Count the other buffers of the same masters
set others 0
foreach inst [$block getInsts] {
    if {[dict exists $masters [[$inst getMaster] getName]] && ![dict exists $holds [$inst getName]]} {
        incr others
    }
}
puts "hold_breakdown: $others other instances of those masters, not counted"

# Follow each buffer down to the pins that its chain drives
proc chain_ends {name} {
    global holds chain_ends_of
    if {[info exists chain_ends_of($name)]} {
        return $chain_ends_of($name)
    }
    set ends {}
    set net [[[dict get $holds $name] findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "hold_breakdown: $name drives nothing"
    }
    foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[dict exists $holds $load_name]} {
            lappend ends {*}[chain_ends $load_name]
        } elseif {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
            lappend ends [list endpoint $load_name/[[$iterm getMTerm] getName]]
        } else {
            lappend ends [list through $load_name/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $ends]} {
        error "hold_breakdown: the chain below $name reaches no pin"
    }
    set chain_ends_of($name) [lsort -unique $ends]
    return $chain_ends_of($name)
}
set path_keys {}
dict for {name inst} $holds {
    foreach end [chain_ends $name] {
        dict set path_keys $end 1
    }
}
set kinds {}
foreach key [dict keys $path_keys] {
    dict incr kinds [lindex $key 0]
}
puts "hold_breakdown: the chains end on [dict size $path_keys] pins ($kinds)"

# Time one served path at one corner
# A chain that ends on a register, an SRAM or a port serves every path into that pin. One
# that ends on a gate is timed through that gate's input.
proc path_options {key} {
    lassign $key kind pin
    switch $kind {
        endpoint { return [list -to [get_pins $pin]] }
        port { return [list -to [get_ports $pin]] }
        through { return [list -through [get_pins $pin]] }
    }
}
proc path_slack {key corner} {
    set ends [find_timing_paths -path_delay min -scenes $corner {*}[path_options $key]]
    if {![llength $ends]} {
        error "hold_breakdown: no hold path for $key at $corner"
    }
    return [expr {[get_property [lindex $ends 0] slack]}]
}

# Read one full-clock report
# The launch clock runs to the start register's clock pin or, for an input, to the
# reference pin before the external delay. The capture clock runs to the uncertainty line.
proc parse_report {text key} {
    set fields {}
    set section launch
    set launch {}
    set data {}
    set capture {}
    set start_instance ""
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)(.*)$} $line -> start kind]} {
            dict set fields start $start
            dict set fields start_port [regexp {input port} $kind]
            if {![dict get $fields start_port]} {
                set start_instance $start
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> delay time edge pin]} {
            switch $section {
                launch {
                    lappend launch [list $pin $time]
                    if {$start_instance ne "" && [string first $start_instance/ $pin] == 0} {
                        set section data
                    }
                }
                data { lappend data [list $pin $time $delay] }
                capture { lappend capture [list $pin $time] }
            }
            continue
        }
        if {[regexp {input external delay} $line]} {
            set section data
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value] && $section eq "data"} {
            dict set fields data_arrival $value
            set section capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> value]} {
            dict set fields uncertainty $value
            set section done
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
            dict set fields crpr [expr {0.0 - $value}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> value]} {
            dict set fields hold_time $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            dict set fields slack $value
        }
    }
    foreach field {start data_arrival uncertainty crpr hold_time slack} {
        if {![dict exists $fields $field]} {
            error "hold_breakdown: no $field in the report for $key"
        }
    }
    if {![llength $launch] || ![llength $data] || ![llength $capture] || $section ne "done"} {
        error "hold_breakdown: cannot split the report for $key into launch, data and capture"
    }

    # Find the last pin that both clock paths share
    set common ""
    set common_launch 0.0
    set common_capture 0.0
    foreach launch_row $launch capture_row $capture {
        if {$launch_row eq "" || $capture_row eq "" || [lindex $launch_row 0] ne [lindex $capture_row 0]} {
            break
        }
        lassign $launch_row common common_launch
        set common_capture [lindex $capture_row 1]
    }
    set launch_arrival [lindex $launch end 1]
    set capture_arrival [lindex $capture end 1]
    dict set fields common $common
    dict set fields launch_arrival $launch_arrival
    dict set fields capture_arrival $capture_arrival
    dict set fields launch_pin [lindex $launch end 0]
    dict set fields capture_pin [lindex $capture end 0]
    dict set fields unshared_launch [expr {$launch_arrival - $common_launch}]
    dict set fields unshared_capture [expr {$capture_arrival - $common_capture}]
    dict set fields skew [expr {$capture_arrival - $launch_arrival - [dict get $fields crpr]}]

    # Sum the hold buffers on the data path
    set buffer_delay 0.0
    set buffers 0
    foreach row $data {
        if {[regexp {(^|/)hold[0-9]+/Y$} [lindex $row 0]]} {
            set buffer_delay [expr {$buffer_delay + [lindex $row 2]}]
            incr buffers
        }
    }
    dict set fields end_pin [lindex $data end 0]
    dict set fields buffer_delay $buffer_delay
    dict set fields data_delay [expr {[dict get $fields data_arrival] - $launch_arrival - $buffer_delay}]
    dict set fields path_buffers $buffers
    return $fields
}

# Time every served path at both corners
set paths {}
set examples {}
set count 0
foreach key [dict keys $path_keys] {
    foreach corner $corners {
        sta::redirect_string_begin
        report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3 {*}[path_options $key]
        set text [sta::redirect_string_end]
        dict set paths $key $corner [parse_report $text $key]
        if {$corner eq "ff"} {
            dict set examples $key $text
        }
    }
    incr count
    if {$count % 250 == 0} {
        puts "hold_breakdown: timed $count of [dict size $path_keys] paths"
    }
}
puts "hold_breakdown: timed [dict size $paths] paths at [join $corners { and }]"

# Take the median of a list
proc median {values} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Measure the room on the paths that leave the input registers
# Clocking the registers behind the input ports earlier would shorten their own hold paths,
# and every path that they launch would lose the same time.
set port_registers {}
set room {}
dict for {key entry} $paths {
    set end_pin [dict get $entry ff end_pin]
    if {[dict get $entry ff start_port] && ![string match */SI $end_pin] && [string first / $end_pin] >= 0} {
        dict set port_registers [file dirname $end_pin] 1
    }
}
if {[dict size $port_registers]} {
    lappend room "# Paths launched by the [dict size $port_registers] registers behind input ports, worst hold slack at each endpoint"
    foreach corner $corners {
        set slacks {}
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -from [get_cells [dict keys $port_registers]] \
            -group_path_count 1000000 -endpoint_path_count 1] {
            lappend slacks [get_property $path_end slack]
        }
        set line [format "%s: %d endpoints, worst %.1f ps, median %.1f ps" $corner [llength $slacks] \
            [tcl::mathfunc::min {*}$slacks] [median $slacks]]
        foreach limit {10 20 30 40} {
            append line [format ", %d below %d ps" [llength [lmap slack $slacks {expr {$slack < $limit ? 1 : [continue]}}]] $limit]
        }
        lappend room $line
        puts "hold_breakdown: input registers launch to $line"
    }
}

# Time them again without clock derates, then without uncertainty
# The data paths keep their derates. What the slack gains is the clock derate that CRPR left.
puts "hold_breakdown: timing without clock derates"
foreach side {-early -late} {
    foreach type {-cell_delay -net_delay} {
        set_timing_derate $side -clock $type 1.0
    }
}
foreach key [dict keys $paths] {
    foreach corner $corners {
        dict set paths $key $corner slack_no_derate [path_slack $key $corner]
    }
}

# Read the late arrival at both clock pins without derates
# The early and the late arrival of one clock pin differ even without derates. CRPR removes
# that difference on the shared part only, and an input delay on a reference pin gets no CRPR.
proc late_arrival {pin_name corner} {
    set pin [lindex [get_pins $pin_name] 0]
    if {$pin eq ""} {
        error "hold_breakdown: no pin $pin_name"
    }
    dict for {found time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {[lindex $found 1] eq $corner} {
            return [expr {$time * 1e12}]
        }
    }
    error "hold_breakdown: no late arrival at $pin_name at $corner"
}
foreach key [dict keys $paths] {
    foreach corner $corners {
        set at [dict get $paths $key $corner]
        dict set paths $key $corner skew_late [expr {[late_arrival [dict get $at capture_pin] $corner] \
            - [late_arrival [dict get $at launch_pin] $corner]}]
    }
}
puts "hold_breakdown: timing without clock derates or hold uncertainty"
set_clock_uncertainty -hold 0 [all_clocks]
foreach key [dict keys $paths] {
    foreach corner $corners {
        dict set paths $key $corner slack_no_pessimism [path_slack $key $corner]
    }
}

# Collect the uncertainties
set uncertainties {}
dict for {key entry} $paths {
    foreach corner $corners {
        lappend uncertainties [dict get $entry $corner uncertainty]
    }
}

# Classify each path
proc unit_of {name is_port} {
    if {$is_port} {
        regsub {\[.*$} $name {} name
        return $name
    }
    set parts [split $name /]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}
proc is_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
dict for {key corner_fields} $paths {
    set fields [dict get $corner_fields ff]
    set start [dict get $fields start]
    set end_pin [dict get $fields end_pin]
    set end_is_port [expr {[string first / $end_pin] < 0}]
    set end_instance [expr {$end_is_port ? "" : [file dirname $end_pin]}]
    if {[string match */SI $end_pin]} {
        set class "scan shift"
    } elseif {[dict get $fields start_port]} {
        set class "port input"
    } elseif {[is_macro $start] || (!$end_is_port && [is_macro $end_instance])} {
        set class "SRAM"
    } elseif {$end_is_port} {
        set class "port output"
    } else {
        set class "functional"
    }
    dict set paths $key class $class
    dict set paths $key pair "[unit_of $start [dict get $fields start_port]] -> [unit_of $end_pin $end_is_port]"

    # Estimate the slack before repair and what pessimism takes of it
    # Taking the hold buffers' own stage delays off the path gives the slack that repair met.
    # The binding corner is the one that asks for more buffers of the path's own delay.
    set before {}
    set pessimism {}
    set binding ff
    set most -1.0
    foreach corner $corners {
        set at [dict get $corner_fields $corner]
        dict set before $corner [expr {[dict get $at slack] - [dict get $at buffer_delay]}]
        dict set pessimism $corner [expr {[dict get $at slack_no_pessimism] - [dict get $at slack]}]
        set derate [expr {[dict get $at slack_no_derate] - [dict get $at slack]}]
        dict set paths $key $corner derate $derate
        dict set paths $key $corner skew_nominal [expr {[dict get $at skew] - $derate}]
        dict set paths $key $corner spread [expr {[dict get $at skew] - $derate - [dict get $at skew_late]}]
        if {[dict get $at path_buffers]} {
            set needed [expr {-[dict get $before $corner] / ([dict get $at buffer_delay] / [dict get $at path_buffers])}]
            if {$needed > $most} {
                set most $needed
                set binding $corner
            }
        }
    }
    set deficit [expr {max(0.0, -[dict get $before $binding])}]
    set share [expr {$deficit > 0 ? min(1.0, [dict get $pessimism $binding] / $deficit) : 1.0}]
    set clean 1
    foreach corner $corners {
        if {[dict get $before $corner] + [dict get $pessimism $corner] < 0} {
            set clean 0
        }
    }
    dict set paths $key binding $binding
    dict set paths $key before $before
    dict set paths $key deficit $deficit
    dict set paths $key pessimism_share $share
    dict set paths $key clean_without_pessimism $clean
}

# Give each buffer the worst path that its chain serves
set buffers {}
set mixed 0
dict for {name inst} $holds {
    set worst ""
    set classes {}
    foreach key [chain_ends $name] {
        dict set classes [dict get $paths $key class] 1
        set slack [dict get $paths $key ff slack]
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $key
            set worst_slack $slack
        }
    }
    if {[dict size $classes] > 1} {
        incr mixed
    }
    set master [$inst getMaster]
    dict set buffers $name [dict create key $worst master [$master getName] \
        area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]]
}
puts "hold_breakdown: $mixed buffers serve paths of more than one class, each counted with its worst path"

# Collect the figures of a group of buffers
proc summarize {names} {
    global buffers paths corners
    set area 0.0
    set clean 0
    set shared 0.0
    set values {}
    foreach name $names {
        set buffer [dict get $buffers $name]
        set key [dict get $buffer key]
        set area [expr {$area + [dict get $buffer area]}]
        incr clean [dict get $paths $key clean_without_pessimism]
        set shared [expr {$shared + [dict get $paths $key pessimism_share]}]
        foreach corner $corners {
            set at [dict get $paths $key $corner]
            dict lappend values $corner,unshared [expr {[dict get $at unshared_launch] + [dict get $at unshared_capture]}]
            dict lappend values $corner,crpr [dict get $at crpr]
            dict lappend values $corner,derate [dict get $at derate]
            dict lappend values $corner,spread [dict get $at spread]
            dict lappend values $corner,skew [dict get $at skew_late]
            dict lappend values $corner,hold [dict get $at hold_time]
            dict lappend values $corner,data [dict get $at data_delay]
            dict lappend values $corner,before [dict get $paths $key before $corner]
        }
    }
    set result [dict create buffers [llength $names] area $area clean $clean pessimism_buffers $shared]
    dict for {field list} $values {
        dict set result $field [median $list]
    }
    return $result
}
proc summary_line {label names} {
    set figures [summarize $names]
    set line [format "%-44s %6d %8.2f" $label [dict get $figures buffers] [dict get $figures area]]
    foreach corner {ff ss} {
        foreach field {unshared crpr derate spread skew hold data before} {
            append line [format " %11.1f" [dict get $figures $corner,$field]]
        }
    }
    append line [format " %6d %8.0f" [dict get $figures clean] [dict get $figures pessimism_buffers]]
    return $line
}

# Group the buffers by class and by unit pair
set by_class {}
set by_pair {}
foreach name [dict keys $buffers] {
    set key [dict get $buffers $name key]
    dict lappend by_class [dict get $paths $key class] $name
    dict lappend by_pair "[dict get $paths $key class]: [dict get $paths $key pair]" $name
}

# Write the summary
set header [format "%-44s %6s %8s" group buffers area_um2]
foreach corner {ff ss} {
    foreach field {unshared crpr derate spread skew hold data before} {
        append header [format " %11s" ${corner}_$field]
    }
}
append header [format " %6s %8s" clean pess_buf]
set summary [open $report_dir/hold_breakdown.rpt w]
puts $summary "# Hold buffers of $database by the path that each serves"
puts $summary "# Medians in ps over the buffers of each group, each buffer with the worst path that it serves."
puts $summary "# unshared: clock delay from the common pin to both clock pins; crpr: pessimism removal credit;"
puts $summary "# derate: slack that the clock derates take after that credit; spread: early against late arrival"
puts $summary "# of the clock paths without derates, after the credit; skew: late arrival at capture less late"
puts $summary "# arrival at launch without derates; hold: library hold time; data: data path delay less the hold"
puts $summary "# buffers; before: slack with the path's own hold buffers taken off, about"
puts $summary "# data - skew - spread - derate - uncertainty - hold."
puts $summary "# clean: buffers whose path would meet hold at both corners before repair without clock derates"
puts $summary "# and uncertainty; pess_buf: buffers weighted by the share of the deficit that those two make."
puts $summary "# Hold uncertainty on every path: [lsort -unique $uncertainties] ps"
puts $summary "# [dict size $holds] hold buffers ($masters), [dict size $paths] served pins, $mixed buffers serve more than one class"
puts $summary ""
puts $summary $header
puts $summary [summary_line all [dict keys $buffers]]
foreach class [lsort [dict keys $by_class]] {
    puts $summary [summary_line $class [dict get $by_class $class]]
}
puts $summary ""
puts $summary $header
set ranked {}
dict for {group names} $by_pair {
    lappend ranked [list [llength $names] $group]
}
foreach item [lsort -integer -decreasing -index 0 $ranked] {
    set group [lindex $item 1]
    puts $summary [summary_line $group [dict get $by_pair $group]]
}
if {[llength $room]} {
    puts $summary ""
    puts $summary [join $room "\n"]
}
close $summary

# Write one line per buffer and per served path
set table [open $report_dir/hold_buffers.tsv w]
puts $table [join {buffer master area_um2 class pair served_pin start end_pin ff_slack ss_slack} "\t"]
dict for {name buffer} $buffers {
    set key [dict get $buffer key]
    puts $table [join [list $name [dict get $buffer master] [format %.4f [dict get $buffer area]] \
        [dict get $paths $key class] [dict get $paths $key pair] [string map {\\ ""} [lindex $key 1]] \
        [dict get $paths $key ff start] [dict get $paths $key ff end_pin] \
        [dict get $paths $key ff slack] [dict get $paths $key ss slack]] "\t"]
}
close $table
set table [open $report_dir/hold_paths.tsv w]
set columns {slack slack_no_derate slack_no_pessimism crpr derate uncertainty hold_time skew skew_nominal skew_late spread data_delay unshared_launch unshared_capture buffer_delay path_buffers common}
set heading {served_pin class pair start end_pin binding deficit clean_without_pessimism}
foreach corner $corners {
    foreach column $columns {
        lappend heading ${corner}_$column
    }
}
puts $table [join $heading "\t"]
dict for {key entry} $paths {
    set row [list [string map {\\ ""} [lindex $key 1]] [dict get $entry class] [dict get $entry pair] [dict get $entry ff start] \
        [dict get $entry ff end_pin] [dict get $entry binding] [format %.3f [dict get $entry deficit]] \
        [dict get $entry clean_without_pessimism]]
    foreach corner $corners {
        foreach column $columns {
            set value [dict get $entry $corner $column]
            lappend row [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
        }
    }
    puts $table [join $row "\t"]
}
close $table

# Keep the full report of the worst path of each class at FF
set worst_of {}
dict for {key entry} $paths {
    set class [dict get $entry class]
    set slack [dict get $entry ff slack]
    if {![dict exists $worst_of $class] || $slack < [lindex [dict get $worst_of $class] 1]} {
        dict set worst_of $class [list $key $slack]
    }
}
set report [open $report_dir/hold_examples.rpt w]
puts $report "# Worst served hold path of each class at FF, with the full clock paths"
dict for {class item} $worst_of {
    puts $report "\n# $class: [string map {\\ ""} [lindex $item 0 1]]"
    puts $report [dict get $examples [lindex $item 0]]
}
close $report

# Print the class summary
set summary [open $report_dir/hold_breakdown.rpt]
puts [read $summary]
close $summary
puts "hold_breakdown: written to $report_dir"
