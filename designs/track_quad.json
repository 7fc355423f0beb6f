{
  "top": "track_quad",
  "files": [
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_correlator.sv",
    "rtl/loop_filter.sv",
    "rtl/dropout_sequencer.sv",
    "rtl/queue_writer.sv",
    "rtl/track_registers.sv",
    "rtl/track_channel.sv",
    "rtl/read_port.sv",
    "rtl/track_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fmt",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "deskew_top_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/scan_clock_mux.sv",
      "rtl/clock_select_hold.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_state.sv",
      "rtl/register_bridge.sv",
      "rtl/register_ring.sv",
      "rtl/velocity_estimator.sv",
      "rtl/position_snapshot.sv",
      "rtl/aligner.sv",
      "rtl/column_merge.sv",
      "rtl/deskew_top.sv",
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
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/plan.rst",
  "model": "model/deskew_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_quad/config.mk",
    "sdc": [
      "constraints/track_quad/native.sdc"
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