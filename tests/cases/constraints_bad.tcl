# Constraints with an unconstrained input and with a misspelled port

source $::env(PROJECT_DIR)/flow/load.tcl
set bad_dir $build_dir/constraints_bad
file mkdir $bad_dir
read_stage $build_dir/1_synth.odb
set source [open $project_dir/constraints/gms_func.sdc]
set text [read $source]
close $source

# Leave the calorimeter data without an input delay
set unconstrained $bad_dir/unconstrained.sdc
set file [open $unconstrained w]
foreach line [split $text "\n"] {
    if {![string match {set_input_delay*calo_data*} $line]} {
        puts $file $line
    }
}
close $file
read_constraints $unconstrained
if {![catch {check_constraints} message]} {
    error "constraints_bad: the unconstrained inputs were accepted"
}
puts "constraints_bad: unconstrained endpoints refused ($message)"

# Misspell one port name
set misspelled $bad_dir/misspelled.sdc
set file [open $misspelled w]
puts $file [string map {{mu_valid mu_first} {mu_valid mu_frist}} $text]
close $file
if {![catch {read_constraints $misspelled} message]} {
    error "constraints_bad: the misspelled port was accepted"
}
puts "constraints_bad: misspelled port refused ($message)"
puts "constraints_bad: both bad constraint files failed, as they must"
