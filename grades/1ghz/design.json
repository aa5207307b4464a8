{
  "top": "bseg",
  "files": [
    "build/1ghz/src/rtl/reset_sync.sv",
    "build/1ghz/src/rtl/clock_gate.sv",
    "build/1ghz/src/rtl/flow_state_ram.sv",
    "build/1ghz/src/rtl/burst_list_ram.sv",
    "build/1ghz/src/rtl/histogram_ram.sv",
    "build/1ghz/src/rtl/bseg_queue.sv",
    "build/1ghz/src/rtl/bseg_ingress.sv",
    "build/1ghz/src/rtl/bseg_lane.sv",
    "build/1ghz/src/rtl/bseg_list.sv",
    "build/1ghz/src/rtl/bseg_collector.sv",
    "build/1ghz/src/rtl/bseg_hist.sv",
    "build/1ghz/src/rtl/bseg_csr.sv",
    "build/1ghz/src/rtl/bseg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bseg_tb",
    "files": [
      "build/1ghz/src/tb/bseg_model.sv",
      "build/1ghz/src/tb/bseg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_bank",
      "+test=edges",
      "+test=collector",
      "+test=axi",
      "+test=saturate",
      "+test=resets",
      "+test=reset_transfer",
      "+test=high_word",
      "+test=size_bins"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/1ghz/src/tb/bseg_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grades/1ghz/config.mk",
    "sdc": [
      "constraints/bseg_1ghz_func.sdc",
      "constraints/bseg_1ghz_shift.sdc"
    ]
  },
  "goal": {
    "figure": "packets_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Temporal Reasoning on Incomplete Paths"
    ]
  }
}
