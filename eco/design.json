{
  "top": "mmrx",
  "files": [
    "build/eco/rtl/mmrx_pkg.sv",
    "build/eco/rtl/mmrx_clock_gate.sv",
    "build/eco/rtl/mmrx_sync.sv",
    "build/eco/rtl/mmrx_reset_sync.sv",
    "build/eco/rtl/mmrx_buffer_ram.sv",
    "build/eco/rtl/mmrx_policer_ram.sv",
    "build/eco/rtl/mmrx_rx.sv",
    "build/eco/rtl/mmrx_stage.sv",
    "build/eco/rtl/mmrx_wrpath.sv",
    "build/eco/rtl/mmrx_tracker.sv",
    "build/eco/rtl/mmrx_policer.sv",
    "build/eco/rtl/mmrx_descq.sv",
    "build/eco/rtl/mmrx_rdpath.sv",
    "build/eco/rtl/mmrx_regs.sv",
    "build/eco/rtl/mmrx_apb.sv",
    "build/eco/rtl/mmrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "mmrx_tb",
    "files": [
      "tb/mmrx_tb_pkg.sv",
      "tb/mmrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=saturate",
      "+test=errors",
      "+test=exhaust",
      "+test=backpressure",
      "+test=queue",
      "+test=policer",
      "+test=apb",
      "+test=reset",
      "+test=preempt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mmrx_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
