# Sector mask ECO logic, mapped to the kit's cells

yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(MASK_DIR)
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}

# Read and flatten
read_verilog -sv $::env(PROJECT_DIR)/eco/mask_logic.v
synth -top gms_mask_logic -flatten
opt_clean -purge

# Name each register after its bit, as the flow's synthesis does
splitnets
yosys rename -wire {t:$_*FF*}

# Map the registers to the low-threshold flop that the flow swaps for its scan twin
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

# Map the logic for delay at the core clock, in the flow's threshold voltages
set libs {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs -liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
abc {*}$libs {*}$dont_use -D 998
opt_clean -purge

# Write the netlist and its size
write_json $out_dir/mask_logic.json
write_verilog -noattr $out_dir/mask_logic.v
tee -o $out_dir/mask_logic_stat.txt stat
