# Shift crossing of scan chain 15

source $::env(PROJECT_DIR)/flow/load.tcl
set database $::env(CHECK_DB)
set corner [string toupper $::env(CHECK_CORNER)]
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set chains_file $::env(CHECK_CHAINS)
set report_file $::env(CHECK_REPORT)
set chain 15
set lockup_name scan_lockup_$chain
if {$corner ni {SS FF}} {
    error "shift_crossing: corner $corner is neither SS nor FF"
}

# Find the flops on each side of the lockup latch
puts "shift_crossing $corner: reading chain $chain from $chains_file"
set file [open $chains_file]
set members {}
set current ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set current $index
    } elseif {$current eq $chain && [string trim $line] ne ""} {
        lappend members [string trim $line]
    }
}
close $file
set position [lsearch -exact $members $lockup_name]
if {$position < 1 || $position >= [llength $members] - 1} {
    error "shift_crossing: $lockup_name has no flop before and after it in chain $chain of $chains_file"
}
set fabric_member [lindex $members $position-1]
set core_member [lindex $members $position+1]
set fabric_name [string map {\\ {}} $fabric_member]
set core_name [string map {\\ {}} $core_member]
puts "shift_crossing $corner: $fabric_name -> $lockup_name -> $core_name"

# Read the libraries of one corner
# The kit's clock gates carry a condition on their falling arc that disables the rising one while
# SE is held at 1, so in shift no clock would reach the gated fabric flops or the latch. Each
# sequential library is read from a run-time copy without that condition.
source $platform_dir/liberty_suppressions.tcl
set mended_dir $build_dir/liberty/$corner
file mkdir $mended_dir
set mended 0
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            if {[string match *_250407.lib* $lib]} {
                continue
            }
            if {$group eq "SEQ"} {
                set in [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}]]
                set text [read $in]
                close $in
                incr mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                set lib $mended_dir/[regsub {\.gz$} [file tail $lib] {}]
                set out [open $lib w]
                puts -nonewline $out $text
                close $out
            }
            read_liberty $lib
        }
    }
}
if {!$mended} {
    error "shift_crossing: no clock gate arc found to mend in the $corner libraries"
}
puts "shift_crossing $corner: $mended clock gate arcs mended"
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Read the layout, its parasitics and the shift constraints
puts "shift_crossing $corner: reading $database"
read_db $database
source $platform_dir/setRC.tcl
puts "shift_crossing $corner: reading $spef"
read_spef $spef
set ::clock_tree_built 1
puts "shift_crossing $corner: reading $sdc"
read_constraints $sdc
foreach name {clk hclk} {
    if {[get_clocks -quiet $name] eq ""} {
        error "shift_crossing: $sdc defines no clock $name"
    }
}
report_clock_properties

# Find the three cells and their pins
foreach name [list $fabric_member $lockup_name $core_member] {
    if {[get_cells -quiet $name] eq ""} {
        error "shift_crossing: $name is not in $database"
    }
}
set lockup_d [get_pins $lockup_name/D]
set core_si [get_pins $core_member/SI]

# Report the worst path to a pin
# Returns the slack in ps and what is wrong with the path.
proc judge {label pin side expected_start expected_clocks through} {
    global corner report
    set name [get_full_name $pin]
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "shift_crossing $corner: $label, no constrained path"
        return [list "" [list "no constrained $side path to $name"]]
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $path $property]
        lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 3
    puts $report "# $label\n[sta::redirect_string_end]"
    if {![string is double -strict $slack] || $slack > 1e20} {
        puts "shift_crossing $corner: $label, unconstrained path from $start"
        return [list "" [list "the $side path to $name is unconstrained"]]
    }
    puts [format "shift_crossing %s: %s, slack %.1f ps, from %s (%s) to %s (%s)" $corner $label $slack \
        $start [lindex $clocks 0] $name [lindex $clocks 1]]

    # Check the path against the chain
    set problems {}
    if {![string equal -length [string length $expected_start] $expected_start $start]} {
        lappend problems "the $side path to $name starts at $start, not at $expected_start"
    }
    if {$clocks ne $expected_clocks} {
        lappend problems "the $side path to $name runs from [join $clocks { to }], not [join $expected_clocks { to }]"
    }
    if {$through ne "" && [lsearch -exact $pins $through] < 0} {
        lappend problems "the $side path to $name does not pass $through"
    }
    if {$slack < 0} {
        lappend problems [format "negative %s slack of %.1f ps at %s" $side $slack $name]
    }
    return [list $slack $problems]
}

# Time both halves for setup and hold
# The latch opens on the falling edge of hclk, so the core flop takes the shifted bit half a cycle
# after the fabric flop launched it, however late clk arrives.
puts "shift_crossing $corner: timing the crossing"
set report [open $report_file w]
puts $report "# Shift crossing of chain $chain, $corner, $database, $sdc"
set failures {}
set summary {}
foreach {label pin side start clocks through} [list \
    "latch setup" $lockup_d max $fabric_name/ {hclk hclk} "" \
    "latch hold" $lockup_d min $fabric_name/ {hclk hclk} "" \
    "core flop setup" $core_si max "" {hclk clk} $lockup_name/Q \
    "core flop hold" $core_si min "" {hclk clk} $lockup_name/Q] {
    lassign [judge $label $pin $side $start $clocks $through] slack problems
    lappend summary "$label [expr {$slack eq "" ? "not timed" : [format "%.1f ps" $slack]}]"
    foreach problem $problems {
        lappend failures "$label: $problem"
    }
}
close $report
puts "shift_crossing $corner: paths written to $report_file"

# Judge the corner
set summary [join $summary ", "]
if {[llength $failures]} {
    foreach failure $failures {
        puts "shift_crossing $corner: $failure"
    }
    puts "FAIL shift_crossing $corner: [llength $failures] faults ($summary)"
    exit 1
}
puts "PASS shift_crossing $corner: setup and hold met through $lockup_name ($summary)"
