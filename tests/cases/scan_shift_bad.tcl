# Scan netlist with one chain broken

set source_db $::env(CHECK_SOURCE_DB)
set chains_file $::env(CHECK_CHAINS)
set bad_db $::env(CHECK_BAD_DB)
read_db $source_db
set block [ord::get_db_block]

# Find the flops of chain 5
set chain 5
set flops {}
set current ""
set file [open $chains_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> current]} {
        continue
    }
    if {$current == $chain && [regexp {^  (\S+)$} $line -> name]} {
        lappend flops $name
    }
}
close $file
if {[llength $flops] < 4} {
    error "scan_shift_bad: chain $chain lists [llength $flops] flops"
}

# Feed the middle flop from the flop two places before it, so that one flop drops out
set position [expr {[llength $flops] / 2}]
set skipped [$block findInst [lindex $flops [expr {$position - 1}]]]
set target [$block findInst [lindex $flops $position]]
set source [$block findInst [lindex $flops [expr {$position - 2}]]]
set scan_input [$target findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "scan_shift_bad: chain $chain now skips [$skipped getName], flop [expr {$position}] of [llength $flops]"
write_db $bad_db
