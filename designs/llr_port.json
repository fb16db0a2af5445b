{
  "top": "llr_port",
  "files": [
    "rtl/llr_sync.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_async_fifo.sv",
    "rtl/llr_ingress.sv",
    "rtl/llr_window.sv",
    "rtl/llr_store_ctrl.sv",
    "rtl/llr_replay.sv",
    "rtl/llr_tx_mux.sv",
    "rtl/llr_tx_side.sv",
    "rtl/llr_rx_side.sv",
    "rtl/llr_timeout.sv",
    "rtl/llr_port_status.sv",
    "rtl/llr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llr_slice_tb",
    "files": [
      "rtl/llr_store_bank.sv",
      "rtl/llr_read_capture.sv",
      "rtl/llr_timer.sv",
      "rtl/llr_apb_regs.sv",
      "rtl/llr_config_sync.sv",
      "rtl/llr_status_sync.sv",
      "rtl/llr_slice.sv",
      "tb/llr_ref_model.sv",
      "tb/llr_slice_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acknak",
      "+test=timeout",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_sweep_fifo",
      "+test=reset_sweep_config",
      "+test=registers",
      "+test=window",
      "+test=protocol",
      "+test=nak_fixed_latency,reset_edge,nak_cut_answer",
      "+test=reset_core +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/llr_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/llr_port/config.mk",
    "sdc": [
      "constraints/llr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_tx_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
