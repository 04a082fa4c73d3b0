{
  "top": "gms",
  "files": [
    "build/mask/src/rtl/gms_clock_gate.v",
    "build/mask/src/rtl/gms_sync.v",
    "build/mask/src/rtl/gms_reset_sync.v",
    "build/mask/src/rtl/gms_table_ram.v",
    "build/mask/src/rtl/gms_calo_bank.v",
    "build/mask/src/rtl/gms_input.v",
    "build/mask/src/rtl/gms_scale.v",
    "build/mask/src/rtl/gms_rank.v",
    "build/mask/src/rtl/gms_cancel.v",
    "build/mask/src/rtl/gms_sort9.v",
    "build/mask/src/rtl/gms_merge8.v",
    "build/mask/src/rtl/gms_merge_sched.v",
    "build/mask/src/rtl/gms_extrap.v",
    "build/mask/src/rtl/gms_iso.v",
    "build/mask/src/rtl/gms_calo_write.v",
    "build/mask/src/rtl/gms_out.v",
    "build/mask/src/rtl/gms_readout.v",
    "build/mask/src/rtl/gms_ahb.v",
    "build/mask/src/rtl/gms_bridge.v",
    "build/mask/src/rtl/gms_config.v",
    "build/mask/src/rtl/gms.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.998,
      "target_ns": 0.998
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gms_tb",
    "files": [
      "build/mask/src/tb/gms_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mask/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=ties",
      "+test=geometry",
      "+test=commit",
      "+test=calo",
      "+test=ahb",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bridge",
      "+test=mask",
      "+test=mask_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/mask/src/model/gms_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gms_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 44
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
