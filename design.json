{
  "top": "itasca_seq",
  "files": [
    "rtl/itasca_seq_pkg.sv",
    "rtl/itasca_seq.sv",
    "rtl/itasca_seq_ahb_slave.sv",
    "rtl/itasca_seq_beat_phase.sv",
    "rtl/itasca_seq_checker.sv",
    "rtl/itasca_seq_clock_gate.sv",
    "rtl/itasca_seq_clock_mux.sv",
    "rtl/itasca_seq_clock_root.sv",
    "rtl/itasca_seq_config.sv",
    "rtl/itasca_seq_core.sv",
    "rtl/itasca_seq_egress.sv",
    "rtl/itasca_seq_event_counter.sv",
    "rtl/itasca_seq_feed_port.sv",
    "rtl/itasca_seq_gap_port.sv",
    "rtl/itasca_seq_gap_queue.sv",
    "rtl/itasca_seq_head.sv",
    "rtl/itasca_seq_merge.sv",
    "rtl/itasca_seq_prefetch_bank.sv",
    "rtl/itasca_seq_regs.sv",
    "rtl/itasca_seq_reset_ctrl.sv",
    "rtl/itasca_seq_reset_sync.sv",
    "rtl/itasca_seq_slot_counter.sv",
    "rtl/itasca_seq_sram_256x128.sv",
    "rtl/itasca_seq_sram_256x64.sv",
    "rtl/itasca_seq_sync.sv",
    "rtl/itasca_seq_unit.sv",
    "rtl/itasca_seq_unit_state.sv",
    "rtl/itasca_seq_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_w",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "itasca_seq_tb",
    "files": [
      "tb/itasca_seq_ref.sv",
      "tb/itasca_seq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gaps",
      "+test=timeouts",
      "+test=merge",
      "+test=backpressure",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/itasca_seq_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/itasca_seq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
