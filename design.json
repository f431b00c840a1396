{
  "top": "trough_msk",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/handshake_src.sv",
    "rtl/handshake_dst.sv",
    "rtl/event_src.sv",
    "rtl/event_dst.sv",
    "rtl/sram_desc.sv",
    "rtl/sram_chord.sv",
    "rtl/sram_span.sv",
    "rtl/flat_chord.sv",
    "rtl/flat_desc_port.sv",
    "rtl/flat_divider.sv",
    "rtl/flat_run.sv",
    "rtl/flat_sequencer.sv",
    "rtl/flat_stepper.sv",
    "rtl/flattener.sv",
    "rtl/lane.sv",
    "rtl/lane_cross.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_sorter.sv",
    "rtl/lane_spans.sv",
    "rtl/line_ctl_core.sv",
    "rtl/line_ctl_pix.sv",
    "rtl/reg_bridge_core.sv",
    "rtl/reg_if.sv",
    "rtl/render_box.sv",
    "rtl/render_combine.sv",
    "rtl/render_load.sv",
    "rtl/render_table.sv",
    "rtl/renderer.sv",
    "rtl/trough_msk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_ctl",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trough_msk_tb",
    "files": [
      "tb/chord_fault_pkg.sv",
      "tb/trough_msk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_pix",
      "+test=reset_ctl",
      "+test=disable_box",
      "+test=frame_phase",
      "+test=frame_wrap",
      "+test=hold_rewrite",
      "+test=right_edge",
      "+test=reg_port",
      "+test=power_up",
      "+test=status_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trough_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trough_msk.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
