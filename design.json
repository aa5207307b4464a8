{
  "top": "bseg",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/flow_state_ram.sv",
    "rtl/burst_list_ram.sv",
    "rtl/histogram_ram.sv",
    "rtl/bseg_queue.sv",
    "rtl/bseg_ingress.sv",
    "rtl/bseg_lane.sv",
    "rtl/bseg_list.sv",
    "rtl/bseg_collector.sv",
    "rtl/bseg_hist.sv",
    "rtl/bseg_csr.sv",
    "rtl/bseg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
      "tb/bseg_model.sv",
      "tb/bseg_tb.sv"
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
      "+test=high_word"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bseg_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bseg_func.sdc",
      "constraints/bseg_shift.sdc"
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
