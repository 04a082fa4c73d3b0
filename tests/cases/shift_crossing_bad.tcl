# Chain 15 with its lockup latch bypassed, or shift constraints with asynchronous clocks

set mode $::env(CHECK_BAD_MODE)

if {$mode eq "bypass"} {
    # Feed the core flop after the latch straight from the fabric flop before it
    read_db $::env(CHECK_SOURCE_DB)
    set block [ord::get_db_block]
    set lockup [$block findInst scan_lockup_15]
    if {$lockup eq "NULL"} {
        error "shift_crossing_bad: no scan_lockup_15 in $::env(CHECK_SOURCE_DB)"
    }
    set fabric_net [[$lockup findITerm D] getNet]
    set core_pin ""
    foreach iterm [[[$lockup findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set core_pin $iterm
        }
    }
    if {$core_pin eq ""} {
        error "shift_crossing_bad: scan_lockup_15 drives no scan input"
    }
    $core_pin disconnect
    $core_pin connect $fabric_net
    puts "shift_crossing_bad: [[$core_pin getInst] getName]/SI now on [$fabric_net getName], the latch drives nothing"
    write_db $::env(CHECK_BAD_DB)
} elseif {$mode eq "asynchronous"} {
    # Put the functional mode's asynchronous bounds between clk and hclk back into shift
    set file [open $::env(CHECK_FUNC_SDC)]
    set text [read $file]
    close $file
    set start [string first "# Bridge between the domains" $text]
    if {$start < 0} {
        error "shift_crossing_bad: no bridge exceptions in $::env(CHECK_FUNC_SDC)"
    }
    set file [open $::env(CHECK_SDC)]
    set shift [read $file]
    close $file
    set file [open $::env(CHECK_BAD_SDC) w]
    puts $file "$shift\n[string range $text $start end]"
    close $file
    puts "shift_crossing_bad: $::env(CHECK_BAD_SDC) holds the shift constraints with the functional clock crossing bounds"
} else {
    error "shift_crossing_bad: unknown mode $mode"
}
