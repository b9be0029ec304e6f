// Slot control

module slot_control #(
  parameter int BRANCH_LATENCY = 11
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] branch_enable,
  input  logic [8:0] drop_time,
  input  logic [3:0] slot_ready,
  input  logic [3:0] sts_live,
  output logic [3:0] slot_go,
  output logic [3:0] slot_drop,
  output logic [3:0] symbol_mask,
  output logic       busy
);

  localparam int MIN_DROP_TIME = 16;

  logic [3:0] ready_q;
  logic [3:0] live_q;
  logic [3:0] running;
  logic       ontime;
  logic [3:0] kept;
  logic [3:0] drop_now;
  logic [3:0] joiners;
  logic       any_kept;
  logic       start_ok;
  logic       fire;
  logic       fire_ontime;
  logic [3:0] go;
  logic [8:0] drop_limit;
  logic [3:0][8:0] unready_count;
  logic [BRANCH_LATENCY:0][3:0] mask_stage;

  // Register the branch status ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      live_q <= '0;
    end else begin
      ready_q <= slot_ready;
      live_q <= sts_live;
    end
  end

  // Count unready cycles of running branches
  assign drop_limit = (drop_time < 9'(MIN_DROP_TIME)) ? 9'(MIN_DROP_TIME) : drop_time;

  for (genvar b = 0; b < 4; b++) begin : g_drop
    assign drop_now[b] = running[b] && !ready_q[b] && (unready_count[b] >= drop_limit - 9'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unready_count[b] <= '0;
      end else if (running[b] && !ready_q[b] && !drop_now[b]) begin
        unready_count[b] <= unready_count[b] + 9'd1;
      end else begin
        unready_count[b] <= '0;
      end
    end
  end

  // Decide the slot
  // A branch leaves at once without a drop when it is disabled, or when its sts_live falls
  // because it restarted on its own.
  assign kept = running & branch_enable & live_q & ~drop_now;
  assign any_kept = |kept;
  assign joiners = branch_enable & live_q & ready_q & ~kept;

  // Start only once every enabled branch is live and ready. Branches with different lane
  // delays then all begin on their frame-tagged samples in one slot.
  assign start_ok = (branch_enable != 4'd0) && ((branch_enable & ~(live_q & ready_q)) == 4'd0);

  always_comb begin
    fire = 1'b0;
    go = '0;
    if (slot_go == 4'd0) begin
      if (any_kept) begin
        fire = (kept & ~ready_q) == 4'd0;
        go = ontime ? (kept | joiners) : kept;
      end else begin
        fire = start_ok;
        go = branch_enable;
      end
    end
  end

  assign fire_ontime = fire && (ontime || !any_kept);

  // Update running set and slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      ontime <= 1'b1;
      slot_go <= '0;
      slot_drop <= '0;
    end else begin
      slot_go <= fire ? go : 4'd0;
      slot_drop <= drop_now;
      if (fire) begin
        running <= go;
        ontime <= !fire_ontime;
      end else begin
        running <= kept;
        if (!any_kept) begin
          ontime <= 1'b1;
        end
      end
    end
  end

  // Delay the on-time slot mask to the branch outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_stage <= '0;
    end else begin
      mask_stage <= {mask_stage[BRANCH_LATENCY-1:0], (fire_ontime ? go : 4'd0)};
    end
  end

  assign symbol_mask = mask_stage[BRANCH_LATENCY];
  assign busy = (running != 4'd0) || (mask_stage != '0);

endmodule
