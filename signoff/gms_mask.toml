include = "signoff/gms.limits.toml"
design = "eco/design.json"
# 60,000 cells and six macros: every tool gets three times its default time
patience = 3

# Release 1.2 with the sector mask, an ECO on release 1.2's final database
[files]
synth = "build/mask/synth/1_synth.v"
odb = "build/mask/6_final.odb"
gds = "build/mask/6_final.gds"

# The ECO adds cells and wires and moves nothing. The clock tree gains the new registers as sinks
# of its leaf buffers, and its cells and their places stay.
[frozen]
start = "build/gms/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config/pending_mask_*", "u_config/active_mask_*"]
reason = "the new mask registers are new sinks of existing leaf buffers"

# The ECO's own targets, from the synthesized size of the patch (plan, Sector mask ECO)
[[goal]]
figure = "cells_added"
max = 706

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["constraints/gms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gms_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/mask/src/rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/mask/src/rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from the hclk flops to the clk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]",
         "mu_b_data[34]", "mu_b_data[35]", "mu_b_data[36]", "mu_b_data[37]", "mu_b_data[38]", "mu_b_data[39]", "mu_b_data[40]",
         "mu_b_data[41]", "mu_b_data[42]", "mu_b_data[43]", "mu_b_data[44]", "mu_b_data[45]", "mu_b_data[46]", "mu_b_data[47]",
         "mu_b_data[82]", "mu_b_data[83]", "mu_b_data[84]", "mu_b_data[85]", "mu_b_data[86]", "mu_b_data[87]", "mu_b_data[88]",
         "mu_b_data[89]", "mu_b_data[90]", "mu_b_data[91]", "mu_b_data[92]", "mu_b_data[93]", "mu_b_data[94]", "mu_b_data[95]",
         "mu_b_data[130]", "mu_b_data[131]", "mu_b_data[132]", "mu_b_data[133]", "mu_b_data[134]", "mu_b_data[135]", "mu_b_data[136]",
         "mu_b_data[137]", "mu_b_data[138]", "mu_b_data[139]", "mu_b_data[140]", "mu_b_data[141]", "mu_b_data[142]", "mu_b_data[143]",
         "mu_o_data[34]", "mu_o_data[35]", "mu_o_data[36]", "mu_o_data[37]", "mu_o_data[38]", "mu_o_data[39]", "mu_o_data[40]",
         "mu_o_data[41]", "mu_o_data[42]", "mu_o_data[43]", "mu_o_data[44]", "mu_o_data[45]", "mu_o_data[46]", "mu_o_data[47]",
         "mu_o_data[82]", "mu_o_data[83]", "mu_o_data[84]", "mu_o_data[85]", "mu_o_data[86]", "mu_o_data[87]", "mu_o_data[88]",
         "mu_o_data[89]", "mu_o_data[90]", "mu_o_data[91]", "mu_o_data[92]", "mu_o_data[93]", "mu_o_data[94]", "mu_o_data[95]",
         "mu_o_data[130]", "mu_o_data[131]", "mu_o_data[132]", "mu_o_data[133]", "mu_o_data[134]", "mu_o_data[135]", "mu_o_data[136]",
         "mu_o_data[137]", "mu_o_data[138]", "mu_o_data[139]", "mu_o_data[140]", "mu_o_data[141]", "mu_o_data[142]", "mu_o_data[143]",
         "mu_e_data[34]", "mu_e_data[35]", "mu_e_data[36]", "mu_e_data[37]", "mu_e_data[38]", "mu_e_data[39]", "mu_e_data[40]",
         "mu_e_data[41]", "mu_e_data[42]", "mu_e_data[43]", "mu_e_data[44]", "mu_e_data[45]", "mu_e_data[46]", "mu_e_data[47]",
         "mu_e_data[82]", "mu_e_data[83]", "mu_e_data[84]", "mu_e_data[85]", "mu_e_data[86]", "mu_e_data[87]", "mu_e_data[88]",
         "mu_e_data[89]", "mu_e_data[90]", "mu_e_data[91]", "mu_e_data[92]", "mu_e_data[93]", "mu_e_data[94]", "mu_e_data[95]",
         "mu_e_data[130]", "mu_e_data[131]", "mu_e_data[132]", "mu_e_data[133]", "mu_e_data[134]", "mu_e_data[135]", "mu_e_data[136]",
         "mu_e_data[137]", "mu_e_data[138]", "mu_e_data[139]", "mu_e_data[140]", "mu_e_data[141]", "mu_e_data[142]", "mu_e_data[143]"]
reason = "a candidate's track address (bits 47 to 34) is not used, and the slave tells IDLE from BUSY by htrans[1] alone"

# Scan ports in functional mode, on the core clock but for scan_in[15]
[[timing.port]]
name = ["scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 2.250]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]

# Scan shift keeps the functional budgets of the functional ports
[[timing.port]]
name = "mu_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "calo_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ro_in*"
modes = ["shift"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "ro_out*"
modes = ["shift"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "gm_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 2.250]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
output_ns = [0.0, 2.250]

# Scan ports in shift, 40% of the 10 ns shift period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.000]

# Clock-domain crossings and the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.rst_reg"]
to = ["u_bridge.u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the bridge's fabric side follows the core reset through two hclk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
modes = ["func"]
reason = "four-phase handshake of the AHB-Lite bridge, each level through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.host_write", "u_bridge.host_address", "u_bridge.host_write_data"]
modes = ["func"]
reason = "held while the request is up, and taken by a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data"]
modes = ["func"]
reason = "held from its access until the next one, and taken on hclk only when the synchronized acknowledge finishes the read"

# Macro power beyond the Liberty share at the workload: each bank draws 4 mW and each table 1.5 mW
[power]
macro_mw.fakeregfile_128x64 = 3.16
macro_mw.fakeram7_256x32 = 1.19
