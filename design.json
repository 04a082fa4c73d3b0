{
  "top": "gms",
  "files": [
    "rtl/gms_clock_gate.v",
    "rtl/gms_sync.v",
    "rtl/gms_reset_sync.v",
    "rtl/gms_table_ram.v",
    "rtl/gms_calo_bank.v",
    "rtl/gms_input.v",
    "rtl/gms_scale.v",
    "rtl/gms_rank.v",
    "rtl/gms_cancel.v",
    "rtl/gms_sort9.v",
    "rtl/gms_merge8.v",
    "rtl/gms_merge_sched.v",
    "rtl/gms_extrap.v",
    "rtl/gms_iso.v",
    "rtl/gms_calo_write.v",
    "rtl/gms_out.v",
    "rtl/gms_readout.v",
    "rtl/gms_ahb.v",
    "rtl/gms_bridge.v",
    "rtl/gms_config.v",
    "rtl/gms.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.998, "target_ns": 0.998},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gms_tb",
    "files": ["tb/gms_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random", "+test=ties", "+test=geometry", "+test=commit",
                 "+test=calo", "+test=ahb", "+test=resets", "+test=reset_sweep", "+test=bridge",
                 "+test=mask", "+test=mask_traffic"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gms_model.py",
  "macros": ["fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gms_func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": 44},
  "lineage": {"kind": "own", "documents": []}
}
