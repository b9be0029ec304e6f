// Branch partition

module mrc_branch #(
  parameter int LAGS = 4
) (
  input  logic        lane_clk,
  input  logic [11:0] lane_data,
  input  logic        lane_frame,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        ctl_valid,
  input  logic        ctl_ready,
  output logic [23:0] ctl_word,
  output logic        ctl_start,
  output logic        ctl_overflow,
  output logic        slot_ready,
  output logic [1:0]  slot_tag,
  input  logic        slot_go,
  input  logic        slot_drop,
  output logic        br_valid,
  output logic [15:0] br_i,
  output logic [15:0] br_q,
  output logic [15:0] br_gain,
  input  logic        dec_valid,
  input  logic [2:0]  dec_i,
  input  logic [2:0]  dec_q,
  output logic        sts_live,
  output logic        sts_locked,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in_lane,
  output logic        scan_out_lane,
  input  logic        scan_in_core,
  output logic        scan_out_core
);

  logic             lane_rst_n;
  logic             core_rst_n;
  logic             write_rst_n;
  logic             datapath_rst_n;
  logic             write_clock_enable;
  logic             datapath_clock_enable;
  logic             write_clk;
  logic             datapath_clk;
  logic             cfg_wr_port;
  logic [7:0]       cfg_addr_port;
  logic [15:0]      cfg_wdata_port;
  logic             ctl_ready_port;
  logic             slot_drop_port;
  logic             slot_go_port;
  logic             dec_valid_port;
  logic [2:0]       dec_i_port;
  logic [2:0]       dec_q_port;
  logic [11:0]      sample_i;
  logic [11:0]      sample_q;
  logic             sample_tag;
  logic             control_write;
  logic [24:0]      control_data;
  logic             even_write_enable;
  logic             odd_write_enable;
  logic [8:0]       write_addr;
  logic [31:0]      write_data;
  logic [10:0]      write_count_gray;
  logic             read_enable;
  logic [8:0]       read_addr;
  logic [31:0]      even_read_data;
  logic [31:0]      odd_read_data;
  logic             enable;
  logic             lane_reset;
  logic             core_reset;
  logic [3:0]       tkp;
  logic [3:0]       tki;
  logic [3:0]       pkp;
  logic [3:0]       pki;
  logic [3:0]       wmu;
  logic [15:0]      weight_init;
  logic [15:0]      freq_init;
  logic [3:0]       cwin;
  logic             csteer;
  logic             overrun;
  logic             step_more;
  logic             step_less;
  logic             win_valid;
  logic             win_ontime;
  logic             win_standin;
  logic [3:0][11:0] win_i;
  logic [3:0][11:0] win_q;
  logic             locked;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out_lane = 1'b0;
  assign scan_out_core = 1'b0;

  // Domain resets
  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Core input ports on the ungated clock
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_wr_port <= 1'b0;
      cfg_addr_port <= '0;
      cfg_wdata_port <= '0;
      ctl_ready_port <= 1'b0;
      slot_drop_port <= 1'b0;
    end else begin
      cfg_wr_port <= cfg_wr;
      cfg_addr_port <= cfg_addr;
      cfg_wdata_port <= cfg_wdata;
      ctl_ready_port <= ctl_ready;
      slot_drop_port <= slot_drop;
    end
  end

  // Registers and restart
  branch_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cfg_wr      (cfg_wr_port),
    .cfg_addr    (cfg_addr_port),
    .cfg_wdata   (cfg_wdata_port),
    .enable      (enable),
    .lane_reset  (lane_reset),
    .core_reset  (core_reset),
    .tkp         (tkp),
    .tki         (tki),
    .pkp         (pkp),
    .pki         (pki),
    .wmu         (wmu),
    .weight_init (weight_init),
    .freq_init   (freq_init),
    .cwin        (cwin),
    .csteer      (csteer)
  );

  branch_restart u_restart (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .lane_clk              (lane_clk),
    .lane_rst_n            (lane_rst_n),
    .test_mode             (test_mode),
    .enable                (enable),
    .lane_reset            (lane_reset),
    .core_reset            (core_reset),
    .slot_drop             (slot_drop_port),
    .overrun               (overrun),
    .write_rst_n           (write_rst_n),
    .datapath_rst_n        (datapath_rst_n),
    .write_clock_enable    (write_clock_enable),
    .datapath_clock_enable (datapath_clock_enable)
  );

  // Gated clocks
  clock_gate u_write_clock_gate (
    .clk         (lane_clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_datapath_clock_gate (
    .clk         (core_clk),
    .enable      (datapath_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Lane capture and control words
  lane_capture u_capture (
    .lane_clk      (lane_clk),
    .rst_n         (lane_rst_n),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_tag    (sample_tag),
    .control_write (control_write),
    .control_data  (control_data)
  );

  ctl_fifo u_ctl_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n),
    .write_valid (control_write),
    .write_data  (control_data),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_ready  (ctl_ready_port),
    .read_valid  (ctl_valid),
    .read_word   (ctl_word),
    .read_start  (ctl_start),
    .overflow    (ctl_overflow)
  );

  // Elastic buffer
  buffer_writer u_writer (
    .clk               (write_clk),
    .rst_n             (write_rst_n),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_tag        (sample_tag),
    .even_write_enable (even_write_enable),
    .odd_write_enable  (odd_write_enable),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_count_gray  (write_count_gray)
  );

  sram_2p_512x32 u_even_sram (
    .write_clk    (write_clk),
    .write_enable (even_write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (datapath_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (even_read_data)
  );

  sram_2p_512x32 u_odd_sram (
    .write_clk    (write_clk),
    .write_enable (odd_write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (datapath_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (odd_read_data)
  );

  // Datapath input ports, held with the datapath while the branch restarts
  always_ff @(posedge datapath_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      slot_go_port <= 1'b0;
      dec_valid_port <= 1'b0;
      dec_i_port <= '0;
      dec_q_port <= '0;
      sts_locked <= 1'b0;
    end else begin
      slot_go_port <= slot_go;
      dec_valid_port <= dec_valid;
      dec_i_port <= dec_i;
      dec_q_port <= dec_q;
      sts_locked <= locked;
    end
  end

  buffer_reader u_reader (
    .clk              (datapath_clk),
    .rst_n            (datapath_rst_n),
    .write_count_gray (write_count_gray),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .even_read_data   (even_read_data),
    .odd_read_data    (odd_read_data),
    .slot_go          (slot_go_port),
    .step_more        (step_more),
    .step_less        (step_less),
    .slot_ready       (slot_ready),
    .slot_tag         (slot_tag),
    .live             (sts_live),
    .overrun          (overrun),
    .win_valid        (win_valid),
    .win_ontime       (win_ontime),
    .win_standin      (win_standin),
    .win_i            (win_i),
    .win_q            (win_q)
  );

  // Datapath
  branch_dsp #(
    .LAGS (LAGS)
  ) u_dsp (
    .clk         (datapath_clk),
    .rst_n       (datapath_rst_n),
    .tkp         (tkp),
    .tki         (tki),
    .pkp         (pkp),
    .pki         (pki),
    .wmu         (wmu),
    .weight_init (weight_init),
    .freq_init   (freq_init),
    .cwin        (cwin),
    .csteer      (csteer),
    .win_valid   (win_valid),
    .win_ontime  (win_ontime),
    .win_standin (win_standin),
    .win_i       (win_i),
    .win_q       (win_q),
    .step_more   (step_more),
    .step_less   (step_less),
    .dec_valid   (dec_valid_port),
    .dec_i       (dec_i_port),
    .dec_q       (dec_q_port),
    .br_valid    (br_valid),
    .br_i        (br_i),
    .br_q        (br_q),
    .br_gain     (br_gain),
    .locked      (locked)
  );

endmodule
