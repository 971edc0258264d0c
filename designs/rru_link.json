{
  "top": "rru_link",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_sync.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_sram_retry.sv",
    "rtl/rru_cdc_fifo.sv",
    "rtl/rru_rx_check.sv",
    "rtl/rru_retry_ctrl.sv",
    "rtl/rru_tx_pipe.sv",
    "rtl/rru_ring_node.sv",
    "rtl/rru_link_regs.sv",
    "rtl/rru_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rru_link_tb",
    "files": [
      "tb/rru_ref_pkg.sv",
      "tb/rru_far_end.sv",
      "tb/rru_ring_master.sv",
      "tb/rru_link_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=phases +tx_phase_ns=0.05 +rx_phase_ns=0.95 +tx_period_ns=1.2672 +rx_period_ns=1.2672",
      "+test=phases +tx_phase_ns=0.95 +rx_phase_ns=0.05 +tx_period_ns=1.2928 +rx_period_ns=1.2928",
      "+test=replay",
      "+test=full",
      "+test=retrain",
      "+test=tokens",
      "+test=ring",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rru_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_link/config.mk",
    "sdc": [
      "constraints/rru_link/func.sdc"
    ]
  },
  "goal": {
    "figure": "link_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
