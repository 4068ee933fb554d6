{
  "top": "harq_top",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/harq_allocator.sv",
    "rtl/harq_async_fifo.sv",
    "rtl/harq_bank_interface.sv",
    "rtl/harq_clock_gate.sv",
    "rtl/harq_combiner.sv",
    "rtl/harq_crossbar.sv",
    "rtl/harq_descriptor_table.sv",
    "rtl/harq_encoder.sv",
    "rtl/harq_gather.sv",
    "rtl/harq_gather_output.sv",
    "rtl/harq_input_stage.sv",
    "rtl/harq_lane.sv",
    "rtl/harq_lane_sender.sv",
    "rtl/harq_lane_skid.sv",
    "rtl/harq_packer.sv",
    "rtl/harq_pool.sv",
    "rtl/harq_reset_sync.sv",
    "rtl/harq_sram_128x64.sv",
    "rtl/harq_sram_256x32.sv",
    "rtl/harq_sram_256x64.sv",
    "rtl/harq_status.sv",
    "rtl/harq_sync.sv",
    "rtl/harq_top.sv",
    "rtl/harq_unpack_decoder.sv",
    "rtl/harq_unpack_fetch.sv",
    "rtl/harq_unpack_window.sv",
    "rtl/harq_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ldpc_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ldpc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "tb/harq_ref_model.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ldpc_reset",
      "+test=overflow",
      "+test=release",
      "+test=steering",
      "+test=config",
      "+test=errors",
      "+test=random +seed=1",
      "+test=code",
      "+test=pressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/harq_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/models/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "harq_lane",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/harq_top.tcl",
    "sdc": [
      "constraints/harq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
