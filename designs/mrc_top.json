{
  "top": "mrc_top",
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
    "rtl/branch/timing_filter.sv",
    "rtl/top/combiner.sv",
    "rtl/top/config_bus.sv",
    "rtl/top/mrc_core.sv",
    "rtl/top/mrc_top.sv",
    "rtl/top/normalizer.sv",
    "rtl/top/output_formatter.sv",
    "rtl/top/packet_parser.sv",
    "rtl/top/pad_input.sv",
    "rtl/top/pad_iovdd.sv",
    "rtl/top/pad_iovss.sv",
    "rtl/top/pad_output.sv",
    "rtl/top/pad_vdd.sv",
    "rtl/top/pad_vss.sv",
    "rtl/top/reciprocal.sv",
    "rtl/top/slicer.sv",
    "rtl/top/slot_control.sv",
    "rtl/top/symbol_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lane_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk3",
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
    "top": "mrc_tb",
    "files": [
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=chip_reset",
      "+test=branch_reset",
      "+test=enable",
      "+test=packets",
      "+test=delay",
      "+test=pacing",
      "+test=lane_stop",
      "+test=overrun",
      "+test=single",
      "+test=rejoin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "mrc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrc_top/config.mk",
    "sdc": [
      "constraints/mrc_top.sdc"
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
