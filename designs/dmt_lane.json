{
  "top": "dmt_lane",
  "files": [
    "rtl/dmt_ram_2p_64x64.sv",
    "rtl/dmt_ram_1p_256x64.sv",
    "rtl/dmt_ram_2p_128x64.sv",
    "rtl/dmt_clock_gate.sv",
    "rtl/lane_*.sv",
    "rtl/dmt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmt_lane_tb",
    "files": [
      "tb/dmt_tb_*.sv",
      "tb/dmt_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=tonemaps",
      "+test=training",
      "+test=commit",
      "+test=late_host",
      "+test=rx_stall",
      "+test=reset",
      "+test=regs",
      "+test=loop",
      "+test=offset_after_boundary,offset_at_boundary",
      "+test=one_cycle_reset",
      "+test=rx_offset_window"
    ],
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "model/dmt_lane_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/dmt_lane.mk",
    "sdc": [
      "constraints/dmt_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware-Efficient Twiddle Factor Generator for Mixed-Radix-2/3/4/5 FFTs"
    ]
  }
}
