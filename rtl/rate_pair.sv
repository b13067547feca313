// ============================================================================
// rate_pair.sv : stage A, joins group halves and rate
// ============================================================================

module rate_pair
  import citrine_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // L4 token and results
  input  logic                          in_valid,
  input  logic                          in_read,
  input  logic                          in_slot,
  input  logic [5:0]                    in_gid,
  input  logic                          in_half,
  input  logic [1:0]                    in_pass,
  input  logic [GROUP-1:0]              in_ok,
  input  vec_t                          in_vx,
  input  vec_t                          in_vy,
  input  logic                          in_last,
  input  logic [LANES-1:0][14:0]        in_satd,
  input  logic [GROUP-1:0][11:0]        in_rate,

  // candidates to the ranker
  output logic [GROUP-1:0]              cand_ok,
  output logic [GROUP-1:0][COST_BITS-1:0] cand_cost,
  output vec_t [GROUP-1:0]              cand_vx,
  output vec_t                          cand_vy,
  output logic [1:0]                    cand_pass,
  output logic                          cand_slot,

  // end of a pass
  output logic                          end_valid,
  output logic [1:0]                    end_pass,
  output logic                          end_slot
);

  // --------------------------------------------------------------------------
  // Half sums
  // --------------------------------------------------------------------------
  // The rate term rides with whichever half comes first, so it is added once.
  logic [15:0] pair_sum  [GROUP];
  logic [16:0] first_sum [GROUP];

  always_comb begin
    for (int m = 0; m < GROUP; m++) begin
      pair_sum[m] = 16'(in_satd[2*m]) + 16'(in_satd[2*m + 1]);
      first_sum[m] = 17'(pair_sum[m]);
      if (in_pass == PASS_TL) begin
        first_sum[m] = 17'(pair_sum[m]) + 17'(in_rate[m]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // First half, held until its partner arrives
  // --------------------------------------------------------------------------
  // Halves are matched by slot and gid, not by arrival order, because a
  // reference write can put bubbles between them. A first half whose partner
  // never comes is overwritten by the next group.
  logic             held_valid;
  logic             held_slot;
  logic [5:0]       held_gid;
  logic             held_half;
  logic [GROUP-1:0] held_ok;
  logic [16:0]      held_sum [GROUP];
  logic             data_token;
  logic             partner;
  logic             held_load;
  logic             held_clk;

  assign data_token = in_valid && in_read;
  assign partner = data_token && held_valid && (held_slot == in_slot) && (held_gid == in_gid) && (held_half != in_half);
  assign held_load = data_token && !partner;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (partner) begin
      held_valid <= 1'b0;
    end else if (data_token) begin
      held_valid <= 1'b1;
    end
  end

  citrine_clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot <= in_slot;
    held_gid  <= in_gid;
    held_half <= in_half;
    held_ok   <= in_ok;
    held_sum  <= first_sum;
  end

  // --------------------------------------------------------------------------
  // Whole candidates
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_ok <= '0;
    end else if (partner) begin
      cand_ok <= held_ok & in_ok;
    end else begin
      cand_ok <= '0;
    end
  end

  // The data registers follow every read token. cand_ok alone marks a
  // whole candidate, which keeps the gid compare off the adders' path.
  // Costs and vectors take separate gates, so that neither drives more than
  // 64 flops.
  logic cost_clk;
  logic vector_clk;

  citrine_clock_gate u_cost_gate (
    .clk_in      (clk),
    .enable      (data_token),
    .test_enable (scan_en),
    .clk_out     (cost_clk)
  );

  citrine_clock_gate u_vector_gate (
    .clk_in      (clk),
    .enable      (data_token),
    .test_enable (scan_en),
    .clk_out     (vector_clk)
  );

  always_ff @(posedge cost_clk) begin
    for (int m = 0; m < GROUP; m++) begin
      cand_cost[m] <= COST_BITS'(held_sum[m]) + COST_BITS'(pair_sum[m]);
    end
  end

  always_ff @(posedge vector_clk) begin
    for (int m = 0; m < GROUP; m++) begin
      cand_vx[m] <= in_vx + vec_t'(m);
    end
    cand_vy   <= in_vy;
    cand_pass <= in_pass;
    cand_slot <= in_slot;
  end

  // --------------------------------------------------------------------------
  // Pass ends
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      end_pass <= in_pass;
      end_slot <= in_slot;
    end
  end

endmodule
