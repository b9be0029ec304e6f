// Top registers and configuration bus

module config_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [3:0]  write_target,
  input  logic [8:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [1:0]  mode,
  output logic [8:0]  drop_time,
  output logic [3:0]  branch_enable,
  output logic [3:0]  cfg_wr,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata
);

  localparam logic [3:0] TARGET_TOP = 4'h0;
  localparam logic [3:0] TARGET_ALL = 4'hF;
  localparam logic [8:0] ADDR_MODE = 9'h000;
  localparam logic [8:0] ADDR_DROP_TIME = 9'h001;
  localparam logic [8:0] ADDR_BR_CTRL = 9'h000;
  localparam logic [8:0] ADDR_BRANCH_LAST = 9'h006;

  logic [3:0] branch_select;
  logic       branch_write;

  // Select the branches
  for (genvar b = 0; b < 4; b++) begin : g_select
    assign branch_select[b] = (write_target == TARGET_ALL) || (write_target == 4'(b + 1));
  end

  assign branch_write = write_valid && (write_target != TARGET_TOP) && (write_addr <= ADDR_BRANCH_LAST);

  // Write the top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'd2;
      drop_time <= 9'd256;
    end else if (write_valid && write_target == TARGET_TOP) begin
      if (write_addr == ADDR_MODE) begin
        mode <= write_data[1:0];
      end
      if (write_addr == ADDR_DROP_TIME) begin
        drop_time <= write_data[8:0];
      end
    end
  end

  // Drive the branch bus
  // Keep a copy of each branch's ENABLE bit for the slot start rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      branch_enable <= '0;
    end else begin
      cfg_wr <= branch_write ? branch_select : 4'd0;
      if (branch_write) begin
        cfg_addr <= write_addr[7:0];
        cfg_wdata <= write_data;
        if (write_addr == ADDR_BR_CTRL) begin
          for (int b = 0; b < 4; b++) begin
            if (branch_select[b]) begin
              branch_enable[b] <= write_data[0];
            end
          end
        end
      end
    end
  end

endmodule
