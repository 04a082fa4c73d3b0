# Privas-GMS sign-off limits, from the specification.
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 cells

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Core clock: 1.002 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

# Fabric clock: 200 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Muon streams in, west edge
[[timing.port]]
name = "mu_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Calorimeter stream in, north edge
[[timing.port]]
name = "calo_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# Readout bus through the block, south to north
[[timing.port]]
name = "ro_in*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "ro_out*"
modes = ["func"]
output_ns = [0.0, 0.350]

# Sorted muons out, east edge
[[timing.port]]
name = "gm_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 2.250]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 2.250]

# Throughput: one crossing every 25 core cycles, in the sustained workload
[[goal]]
figure = "bench_crossing_cycles"
max = 25

# Latency: last sector of a crossing in to its last muon out, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 56

# Six SRAM macros: four 128x64 two-port banks and two 256x32 tables
[[goal]]
figure = "macro_area_um2"
min = 1825.0
max = 1826.5

# Outline 1.4 wide to 1 tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41

# Outline at the RTL freeze: 48% starting utilization gives 161.784 x 115.560 um
[[goal]]
figure = "die_area_um2"
min = 18600.0
max = 18790.0
