# Stage setup

set build_dir $::env(BUILD_DIR)
set project_dir $::env(PROJECT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports $build_dir/logs

# Read the libraries of each corner and a saved database
proc read_stage {odb {corners {SS}}} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set libs {}
        # Leave out the later release that the FF RVT set also ships, whose arcs differ from the
        # other corners'.
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set releases [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
                lappend libs {*}[lsearch -all -inline -not $releases *_250407.lib*]
            }
        }
        lappend libs $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner [string tolower $corner] $lib
            } else {
                read_liberty $lib
            }
        }
    }
    read_db $odb
    source $platform_dir/setRC.tcl

    # Estimate signal wires as routed and extracted
    # The platform's figure is the length-weighted layer value, but extracted nets carry more,
    # from vias, pin access and coupling (run L1: 50.4 ohm/um and 0.186 fF/um over all signal nets).
    set_wire_rc -signal -resistance 5.04e-2 -capacitance 1.856e-1
}

# Read the functional constraints and stop on any name that matches nothing
proc read_constraints {{sdc ""}} {
    global project_dir
    if {$sdc eq ""} {
        set sdc $project_dir/constraints/gms_func.sdc
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp {not found|matches nothing|no objects} $line]} {
            error "constraints: $line"
        }
    }
}

# Stop on any unconstrained endpoint, unclocked register or combinational loop
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    puts $text
    if {[string trim $text] ne ""} {
        error "constraints: check_setup found unconstrained or unclocked timing"
    }
    puts "Constraints: every endpoint constrained"
}
