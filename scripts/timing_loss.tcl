# Setup loss by stage

source $::env(PROJECT_DIR)/flow/load.tcl
set stage $::env(LOSS_STAGE)
set source_dir [expr {[info exists ::env(LOSS_SOURCE)] ? $::env(LOSS_SOURCE) : $build_dir}]
set out_dir $build_dir/timing_loss
set endpoint_count [expr {[info exists ::env(LOSS_ENDPOINTS)] ? $::env(LOSS_ENDPOINTS) : 200}]
file mkdir $out_dir
puts "Timing loss: stage $stage, databases from $source_dir"

proc need_file {path} {
    if {![file exists $path]} {
        error "timing loss: $path is missing"
    }
    return $path
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Read the functional constraints as sign-off's func mode does
# The SDC holds scan_en at 0 only when SIGNOFF_MODE is set, and the mean clock arrival that
# the port budgets use is measured on the parasitics loaded at that moment, so the
# parasitics must be in place before this is called.
proc read_functional {} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_constraints
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
}

# Latency of the launching clock edge at a register's clock pin
proc launch_latency {path_end} {
    set path [$path_end path]
    set start [$path start_path]
    set pins [$path pins]
    set index [lsearch -exact $pins [$start pin]]
    set clock_pin [lindex $pins [expr {$index + 1}]]
    if {$clock_pin eq "" || ![sta::is_clock $clock_pin]} {
        return ""
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start tag] -> clock_name mark]} {
        error "timing loss: cannot read the launch clock from tag [$start tag]"
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latest ""
    set vertex [lindex [$clock_pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set clock_path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock_name \\$mark \\(clock prop\\)" [$clock_path tag]]} {
                set arrival [$clock_path arrival]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
        $paths finish
    }
    if {$latest eq ""} {
        return ""
    }
    return [ps [expr {$latest - [[sta::find_clock $clock_name] time $clock_edge]}]]
}

# One row of figures for the worst setup path to a pin
proc endpoint_row {pin} {
    set path_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        error "timing loss: no setup path ends at [get_full_name $pin]"
    }
    set path_end [lindex $path_ends 0]
    set path [$path_end path]
    set pins [$path pins]
    foreach data_pin [lrange $pins 0 [lsearch -exact $pins [[$path start_path] pin]]] {
        set db_pin [sta::sta_to_db_pin $data_pin]
        if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL"} {
            dict set ::path_nets [[$db_pin getNet] getName] 1
        }
    }
    set capture ""
    catch {set capture [ps [$path_end target_clk_delay]]}
    return [list [get_full_name $pin] [ps [$path_end slack]] [ps [$path_end data_arrival_time]] \
        [launch_latency $path_end] $capture [ps [$path_end margin]] \
        [get_full_name [[[$path_end path] start_path] pin]]]
}

proc find_endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "timing loss: endpoint $name is not in this database"
    }
    return $pin
}

# Write the table of the listed endpoints
proc write_endpoint_table {file_name} {
    global out_dir
    set list_file [open [need_file $out_dir/endpoints.txt]]
    set names [split [string trim [read $list_file]] "\n"]
    close $list_file
    set table [open $out_dir/$file_name w]
    puts $table [join {endpoint slack_ps arrival_ps launch_clock_ps capture_clock_ps setup_ps startpoint} "\t"]
    set done 0
    foreach name $names {
        puts $table [join [endpoint_row [find_endpoint $name]] "\t"]
        incr done
        if {$done % 50 == 0} {
            puts "Timing loss: $done of [llength $names] endpoints timed"
        }
    }
    close $table
    puts "Timing loss: wrote $out_dir/$file_name"
}

proc report_worst {} {
    report_worst_slack -max -digits 2
    report_tns -digits 2
}

