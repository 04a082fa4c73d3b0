# Sector mask ECO: repair the new logic's timing

source $::env(PROJECT_DIR)/flow/load.tcl
set mask_dir $::env(MASK_DIR)
set gms_dir $::env(GMS_DIR)
set ::clock_tree_built 1
read_stage $mask_dir/7_1_insert.odb {SS FF}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $mask_dir/reports
source $gms_dir/rules/yield_rules.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Read the lists of the insertion
proc read_list {file} {
    set handle [open $file]
    set names [lmap line [split [read $handle] "\n"] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
    close $handle
    return $names
}
set changed_names [read_list $mask_dir/changed_nets.txt]
set new_names [read_list $mask_dir/new_cells.txt]
set changed [dict create]
foreach name $changed_names {
    dict set changed $name 1
}
set new_cells [dict create]
foreach name $new_names {
    dict set new_cells $name 1
}

# Estimate the changed nets and read the rest as extracted
# Release 1.2's parasitics stand for every net that the ECO left alone, and the placement
# estimate for the changed nets, which have no wires yet.
puts "mask_repair: parasitics [clock format [clock seconds] -format %T]"
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $mask_dir/unchanged.spef
}
puts "mask_repair: timing [clock format [clock seconds] -format %T]"
report_worst_slack -max
report_worst_slack -min

# Hold the release still
# Only the new cells may be sized, and only their own nets buffered. A release net that the ECO
# taps keeps its wires to the release's pins, and only its new branch is timed against it.
set held_insts 0
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_insts
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {![string match eco_mask_net_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
# Free the release's cells that load a new net
# The resizer stops on a dont-touch load of a net that it buffers. These cells may not change,
# so any that the repair resizes is set back afterwards.
set freed [dict create]
foreach net [$block getNets] {
    if {![string match eco_mask_net_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $new_cells [$inst getName]]} {
            $inst setDoNotTouch 0
            dict set freed $inst [[$inst getMaster] getName]
        }
    }
}
puts "mask_repair: [dict size $freed] release cells on new nets freed for buffering"

# The new registers keep the sites and leaves that the insertion gave them
# Repair may change a register's threshold voltage, which keeps its footprint, but not its size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFHx2_* SDFHx3_* SDFHx4_*}
puts "mask_repair: $held_insts cells and $held_nets nets held"

# Leave the release's own endpoints out of the repair
# Release 1.2 is signed off on them, and no repair may touch their cells. Without this, the
# repair stops at the first of them that it cannot mend, short of the new endpoints. The
# exceptions live in this session only.
set held_endpoints {}
set endpoint_pins {}
set new_endpoints 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        if {[dict exists $changed [$net getName]]} {
            incr new_endpoints
            lappend endpoint_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend held_endpoints [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set_false_path -setup -to $held_endpoints
set_false_path -hold -to $held_endpoints
set held_ports [get_ports -quiet {gm_* ro_out* hrdata* hreadyout hresp scan_out*}]
set_false_path -to $held_ports
puts "mask_repair: [llength $held_endpoints] register and macro pins held, $new_endpoints on changed nets"

# Report the new paths before repair
proc new_path_report {file} {
    global new_names
    set pins {}
    foreach name $new_names {
        foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
            lappend pins $pin
        }
    }
    report_checks -path_delay max -scenes ss -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pin fanout} -digits 1 > $file.setup.rpt
    report_checks -path_delay min -scenes ff -through $pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap input_pin fanout} -digits 1 > $file.hold.rpt
}
new_path_report $reports/mask_repair_before

# Repair slew, load, setup and hold on the new logic
# The margins are those of the global-route repair of release 1.2, which cover what detailed
# routing adds (setup 40 ps, hold 8 ps).
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
}
puts "mask_repair: repair starts [clock format [clock seconds] -format %T]"
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 8
set restored 0
dict for {inst master_name} $freed {
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "mask_repair: $restored resized release cells set back"

# Add hold buffers where the repair left less than the margin
# repair_timing counts only negative slack here, so each endpoint under the margin (8 ps) gets a buffer
# at its pin, in rounds, each on fresh estimates. A register of the release keeps its place and
# size, and only its data pin moves to the buffer's net.
proc reestimate {} {
    global mask_dir
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $mask_dir/unchanged.spef
    }
}
set hold_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    reestimate
    set short {}
    foreach name $endpoint_pins {
        set pin [sta::find_pin $name]
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < 8.0} {
            lappend short $name
        }
    }
    puts "mask_repair: hold round $round, [llength $short] endpoints under the margin"
    if {[llength $short] == 0} {
        break
    }
    foreach name $short {
        set pin [sta::find_pin $name]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        incr hold_buffers
        set inst [$iterm getInst]
        set net [$iterm getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
            -buffer_name eco_mask_hold_$hold_buffers -net_name eco_mask_hold_net_$hold_buffers
        if {![dict exists $new_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        $net setDoNotTouch [expr {![string match eco_mask_net_* [$net getName]]}]
    }
}
puts "mask_repair: $hold_buffers hold buffers added"

set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts "mask_repair: [llength $repair_cells] cells added by repair"

# Put the new logic and the repair's cells on free sites
# Repair sizes cells in place and puts its buffers anywhere, so every new cell but the registers
# is placed again near where it stands, with the same rules as in the insertion.
set core [$block getCoreArea]
source $project_dir/eco/mask_sites.tcl
set movable {}
set fixed {}
foreach inst [$block getInsts] {
    if {([dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isSequential]) || [lsearch -exact $repair_cells $inst] >= 0} {
        lappend movable $inst
    } else {
        lappend fixed $inst
    }
}
site_map $fixed
read_m2_map $mask_dir/m2_taken.txt
set displacement 0
foreach inst $movable {
    set box [$inst getBBox]
    set distance [place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set displacement [expr {max($displacement, $distance)}]
}
puts "mask_repair: [llength $movable] cells placed, at most [expr {$displacement / 1000.0}] um from where repair left them"
set_placement_padding -masters $padded_masters -left 1 -right 1
check_placement -verbose
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Report the new paths after repair
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $mask_dir/unchanged.spef
}
set new_names [concat $new_names [lmap inst $repair_cells {$inst getName}]]
new_path_report $reports/mask_repair_after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Time every endpoint again, the release's own among them
# The new registers load the release's leaf buffers, and the changed nets carry release paths too.
unset_path_exceptions -setup -to $held_endpoints
unset_path_exceptions -hold -to $held_endpoints
unset_path_exceptions -to $held_ports
puts "mask_repair: every endpoint, setup at SS and hold at FF"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/mask_repair_all.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/mask_repair_all.hold.rpt

# List the nets to route
# These are exactly the nets without wires: the release's routes stand for every other net.
set to_route {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend to_route [$net getName]
}
set file [open $mask_dir/route_nets.txt w]
puts $file [join $to_route "\n"]
close $file
set file [open $mask_dir/eco_cells.txt w]
puts $file [join $new_names "\n"]
close $file
puts "mask_repair: [llength $to_route] nets to route, [llength $new_names] new cells"
write_db $mask_dir/7_2_repair.odb
