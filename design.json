{
  "top": "oed",
  "files": [
    "rtl/mem/oed_sram_256x256.sv",
    "rtl/mem/oed_sram_64x256.sv",
    "rtl/mem/oed_sram_256x64.sv",
    "rtl/mem/oed_sram_256x32.sv",
    "rtl/oed_clock_gate.sv",
    "rtl/oed_sync2.sv",
    "rtl/oed_reset_sync.sv",
    "rtl/oed_sweep.sv",
    "rtl/oed_ingress.sv",
    "rtl/oed_head.sv",
    "rtl/oed_context_bank.sv",
    "rtl/oed_fetch.sv",
    "rtl/oed_window.sv",
    "rtl/oed_select.sv",
    "rtl/oed_aligner.sv",
    "rtl/oed_validator.sv",
    "rtl/oed_writeback.sv",
    "rtl/oed_context.sv",
    "rtl/oed_packer.sv",
    "rtl/oed_station.sv",
    "rtl/oed_egress.sv",
    "rtl/oed_apb_core.sv",
    "rtl/oed_apb_bridge.sv",
    "rtl/oed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oed_tb",
    "files": [
      "tb/oed_tb_pkg.sv",
      "tb/oed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=same_session+entry_overlap",
      "+test=bank_rotation+depth_rate",
      "+test=malformed",
      "+test=control_race+apb_phase",
      "+test=backpressure+stall_phase+type_stall",
      "+test=reset_core",
      "+test=reset_apb+apb_withdraw",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=registers",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oed_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
