# Timing model of one corner

source [file dirname [info script]]/load.tcl

# Load one corner
# Each corner is written in a session of its own. With both loaded, the fast view would get
# the slow clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set scene [string tolower $corner]
set source $::env(VIEW_SOURCE)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir
set ::clock_tree_built 1
read_stage $source.odb [list $corner]

# Read the model constraints
# They have no drivers, loads or derates, and hold scan_en at 0 as sign-off's functional mode does.
set ::env(SIGNOFF_MODE) func
read_constraints $::env(VIEW_SDC)
read_spef ${source}_$scene.spef
set_propagated_clock [all_clocks]

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]

# Report the clock arrival that the chip's tree must match
set clock_report [open $build_dir/reports/views_${scene}_clocks.rpt w]
foreach clock {clk hclk} {
    set line [format "%s %s mean register clock arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    puts $clock_report $line
    puts "Views: $line"
}
close $clock_report
report_worst_slack -max
report_worst_slack -min

# Write the model
set raw_model $views_dir/gms_${scene}_raw.lib
write_timing_model -library_name gms_$scene -cell_name gms $raw_model

# Find the fastest clock-to-output of every output
# The model gives each output one arc, from its slowest path, and a second timing group on the
# same pins is ignored by the reader. The fastest paths therefore go into an early library,
# which the top reads for min analysis (read_liberty -min). Its arcs are the slow ones moved by
# the fastest path's offset at the same load, so the tables keep the output driver's slope.
# find_timing_paths warns at every call that clk and hclk share no period, which does not
# matter here because every crossing between them is bounded by set_max_delay.
suppress_message STA 1010
proc path_arrival {port clock delay edge} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}
set offsets {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock {clk hclk} {
        foreach edge {rise fall} {
            set slowest [path_arrival $port $clock max $edge]
            set fastest [path_arrival $port $clock min $edge]
            if {$slowest ne "" && $fastest ne ""} {
                dict set offsets $name $clock $edge [expr {$fastest - $slowest}]
            }
        }
    }
}
puts "Views: fastest clock-to-output found for [dict size $offsets] outputs"

# Write the late and early libraries
# The area line also gets the semicolon that the writer leaves off.
set raw_file [open $raw_model]
set lines [split [read $raw_file] "\n"]
close $raw_file
set late_file [open $views_dir/gms_$scene.lib w]
set early_file [open $views_dir/gms_${scene}_early.lib w]
set pin ""
set clock ""
set table ""
set shifted 0
foreach line $lines {
    if {[regexp {^(\s*area\s*:\s*[-0-9.eE+]+)\s*$} $line -> text]} {
        set line "$text ;"
    }
    puts $late_file $line
    if {[string match "library (gms_$scene)*" [string trim $line]]} {
        set line [string map [list gms_$scene gms_${scene}_early] $line]
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        set clock ""
        set table ""
    }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
    if {$table in {cell_rise cell_fall} && [dict exists $offsets $pin $clock] &&
        [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set offset [dict get $offsets $pin $clock [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}] ,]$tail"
        incr shifted
    }
    puts $early_file $line
}
close $late_file
close $early_file
file delete $raw_model
puts "Views: $shifted delay tables moved to the fastest paths in the early library"
puts "Timing model: $views_dir/gms_$scene.lib and $views_dir/gms_${scene}_early.lib"
