// Lane capture

module lane_capture (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [11:0] lane_data,
  input  logic        lane_frame,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_tag,
  output logic        control_write,
  output logic [24:0] control_data
);

  // Delay the rising-edge capture clock by the pad's fall-minus-rise plus the
  // clock inverter, about 0.65 ns at the slow corner and 0.3 ns at the fast.
  // One kit delay cell gives about 0.6 and 0.28 ns at a light load.
  localparam int RISE_CLOCK_STAGES = 1;

  localparam logic [11:0] RESERVED_CODE = 12'h800;
  localparam logic [11:0] CLAMPED_CODE = 12'h801;

  logic        rise_clk;
  logic        fall_clk;
  logic [12:0] pin;
  logic [12:0] pin_delayed;
  logic [11:0] rise_data;
  logic        rise_frame;
  logic [11:0] fall_data;
  logic        fall_frame;
  logic        capture_ready;

  // Derive both capture clocks
  delay_line #(
    .STAGES (RISE_CLOCK_STAGES)
  ) u_rise_clock_delay (
    .a (lane_clk),
    .x (rise_clk)
  );

  clock_invert u_fall_clock (
    .clk   (lane_clk),
    .clk_n (fall_clk)
  );

  // Delay every data input by one matched stage to keep hold at the delayed
  // rising-edge clock
  assign pin = {lane_frame, lane_data};

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_pin_delay
    delay_line #(
      .STAGES (1)
    ) u_delay (
      .a (pin[bit_index]),
      .x (pin_delayed[bit_index])
    );
  end

  // Capture registers
  always_ff @(posedge rise_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= pin_delayed[11:0];
      rise_frame <= pin_delayed[12];
    end
  end

  always_ff @(posedge fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= pin_delayed[11:0];
      fall_frame <= pin_delayed[12];
    end
  end

  // Skip the word whose rising half met the reset release, so that a control
  // word in that cycle is not written with a cleared half
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= 1'b1;
    end
  end

  // Decode the word on the rising edge after its falling half
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_tag <= 1'b0;
      control_write <= 1'b0;
      control_data <= '0;
    end else if (fall_frame) begin
      sample_i <= RESERVED_CODE;
      sample_q <= '0;
      sample_tag <= 1'b0;
      control_write <= capture_ready;
      control_data <= {!rise_frame, fall_data, rise_data};
    end else begin
      sample_i <= (rise_data == RESERVED_CODE) ? CLAMPED_CODE : rise_data;
      sample_q <= (fall_data == RESERVED_CODE) ? CLAMPED_CODE : fall_data;
      sample_tag <= rise_frame;
      control_write <= 1'b0;
    end
  end

endmodule
