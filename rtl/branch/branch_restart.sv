// Branch restart sequencer

module branch_restart (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic test_mode,
  input  logic enable,
  input  logic lane_reset,
  input  logic core_reset,
  input  logic slot_drop,
  input  logic overrun,
  output logic write_rst_n,
  output logic datapath_rst_n,
  output logic write_clock_enable,
  output logic datapath_clock_enable
);

  logic request;
  logic release_datapath;
  logic trigger;
  logic request_synced;
  logic write_arst_n;
  logic write_active;
  logic write_running;
  logic datapath_arst_n;
  logic write_settled;
  logic datapath_settled;

  assign trigger = lane_reset || core_reset || slot_drop || overrun || !enable;

  // Sequence a restart: hold the reader, clear the write side, release both
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b1;
      release_datapath <= 1'b0;
    end else if (request) begin
      if (!write_running && !trigger) begin
        request <= 1'b0;
      end
    end else if (!release_datapath) begin
      // Wait for the write side to leave reset before the reader starts
      if (write_running) begin
        request <= trigger;
        release_datapath <= !trigger;
      end
    end else if (trigger) begin
      request <= 1'b1;
      release_datapath <= 1'b0;
    end
  end

  // Write side reset, asserted on a lane edge and released through a synchronizer
  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign write_arst_n = lane_rst_n && (!request_synced || test_mode);

  reset_sync u_write_reset (
    .clk       (lane_clk),
    .arst_n    (write_arst_n),
    .test_mode (test_mode),
    .rst_n     (write_rst_n)
  );

  // Acknowledge from a register that the write side reset clears
  always_ff @(posedge lane_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
    end
  end

  sync_bits #(
    .WIDTH (1)
  ) u_write_active_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_active),
    .q     (write_running)
  );

  // Datapath reset, asserted at once so that it also acts with the clock gated
  assign datapath_arst_n = core_rst_n && (release_datapath || test_mode);

  reset_sync u_datapath_reset (
    .clk       (core_clk),
    .arst_n    (datapath_arst_n),
    .test_mode (test_mode),
    .rst_n     (datapath_rst_n)
  );

  // Stop each gated clock once its logic has settled in reset. The clocks run
  // while rst_n is low, so that two-state simulators, which see no edge on a
  // reset that starts low, still load the reset values.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_settled <= 1'b0;
    end else begin
      write_settled <= request_synced;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      datapath_settled <= 1'b0;
    end else begin
      datapath_settled <= !enable && !release_datapath;
    end
  end

  assign write_clock_enable = !request_synced || !write_settled;
  assign datapath_clock_enable = release_datapath || !datapath_settled;

endmodule
