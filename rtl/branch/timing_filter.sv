// Timing loop filter and interpolation control

module timing_filter #(
  parameter int STEP_DELAY = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         tkp,
  input  logic [3:0]         tki,
  input  logic               err_valid,
  input  logic signed [21:0] err,
  input  logic               steer_valid,
  input  logic signed [4:0]  steer_amount,
  input  logic               win_valid,
  output logic [15:0]        mu_used,
  output logic               steering,
  output logic               step_more,
  output logic               step_less
);

  // A step pulse in cycle t is taken up by the first window that arrives in
  // cycle t + STEP_DELAY or later, and the window after that one is the first
  // with the moved base. Until then the interpolator keeps the old reference
  // by adding the step back to mu. Only one step is in flight at a time.

  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [13:0] ACC_LIMIT = 14'sd4096;

  logic signed [13:0] acc;
  logic signed [21:0] proportional;
  logic               update;
  logic signed [17:0] mu;
  logic signed [22:0] integral_step;
  logic signed [22:0] acc_sum;
  logic signed [23:0] mu_sum;
  logic signed [17:0] mu_next;
  logic signed [17:0] mu_offset;

  logic               busy;
  logic               busy_timing;
  logic               busy_more;
  logic               taken;
  logic [3:0]         wait_count;
  logic signed [4:0]  steer_left;
  logic               wrap_more;
  logic               wrap_less;
  logic               steer_more;
  logic               steer_less;
  logic               issue;
  logic               applied;

  // Integrate and scale the error
  assign integral_step = 23'(err >>> tki);
  assign acc_sum = 23'(acc) + integral_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      proportional <= '0;
      update <= 1'b0;
    end else begin
      update <= err_valid;
      if (err_valid) begin
        proportional <= err >>> tkp;
        if (acc_sum > 23'(ACC_LIMIT)) begin
          acc <= ACC_LIMIT;
        end else if (acc_sum < -23'(ACC_LIMIT)) begin
          acc <= -ACC_LIMIT;
        end else begin
          acc <= 14'(acc_sum);
        end
      end
    end
  end

  // Wrap mu when no step is in flight
  assign wrap_more = !busy && (mu >= ONE);
  assign wrap_less = !busy && (mu < 18'sd0);
  assign steer_more = !busy && !wrap_more && !wrap_less && (steer_left > 5'sd0);
  assign steer_less = !busy && !wrap_more && !wrap_less && (steer_left < 5'sd0);
  assign issue = wrap_more || wrap_less || steer_more || steer_less;

  // Update mu and keep it within [-1, 2)
  always_comb begin
    mu_sum = 24'(mu);
    if (update) begin
      mu_sum = mu_sum + 24'(proportional) + 24'(acc);
    end
    if (wrap_more) begin
      mu_sum = mu_sum - 24'(ONE);
    end
    if (wrap_less) begin
      mu_sum = mu_sum + 24'(ONE);
    end
    if (mu_sum >= 24'(2 * ONE)) begin
      mu_next = 18'sd131071;
    end else if (mu_sum < -24'(ONE)) begin
      mu_next = -ONE;
    end else begin
      mu_next = 18'(mu_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
    end else begin
      mu <= mu_next;
    end
  end

  // Track the step in flight
  assign applied = busy && taken && win_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_timing <= 1'b0;
      busy_more <= 1'b0;
      taken <= 1'b0;
      wait_count <= '0;
      step_more <= 1'b0;
      step_less <= 1'b0;
      steer_left <= '0;
    end else begin
      step_more <= wrap_more || steer_more;
      step_less <= wrap_less || steer_less;
      if (issue) begin
        busy <= 1'b1;
        busy_timing <= wrap_more || wrap_less;
        busy_more <= wrap_more || steer_more;
        taken <= 1'b0;
        wait_count <= 4'(STEP_DELAY);
      end else if (busy) begin
        if (wait_count != 4'd0) begin
          wait_count <= wait_count - 4'd1;
        end
        if (win_valid && (wait_count == 4'd0)) begin
          taken <= 1'b1;
        end
        if (applied) begin
          busy <= 1'b0;
          taken <= 1'b0;
        end
      end
      if (steer_valid) begin
        steer_left <= steer_amount;
      end else if (steer_more) begin
        steer_left <= steer_left - 5'sd1;
      end else if (steer_less) begin
        steer_left <= steer_left + 5'sd1;
      end
    end
  end

  // Give the interpolator mu on the base of the window at hand
  always_comb begin
    mu_offset = '0;
    if (busy && busy_timing && !applied) begin
      mu_offset = busy_more ? ONE : -ONE;
    end
  end

  always_comb begin
    logic signed [18:0] position;
    position = 19'(mu) + 19'(mu_offset);
    if (position < 19'sd0) begin
      mu_used = '0;
    end else if (position > 19'sd65535) begin
      mu_used = 16'hffff;
    end else begin
      mu_used = 16'(position);
    end
  end

  assign steering = (steer_left != 5'sd0) || (busy && !busy_timing);

endmodule
