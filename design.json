{
  "top": "lanner_d2d",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_delay.v",
    "rtl/sram_128x64.v",
    "rtl/sram_64x64.v",
    "rtl/cdc_fifo.v",
    "rtl/d2d_port.v",
    "rtl/flit_crc.v",
    "rtl/rx_decode.v",
    "rtl/rx_steer.v",
    "rtl/rx_banks.v",
    "rtl/rx_tracker.v",
    "rtl/rx_release.v",
    "rtl/link_ctrl.v",
    "rtl/tx_ingress.v",
    "rtl/tx_staging.v",
    "rtl/tx_flit_writer.v",
    "rtl/tx_cutter.v",
    "rtl/ring_node.v",
    "rtl/lanner_d2d.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk_b",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_b_rst_n",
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
    "top": "lanner_d2d_tb",
    "files": [
      "tb/d2d_pkg.sv",
      "tb/far_die.sv",
      "tb/tx_edge_monitor.sv",
      "tb/lanner_d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +late_sync=* +late_seed=1",
      "+test=latency +seed=2",
      "+test=reset_each +seed=3 +late_sync=* +late_skip=u_phy_rst_sync +late_seed=3",
      "+test=reset_min +seed=4 +late_sync=* +late_skip=u_phy_rst_sync +late_seed=4",
      "+test=module_enable +seed=5 +lag_b=120 +late_sync=* +late_skip=u_phy_rst_sync +late_seed=5",
      "+test=link_errors +seed=6 +late_sync=* +late_seed=6",
      "+test=rejoin_late +seed=13 +late_sync=* +late_seed=13",
      "+test=far_restart +seed=8 +lag_b=190 +late_sync=* +late_seed=8",
      "+test=skew +seed=9 +skew_b_ps=3300 +late_sync=* +late_seed=9",
      "+test=egress_stall +seed=10 +late_sync=* +late_seed=10",
      "+test=ring +seed=11 +late_sync=* +late_skip=u_phy_rst_sync +late_seed=11",
      "+test=reset_min +seed=12 +skew_b_ps=-5300 +late_sync=* +late_skip=u_phy_rst_sync +late_seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/far_die.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "sdc/lanner_d2d.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_link_cycles_per_store",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
