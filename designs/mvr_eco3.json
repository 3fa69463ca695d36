{
  "top": "mvr",
  "files": [
    "build/eco3/src/rtl/mvr_pkg.sv",
    "build/eco3/src/rtl/mvr_clock_gate.sv",
    "build/eco3/src/rtl/mvr_sync.sv",
    "build/eco3/src/rtl/mvr_reset_sync.sv",
    "build/eco3/src/rtl/mvr_sram_256x64.sv",
    "build/eco3/src/rtl/mvr_sram_256x32.sv",
    "build/eco3/src/rtl/mvr_window_fetch.sv",
    "build/eco3/src/rtl/mvr_window_read.sv",
    "build/eco3/src/rtl/mvr_bilinear.sv",
    "build/eco3/src/rtl/mvr_patch.sv",
    "build/eco3/src/rtl/mvr_bicubic.sv",
    "build/eco3/src/rtl/mvr_candidates.sv",
    "build/eco3/src/rtl/mvr_sequencer.sv",
    "build/eco3/src/rtl/mvr_select.sv",
    "build/eco3/src/rtl/mvr_apb_regs.sv",
    "build/eco3/src/rtl/mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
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
    "top": "mvr_tb",
    "files": [
      "build/eco3/src/tb/models/fakeram_256x64.v",
      "build/eco3/src/tb/models/fakeram7_256x32.v",
      "build/eco3/src/tb/mvr_model.sv",
      "build/eco3/src/tb/mvr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=resets +seed=1",
      "+test=stalls +seed=2",
      "+test=sizes +seed=3",
      "+test=malformed +seed=4",
      "+test=apb +seed=5",
      "+test=presetn_events +seed=9",
      "+test=presetn_frame_end +seed=10",
      "+test=presetn_reads +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/tb/mvr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
