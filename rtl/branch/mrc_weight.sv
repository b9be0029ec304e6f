// MRC weight

module mrc_weight (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [15:0]        weight_init,
  input  logic [3:0]         wmu,
  input  logic               sample_ahead,
  input  logic               sample_valid,
  input  logic               sample_skip,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic               dec_valid,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  input  logic signed [19:0] err_real,
  input  logic signed [19:0] err_imag,
  output logic               br_valid,
  output logic signed [15:0] br_i,
  output logic signed [15:0] br_q,
  output logic [15:0]        br_gain
);

  // The update uses eps conj(d) = z conj(d) - h |d|^2, where the phase
  // detector has already formed z conj(d).
  //
  // Two multipliers form conj(h) z over two cycles. The first cycle
  // registers hi zi and hq zq. In the second, hi zq - hq zi goes straight
  // through the subtraction and saturation into the output register, so br
  // leaves two cycles after z, as with four multipliers.

  logic signed [23:0] h_acc_i;
  logic signed [23:0] h_acc_q;
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic [6:0]         level_power;
  logic               update_1;
  logic               update_2;
  logic               update_3;
  logic signed [15:0] h_part;
  logic signed [19:0] z_part;
  logic signed [23:0] eps;
  logic signed [23:0] acc_part;
  logic signed [23:0] acc_next;
  logic signed [23:0] init_value;

  logic               gain_due;
  logic               gain_turn;
  logic               publish;
  logic signed [15:0] pub_i;
  logic signed [15:0] pub_q;
  logic [15:0]        gain;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [31:0] by_i;
  logic signed [31:0] by_q;
  logic               second_turn;
  logic               product_sample;
  logic               product_gain;
  logic               product_skip;
  logic signed [31:0] held_i;
  logic signed [31:0] held_q;
  logic signed [32:0] out_real;
  logic signed [32:0] out_imag;
  logic signed [19:0] scaled_real;
  logic signed [19:0] scaled_imag;

  // Square of a level from its code
  function automatic logic [5:0] level_square(input logic [2:0] code);
    logic [1:0] size;
    size = code[2] ? code[1:0] : ~code[1:0];
    case (size)
      2'd0: level_square = 6'd1;
      2'd1: level_square = 6'd9;
      2'd2: level_square = 6'd25;
      default: level_square = 6'd49;
    endcase
  endfunction

  // Saturate to 16 bits
  function automatic logic signed [15:0] clamp16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      clamp16 = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      clamp16 = -16'sh8000;
    end else begin
      clamp16 = 16'(value);
    end
  endfunction

  // Scale the update by 2^(8 - wmu) and add it with saturation
  function automatic logic signed [23:0] accumulate(input logic signed [23:0] acc, input logic signed [23:0] error,
                                                    input logic [3:0] shift);
    logic signed [32:0] step;
    logic signed [33:0] total;
    if (shift <= 4'd8) begin
      step = 33'(error) <<< (4'd8 - shift);
    end else begin
      step = 33'(error) >>> (shift - 4'd8);
    end
    total = 34'(acc) + 34'(step);
    if (total > 34'sh07fffff) begin
      accumulate = 24'sh7fffff;
    end else if (total < -34'sh0800000) begin
      accumulate = -24'sh800000;
    end else begin
      accumulate = 24'(total);
    end
  endfunction

  assign h_i = 16'(h_acc_i >>> 8);
  assign h_q = 16'(h_acc_q >>> 8);
  assign init_value = weight_init[15] ? 24'sh7fff00 : signed'({weight_init, 8'd0});

  // Update the channel estimate, the real part in one cycle and the
  // imaginary part in the next, through one datapath
  assign h_part = update_1 ? h_i : h_q;
  assign z_part = update_1 ? err_real : err_imag;
  assign acc_part = update_2 ? h_acc_i : h_acc_q;
  assign acc_next = accumulate(acc_part, eps, wmu);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_power <= '0;
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      eps <= '0;
      h_acc_i <= '0;
      h_acc_q <= '0;
    end else begin
      update_1 <= dec_valid;
      update_2 <= update_1;
      update_3 <= update_2;
      if (dec_valid) begin
        level_power <= 7'(level_square(dec_i)) + 7'(level_square(dec_q));
      end
      if (update_1 || update_2) begin
        eps <= 24'(z_part) - 24'(h_part) * 24'(signed'({1'b0, level_power}));
      end
      if (load) begin
        h_acc_i <= init_value;
        h_acc_q <= '0;
      end else begin
        if (update_2) begin
          h_acc_i <= acc_next;
        end
        if (update_3) begin
          h_acc_q <= acc_next;
        end
      end
    end
  end

  // Publish a new weight only when neither cycle of a sample can meet the
  // multipliers after it, and compute its gain in the free cycle that
  // follows, so that br and br_gain always come from the same weight. The
  // cycle between the real and imaginary updates is blocked too, because the
  // weight is half new then.
  assign publish = gain_due && !gain_turn && !sample_ahead && !sample_valid && !update_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_due <= 1'b0;
      gain_turn <= 1'b0;
      pub_i <= '0;
      pub_q <= '0;
    end else begin
      gain_turn <= publish;
      if (load || update_3) begin
        gain_due <= 1'b1;
      end else if (publish) begin
        gain_due <= 1'b0;
      end
      if (publish) begin
        pub_i <= h_i;
        pub_q <= h_q;
      end
    end
  end

  // Multiply hi and hq by (zi, zq), then by (zq, zi), or by (hi, hq) in a gain turn
  always_comb begin
    if (gain_turn) begin
      x_i = pub_i;
      x_q = pub_q;
    end else if (second_turn) begin
      x_i = z_q;
      x_q = z_i;
    end else begin
      x_i = z_i;
      x_q = z_q;
    end
  end

  assign by_i = 32'(pub_i) * 32'(x_i);
  assign by_q = 32'(pub_q) * 32'(x_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_turn <= 1'b0;
      product_sample <= 1'b0;
      product_gain <= 1'b0;
      product_skip <= 1'b0;
      held_i <= '0;
      held_q <= '0;
    end else begin
      second_turn <= sample_valid;
      product_sample <= sample_valid;
      product_gain <= gain_turn;
      if (sample_valid) begin
        product_skip <= sample_skip;
      end
      held_i <= by_i;
      held_q <= by_q;
    end
  end

  // Scale by 2^-13 and saturate
  assign out_real = 33'(held_i) + 33'(held_q);
  assign out_imag = 33'(by_i) - 33'(by_q);
  assign scaled_real = 20'(out_real >>> 13);
  assign scaled_imag = 20'(out_imag >>> 13);

  // Register the gain and the branch outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      br_valid <= 1'b0;
      br_i <= '0;
      br_q <= '0;
      br_gain <= '0;
    end else begin
      if (product_gain) begin
        gain <= (scaled_real > 20'sd65535) ? 16'hffff : 16'(scaled_real);
      end
      br_valid <= product_sample;
      if (product_sample && !product_skip) begin
        br_i <= clamp16(scaled_real);
        br_q <= clamp16(scaled_imag);
        br_gain <= gain;
      end else begin
        br_i <= '0;
        br_q <= '0;
        br_gain <= '0;
      end
    end
  end

endmodule
