include = "signoff/gms.limits.toml"
design = "design.json"
# 60,000 cells and six macros: every tool gets three times its default time
patience = 3

[files]
synth = "build/gms/1_synth.v"
odb = "build/gms/6_final.odb"
gds = "build/gms/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gms_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from the hclk flops to the clk flops"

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

# Macro power beyond the Liberty share at the workload: each bank draws 4 mW and each table 1.5 mW
[power]
macro_mw.fakeregfile_128x64 = 3.25
macro_mw.fakeram7_256x32 = 1.32
