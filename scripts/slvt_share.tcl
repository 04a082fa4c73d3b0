# SLVT share

set database $::env(CHECK_DB)
set limit_pct 32.0
puts "slvt_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Count standard cells by threshold voltage
# Taps, fillers and decaps have no signal pin and no threshold that matters, so they are
# counted apart and left out of the share.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavor
}
if {[llength $unknown]} {
    error "slvt_share: [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    error "slvt_share: no standard cells in $database"
}

# Report and judge
foreach {flavor label} {L LVT R RVT SL SLVT SRAM SRAM} {
    puts [format "slvt_share: %-5s %7d cells %6.2f%%" $label [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts "slvt_share: $total logic cells counted, $physical taps, fillers and decaps and $macros macros left out"
set share_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: SLVT share with taps and fillers counted too %.2f%%" \
    [expr {100.0 * [dict get $counts SL] / ($total + $physical)}]]
if {$share_pct > $limit_pct} {
    puts [format "FAIL slvt_share: %.2f%% of cells are SLVT, limit %.0f%%" $share_pct $limit_pct]
    exit 1
}
puts [format "PASS slvt_share: %.2f%% of cells are SLVT, limit %.0f%%" $share_pct $limit_pct]
