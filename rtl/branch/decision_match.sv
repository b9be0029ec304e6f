// Decision matching

module decision_match (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_ontime,
  input  logic               sample_skip,
  input  logic signed [15:0] z_i,
  input  logic signed [15:0] z_q,
  input  logic               br_valid,
  input  logic               dec_valid,
  input  logic [2:0]         dec_i,
  input  logic [2:0]         dec_q,
  output logic [2:0]         entry_tag,
  output logic               symbol_valid,
  output logic               decision_ok,
  output logic [2:0]         symbol_tag,
  output logic [2:0]         symbol_dec_i,
  output logic [2:0]         symbol_dec_q,
  output logic signed [15:0] symbol_z_i,
  output logic signed [15:0] symbol_z_q,
  output logic signed [15:0] symbol_mid_i,
  output logic signed [15:0] symbol_mid_q,
  output logic               symbol_mid_skip
);

  // A decision reaches the inputs exactly four cycles after br_valid, and
  // on-time samples are at least four cycles apart, so two records cover
  // every symbol in flight.

  logic [3:0]               br_history;
  logic [2:0]               write_tag;
  logic [2:0]               read_tag;
  logic signed [15:0]       mid_i;
  logic signed [15:0]       mid_q;
  logic                     mid_skip;
  logic [1:0][15:0]         record_z_i;
  logic [1:0][15:0]         record_z_q;
  logic [1:0][15:0]         record_mid_i;
  logic [1:0][15:0]         record_mid_q;
  logic [1:0]               record_skip;
  logic [1:0]               record_mid_skip;
  logic                     ontime_entry;
  logic                     symbol_skip;

  assign ontime_entry = sample_valid && sample_ontime;

  // Hold the latest mid sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_i <= '0;
      mid_q <= '0;
      mid_skip <= 1'b1;
    end else if (sample_valid && !sample_ontime) begin
      mid_i <= z_i;
      mid_q <= z_q;
      mid_skip <= sample_skip;
    end
  end

  // Store each on-time sample with the mid sample before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tag <= '0;
      record_z_i <= '0;
      record_z_q <= '0;
      record_mid_i <= '0;
      record_mid_q <= '0;
      record_skip <= '0;
      record_mid_skip <= '0;
    end else if (ontime_entry) begin
      write_tag <= write_tag + 3'd1;
      record_z_i[write_tag[0]] <= z_i;
      record_z_q[write_tag[0]] <= z_q;
      record_mid_i[write_tag[0]] <= mid_i;
      record_mid_q[write_tag[0]] <= mid_q;
      record_skip[write_tag[0]] <= sample_skip;
      record_mid_skip[write_tag[0]] <= mid_skip;
    end
  end

  assign entry_tag = write_tag;

  // Delay br_valid to the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_history <= '0;
      read_tag <= '0;
    end else begin
      br_history <= {br_history[2:0], br_valid};
      if (symbol_valid) begin
        read_tag <= read_tag + 3'd1;
      end
    end
  end

  assign symbol_valid = br_history[3];
  assign symbol_tag = read_tag;
  assign symbol_skip = record_skip[read_tag[0]];
  assign decision_ok = symbol_valid && dec_valid && !symbol_skip;
  assign symbol_dec_i = dec_i;
  assign symbol_dec_q = dec_q;
  assign symbol_z_i = signed'(record_z_i[read_tag[0]]);
  assign symbol_z_q = signed'(record_z_q[read_tag[0]]);
  assign symbol_mid_i = signed'(record_mid_i[read_tag[0]]);
  assign symbol_mid_q = signed'(record_mid_q[read_tag[0]]);
  assign symbol_mid_skip = record_mid_skip[read_tag[0]];

endmodule
