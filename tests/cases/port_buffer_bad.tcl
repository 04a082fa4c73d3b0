# Input port without its buffer

set source_dir $::env(CHECK_SOURCE)
set bad_dir $::env(CHECK_DIR)
file mkdir $bad_dir/rules
read_db $source_dir/3_place.odb
set block [ord::get_db_block]

# Find the buffer behind hwrite
set port_net [[$block findBTerm hwrite] getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port_buffer_bad: hwrite has no buffer of its own to remove"
}
set buffer [[lindex $loads 0] getInst]
set buffer_net [[$buffer findITerm Y] getNet]

# Connect the buffer's loads to the port and remove the buffer
set moved 0
foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
        incr moved
    }
}
set buffer_name [$buffer getName]
$buffer setDoNotTouch 0
odb::dbInst_destroy $buffer
odb::dbNet_destroy $buffer_net
puts "port_buffer_bad: removed $buffer_name, hwrite now drives $moved cells directly"

write_db $bad_dir/3_place.odb
foreach name {scan_chains.txt rules/yield_rules.tcl} {
    file copy -force $source_dir/$name $bad_dir/$name
}
