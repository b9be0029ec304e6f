{
  "top": "mrc_branch",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_invert.sv",
    "rtl/common/delay_line.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_bits.sv",
    "rtl/branch/branch_dsp.sv",
    "rtl/branch/branch_regs.sv",
    "rtl/branch/branch_restart.sv",
    "rtl/branch/buffer_reader.sv",
    "rtl/branch/buffer_writer.sv",
    "rtl/branch/ctl_fifo.sv",
    "rtl/branch/decision_match.sv",
    "rtl/branch/delay_correlator.sv",
    "rtl/branch/derotator.sv",
    "rtl/branch/farrow_interp.sv",
    "rtl/branch/lane_capture.sv",
    "rtl/branch/mrc_branch.sv",
    "rtl/branch/mrc_weight.sv",
    "rtl/branch/nco.sv",
    "rtl/branch/phase_detector.sv",
    "rtl/branch/phase_filter.sv",
    "rtl/branch/sincos_table.sv",
    "rtl/branch/timing_detector.sv",
    "rtl/branch/timing_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mrc_branch_tb",
    "files": [
      "tb/mrc_branch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=restart",
      "+test=overrun",
      "+test=control",
      "+test=test_mode",
      "+test=steer",
      "+test=fade",
      "+test=late",
      "+test=early",
      "+test=pullin",
      "+test=doppler",
      "+test=qam64"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_branch/config.mk",
    "sdc": [
      "constraints/mrc_branch.sdc"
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
