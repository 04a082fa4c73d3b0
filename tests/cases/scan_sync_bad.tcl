# Scan chain ending on a synchronizer's first stage

set source_dir $::env(CHECK_SOURCE)
set bad_dir $::env(CHECK_DIR)
file mkdir $bad_dir/rules
read_db $source_dir/3_place.odb
set block [ord::get_db_block]

# Find the chain that holds the request synchronizer's first stage
set file [open $source_dir/scan_chains.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set chain ""
set first_line ""
set members {}
foreach line $lines {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set chain $index
    } elseif {[regexp {^  (u_bridge/u_request_sync/stage1\S*)$} $line -> name]} {
        set first_line [lsearch -exact $lines $line]
        break
    }
}
if {$first_line eq ""} {
    error "scan_sync_bad: no chain holds the first stage of u_bridge/u_request_sync"
}
set first [$block findInst $name]
set second [$block findInst [string trim [lindex $lines $first_line+1]]]
set last_line $first_line
while {$last_line + 1 < [llength $lines] && [string match {  *} [lindex $lines $last_line+1]]} {
    incr last_line
}
set last [$block findInst [string trim [lindex $lines $last_line]]]
puts "scan_sync_bad: chain $chain goes from [$first getName] to [$second getName] and ends on [$last getName]"

# Close the chain over the first stage
set before_net [[$first findITerm SI] getNet]
[$second findITerm SI] disconnect
[$second findITerm SI] connect $before_net

# Move the scan_out path from the last flop to the first stage
# The path is the port itself or the buffer that leads to it.
proc leads_to {net target} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} {
            return 1
        }
        set buffers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
        if {[llength $buffers] != 1} {
            return 0
        }
        set net [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
    }
    return 0
}
set tail_net [[$last findITerm QN] getNet]
set first_net [[$first findITerm QN] getNet]
set scan_out [$block findBTerm "scan_out\[$chain\]"]
set moved ""
if {[$scan_out getNet] eq $tail_net} {
    $scan_out disconnect
    $scan_out connect $first_net
    set moved [$scan_out getName]
} else {
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] &&
            [leads_to [[[$iterm getInst] findITerm Y] getNet] [$scan_out getNet]]} {
            # Lift the port buffer's dont_touch while it is moved, since odb refuses to
            # reconnect a dont_touch cell
            set buffer [$iterm getInst]
            set held [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            $iterm disconnect
            $iterm connect $first_net
            $buffer setDoNotTouch $held
            set moved [$buffer getName]
            break
        }
    }
}
if {$moved eq ""} {
    error "scan_sync_bad: no path from [$last getName] to [$scan_out getName]"
}
[$first findITerm SI] disconnect
[$first findITerm SI] connect $tail_net
puts "scan_sync_bad: [$first getName] now ends chain $chain, through $moved"

# Write the restitched chain list
set lines [linsert $lines $last_line+1 [lindex $lines $first_line]]
set lines [lreplace $lines $first_line $first_line]
set file [open $bad_dir/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file

write_db $bad_dir/3_place.odb
file copy -force $source_dir/rules/yield_rules.tcl $bad_dir/rules/yield_rules.tcl
