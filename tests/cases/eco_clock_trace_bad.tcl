# Hold ECO clock walk over an open clock pin

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/eco_lib.tcl
read_stage $build_dir/5_route.odb {FF}
set block [ord::get_db_block]

# Find a scan flop whose clock comes from a tree buffer
set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set victim $inst
            set buffer [$iterm getInst]
        }
    }
    if {$victim ne ""} {
        break
    }
}
if {$victim eq ""} {
    error "eco_clock_trace_bad: no scan flop clocked by a tree buffer"
}

# Open the buffer's input, as a lost connection would leave it
[$buffer findITerm A] disconnect
puts "eco_clock_trace_bad: opened [$buffer getName]/A above [$victim getName]"

# Walk up from the flop, which must stop on the open pin
set clock_pin [get_pins -of_objects [sta_instance [$victim getName]] -filter "lib_pin_name == CLK"]
if {![catch {clock_path_cells $clock_pin} message]} {
    error "eco_clock_trace_bad: the walk passed the open pin and gave [llength $message] cells"
}
if {![string match "ECO: clock pin * is open" $message]} {
    error "eco_clock_trace_bad: the walk stopped for another reason: $message"
}
puts "eco_clock_trace_bad: the walk stopped, as it must: $message"
