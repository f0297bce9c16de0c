{
  "top": "ovsf_rake",
  "files": [
    "rtl/sram_256x16.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/block_seq.v",
    "rtl/gold_code.v",
    "rtl/delay_line.v",
    "rtl/rake_finger.v",
    "rtl/fht_lane.v",
    "rtl/fht_engine.v",
    "rtl/energy_acc.v",
    "rtl/tree_scheduler.v",
    "rtl/chan_est.v",
    "rtl/pair_combiner.v",
    "rtl/combiner.v",
    "rtl/pair_store.v",
    "rtl/sym_queue.v",
    "rtl/apb_bridge.v",
    "rtl/reg_file.v",
    "rtl/ovsf_rake.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "OVSF_RAKE_STTD",
    "OVSF_RAKE_FOUR_FINGERS"
  ],
  "bench": {
    "top": "ovsf_rake_tb",
    "files": [
      "tb/ovsf_rake_checks.sv",
      "tb/ovsf_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sttd_workload",
      "+test=sttd_pairs",
      "+test=sttd_frame",
      "+test=sttd_discard",
      "+test=sttd_worst",
      "+test=sttd_reset",
      "+test=traffic",
      "+test=periods",
      "+test=scheduler",
      "+test=frame",
      "+test=apb",
      "+test=resets"
    ],
    "defines": [
      "FUNCTIONAL",
      "OVSF_RAKE_STTD",
      "OVSF_RAKE_FOUR_FINGERS"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ovsf_rake.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
