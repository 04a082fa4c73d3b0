# Clock tree with one register delayed

set source_db $::env(CHECK_SOURCE_DB)
set bad_db $::env(CHECK_BAD_DB)
read_db $source_db
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Pick the first scan flop of the muon input registers, which are clocked by clk
set victim ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_input/* [$inst getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "clock_skew_bad: no scan flop with a clock"
}

# Put twelve buffers between its leaf net and its clock pin
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set index 0} {$index < 12} {incr index} {
    set inst [odb::dbInst_create $block $buffer skew_probe_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block skew_probe_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "clock_skew_bad: [$victim getName] clocked through 12 more buffers, renamed skew_probe_register"
$victim rename skew_probe_register
write_db $bad_db
