# Netlist with too many SLVT cells

set source_db $::env(CHECK_SOURCE_DB)
set bad_db $::env(CHECK_BAD_DB)
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]

# Swap LVT and RVT cells to their SLVT twins until two fifths of the logic is SLVT
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavor]} {
        continue
    }
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
        continue
    }
    if {$flavor eq "SL"} {
        incr slvt
    } else {
        lappend logic [list $inst $base]
    }
}
set total [expr {[llength $logic] + $slvt}]
set swapped 0
foreach item $logic {
    if {$slvt >= 0.4 * $total} {
        break
    }
    lassign $item inst base
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr slvt
        incr swapped
    }
}
puts "slvt_share_bad: $swapped cells swapped to SLVT, $slvt of $total"
write_db $bad_db
