{
  "top": "tte_peer",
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
    "rtl/peer/tte_peer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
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
    "top": "tte_peer_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/tte_peer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/peer"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=ring",
      "+test=resets",
      "+test=abort",
      "+test=stale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/peer_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tte_peer.mk",
    "sdc": [
      "flow/sdc/tte_peer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
