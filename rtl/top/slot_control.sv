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
  input  logic [3:0][1:0] slot_tag,
  output logic [3:0] slot_go,
  output logic [3:0] slot_drop,
  output logic [3:0] symbol_mask,
  output logic       busy
);

  localparam int MIN_DROP_TIME = 16;

  // A running branch whose backlog has drained lets slot_ready fall every 5
  // to 9 cycles at full lane rate. A step that takes two samples makes it
  // fall once with backlog, and one branch steps at most three times in a row
  // this close (a correlator steer and a timing wrap), so four close falls
  // show the drain.
  localparam int FALL_GAP = 15;
  localparam int DRAIN_FALLS = 3;

  logic [3:0] ready_q;
  logic [3:0] live_q;
  logic [3:0] running;
  logic       ontime;
  logic [3:0] kept;
  logic [3:0] drop_now;
  logic [3:0] joiners;
  logic [3:0] live_before;
  logic [3:0] lost;
  logic [3:0] waiting;
  logic [3:0] full;
  logic [3:0] tag_now;
  logic [3:0] marks;
  logic       slot_sent;
  logic       tag_slot;
  logic       limit_reached;
  logic       drained;
  logic [3:0] fell;
  logic [3:0] fall_chain;
  logic [3:0][3:0] fall_gap;
  logic [3:0][1:0] close_falls;
  logic       hold_spent;
  logic       hold;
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

  // Find the on-time slot of the running branches' next frame tag. The tag
  // ports come straight from the branches' output registers, so a slot fired
  // two cycles ago has not reached them yet, and its step is already in the
  // port's second bit. Both bits set is a branch's hold limit, not a tag.
  for (genvar b = 0; b < 4; b++) begin : g_tag
    assign full[b] = slot_tag[b] == 2'b11;
    assign tag_now[b] = !full[b] && (slot_sent ? slot_tag[b][1] : slot_tag[b][0]);
  end

  assign marks = kept & tag_now;
  assign tag_slot = ontime && (marks != 4'd0);

  // Hold the running branches at that slot until every enabled branch that
  // is out of step can join. A branch that slot control dropped is not
  // waited for until it acquires a tag again, because its lane may have
  // stopped.
  assign waiting = branch_enable & ~kept & ~lost;

  // End the hold once any running branch reports its limit of 960 samples
  // of backlog, whichever slot it marks the tag in.
  assign limit_reached = (kept & full) != 4'd0;
  assign hold = tag_slot && !hold_spent && !limit_reached && ((waiting & ~joiners) != 4'd0);

  // Count close falls of each running branch's slot_ready
  for (genvar b = 0; b < 4; b++) begin : g_fall
    assign fell[b] = running[b] && !ready_q[b] && (unready_count[b] == 9'd0);
    assign fall_chain[b] = close_falls[b] == 2'(DRAIN_FALLS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fall_gap[b] <= 4'(FALL_GAP);
        close_falls[b] <= '0;
      end else if (!running[b]) begin
        fall_gap[b] <= 4'(FALL_GAP);
        close_falls[b] <= '0;
      end else if (fell[b]) begin
        fall_gap[b] <= '0;
        if (fall_gap[b] == 4'(FALL_GAP)) begin
          close_falls[b] <= '0;
        end else if (!fall_chain[b]) begin
          close_falls[b] <= close_falls[b] + 2'd1;
        end
      end else if (fall_gap[b] != 4'(FALL_GAP)) begin
        fall_gap[b] <= fall_gap[b] + 4'd1;
      end else begin
        close_falls[b] <= '0;
      end
    end
  end

  // Hold at no tag after the limit until a running branch's backlog has
  // drained. The running branches reach the next tags still far ahead, so a
  // branch whose lane leads theirs would overrun while it waited there, and
  // each hold would run to the limit again.
  assign drained = (kept & fall_chain) != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_spent <= 1'b0;
    end else if (limit_reached) begin
      hold_spent <= 1'b1;
    end else if (!any_kept || drained) begin
      hold_spent <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_before <= '0;
      lost <= '0;
      slot_sent <= 1'b0;
    end else begin
      live_before <= live_q;
      lost <= (lost | drop_now) & branch_enable & ~(live_q & ~live_before);
      slot_sent <= slot_go != 4'd0;
    end
  end

  // Start only once every enabled branch is live and ready. Branches with different lane
  // delays then all begin on their frame-tagged samples in one slot.
  assign start_ok = (branch_enable != 4'd0) && ((branch_enable & ~(live_q & ready_q)) == 4'd0);

  always_comb begin
    fire = 1'b0;
    go = '0;
    if (slot_go == 4'd0) begin
      if (any_kept) begin
        fire = ((kept & ~ready_q) == 4'd0) && !hold;
        go = tag_slot ? (kept | joiners) : kept;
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
