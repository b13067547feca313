// ============================================================================
// rate_rank.sv : stage R, best-eight ranker with two slots
// ============================================================================

module rate_rank
  import citrine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // candidates and pass ends from stage A
  input  logic [GROUP-1:0]                    cand_ok,
  input  logic [GROUP-1:0][COST_BITS-1:0]     cand_cost,
  input  vec_t [GROUP-1:0]                    cand_vx,
  input  vec_t                                cand_vy,
  input  logic [1:0]                          cand_pass,
  input  logic                                cand_slot,
  input  logic                                end_valid,
  input  logic [1:0]                          end_pass,
  input  logic                                end_slot,

  // search start
  input  logic                                srch_start,
  input  logic                                srch_slot,
  input  logic                                srch_size16,

  // stage 1 survivors
  output logic                                stage1_done,
  output logic                                stage1_slot,
  output logic [1:0][3:0]                     surv_count,

  // finished slots and their entries
  output logic [1:0]                          finish,
  output logic [1:0][KEEP-1:0]                entry_valid,
  output vec_t [1:0][KEEP-1:0]                entry_vx,
  output vec_t [1:0][KEEP-1:0]                entry_vy,
  output logic [1:0][KEEP-1:0][COST_BITS-1:0] entry_cost
);

  localparam int HOLD       = GROUP - INSERTS;
  localparam int HOLD_SLOTS = (HOLD > 0) ? HOLD : 1;

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------
  // A group completes at most every second cycle, because it needs two
  // halves. The candidates beyond INSERTS wait here for one cycle, so the
  // holding register is always empty when the next group completes.
  logic [HOLD_SLOTS-1:0]                hold_ok;
  logic [HOLD_SLOTS-1:0][COST_BITS-1:0] hold_cost;
  vec_t [HOLD_SLOTS-1:0]                hold_vx;
  vec_t                                 hold_vy;
  logic [1:0]                           hold_pass;
  logic                                 hold_slot;
  logic                                 hold_busy;

  assign hold_busy = (HOLD > 0) && (hold_ok != '0);

  if (HOLD > 0) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_ok <= '0;
      end else if (hold_busy) begin
        hold_ok <= '0;
      end else begin
        hold_ok <= cand_ok[GROUP-1:INSERTS];
      end
    end

    logic hold_load;
    logic hold_clk;

    assign hold_load = !hold_busy && (cand_ok[GROUP-1:INSERTS] != '0);

    citrine_clock_gate u_hold_gate (
      .clk_in      (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .clk_out     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_cost <= cand_cost[GROUP-1:INSERTS];
      hold_vx   <= cand_vx[GROUP-1:INSERTS];
      hold_vy   <= cand_vy;
      hold_pass <= cand_pass;
      hold_slot <= cand_slot;
    end
  end else begin : g_no_hold
    assign hold_ok   = '0;
    assign hold_cost = '0;
    assign hold_vx   = '0;
    assign hold_vy   = '0;
    assign hold_pass = '0;
    assign hold_slot = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Insert register
  // --------------------------------------------------------------------------
  logic [INSERTS-1:0]                ins_ok;
  logic [INSERTS-1:0][COST_BITS-1:0] ins_cost;
  vec_t [INSERTS-1:0]                ins_vx;
  vec_t                              ins_vy;
  logic [1:0]                        ins_pass;
  logic                              ins_slot;
  logic [INSERTS-1:0]                next_ok;
  logic                              ins_load;
  logic                              ins_cost_clk;
  logic                              ins_vector_clk;

  always_comb begin
    next_ok = cand_ok[INSERTS-1:0];
    if (hold_busy) begin
      next_ok = '0;
      for (int k = 0; k < HOLD; k++) begin
        next_ok[k] = hold_ok[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_ok <= '0;
    end else begin
      ins_ok <= next_ok;
    end
  end

  // Costs and vectors take separate gates, so that neither drives more than
  // 64 flops at six lanes. While the holding register empties, an insert
  // beyond HOLD keeps its value.
  assign ins_load = hold_busy || (next_ok != '0);

  citrine_clock_gate u_ins_cost_gate (
    .clk_in      (clk),
    .enable      (ins_load),
    .test_enable (scan_en),
    .clk_out     (ins_cost_clk)
  );

  citrine_clock_gate u_ins_vector_gate (
    .clk_in      (clk),
    .enable      (ins_load),
    .test_enable (scan_en),
    .clk_out     (ins_vector_clk)
  );

  always_ff @(posedge ins_cost_clk) begin
    if (hold_busy) begin
      for (int k = 0; k < HOLD; k++) begin
        ins_cost[k] <= hold_cost[k];
      end
    end else begin
      ins_cost <= cand_cost[INSERTS-1:0];
    end
  end

  always_ff @(posedge ins_vector_clk) begin
    if (hold_busy) begin
      for (int k = 0; k < HOLD; k++) begin
        ins_vx[k] <= hold_vx[k];
      end
      ins_vy   <= hold_vy;
      ins_pass <= hold_pass;
      ins_slot <= hold_slot;
    end else begin
      ins_vx   <= cand_vx[INSERTS-1:0];
      ins_vy   <= cand_vy;
      ins_pass <= cand_pass;
      ins_slot <= cand_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Pass ends, three cycles late
  // --------------------------------------------------------------------------
  // A pass end is acted on three cycles after stage A reports it, when the
  // holding and insert registers have emptied, so every candidate of the
  // pass is in. The next pass may already insert into the same slot in that
  // cycle, so the end is applied first (see cur_valid).
  logic [2:0]      end_line_valid;
  logic [2:0][1:0] end_line_pass;
  logic [2:0]      end_line_slot;
  logic            end_now_valid;
  logic [1:0]      end_now_pass;
  logic            end_now_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_line_valid <= '0;
    end else begin
      end_line_valid <= {end_line_valid[1:0], end_valid};
    end
  end

  always_ff @(posedge clk) begin
    end_line_pass <= {end_line_pass[1:0], end_pass};
    end_line_slot <= {end_line_slot[1:0], end_slot};
  end

  assign end_now_valid = end_line_valid[2];
  assign end_now_pass  = end_line_pass[2];
  assign end_now_slot  = end_line_slot[2];

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [1:0]                          slot_size16;
  logic [1:0][KEEP-1:0]                entry_seen;
  logic [1:0]                          sort_active;
  logic [1:0][2:0]                     sort_phase;
  logic [1:0]                          end_here;
  logic [1:0]                          drop_here;
  logic [1:0]                          insert_here;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      end_here[s] = end_now_valid && (end_now_slot == 1'(s));
      drop_here[s] = end_here[s] && (end_now_pass != PASS_TL);
      insert_here[s] = (ins_ok != '0) && (ins_slot == 1'(s));
    end
  end

  // --------------------------------------------------------------------------
  // Compare and insert
  // --------------------------------------------------------------------------
  logic [KEEP-1:0]                cur_valid;
  logic [KEEP-1:0]                cur_seen;
  logic [KEEP-1:0][COST_BITS-1:0] cur_cost;
  vec_t [KEEP-1:0]                cur_vx;
  vec_t [KEEP-1:0]                cur_vy;
  logic [INSERTS-1:0][KEEP-1:0]   same_vector;
  logic [INSERTS-1:0][KEEP-1:0]   goes_before;
  logic [INSERTS-1:0][KEEP-1:0]   lands_at;
  logic [INSERTS-1:0]             use_cand;
  logic [INSERTS-1:0][1:0]        cands_ahead;
  logic [INSERTS-1:0][1:0]        evicted;
  logic [KEEP-1:0][1:0]           entry_shift;

  // An entry that the slot's pending pass end drops is already gone here.
  always_comb begin
    for (int j = 0; j < KEEP; j++) begin
      cur_valid[j] = entry_valid[ins_slot][j];
      cur_seen[j] = entry_seen[ins_slot][j];
      if (drop_here[ins_slot]) begin
        cur_valid[j] = entry_valid[ins_slot][j] && entry_seen[ins_slot][j];
        cur_seen[j] = 1'b0;
      end
      cur_cost[j] = entry_cost[ins_slot][j];
      cur_vx[j] = entry_vx[ins_slot][j];
      cur_vy[j] = entry_vy[ins_slot][j];
    end
  end

  // Candidates are taken in rating order. Each earlier one that lands in
  // the list pushes out the last entry, and a later candidate with that
  // entry's vector is then no repeat.
  always_comb begin
    for (int k = 0; k < INSERTS; k++) begin
      evicted[k] = 2'd0;
      for (int a = 0; a < k; a++) begin
        if (use_cand[a] && goes_before[a][KEEP-1]) begin
          evicted[k] = evicted[k] + 2'd1;
        end
      end
      for (int j = 0; j < KEEP; j++) begin
        same_vector[k][j] = cur_valid[j] && (cur_vx[j] == ins_vx[k]) && (cur_vy[j] == ins_vy) && (j < KEEP - int'(evicted[k]));
        goes_before[k][j] = !cur_valid[j] || (ins_cost[k] < cur_cost[j]);
      end
      use_cand[k] = ins_ok[k] && (ins_pass == PASS_TL) && (same_vector[k] == '0);
      for (int j = 0; j < KEEP; j++) begin
        if (j == 0) begin
          lands_at[k][j] = goes_before[k][j];
        end else begin
          lands_at[k][j] = goes_before[k][j] && !goes_before[k][j-1];
        end
      end
    end

    // Candidates of one cycle are in rating order, so the lower index wins
    // a tie.
    for (int k = 0; k < INSERTS; k++) begin
      cands_ahead[k] = 2'd0;
      for (int a = 0; a < INSERTS; a++) begin
        if ((a < k) && use_cand[a] && (ins_cost[a] <= ins_cost[k])) begin
          cands_ahead[k] = cands_ahead[k] + 2'd1;
        end
        if ((a > k) && use_cand[a] && (ins_cost[a] < ins_cost[k])) begin
          cands_ahead[k] = cands_ahead[k] + 2'd1;
        end
      end
    end

    for (int j = 0; j < KEEP; j++) begin
      entry_shift[j] = 2'd0;
      for (int k = 0; k < INSERTS; k++) begin
        if (use_cand[k] && goes_before[k][j]) begin
          entry_shift[j] = entry_shift[j] + 2'd1;
        end
      end
    end
  end

  logic [KEEP-1:0]                rank_valid;
  logic [KEEP-1:0]                rank_seen;
  logic [KEEP-1:0][COST_BITS-1:0] rank_cost;
  vec_t [KEEP-1:0]                rank_vx;
  vec_t [KEEP-1:0]                rank_vy;

  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      rank_valid[i] = 1'b0;
      rank_seen[i] = 1'b0;
      rank_cost[i] = cur_cost[i];
      rank_vx[i] = cur_vx[i];
      rank_vy[i] = cur_vy[i];
      for (int shift = 0; shift <= INSERTS; shift++) begin
        if ((i - shift >= 0) && (entry_shift[i - shift] == 2'(shift))) begin
          rank_valid[i] = cur_valid[i - shift];
          rank_seen[i] = cur_seen[i - shift];
          rank_cost[i] = cur_cost[i - shift];
          rank_vx[i] = cur_vx[i - shift];
          rank_vy[i] = cur_vy[i - shift];
        end
      end
      for (int k = 0; k < INSERTS; k++) begin
        for (int shift = 0; shift < INSERTS; shift++) begin
          if ((i - shift >= 0) && use_cand[k] && lands_at[k][i - shift] && (cands_ahead[k] == 2'(shift))) begin
            rank_valid[i] = 1'b1;
            rank_seen[i] = 1'b0;
            rank_cost[i] = ins_cost[k];
            rank_vx[i] = ins_vx[k];
            rank_vy[i] = ins_vy;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 accumulate
  // --------------------------------------------------------------------------
  // Every sum is formed beside the vector compare, which then only selects.
  logic [INSERTS-1:0][KEEP-1:0][COST_BITS-1:0] each_sum;
  logic [KEEP-1:0]                             add_hit;
  logic [KEEP-1:0][COST_BITS-1:0]              sum_cost;

  always_comb begin
    for (int j = 0; j < KEEP; j++) begin
      add_hit[j] = 1'b0;
      sum_cost[j] = cur_cost[j];
      for (int k = 0; k < INSERTS; k++) begin
        each_sum[k][j] = cur_cost[j] + ins_cost[k];
        if (ins_ok[k] && same_vector[k][j]) begin
          add_hit[j] = 1'b1;
          sum_cost[j] = each_sum[k][j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 re-sort
  // --------------------------------------------------------------------------
  // Odd-even transposition over eight phases. Neighbours swap only on a
  // strictly larger total, so equal totals keep their stage-1 order, and
  // dropped entries sink to the end.
  logic [1:0][KEEP-1:0]                sort_valid;
  logic [1:0][KEEP-1:0][COST_BITS-1:0] sort_cost;
  vec_t [1:0][KEEP-1:0]                sort_vx;
  vec_t [1:0][KEEP-1:0]                sort_vy;
  logic [1:0][KEEP-2:0]                sort_swap;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sort_valid[s] = entry_valid[s];
      sort_cost[s] = entry_cost[s];
      sort_vx[s] = entry_vx[s];
      sort_vy[s] = entry_vy[s];
      for (int j = 0; j < KEEP - 1; j++) begin
        sort_swap[s][j] = 1'b0;
        if ((j % 2) == int'(sort_phase[s][0])) begin
          sort_swap[s][j] = (!entry_valid[s][j] && entry_valid[s][j+1]) || (entry_valid[s][j] && entry_valid[s][j+1] && (entry_cost[s][j] > entry_cost[s][j+1]));
        end
      end
      for (int j = 0; j < KEEP - 1; j++) begin
        if (sort_swap[s][j]) begin
          sort_valid[s][j] = entry_valid[s][j+1];
          sort_valid[s][j+1] = entry_valid[s][j];
          sort_cost[s][j] = entry_cost[s][j+1];
          sort_cost[s][j+1] = entry_cost[s][j];
          sort_vx[s][j] = entry_vx[s][j+1];
          sort_vx[s][j+1] = entry_vx[s][j];
          sort_vy[s][j] = entry_vy[s][j+1];
          sort_vy[s][j+1] = entry_vy[s][j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  logic [1:0] start_here;
  logic [1:0] data_enable;
  logic [1:0] slot_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign start_here[s] = srch_start && (srch_slot == 1'(s));
    assign data_enable[s] = insert_here[s] || sort_active[s];

    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (data_enable[s]),
      .test_enable (scan_en),
      .clk_out     (slot_clk[s])
    );

    // valid and seen bits
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[s] <= '0;
        entry_seen[s]  <= '0;
      end else if (start_here[s]) begin
        entry_valid[s] <= '0;
        entry_seen[s]  <= '0;
      end else if (insert_here[s] && (ins_pass == PASS_TL)) begin
        entry_valid[s] <= rank_valid;
        entry_seen[s]  <= rank_seen;
      end else if (insert_here[s]) begin
        entry_valid[s] <= cur_valid;
        entry_seen[s]  <= cur_seen | add_hit;
      end else if (drop_here[s]) begin
        entry_valid[s] <= entry_valid[s] & entry_seen[s];
        entry_seen[s]  <= '0;
      end else if (sort_active[s]) begin
        entry_valid[s] <= sort_valid[s];
      end
    end

    // costs and vectors
    logic [KEEP-1:0][COST_BITS-1:0] slot_cost;
    vec_t [KEEP-1:0]                slot_vx;
    vec_t [KEEP-1:0]                slot_vy;

    always_ff @(posedge slot_clk[s]) begin
      if (insert_here[s] && (ins_pass == PASS_TL)) begin
        slot_cost <= rank_cost;
        slot_vx   <= rank_vx;
        slot_vy   <= rank_vy;
      end else if (insert_here[s]) begin
        slot_cost <= sum_cost;
      end else if (sort_active[s]) begin
        slot_cost <= sort_cost[s];
        slot_vx   <= sort_vx[s];
        slot_vy   <= sort_vy[s];
      end
    end

    assign entry_cost[s] = slot_cost;
    assign entry_vx[s]   = slot_vx;
    assign entry_vy[s]   = slot_vy;

    // search size
    always_ff @(posedge clk) begin
      if (start_here[s]) begin
        slot_size16[s] <= srch_size16;
      end
    end

    // re-sort sequence
    always_ff @(posedge clk) begin
      if (rst) begin
        sort_active[s] <= 1'b0;
        sort_phase[s]  <= 3'd0;
      end else if (end_here[s] && (end_now_pass == PASS_BR)) begin
        sort_active[s] <= 1'b1;
        sort_phase[s]  <= 3'd0;
      end else if (sort_active[s]) begin
        sort_active[s] <= (sort_phase[s] != 3'd7);
        sort_phase[s]  <= sort_phase[s] + 3'd1;
      end
    end

    // finish
    always_ff @(posedge clk) begin
      if (rst) begin
        finish[s] <= 1'b0;
      end else begin
        finish[s] <= (end_here[s] && (end_now_pass == PASS_TL) && !slot_size16[s]) || (sort_active[s] && (sort_phase[s] == 3'd7));
      end
    end

    // survivor count
    always_ff @(posedge clk) begin
      if (rst) begin
        surv_count[s] <= 4'd0;
      end else if (end_here[s] && (end_now_pass == PASS_TL)) begin
        surv_count[s] <= valid_count(entry_valid[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 report
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_done <= 1'b0;
      stage1_slot <= 1'b0;
    end else begin
      stage1_done <= end_now_valid && (end_now_pass == PASS_TL) && slot_size16[end_now_slot];
      if (end_now_valid && (end_now_pass == PASS_TL)) begin
        stage1_slot <= end_now_slot;
      end
    end
  end

  function automatic logic [3:0] valid_count(input logic [KEEP-1:0] valid);
    valid_count = 4'd0;
    for (int j = 0; j < KEEP; j++) begin
      valid_count = valid_count + 4'(valid[j]);
    end
  endfunction

endmodule
