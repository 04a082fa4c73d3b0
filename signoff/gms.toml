include = "signoff/gms.limits.toml"
design = "design.json"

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

# Directed and random runs of the same testbench, counted for coverage and mutants
[[extra_bench]]
top = "gms_tb"
files = ["tb/gms_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random", "+test=ties", "+test=geometry", "+test=commit", "+test=calo", "+test=ahb",
            "+test=resets", "+test=reset_sweep"]

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch where scan chain 15 passes from the hclk flops to the clk flops"
