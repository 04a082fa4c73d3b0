# ECO swaps on the routed database

source [file dirname [info script]]/load.tcl
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each cell to the master that the ECO chose
# The setup and slew swaps come first, then the hold swaps that kept setup at SS. Each swap is
# checked again for the same size and pin shapes, so that every wire still fits.
set swapped 0
foreach file [list $build_dir/eco_swaps.txt $build_dir/eco_hold_kept.txt] {
    set swaps_file [open $file]
    foreach line [split [read $swaps_file] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
            error "ECO apply: cannot read '$line'"
        }
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "ECO apply: no instance $name or no master $master_name"
        }
        set old [$inst getMaster]
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "ECO apply: $master_name differs in size from [$old getName]"
        }
        foreach mterm [$old getMTerms] {
            set twin [$master findMTerm [$mterm getName]]
            if {$twin eq "NULL"} {
                error "ECO apply: $master_name has no pin [$mterm getName]"
            }
            foreach side {xMin yMin xMax yMax} {
                if {[[$mterm getBBox] $side] != [[$twin getBBox] $side]} {
                    error "ECO apply: pin [$mterm getName] of $master_name differs from [$old getName]"
                }
            }
        }
        $inst swapMaster $master
        incr swapped
    }
    close $swaps_file
}
puts "ECO apply: $swapped cells swapped on the routed database"

# Check that every net kept its wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "ECO apply: $unrouted nets without wire"
}

write_db $build_dir/5_eco.odb
