{
  "top": "srg",
  "files": [
    "rtl/srg_sync.sv",
    "rtl/srg_reset_sync.sv",
    "rtl/srg_clock_gate.sv",
    "rtl/srg_cdc_handshake.sv",
    "rtl/srg_sram_256x32.sv",
    "rtl/srg_sram_512x32.sv",
    "rtl/srg_compare.sv",
    "rtl/srg_order_bits.sv",
    "rtl/srg_flop_level.sv",
    "rtl/srg_sram_level.sv",
    "rtl/srg_root.sv",
    "rtl/srg_ingress.sv",
    "rtl/srg_egress.sv",
    "rtl/srg_sequencer.sv",
    "rtl/srg_apb_regs.sv",
    "rtl/srg.sv"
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
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "srg_tb",
    "files": [
      "tb/srg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=order",
      "+test=keys",
      "+test=bypass",
      "+test=backpressure",
      "+test=parity",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srg_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mrps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
