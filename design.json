{
  "top": "deskew_top",
  "files": [
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scan_clock_mux.sv",
    "rtl/clock_select_hold.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_correlator.sv",
    "rtl/loop_filter.sv",
    "rtl/dropout_sequencer.sv",
    "rtl/queue_writer.sv",
    "rtl/track_registers.sv",
    "rtl/track_channel.sv",
    "rtl/read_port.sv",
    "rtl/track_quad.sv",
    "rtl/reset_state.sv",
    "rtl/register_bridge.sv",
    "rtl/register_ring.sv",
    "rtl/velocity_estimator.sv",
    "rtl/position_snapshot.sv",
    "rtl/aligner.sv",
    "rtl/column_merge.sv",
    "rtl/deskew_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_nat",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_leg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_fmt",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_trk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fmt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deskew_top_tb",
    "files": [
      "model/deskew_model_pkg.sv",
      "tb/deskew_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=legacy",
      "+test=ready_random",
      "+test=dropout_phases",
      "+test=skew_window",
      "+test=reacquire",
      "+test=overrun",
      "+test=all_dropout",
      "+test=reset_trk",
      "+test=reset_fmt",
      "+test=ring",
      "+test=relock_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/deskew_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "track_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/deskew_top/config.mk",
    "sdc": [
      "constraints/deskew_top/native.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}