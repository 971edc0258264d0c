{
  "top": "rru_top",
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
    "rtl/rru_link.sv",
    "rtl/rru_sram_tag.sv",
    "rtl/rru_sram_hdr.sv",
    "rtl/rru_ingress.sv",
    "rtl/rru_egress.sv",
    "rtl/rru_tag_pipe.sv",
    "rtl/rru_order_window.sv",
    "rtl/rru_top_regs.sv",
    "rtl/rru_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy0_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy1_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy2_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy3_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy4_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy5_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy6_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy7_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy0_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy1_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy2_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy3_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy4_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy5_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy6_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "phy7_tx_clk",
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
      "port": "phy0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_tx_rst_n",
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
    "top": "rru_top_tb",
    "files": [
      "tb/rru_ref_pkg.sv",
      "tb/rru_top_score.sv",
      "tb/rru_far_end.sv",
      "tb/rru_ring_master.sv",
      "tb/rru_top_monitor.sv",
      "tb/rru_top_port.sv",
      "tb/rru_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=retrain",
      "+test=order",
      "+test=ring",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=phy_reset",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=retrain +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=phy_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=links",
      "+test=links +full_buffer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rru_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64",
    "rru_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rru_top/config.mk",
    "sdc": [
      "constraints/rru_top/func.sdc"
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
