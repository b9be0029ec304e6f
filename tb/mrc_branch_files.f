-sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/branch/branch_dsp.sv
rtl/branch/branch_regs.sv
rtl/branch/branch_restart.sv
rtl/branch/buffer_reader.sv
rtl/branch/buffer_writer.sv
rtl/branch/ctl_fifo.sv
rtl/branch/decision_match.sv
rtl/branch/delay_correlator.sv
rtl/branch/derotator.sv
rtl/branch/farrow_interp.sv
rtl/branch/lane_capture.sv
rtl/branch/mrc_branch.sv
rtl/branch/mrc_weight.sv
rtl/branch/nco.sv
rtl/branch/phase_detector.sv
rtl/branch/phase_filter.sv
rtl/branch/sincos_table.sv
rtl/branch/timing_detector.sv
rtl/branch/timing_filter.sv
rtl/common/clock_gate.sv
rtl/common/clock_invert.sv
rtl/common/delay_line.sv
rtl/common/reset_sync.sv
rtl/common/sram_2p_512x32.sv
rtl/common/sync_bits.sv
tb/mrc_branch_tb.sv
