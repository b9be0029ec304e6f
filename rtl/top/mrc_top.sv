// Vestry-MRC chip

module mrc_top (
  input  wire        lane_clk0,
  input  wire [11:0] lane_data0,
  input  wire        lane_frame0,
  input  wire        lane_clk1,
  input  wire [11:0] lane_data1,
  input  wire        lane_frame1,
  input  wire        lane_clk2,
  input  wire [11:0] lane_data2,
  input  wire        lane_frame2,
  input  wire        lane_clk3,
  input  wire [11:0] lane_data3,
  input  wire        lane_frame3,
  output wire        out_clk,
  output wire [7:0]  out_data,
  output wire        out_valid,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  logic [3:0]       lane_clk_core;
  logic [3:0][11:0] lane_data_core;
  logic [3:0]       lane_frame_core;
  logic             out_clk_core;
  logic [7:0]       out_data_core;
  logic             out_valid_core;
  logic             core_clk_core;
  logic             rst_n_core;
  logic             test_mode_core;
  logic             scan_en_core;
  logic [7:0]       scan_in_core;
  logic [7:0]       scan_out_core;

  // Core
  mrc_core u_core (
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core),
    .lane_clk   (lane_clk_core),
    .lane_data  (lane_data_core),
    .lane_frame (lane_frame_core),
    .out_clk    (out_clk_core),
    .out_data   (out_data_core),
    .out_valid  (out_valid_core)
  );


  // West pads, north to south
  (* keep *) pad_iovdd u_pad_iovdd_west0 ();
  (* keep *) pad_vdd u_pad_vdd_west0 ();
  pad_input u_pad_lane_data0_11 (.pad (lane_data0[11]), .p2c (lane_data_core[0][11]));
  pad_input u_pad_lane_data0_10 (.pad (lane_data0[10]), .p2c (lane_data_core[0][10]));
  pad_input u_pad_lane_data0_9 (.pad (lane_data0[9]), .p2c (lane_data_core[0][9]));
  pad_input u_pad_lane_data0_8 (.pad (lane_data0[8]), .p2c (lane_data_core[0][8]));
  pad_input u_pad_lane_data0_7 (.pad (lane_data0[7]), .p2c (lane_data_core[0][7]));
  pad_input u_pad_lane_data0_6 (.pad (lane_data0[6]), .p2c (lane_data_core[0][6]));
  pad_input u_pad_lane_frame0 (.pad (lane_frame0), .p2c (lane_frame_core[0]));
  pad_input u_pad_lane_clk0 (.pad (lane_clk0), .p2c (lane_clk_core[0]));
  pad_input u_pad_lane_data0_5 (.pad (lane_data0[5]), .p2c (lane_data_core[0][5]));
  pad_input u_pad_lane_data0_4 (.pad (lane_data0[4]), .p2c (lane_data_core[0][4]));
  pad_input u_pad_lane_data0_3 (.pad (lane_data0[3]), .p2c (lane_data_core[0][3]));
  pad_input u_pad_lane_data0_2 (.pad (lane_data0[2]), .p2c (lane_data_core[0][2]));
  pad_input u_pad_lane_data0_1 (.pad (lane_data0[1]), .p2c (lane_data_core[0][1]));
  pad_input u_pad_lane_data0_0 (.pad (lane_data0[0]), .p2c (lane_data_core[0][0]));
  (* keep *) pad_vss u_pad_vss_west0 ();
  (* keep *) pad_iovss u_pad_iovss_west0 ();

  (* keep *) pad_iovdd u_pad_iovdd_west1 ();
  (* keep *) pad_vdd u_pad_vdd_west1 ();
  pad_input u_pad_lane_data1_0 (.pad (lane_data1[0]), .p2c (lane_data_core[1][0]));
  pad_input u_pad_lane_data1_1 (.pad (lane_data1[1]), .p2c (lane_data_core[1][1]));
  pad_input u_pad_lane_data1_2 (.pad (lane_data1[2]), .p2c (lane_data_core[1][2]));
  pad_input u_pad_lane_data1_3 (.pad (lane_data1[3]), .p2c (lane_data_core[1][3]));
  pad_input u_pad_lane_data1_4 (.pad (lane_data1[4]), .p2c (lane_data_core[1][4]));
  pad_input u_pad_lane_data1_5 (.pad (lane_data1[5]), .p2c (lane_data_core[1][5]));
  pad_input u_pad_lane_clk1 (.pad (lane_clk1), .p2c (lane_clk_core[1]));
  pad_input u_pad_lane_frame1 (.pad (lane_frame1), .p2c (lane_frame_core[1]));
  pad_input u_pad_lane_data1_6 (.pad (lane_data1[6]), .p2c (lane_data_core[1][6]));
  pad_input u_pad_lane_data1_7 (.pad (lane_data1[7]), .p2c (lane_data_core[1][7]));
  pad_input u_pad_lane_data1_8 (.pad (lane_data1[8]), .p2c (lane_data_core[1][8]));
  pad_input u_pad_lane_data1_9 (.pad (lane_data1[9]), .p2c (lane_data_core[1][9]));
  pad_input u_pad_lane_data1_10 (.pad (lane_data1[10]), .p2c (lane_data_core[1][10]));
  pad_input u_pad_lane_data1_11 (.pad (lane_data1[11]), .p2c (lane_data_core[1][11]));
  (* keep *) pad_vss u_pad_vss_west1 ();
  (* keep *) pad_iovss u_pad_iovss_west1 ();

  // East pads, north to south
  (* keep *) pad_iovdd u_pad_iovdd_east0 ();
  (* keep *) pad_vdd u_pad_vdd_east0 ();
  pad_input u_pad_lane_data2_11 (.pad (lane_data2[11]), .p2c (lane_data_core[2][11]));
  pad_input u_pad_lane_data2_10 (.pad (lane_data2[10]), .p2c (lane_data_core[2][10]));
  pad_input u_pad_lane_data2_9 (.pad (lane_data2[9]), .p2c (lane_data_core[2][9]));
  pad_input u_pad_lane_data2_8 (.pad (lane_data2[8]), .p2c (lane_data_core[2][8]));
  pad_input u_pad_lane_data2_7 (.pad (lane_data2[7]), .p2c (lane_data_core[2][7]));
  pad_input u_pad_lane_data2_6 (.pad (lane_data2[6]), .p2c (lane_data_core[2][6]));
  pad_input u_pad_lane_frame2 (.pad (lane_frame2), .p2c (lane_frame_core[2]));
  pad_input u_pad_lane_clk2 (.pad (lane_clk2), .p2c (lane_clk_core[2]));
  pad_input u_pad_lane_data2_5 (.pad (lane_data2[5]), .p2c (lane_data_core[2][5]));
  pad_input u_pad_lane_data2_4 (.pad (lane_data2[4]), .p2c (lane_data_core[2][4]));
  pad_input u_pad_lane_data2_3 (.pad (lane_data2[3]), .p2c (lane_data_core[2][3]));
  pad_input u_pad_lane_data2_2 (.pad (lane_data2[2]), .p2c (lane_data_core[2][2]));
  pad_input u_pad_lane_data2_1 (.pad (lane_data2[1]), .p2c (lane_data_core[2][1]));
  pad_input u_pad_lane_data2_0 (.pad (lane_data2[0]), .p2c (lane_data_core[2][0]));
  (* keep *) pad_vss u_pad_vss_east0 ();
  (* keep *) pad_iovss u_pad_iovss_east0 ();

  (* keep *) pad_iovdd u_pad_iovdd_east1 ();
  (* keep *) pad_vdd u_pad_vdd_east1 ();
  pad_input u_pad_lane_data3_0 (.pad (lane_data3[0]), .p2c (lane_data_core[3][0]));
  pad_input u_pad_lane_data3_1 (.pad (lane_data3[1]), .p2c (lane_data_core[3][1]));
  pad_input u_pad_lane_data3_2 (.pad (lane_data3[2]), .p2c (lane_data_core[3][2]));
  pad_input u_pad_lane_data3_3 (.pad (lane_data3[3]), .p2c (lane_data_core[3][3]));
  pad_input u_pad_lane_data3_4 (.pad (lane_data3[4]), .p2c (lane_data_core[3][4]));
  pad_input u_pad_lane_data3_5 (.pad (lane_data3[5]), .p2c (lane_data_core[3][5]));
  pad_input u_pad_lane_clk3 (.pad (lane_clk3), .p2c (lane_clk_core[3]));
  pad_input u_pad_lane_frame3 (.pad (lane_frame3), .p2c (lane_frame_core[3]));
  pad_input u_pad_lane_data3_6 (.pad (lane_data3[6]), .p2c (lane_data_core[3][6]));
  pad_input u_pad_lane_data3_7 (.pad (lane_data3[7]), .p2c (lane_data_core[3][7]));
  pad_input u_pad_lane_data3_8 (.pad (lane_data3[8]), .p2c (lane_data_core[3][8]));
  pad_input u_pad_lane_data3_9 (.pad (lane_data3[9]), .p2c (lane_data_core[3][9]));
  pad_input u_pad_lane_data3_10 (.pad (lane_data3[10]), .p2c (lane_data_core[3][10]));
  pad_input u_pad_lane_data3_11 (.pad (lane_data3[11]), .p2c (lane_data_core[3][11]));
  (* keep *) pad_vss u_pad_vss_east1 ();
  (* keep *) pad_iovss u_pad_iovss_east1 ();

  // North pads, west to east
  (* keep *) pad_vdd u_pad_vdd_north0 ();
  (* keep *) pad_vss u_pad_vss_north0 ();
  (* keep *) pad_iovdd u_pad_iovdd_north0 ();
  (* keep *) pad_iovss u_pad_iovss_north0 ();
  pad_output u_pad_out_data_7 (.c2p (out_data_core[7]), .pad (out_data[7]));
  pad_output u_pad_out_data_6 (.c2p (out_data_core[6]), .pad (out_data[6]));
  pad_output u_pad_out_data_5 (.c2p (out_data_core[5]), .pad (out_data[5]));
  pad_output u_pad_out_data_4 (.c2p (out_data_core[4]), .pad (out_data[4]));
  pad_output u_pad_out_clk (.c2p (out_clk_core), .pad (out_clk));
  pad_output u_pad_out_valid (.c2p (out_valid_core), .pad (out_valid));
  pad_output u_pad_out_data_3 (.c2p (out_data_core[3]), .pad (out_data[3]));
  pad_output u_pad_out_data_2 (.c2p (out_data_core[2]), .pad (out_data[2]));
  pad_output u_pad_out_data_1 (.c2p (out_data_core[1]), .pad (out_data[1]));
  pad_output u_pad_out_data_0 (.c2p (out_data_core[0]), .pad (out_data[0]));
  (* keep *) pad_iovss u_pad_iovss_north1 ();
  (* keep *) pad_iovdd u_pad_iovdd_north1 ();
  (* keep *) pad_vss u_pad_vss_north1 ();
  (* keep *) pad_vdd u_pad_vdd_north1 ();

  // South pads, west to east
  (* keep *) pad_vdd u_pad_vdd_south0 ();
  (* keep *) pad_iovdd u_pad_iovdd_south0 ();
  pad_input u_pad_scan_in_0 (.pad (scan_in[0]), .p2c (scan_in_core[0]));
  pad_input u_pad_scan_in_1 (.pad (scan_in[1]), .p2c (scan_in_core[1]));
  pad_input u_pad_scan_in_2 (.pad (scan_in[2]), .p2c (scan_in_core[2]));
  pad_input u_pad_scan_in_3 (.pad (scan_in[3]), .p2c (scan_in_core[3]));
  pad_input u_pad_scan_in_4 (.pad (scan_in[4]), .p2c (scan_in_core[4]));
  pad_input u_pad_scan_in_5 (.pad (scan_in[5]), .p2c (scan_in_core[5]));
  pad_input u_pad_scan_in_6 (.pad (scan_in[6]), .p2c (scan_in_core[6]));
  pad_input u_pad_scan_in_7 (.pad (scan_in[7]), .p2c (scan_in_core[7]));
  pad_input u_pad_scan_en (.pad (scan_en), .p2c (scan_en_core));
  pad_input u_pad_test_mode (.pad (test_mode), .p2c (test_mode_core));
  pad_input u_pad_core_clk (.pad (core_clk), .p2c (core_clk_core));
  pad_input u_pad_rst_n (.pad (rst_n), .p2c (rst_n_core));
  pad_output u_pad_scan_out_0 (.c2p (scan_out_core[0]), .pad (scan_out[0]));
  pad_output u_pad_scan_out_1 (.c2p (scan_out_core[1]), .pad (scan_out[1]));
  pad_output u_pad_scan_out_2 (.c2p (scan_out_core[2]), .pad (scan_out[2]));
  pad_output u_pad_scan_out_3 (.c2p (scan_out_core[3]), .pad (scan_out[3]));
  pad_output u_pad_scan_out_4 (.c2p (scan_out_core[4]), .pad (scan_out[4]));
  pad_output u_pad_scan_out_5 (.c2p (scan_out_core[5]), .pad (scan_out[5]));
  pad_output u_pad_scan_out_6 (.c2p (scan_out_core[6]), .pad (scan_out[6]));
  pad_output u_pad_scan_out_7 (.c2p (scan_out_core[7]), .pad (scan_out[7]));
  (* keep *) pad_iovss u_pad_iovss_south0 ();
  (* keep *) pad_vss u_pad_vss_south0 ();

endmodule
