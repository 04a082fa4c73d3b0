# Privas-GMS scan shift mode

source /opt/signoff/sdc.tcl

# Core and fabric clocks
# The tester pulses clk and hclk with one 100 MHz waveform during shift, so the two clocks are
# synchronous here and every scan path between them, chain 15 through its lockup latch included, is
# timed for setup and hold. The functional mode's asynchronous bounds do not apply.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the standard derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable
# Shift mode holds scan_en high, so every flop takes its scan input and every memory enable is off.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Muon streams
set_input_delay {*}$core -max 400 [get_ports {mu_b_data[*] mu_o_data[*] mu_e_data[*] mu_valid mu_first mu_bx[*]}]
set_input_delay {*}$core -min 0 [get_ports {mu_b_data[*] mu_o_data[*] mu_e_data[*] mu_valid mu_first mu_bx[*]}]

# Calorimeter stream
set_input_delay {*}$core -max 500 [get_ports {calo_data[*] calo_valid calo_beat[*] calo_bx[*]}]
set_input_delay {*}$core -min 0 [get_ports {calo_data[*] calo_valid calo_beat[*] calo_bx[*]}]

# Readout bus
set_input_delay {*}$core -max 350 [get_ports {ro_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ro_in[*]}]
set_output_delay {*}$core -max 350 [get_ports {ro_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ro_out[*]}]

# Sorted muons
set_output_delay {*}$core -max 450 [get_ports {gm_muon0[*] gm_muon1[*] gm_valid gm_first gm_bx[*]}]
set_output_delay {*}$core -min 0 [get_ports {gm_muon0[*] gm_muon1[*] gm_valid gm_first gm_bx[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 2250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chain 15 starts with the fabric flops and ends in core flops, behind a lockup latch.
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]

# Core reset
# rst_n is asynchronous and passes a two-flop synchronizer. Its zero input delay only lets the
# bound below time the wire.
set_input_delay {*}$core 0 [get_ports rst_n]
# Bound the asynchronous reset's wire to one core period instead of timing it against the clock.
set_max_delay 998 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any hold violation of an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# Bridge between the domains
# Waive hold on the D pins that take the bridge's data and handshake from the fabric clock. They carry
# no shift data, since every scan flop takes SI while scan_en is high, but the kit's scan flop times D
# whatever SE is. Setup stays timed, and so does every SI path.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_bridge/take_*/D u_bridge/u_request_sync/stage1*/D}]
# Waive hold the same way on the D pins that take the acknowledge, the core reset and the read data
# from the core clock.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_bridge/u_acknowledge_sync/stage1*/D u_bridge/u_core_reset_sync/stage1*/D u_ahb/read_data*/D}]
