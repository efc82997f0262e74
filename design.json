{
  "top": "tte_top",
  "files": [
    "rtl/common/tte_sync.sv",
    "rtl/common/tte_reset_sync.sv",
    "rtl/common/tte_clock_gate.sv",
    "rtl/common/tte_ring_node.sv",
    "rtl/peer/tte_rx_capture.sv",
    "rtl/peer/tte_sample_fifo.sv",
    "rtl/peer/tte_window_ctrl.sv",
    "rtl/peer/tte_interp.sv",
    "rtl/peer/tte_corr.sv",
    "rtl/peer/tte_peak.sv",
    "rtl/peer/tte_report.sv",
    "rtl/peer/tte_peer_config.sv",
    "rtl/peer/tte_peer.sv",
    "rtl/top/tte_tod.sv",
    "rtl/top/tte_diff.sv",
    "rtl/top/tte_servo.sv",
    "rtl/top/tte_collector.sv",
    "rtl/top/tte_corr_buffer.sv",
    "rtl/top/tte_ts_buffer.sv",
    "rtl/top/tte_msg_port.sv",
    "rtl/top/tte_scheduler.sv",
    "rtl/top/tte_top_config.sv",
    "rtl/top/tte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_4",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_5",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_6",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_clk_7",
      "period_ns": 2.0345,
      "target_ns": 2.0345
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/ICGx5_ASAP7_75t_R.sv",
      "rtl/top/models/fakeram_256x64.sv",
      "rtl/top/models/fakeram7_64x256.sv",
      "tb/tte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/peer"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=exchange",
      "+test=phase",
      "+test=tod",
      "+test=gating",
      "+test=resets",
      "+test=readout",
      "+test=reduced_clock",
      "+test=contention",
      "+test=rx_clock_stop",
      "+test=message_park"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    "tte_peer",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tte_top.mk",
    "sdc": [
      "flow/sdc/tte_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_to_correction_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
