# Constraints of one mode for the hand-off

source [file dirname [info script]]/load.tcl

# Load both corners with their parasitics
# The port budgets name the register nearest the mean clock arrival, and with both corners
# loaded that register is the nearest at both, as at_mean_arrival chooses it.
set mode $::env(VIEW_MODE)
set source $::env(VIEW_SOURCE)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir
set ::clock_tree_built 1
read_stage $source.odb {SS FF}
foreach scene {ss ff} {
    read_spef -corner $scene ${source}_$scene.spef
}

# Read the mode as sign-off does and write it out resolved
set ::env(SIGNOFF_MODE) $mode
read_constraints $project_dir/constraints/gms_$mode.sdc
write_sdc -no_timestamp $views_dir/gms_$mode.sdc
puts "Constraints: $views_dir/gms_$mode.sdc"
