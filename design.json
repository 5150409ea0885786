{
  "top": "ledger_mlpb",
  "files": [
    "rtl/ledger_deriv_pkg.sv",
    "rtl/ledger_lane_pkg.sv",
    "rtl/ledger_bf16_add.sv",
    "rtl/ledger_bf16_mul.sv",
    "rtl/ledger_bf16_mul_round.sv",
    "rtl/ledger_broadcast.sv",
    "rtl/ledger_clock_gate.sv",
    "rtl/ledger_deriv.sv",
    "rtl/ledger_deriv_feeder.sv",
    "rtl/ledger_dh_staging.sv",
    "rtl/ledger_fifo.sv",
    "rtl/ledger_fp32_add.sv",
    "rtl/ledger_fp32_to_bf16.sv",
    "rtl/ledger_gradient_control.sv",
    "rtl/ledger_ingress.sv",
    "rtl/ledger_job_control.sv",
    "rtl/ledger_lane.sv",
    "rtl/ledger_mlpb.sv",
    "rtl/ledger_partial_feed.sv",
    "rtl/ledger_phase_walk.sv",
    "rtl/ledger_preact_buffer.sv",
    "rtl/ledger_psum.sv",
    "rtl/ledger_psum_address.sv",
    "rtl/ledger_push_register.sv",
    "rtl/ledger_queue.sv",
    "rtl/ledger_reset_sync.sv",
    "rtl/ledger_result_pack.sv",
    "rtl/ledger_ring.sv",
    "rtl/ledger_ring_core.sv",
    "rtl/ledger_sequencer.sv",
    "rtl/ledger_sigmoid_index.sv",
    "rtl/ledger_sram_gradient.sv",
    "rtl/ledger_sram_preact.sv",
    "rtl/ledger_sram_table.sv",
    "rtl/ledger_sram_weight.sv",
    "rtl/ledger_sync.sv",
    "rtl/ledger_table_arbiter.sv",
    "rtl/ledger_weight_buffer.sv",
    "rtl/ledger_weight_feed.sv"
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
      "tb/ledger_port_checker.sv",
      "tb/ledger_ring_master.sv",
      "tb/ledger_router.sv",
      "tb/ledger_scratchpad.sv",
      "tb/ledger_mlpb_tb.sv"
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
      "+test=control"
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
      "Wann beschleunigen lokale Zwischenwerte einen vollständigen MLP-Teilgraphen? (research report)"
    ]
  }
}
