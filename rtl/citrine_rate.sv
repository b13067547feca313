// ============================================================================
// citrine_rate.sv : Hadamard lanes, ranker and result beats
// ============================================================================

module citrine_rate
  import citrine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // crossbar
  input  logic                  x2_valid,
  input  lane_tok_t             x2_token,
  input  window_t               x2_window,

  // search control
  input  logic [1:0][7:0][63:0] org_rows,
  input  logic                  srch_start,
  input  search_t               srch_desc,
  output logic [1:0]            slot_free,
  output logic                  stage1_done,
  output logic                  stage1_slot,
  output logic [1:0][3:0]       surv_count,
  output vec_t [1:0][7:0]       surv_vx,
  output vec_t [1:0][7:0]       surv_vy,

  // results
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data
);

  // ==========================================================================
  // Search descriptors
  // ==========================================================================
  search_t [1:0] slot_desc;
  logic [1:0]    desc_load;
  logic [1:0]    desc_clk;

  for (genvar s = 0; s < 2; s++) begin : g_desc
    assign desc_load[s] = srch_start && (srch_desc.slot == 1'(s));

    citrine_clock_gate u_desc_gate (
      .clk_in      (clk),
      .enable      (desc_load[s]),
      .test_enable (scan_en),
      .clk_out     (desc_clk[s])
    );

    always_ff @(posedge desc_clk[s]) begin
      slot_desc[s] <= srch_desc;
    end
  end

  // ==========================================================================
  // Token pipeline L1 to L5
  // ==========================================================================
  typedef struct packed {
    logic             read;
    logic             slot;
    logic [5:0]       gid;
    logic             half;
    logic [1:0]       pass;
    logic [GROUP-1:0] ok;
    vec_t             vx;
    vec_t             vy;
    logic             last;
  } stage_tok_t;

  stage_tok_t       x2_stage;
  logic [5:1]       stage_valid;
  stage_tok_t [5:1] stage_tok;
  logic [4:1]       stage_data;
  logic [5:1]       stage_clk;
  logic             x2_data;

  assign x2_stage = '{
    read : x2_token.read,
    slot : x2_token.slot,
    gid  : x2_token.gid,
    half : x2_token.half,
    pass : x2_token.pass,
    ok   : x2_token.ok,
    vx   : x2_token.vx,
    vy   : x2_token.vy,
    last : x2_token.last
  };

  // Lane registers load only for a read with some member ok. The SATD of a
  // token without one is never used.
  assign x2_data = x2_valid && x2_token.read && (x2_token.ok != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_data  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], x2_valid};
      stage_data  <= {stage_data[3:1], x2_data};
    end
  end

  always_ff @(posedge clk) begin
    stage_tok <= {stage_tok[4:1], x2_stage};
  end

  citrine_clock_gate u_gate_l1 (
    .clk_in      (clk),
    .enable      (x2_data),
    .test_enable (scan_en),
    .clk_out     (stage_clk[1])
  );

  for (genvar i = 2; i <= 5; i++) begin : g_stage_gate
    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (stage_data[i-1]),
      .test_enable (scan_en),
      .clk_out     (stage_clk[i])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Member m takes lane 2m for its left 4x4 and lane 2m+1 for its right 4x4,
  // against rows 4 * half to 4 * half + 3 of the original.
  logic [63:0]             org_half [4];
  logic [LANES-1:0][14:0]  lane_satd;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      org_half[row] = org_rows[x2_token.org_buf][{x2_token.half, 2'(row)}];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][31:0] ref_rows;
    logic [3:0][31:0] org_quarter;

    for (genvar row = 0; row < 4; row++) begin : g_row
      assign ref_rows[row]    = x2_window[lane / 2][row][32 * (lane % 2) +: 32];
      assign org_quarter[row] = org_half[row][32 * (lane % 2) +: 32];
    end

    rate_lane u_lane (
      .clk_l1   (stage_clk[1]),
      .clk_l2   (stage_clk[2]),
      .clk_l3   (stage_clk[3]),
      .clk_l4   (stage_clk[4]),
      .clk_l5   (stage_clk[5]),
      .ref_rows (ref_rows),
      .org_rows (org_quarter),
      .satd     (lane_satd[lane])
    );
  end

  // ==========================================================================
  // Rate term
  // ==========================================================================
  // The term starts from the L1 token, so the descriptor select stays off
  // the crossbar's output.
  logic [GROUP-1:0][11:0] member_rate;
  search_t                l1_desc;

  assign l1_desc = slot_desc[stage_tok[1].slot];

  rate_cost u_cost (
    .clk_l2 (stage_clk[2]),
    .clk_l3 (stage_clk[3]),
    .clk_l4 (stage_clk[4]),
    .clk_l5 (stage_clk[5]),
    .vx     (stage_tok[1].vx),
    .vy     (stage_tok[1].vy),
    .p0x    (l1_desc.p0x),
    .p0y    (l1_desc.p0y),
    .lambda (l1_desc.lambda),
    .rate   (member_rate)
  );

  // ==========================================================================
  // Stage A
  // ==========================================================================
  logic [GROUP-1:0]                cand_ok;
  logic [GROUP-1:0][COST_BITS-1:0] cand_cost;
  vec_t [GROUP-1:0]                cand_vx;
  vec_t                            cand_vy;
  logic [1:0]                      cand_pass;
  logic                            cand_slot;
  logic                            end_valid;
  logic [1:0]                      end_pass;
  logic                            end_slot;

  rate_pair u_pair (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[5]),
    .in_read   (stage_tok[5].read),
    .in_slot   (stage_tok[5].slot),
    .in_gid    (stage_tok[5].gid),
    .in_half   (stage_tok[5].half),
    .in_pass   (stage_tok[5].pass),
    .in_ok     (stage_tok[5].ok),
    .in_vx     (stage_tok[5].vx),
    .in_vy     (stage_tok[5].vy),
    .in_last   (stage_tok[5].last),
    .in_satd   (lane_satd),
    .in_rate   (member_rate),
    .cand_ok   (cand_ok),
    .cand_cost (cand_cost),
    .cand_vx   (cand_vx),
    .cand_vy   (cand_vy),
    .cand_pass (cand_pass),
    .cand_slot (cand_slot),
    .end_valid (end_valid),
    .end_pass  (end_pass),
    .end_slot  (end_slot)
  );

  // ==========================================================================
  // Stage R
  // ==========================================================================
  logic [1:0]                          finish;
  logic [1:0][KEEP-1:0]                entry_valid;
  vec_t [1:0][KEEP-1:0]                entry_vx;
  vec_t [1:0][KEEP-1:0]                entry_vy;
  logic [1:0][KEEP-1:0][COST_BITS-1:0] entry_cost;

  rate_rank u_rank (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cand_ok     (cand_ok),
    .cand_cost   (cand_cost),
    .cand_vx     (cand_vx),
    .cand_vy     (cand_vy),
    .cand_pass   (cand_pass),
    .cand_slot   (cand_slot),
    .end_valid   (end_valid),
    .end_pass    (end_pass),
    .end_slot    (end_slot),
    .srch_start  (srch_start),
    .srch_slot   (srch_desc.slot),
    .srch_size16 (srch_desc.size16),
    .stage1_done (stage1_done),
    .stage1_slot (stage1_slot),
    .surv_count  (surv_count),
    .finish      (finish),
    .entry_valid (entry_valid),
    .entry_vx    (entry_vx),
    .entry_vy    (entry_vy),
    .entry_cost  (entry_cost)
  );

  assign surv_vx = entry_vx;
  assign surv_vy = entry_vy;

  // ==========================================================================
  // Result beats
  // ==========================================================================
  logic [1:0][7:0] slot_tag;

  assign slot_tag[0] = slot_desc[0].tag;
  assign slot_tag[1] = slot_desc[1].tag;

  rate_result u_result (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .srch_start  (srch_start),
    .srch_slot   (srch_desc.slot),
    .slot_tag    (slot_tag),
    .finish      (finish),
    .slot_free   (slot_free),
    .entry_valid (entry_valid),
    .entry_vx    (entry_vx),
    .entry_vy    (entry_vy),
    .entry_cost  (entry_cost),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

endmodule
