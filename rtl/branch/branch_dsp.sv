// Branch datapath

module branch_dsp #(
  parameter int LAGS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       tkp,
  input  logic [3:0]       tki,
  input  logic [3:0]       pkp,
  input  logic [3:0]       pki,
  input  logic [3:0]       wmu,
  input  logic [15:0]      weight_init,
  input  logic [15:0]      freq_init,
  input  logic [3:0]       cwin,
  input  logic             csteer,
  input  logic             win_valid,
  input  logic             win_ontime,
  input  logic             win_standin,
  input  logic [3:0][11:0] win_i,
  input  logic [3:0][11:0] win_q,
  output logic             step_more,
  output logic             step_less,
  input  logic             dec_valid,
  input  logic [2:0]       dec_i,
  input  logic [2:0]       dec_q,
  output logic             br_valid,
  output logic [15:0]      br_i,
  output logic [15:0]      br_q,
  output logic [15:0]      br_gain,
  output logic             locked
);

  // The reader takes a step pulse into its pending count on the next edge
  // and applies it after the first slot that it reads from then on.
  localparam int STEP_DELAY = 2;

  // Bound on the phase loop, in core cycles
  localparam int PHASE_LOOP_LIMIT = 14;

  logic               loaded;
  logic               load;

  logic [15:0]        mu_used;
  logic               steering;
  logic               steer_valid;
  logic signed [4:0]  steer_amount;

  logic [1:0]         win_flags;
  logic               advance;
  logic               lead;
  logic               y_valid;
  logic               y_quad;
  logic [1:0]         y_flags;
  logic signed [15:0] y;

  logic [9:0]         phase;
  logic               nco_stepped;
  logic               ahead_valid;
  logic               z_valid;
  logic [1:0]         z_flags;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;

  logic [2:0]         entry_tag;
  logic               symbol_valid;
  logic               decision_ok;
  logic [2:0]         symbol_tag;
  logic [2:0]         symbol_dec_i;
  logic [2:0]         symbol_dec_q;
  logic signed [15:0] symbol_z_i;
  logic signed [15:0] symbol_z_q;
  logic signed [15:0] symbol_mid_i;
  logic signed [15:0] symbol_mid_q;
  logic               symbol_mid_skip;

  logic               phase_err_valid;
  logic signed [19:0] phase_err;
  logic signed [19:0] phase_real;
  logic               phase_step_valid;
  logic [23:0]        phase_step;
  logic [23:0]        freq;

  logic               timing_err_valid;
  logic signed [21:0] timing_err;

  logic signed [15:0] weighted_i;
  logic signed [15:0] weighted_q;

  // Load the initial weight and frequency in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b1;
    end
  end

  assign load = !loaded;

  // Interpolate; flags are {on-time, skip}. Windows read while the
  // correlator steers are skipped like stand-ins, because between the two
  // steps of a whole symbol the on-time slots read mid samples.
  assign win_flags = {win_ontime, win_standin || steering};

  farrow_interp #(
    .FLAG_BITS (2)
  ) u_farrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (win_valid),
    .in_flags   (win_flags),
    .in_i       (win_i),
    .in_q       (win_q),
    .mu         (mu_used),
    .advance    (advance),
    .lead       (lead),
    .out_valid  (y_valid),
    .out_quad   (y_quad),
    .out_flags  (y_flags),
    .y          (y)
  );

  // Derotate
  nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .freq       (freq),
    .step_valid (phase_step_valid),
    .step       (phase_step),
    .stepped    (nco_stepped),
    .phase      (phase)
  );

  derotator #(
    .FLAG_BITS (2)
  ) u_derotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .lead        (lead),
    .in_valid    (y_valid),
    .in_quad     (y_quad),
    .in_flags    (y_flags),
    .y           (y),
    .ahead_valid (ahead_valid),
    .out_valid   (z_valid),
    .out_flags   (z_flags),
    .z_i         (z_i),
    .z_q         (z_q)
  );

  // Weight the on-time samples
  mrc_weight u_weight (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .weight_init  (weight_init),
    .wmu          (wmu),
    .sample_ahead (ahead_valid),
    .sample_valid (z_valid && z_flags[1]),
    .sample_skip  (z_flags[0]),
    .z_i          (z_i),
    .z_q          (z_q),
    .dec_valid    (decision_ok),
    .dec_i        (symbol_dec_i),
    .dec_q        (symbol_dec_q),
    .err_real     (phase_real),
    .err_imag     (phase_err),
    .br_valid     (br_valid),
    .br_i         (weighted_i),
    .br_q         (weighted_q),
    .br_gain      (br_gain)
  );

  assign br_i = weighted_i;
  assign br_q = weighted_q;

  // Match decisions to symbols
  decision_match u_match (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (z_valid),
    .sample_ontime   (z_flags[1]),
    .sample_skip     (z_flags[0]),
    .z_i             (z_i),
    .z_q             (z_q),
    .br_valid        (br_valid),
    .dec_valid       (dec_valid),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .entry_tag       (entry_tag),
    .symbol_valid    (symbol_valid),
    .decision_ok     (decision_ok),
    .symbol_tag      (symbol_tag),
    .symbol_dec_i    (symbol_dec_i),
    .symbol_dec_q    (symbol_dec_q),
    .symbol_z_i      (symbol_z_i),
    .symbol_z_q      (symbol_z_q),
    .symbol_mid_i    (symbol_mid_i),
    .symbol_mid_q    (symbol_mid_q),
    .symbol_mid_skip (symbol_mid_skip)
  );

  // Close the phase loop
  phase_detector u_phase_detector (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (decision_ok),
    .z_i       (symbol_z_i),
    .z_q       (symbol_z_q),
    .dec_i     (symbol_dec_i),
    .dec_q     (symbol_dec_q),
    .out_valid (phase_err_valid),
    .err       (phase_err),
    .real_part (phase_real)
  );

  phase_filter u_phase_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .freq_init  (freq_init),
    .pkp        (pkp),
    .pki        (pki),
    .err_valid  (phase_err_valid),
    .err        (phase_err),
    .step_valid (phase_step_valid),
    .step       (phase_step),
    .freq       (freq)
  );

  // Close the timing loop
  timing_detector u_timing_detector (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_valid (symbol_valid),
    .decision_ok  (decision_ok),
    .dec_i        (symbol_dec_i),
    .dec_q        (symbol_dec_q),
    .mid_i        (symbol_mid_i),
    .mid_q        (symbol_mid_q),
    .mid_skip     (symbol_mid_skip),
    .err_valid    (timing_err_valid),
    .err          (timing_err)
  );

  timing_filter #(
    .STEP_DELAY (STEP_DELAY)
  ) u_timing_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .tkp          (tkp),
    .tki          (tki),
    .err_valid    (timing_err_valid),
    .err          (timing_err),
    .steer_valid  (steer_valid),
    .steer_amount (steer_amount),
    .win_valid    (win_valid),
    .mu_used      (mu_used),
    .steering     (steering),
    .step_more    (step_more),
    .step_less    (step_less)
  );

  // Correlate against the decisions and steer
  delay_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .cwin          (cwin),
    .csteer        (csteer),
    .sample_valid  (z_valid),
    .sample_ontime (z_flags[1]),
    .sample_skip   (z_flags[0]),
    .z_i           (z_i),
    .z_q           (z_q),
    .entry_tag     (entry_tag),
    .symbol_valid  (symbol_valid),
    .decision_ok   (decision_ok),
    .symbol_tag    (symbol_tag),
    .dec_i         (symbol_dec_i),
    .dec_q         (symbol_dec_q),
    .steer_valid   (steer_valid),
    .steer_amount  (steer_amount),
    .locked        (locked)
  );

  // Check the phase loop bound for every on-time sample. Each sample is
  // timed from its I part in the derotator input register until its
  // correction is in the NCO phase that the next coefficient load reads.
  logic [2:0]      probe_tag;
  logic [7:0]      probe_pending;
  logic [7:0][4:0] probe_age;
  logic [2:0][2:0] probe_symbol_tag;
  logic            probe_visible;
  logic [2:0]      probe_visible_tag;
  logic            probe_last_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_tag <= '0;
      probe_pending <= '0;
      probe_age <= '0;
      probe_symbol_tag <= '0;
      probe_visible <= 1'b0;
      probe_visible_tag <= '0;
      probe_last_window <= 1'b0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        if (probe_pending[tag] && (probe_age[tag] != 5'd31)) begin
          probe_age[tag] <= probe_age[tag] + 5'd1;
        end
      end
      if (symbol_valid && !decision_ok) begin
        probe_pending[symbol_tag] <= 1'b0;
      end
      if (probe_visible) begin
        probe_pending[probe_visible_tag] <= 1'b0;
      end
      if (y_valid && !y_quad && y_flags[1]) begin
        probe_tag <= probe_tag + 3'd1;
        probe_pending[probe_tag] <= 1'b1;
        probe_age[probe_tag] <= 5'd1;
      end
      probe_symbol_tag <= {probe_symbol_tag[1:0], symbol_tag};
      probe_visible <= nco_stepped;
      probe_visible_tag <= probe_symbol_tag[2];
      probe_last_window <= win_valid;
    end
  end

  for (genvar tag = 0; tag < 8; tag++) begin : g_probe
    assert property (@(posedge clk) disable iff (!rst_n)
      !(probe_pending[tag] && (probe_age[tag] > 5'(PHASE_LOOP_LIMIT))));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !probe_visible || (probe_pending[probe_visible_tag] && (probe_age[probe_visible_tag] <= 5'(PHASE_LOOP_LIMIT))));

  // Slots come at most every second cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(win_valid && probe_last_window));

endmodule
