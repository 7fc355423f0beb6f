{
  "top": "deskew_top",
  "files": [
    "build/eco/src/rtl/sram_2p_256x16.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/reset_synchronizer.sv",
    "build/eco/src/rtl/scan_clock_mux.sv",
    "build/eco/src/rtl/clock_select_hold.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_correlator.sv",
    "build/eco/src/rtl/loop_filter.sv",
    "build/eco/src/rtl/dropout_sequencer.sv",
    "build/eco/src/rtl/queue_writer.sv",
    "build/eco/src/rtl/track_registers.sv",
    "build/eco/src/rtl/track_channel.sv",
    "build/eco/src/rtl/read_port.sv",
    "build/eco/src/rtl/track_quad.sv",
    "build/eco/src/rtl/reset_state.sv",
    "build/eco/src/rtl/register_bridge.sv",
    "build/eco/src/rtl/register_ring.sv",
    "build/eco/src/rtl/velocity_estimator.sv",
    "build/eco/src/rtl/position_snapshot.sv",
    "build/eco/src/rtl/aligner.sv",
    "build/eco/src/rtl/column_merge.sv",
    "build/eco/src/rtl/deskew_top.sv"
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
      "build/eco/src/tb/deskew_top_tb.sv"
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