switch $stage {
    final {
        # Time the extracted layout and pick the worst endpoints
        set spef [need_file $source_dir/6_final_ss.spef]
        read_stage [need_file $source_dir/6_final.odb]
        read_spef $spef
        read_functional
        report_worst

        set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count \
            -endpoint_path_count 1 -sort_by_slack]
        set names {}
        foreach path_end $path_ends {
            set name [get_full_name [$path_end pin]]
            if {$name ni $names} {
                lappend names $name
            }
        }
        set names [lrange $names 0 [expr {$endpoint_count - 1}]]
        if {[llength $names] < $endpoint_count} {
            error "timing loss: found only [llength $names] setup endpoints"
        }
        set list_file [open $out_dir/endpoints.txt w]
        puts $list_file [join $names "\n"]
        close $list_file
        puts "Timing loss: [llength $names] endpoints listed"
        set path_nets {}
        write_endpoint_table final.tsv
        set nets_file [open $out_dir/path_nets.txt w]
        puts $nets_file [join [dict keys $path_nets] "\n"]
        close $nets_file
        puts "Timing loss: [dict size $path_nets] nets on the worst paths"
    }
    place {
        # Time the tree on placement-estimated wires as the flow does
        # A trial (LOSS_TRIAL, a name) replaces the platform's signal wire values by LOSS_SIGNAL_RC.
        read_stage [need_file $source_dir/4_cts.odb]

        # Restore the platform's wire values, with which the tree of run C9 was repaired
        source $platform_dir/setRC.tcl
        set table_name place.tsv
        if {[info exists ::env(LOSS_TRIAL)]} {
            lassign $::env(LOSS_SIGNAL_RC) resistance capacitance
            set_wire_rc -signal -resistance $resistance -capacitance $capacitance
            set table_name place_$::env(LOSS_TRIAL).tsv
            puts "Timing loss: trial $::env(LOSS_TRIAL), signal wire $resistance kohm/um, $capacitance fF/um"
        }
        set_wire_rc -clock -layer M5
        if {[info exists ::env(LOSS_ESTIMATE_SPEF)]} {
            estimate_parasitics -placement -spef_file $::env(LOSS_ESTIMATE_SPEF)
        } else {
            estimate_parasitics -placement
        }
        read_functional
        report_worst
        write_endpoint_table $table_name
    }
    grt {
        # Time the global route on its own parasitic estimate
        # The database keeps the guides of its global route, which the estimate reads.
        read_stage [need_file $source_dir/5_1_grt.odb]
        set guided 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                incr guided
            }
        }
        if {!$guided} {
            error "timing loss: $source_dir/5_1_grt.odb holds no route guides"
        }
        puts "Timing loss: $guided nets with route guides"
        if {[info exists ::env(LOSS_ESTIMATE_SPEF)]} {
            estimate_parasitics -global_routing -spef_file $::env(LOSS_ESTIMATE_SPEF)
        } else {
            estimate_parasitics -global_routing
        }
        read_functional
        report_worst
        write_endpoint_table grt.tsv
    }
    layers {
        # Measure the routed signal wire by layer
        read_stage [need_file $source_dir/5_route.odb]
        read_functional

        # Find the clock nets once the timer has traced the clocks
        report_worst_slack -max -digits 2
        set clock_nets {}
        foreach net [sta::find_all_clk_nets] {
            dict set clock_nets $net 1
        }
        puts "Timing loss: [dict size $clock_nets] clock nets left out"

        set lengths {}
        set net_table [open $out_dir/net_length.tsv w]
        puts $net_table "net\tlength_um\tvias"
        set measured 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $net]} {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set net_length 0
            set vias 0
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            set path [odb::dbWirePath]
            set shape [odb::dbWirePathShape]
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set box [$shape cget -shape]
                    if {[$box isVia]} {
                        incr vias
                        continue
                    }
                    set dx [$box getDX]
                    set dy [$box getDY]
                    set length [expr {max($dx, $dy) - min($dx, $dy)}]
                    dict incr lengths [[$shape cget -layer] getName] $length
                    incr net_length $length
                }
            }
            puts $net_table "[$net getName]\t[expr {$net_length / 1000.0}]\t$vias"
            incr measured
            if {$measured % 10000 == 0} {
                puts "Timing loss: $measured signal nets measured"
            }
        }
        close $net_table

        # Weight the platform's layer values by length
        set layer_rc {}
        set rc_file [open [need_file $platform_dir/setRC.tcl]]
        foreach line [split [read $rc_file] "\n"] {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
                dict set layer_rc $layer [list $r $c]
            }
        }
        close $rc_file
        set total 0
        dict for {layer length} $lengths {
            incr total $length
        }
        if {!$total} {
            error "timing loss: no routed signal wire found"
        }
        set table [open $out_dir/layers.tsv w]
        puts $table "layer\tlength_um\tshare\tr_kohm_per_um\tc_ff_per_um"
        set weighted_r 0.0
        set weighted_c 0.0
        foreach layer [lsort [dict keys $lengths]] {
            set length [dict get $lengths $layer]
            lassign [dict get $layer_rc $layer] r c
            set share [expr {double($length) / $total}]
            set weighted_r [expr {$weighted_r + $share * $r}]
            set weighted_c [expr {$weighted_c + $share * $c}]
            puts $table [format "%s\t%.1f\t%.4f\t%s\t%s" $layer [expr {$length / 1000.0}] $share $r $c]
        }
        puts $table [format "weighted\t%.1f\t1\t%.5e\t%.5e" [expr {$total / 1000.0}] $weighted_r $weighted_c]
        close $table
        puts [format "Timing loss: %d signal nets, %.0f um, weighted %.5e kohm/um %.5e fF/um" \
            $measured [expr {$total / 1000.0}] $weighted_r $weighted_c]
    }
    summary {
        # Compare the stages endpoint by endpoint
        proc read_table {path} {
            set table_file [open [need_file $path]]
            set lines [split [string trim [read $table_file]] "\n"]
            close $table_file
            set rows {}
            foreach line [lrange $lines 1 end] {
                set fields [split $line "\t"]
                dict set rows [lindex $fields 0] $fields
            }
            return $rows
        }
        proc statistics {values} {
            set sorted [lsort -real $values]
            set count [llength $sorted]
            set middle [expr {$count / 2}]
            set median [expr {$count % 2 ? [lindex $sorted $middle] :
                ([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
            set square 0.0
            foreach value $sorted {
                set square [expr {$square + ($value - $mean) ** 2}]
            }
            set p95 [lindex $sorted [expr {int(round(0.95 * ($count - 1)))}]]
            return [format "%8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $mean $median [expr {sqrt($square / $count)}] \
                $p95 [lindex $sorted end] [lindex $sorted 0]]
        }
        set trials [lmap path [lsort [glob -nocomplain $out_dir/place_*.tsv]] {file rootname [file tail $path]}]
        set stages [list place grt final {*}$trials]
        foreach name $stages {
            set tables($name) [read_table $out_dir/$name.tsv]
        }
        set endpoints [dict keys $tables(final)]
        foreach name $stages {
            if {[dict size $tables($name)] != [llength $endpoints]} {
                error "timing loss: $name.tsv has [dict size $tables($name)] endpoints, final.tsv [llength $endpoints]"
            }
        }

        # Losses are positive where the later stage is worse
        set steps {{place grt} {grt final} {place final}}
        foreach trial $trials {
            lappend steps [list $trial final]
        }
        set header {endpoint}
        foreach name $stages {
            lappend header ${name}_slack ${name}_arrival ${name}_launch ${name}_capture
        }
        foreach step $steps {
            lassign $step from to
            lappend header slack_loss_${from}_${to} arrival_gain_${from}_${to} capture_loss_${from}_${to}
        }
        set table [open $out_dir/loss.tsv w]
        puts $table [join $header "\t"]
        foreach endpoint $endpoints {
            set row [list $endpoint]
            foreach name $stages {
                if {![dict exists $tables($name) $endpoint]} {
                    error "timing loss: $endpoint is missing from $name.tsv"
                }
                lassign [dict get $tables($name) $endpoint] -> slack arrival launch capture
                set figures($name,$endpoint) [list $slack $arrival $launch $capture]
                lappend row $slack $arrival $launch $capture
            }
            foreach step $steps {
                lassign $step from to
                lassign $figures($from,$endpoint) slack_a arrival_a launch_a capture_a
                lassign $figures($to,$endpoint) slack_b arrival_b launch_b capture_b
                set slack_loss [expr {$slack_a - $slack_b}]
                set arrival_gain [expr {$arrival_b - $arrival_a}]
                set capture_loss [expr {$capture_a - $capture_b}]
                lappend row [format %.2f $slack_loss] [format %.2f $arrival_gain] [format %.2f $capture_loss]
                lappend losses($from,$to,slack) $slack_loss
                lappend losses($from,$to,arrival) $arrival_gain
                lappend losses($from,$to,capture) $capture_loss
                if {$launch_a ne "" && $launch_b ne ""} {
                    lappend losses($from,$to,launch) [expr {$launch_b - $launch_a}]
                    lappend losses($from,$to,data) [expr {($arrival_b - $launch_b) - ($arrival_a - $launch_a)}]
                }
            }
            puts $table [join $row "\t"]
        }
        close $table

        set report [open $out_dir/summary.txt w]
        puts $report "Setup loss over the [llength $endpoints] worst endpoints of the extracted layout, ps"
        puts $report "(positive: the later stage is worse)"
        puts $report ""
        foreach name $stages {
            set slacks {}
            foreach endpoint $endpoints {
                lappend slacks [lindex $figures($name,$endpoint) 0]
            }
            puts $report [format "%-14s slack mean %8.1f median %8.1f worst %8.1f" $name \
                [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] \
                [lindex [statistics $slacks] 1] [lindex [lsort -real $slacks] 0]]
        }
        puts $report ""
        puts $report [format "%-24s %-26s %8s %8s %8s %8s %8s %8s" step figure mean median sd p95 largest smallest]
        foreach step $steps {
            lassign $step from to
            foreach {key label} {slack "slack loss" arrival "data arrival, later by" launch "launch clock, later by"
                data "data path, longer by" capture "capture clock, earlier by"} {
                puts $report [format "%-24s %-26s %s" $from->$to $label [statistics $losses($from,$to,$key)]]
            }
        }
        close $report
        puts [read [open $out_dir/summary.txt]]
    }
    spef {
        # Sum the wire resistance and capacitance of the signal nets in each SPEF
        # LOSS_SPEF is the extracted file, LOSS_PLACE_SPEF the placement estimate of the same
        # netlist, and LOSS_GRT_SPEF an optional global-route estimate. Resistors that end on a
        # pin are summed apart, because the estimate gives each pin a fixed resistor that
        # set_wire_rc does not scale.
        proc spef_totals {path} {
            global net_set
            set spef [open [need_file $path]]
            set names {}
            set section ""
            set key ""
            set net ""
            set c_scale 1.0
            set r_scale 1.0
            foreach group {nets critical} {
                dict set totals $group {count 0 r 0.0 r_pin 0.0 c 0.0}
            }
            while {[gets $spef line] >= 0} {
                if {[string index $line 0] eq "*"} {
                    set words [split $line]
                    switch -- [lindex $words 0] {
                        *C_UNIT {
                            set c_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "PF" ? 1000.0 : 1.0)}]
                        }
                        *R_UNIT {
                            set r_scale [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
                        }
                        *NAME_MAP {
                            set section map
                        }
                        *D_NET {
                            set key [lindex $words 1]
                            set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
                            set name [string map {\\ {}} $name]
                            set groups {}
                            if {[info exists net_set($name)]} {
                                set groups $net_set($name)
                            }
                            foreach group $groups {
                                dict with totals $group {
                                    incr count
                                    set c [expr {$c + [lindex $words 2] * $c_scale}]
                                }
                            }
                            set section net
                        }
                        *RES {
                            set section res
                        }
                        *CAP - *CONN {
                            set section net
                        }
                        *END {
                            set section ""
                            set groups {}
                        }
                        default {
                            if {$section eq "map"} {
                                dict set names [lindex $words 0] [lindex $words 1]
                            }
                        }
                    }
                } elseif {$section eq "res" && [llength $groups]} {
                    lassign [regexp -all -inline {\S+} $line] -> from to value
                    set value [expr {$value * $r_scale}]
                    set prefix [string length $key:]
                    set on_pin [expr {[string range $from 0 $prefix-1] ne "$key:" || [string range $to 0 $prefix-1] ne "$key:"}]
                    foreach group $groups {
                        dict with totals $group {
                            set r [expr {$r + $value}]
                            if {$on_pin} {
                                set r_pin [expr {$r_pin + $value}]
                            }
                        }
                    }
                }
            }
            close $spef
            return $totals
        }

        # Read the routed length of every signal net
        # Database names escape brackets and SPEF names escape more, so they are compared bare.
        set length_file [open [need_file $out_dir/net_length.tsv]]
        gets $length_file
        set lengths(nets) 0.0
        set counts(nets) 0
        while {[gets $length_file line] >= 0} {
            lassign [split $line "\t"] name length
            if {$length > 0} {
                set name [string map {\\ {}} $name]
                set net_set($name) nets
                set net_length($name) $length
                set lengths(nets) [expr {$lengths(nets) + $length}]
                incr counts(nets)
            }
        }
        close $length_file

        # Mark the nets on the worst paths
        set nets_file [open [need_file $out_dir/path_nets.txt]]
        set lengths(critical) 0.0
        set counts(critical) 0
        foreach name [split [string trim [read $nets_file]] "\n"] {
            set name [string map {\\ {}} $name]
            if {[info exists net_set($name)]} {
                lappend net_set($name) critical
                set lengths(critical) [expr {$lengths(critical) + $net_length($name)}]
                incr counts(critical)
            }
        }
        close $nets_file
        puts [format "Timing loss: %d routed signal nets (%.0f um), %d of them on the worst paths (%.0f um)" \
            $counts(nets) $lengths(nets) $counts(critical) $lengths(critical)]

        # Sum each file
        set files [list extracted $::env(LOSS_SPEF) place $::env(LOSS_PLACE_SPEF)]
        if {[info exists ::env(LOSS_GRT_SPEF)]} {
            lappend files grt $::env(LOSS_GRT_SPEF)
        }
        set report [open $out_dir/spef_rc.txt w]
        puts $report "parasitics\tnets\tcount\trouted_um\tr_kohm\tr_pin_kohm\tc_ff\tr_kohm_per_routed_um\tc_ff_per_routed_um"
        foreach {label path} $files {
            puts "Timing loss: reading $path"
            set totals($label) [spef_totals $path]
            foreach group {nets critical} {
                dict with totals($label) $group {
                    if {$count != $counts($group)} {
                        error "timing loss: $path holds $count of the $counts($group) $group"
                    }
                    set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.5e\t%.5e" $label $group $count \
                        $lengths($group) [expr {$r / 1000.0}] [expr {$r_pin / 1000.0}] $c \
                        [expr {$r / 1000.0 / $lengths($group)}] [expr {$c / $lengths($group)}]]
                }
                puts $report $line
                puts "Timing loss: $line"
            }
        }

        # Scale the platform's signal wire to the extracted totals
        set rc_file [open [need_file $platform_dir/setRC.tcl]]
        if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> wire_r wire_c]} {
            error "timing loss: no signal wire values in setRC.tcl"
        }
        close $rc_file
        foreach group {nets critical} {
            set extracted [dict get $totals(extracted) $group]
            set estimate [dict get $totals(place) $group]
            set r_scale [expr {([dict get $extracted r] - [dict get $estimate r_pin]) /
                ([dict get $estimate r] - [dict get $estimate r_pin])}]
            set c_scale [expr {[dict get $extracted c] / [dict get $estimate c]}]
            set steiner [expr {([dict get $estimate r] - [dict get $estimate r_pin]) / 1000.0 / $wire_r}]
            set line [format "%s: routed/Steiner length %.3f, R x %.3f, C x %.3f: set_wire_rc -signal -resistance %.3e -capacitance %.3e" \
                $group [expr {$lengths($group) / $steiner}] $r_scale $c_scale \
                [expr {$wire_r * $r_scale}] [expr {$wire_c * $c_scale}]]
            puts $report $line
            puts "Timing loss: $line"
        }
        close $report
    }
    default {
        error "timing loss: LOSS_STAGE must be final, place, grt, layers, spef or summary"
    }
}
