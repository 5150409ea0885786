{
  "top": "ledger_mlpb",
  "files": [
    "build/eco/src/rtl/ledger_deriv_pkg.sv",
    "build/eco/src/rtl/ledger_lane_pkg.sv",
    "build/eco/src/rtl/ledger_bf16_add.sv",
    "build/eco/src/rtl/ledger_bf16_mul.sv",
    "build/eco/src/rtl/ledger_bf16_mul_round.sv",
    "build/eco/src/rtl/ledger_broadcast.sv",
    "build/eco/src/rtl/ledger_clock_gate.sv",
    "build/eco/src/rtl/ledger_deriv.sv",
    "build/eco/src/rtl/ledger_deriv_feeder.sv",
    "build/eco/src/rtl/ledger_dh_staging.sv",
    "build/eco/src/rtl/ledger_fifo.sv",
    "build/eco/src/rtl/ledger_fp32_add.sv",
    "build/eco/src/rtl/ledger_fp32_to_bf16.sv",
    "build/eco/src/rtl/ledger_gradient_control.sv",
    "build/eco/src/rtl/ledger_ingress.sv",
    "build/eco/src/rtl/ledger_job_control.sv",
    "build/eco/src/rtl/ledger_lane.sv",
    "build/eco/src/rtl/ledger_mlpb.sv",
    "build/eco/src/rtl/ledger_partial_feed.sv",
    "build/eco/src/rtl/ledger_phase_walk.sv",
    "build/eco/src/rtl/ledger_preact_buffer.sv",
    "build/eco/src/rtl/ledger_psum.sv",
    "build/eco/src/rtl/ledger_psum_address.sv",
    "build/eco/src/rtl/ledger_push_register.sv",
    "build/eco/src/rtl/ledger_queue.sv",
    "build/eco/src/rtl/ledger_reset_sync.sv",
    "build/eco/src/rtl/ledger_result_pack.sv",
    "build/eco/src/rtl/ledger_ring.sv",
    "build/eco/src/rtl/ledger_ring_core.sv",
    "build/eco/src/rtl/ledger_sequencer.sv",
    "build/eco/src/rtl/ledger_sigmoid_index.sv",
    "build/eco/src/rtl/ledger_sram_gradient.sv",
    "build/eco/src/rtl/ledger_sram_preact.sv",
    "build/eco/src/rtl/ledger_sram_table.sv",
    "build/eco/src/rtl/ledger_sram_weight.sv",
    "build/eco/src/rtl/ledger_sync.sv",
    "build/eco/src/rtl/ledger_table_arbiter.sv",
    "build/eco/src/rtl/ledger_weight_buffer.sv",
    "build/eco/src/rtl/ledger_weight_feed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ledger_mlpb_tb",
    "files": [
      "build/eco/src/tb/ledger_port_checker.sv",
      "build/eco/src/tb/ledger_ring_master.sv",
      "build/eco/src/tb/ledger_router.sv",
      "build/eco/src/tb/ledger_scratchpad.sv",
      "build/eco/src/tb/ledger_mlpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_load",
      "+test=idle",
      "+test=backpressure",
      "+test=single",
      "+test=partial",
      "+test=reset_down",
      "+test=reset_sweep",
      "+test=ring_reset",
      "+test=numeric",
      "+test=control",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ledger_model/job.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ledger_mlpb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wann beschleunigen lokale Zwischenwerte einen vollst\u00e4ndigen MLP-Teilgraphen? (research report)"
    ]
  }
}
