// ============================================================================
// rate_result.sv : result beats in search start order
// ============================================================================

module rate_result
  import citrine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // slot use
  input  logic                                srch_start,
  input  logic                                srch_slot,
  input  logic [1:0][7:0]                     slot_tag,
  input  logic [1:0]                          finish,
  output logic [1:0]                          slot_free,

  // ranked entries
  input  logic [1:0][KEEP-1:0]                entry_valid,
  input  vec_t [1:0][KEEP-1:0]                entry_vx,
  input  vec_t [1:0][KEEP-1:0]                entry_vy,
  input  logic [1:0][KEEP-1:0][COST_BITS-1:0] entry_cost,

  // result link
  output logic                                res_valid,
  input  logic                                res_ready,
  output logic [63:0]                         res_data
);

  // --------------------------------------------------------------------------
  // Slot order
  // --------------------------------------------------------------------------
  // head is the slot of the oldest search not yet answered. A search that
  // starts while the other slot is busy is answered after it.
  logic [1:0] busy;
  logic [1:0] ready;
  logic       head;
  logic [2:0] beat;
  logic       all_loaded;
  logic       load;
  logic       res_last;
  logic       done_transfer;
  logic       beat_valid;

  assign slot_free = ~busy;
  assign load = ready[head] && !all_loaded && (!beat_valid || res_ready);
  assign done_transfer = beat_valid && res_ready && res_last;

  // No beat is offered while the core is in reset.
  assign res_valid = beat_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (done_transfer) begin
      head <= !head;
    end else if (srch_start && (busy == 2'b00)) begin
      head <= srch_slot;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        busy[s]  <= 1'b0;
        ready[s] <= 1'b0;
      end else if (done_transfer && (head == 1'(s))) begin
        busy[s]  <= 1'b0;
        ready[s] <= 1'b0;
      end else begin
        if (srch_start && (srch_slot == 1'(s))) begin
          busy[s] <= 1'b1;
        end
        if (finish[s]) begin
          ready[s] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------
  logic                 pick_valid;
  logic                 pick_next_valid;
  vec_t                 pick_vx;
  vec_t                 pick_vy;
  logic [COST_BITS-1:0] pick_cost;
  logic                 pick_empty;
  logic                 pick_last;

  always_comb begin
    pick_valid = entry_valid[head][beat];
    pick_vx = entry_vx[head][beat];
    pick_vy = entry_vy[head][beat];
    pick_cost = entry_cost[head][beat];
    pick_next_valid = 1'b0;
    if (beat != 3'd7) begin
      pick_next_valid = entry_valid[head][beat + 3'd1];
    end
    pick_empty = !pick_valid;
    pick_last = pick_empty || !pick_next_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat       <= 3'd0;
      all_loaded <= 1'b0;
    end else if (done_transfer) begin
      beat       <= 3'd0;
      all_loaded <= 1'b0;
    end else if (load && pick_last) begin
      all_loaded <= 1'b1;
    end else if (load) begin
      beat <= beat + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic [7:0]           res_tag;
  logic [2:0]           res_rank;
  logic                 res_empty;
  vec_t                 res_vx;
  vec_t                 res_vy;
  logic [COST_BITS-1:0] res_cost;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (res_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // The gate opens in reset too, so that reset clears the beat fields. Its
  // enable leaves out res_ready, an input with 55% of the period spent
  // outside, which would miss the gate's earlier clock at 833 ps. A beat
  // still waiting for res_ready keeps its value through the data term.
  logic res_clk;
  logic res_open;

  assign res_open = ready[head] && !all_loaded;

  citrine_clock_gate u_res_gate (
    .clk_in      (clk),
    .enable      (res_open || rst),
    .test_enable (scan_en),
    .clk_out     (res_clk)
  );

  // An empty beat carries zero rank, vector and cost.
  always_ff @(posedge res_clk) begin
    if (rst) begin
      res_tag   <= 8'd0;
      res_rank  <= 3'd0;
      res_last  <= 1'b0;
      res_empty <= 1'b0;
      res_vx    <= '0;
      res_vy    <= '0;
      res_cost  <= '0;
    end else if (load) begin
      res_tag   <= slot_tag[head];
      res_rank  <= beat;
      res_last  <= pick_last;
      res_empty <= pick_empty;
      res_vx    <= pick_valid ? pick_vx : '0;
      res_vy    <= pick_valid ? pick_vy : '0;
      res_cost  <= pick_valid ? pick_cost : '0;
    end
  end

  assign res_data = {13'd0, res_cost, res_vy, res_vx, res_empty, res_last, res_rank, res_tag};

endmodule
