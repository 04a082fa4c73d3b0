# Finishing

source [file dirname [info script]]/load.tcl
set ::clock_tree_built 1
read_stage $build_dir/5_eco.odb {SS FF}
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build_dir/reports

# Fill the empty rows
# Filler only: decap cells placed after routing can break the spacing to the wires. The
# padding sites of rule 2 take filler too. Each gap takes the filler of its neighbours'
# threshold voltage, so every flavour's filler is given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supply pins of every cell
global_connect

# Write the layout, netlist and constraints
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Extract parasitics
# The kit has one set of extraction rules, so both corners carry the same parasitics. Each
# corner still gets its own file, which the views and the ECO read by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $build_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Report timing on the extracted layout
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/final_hold_paths.rpt
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Write the summary
sta::redirect_file_begin $reports/final_summary.rpt
puts "Final summary, written by flow/finish.tcl"
report_checks -path_delay max -scenes ss -format slack_only
report_checks -path_delay min -scenes ff -format slack_only
report_checks -path_delay min -scenes ss -format slack_only
report_tns -max
report_tns -min
report_design_area
report_cell_usage
sta::redirect_file_end
puts [read [open $reports/final_summary.rpt]]

# Analyse the static drop
# The platform gives M8 and M9 no resistance, which stops the analysis, so they take the
# values of the extraction rules. Cell power is vectorless here, so the figure is an estimate.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -corner ss -error_file $reports/final_ir_$net_name.rpt
}
