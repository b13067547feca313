// ============================================================================
// search_sequencer.sv : search start, slots and group order
// ============================================================================

module search_sequencer
  import citrine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  held,
  input  logic [7:0]            held_tag,
  input  logic                  held_size16,
  input  logic [3:0]            held_x8,
  input  logic [3:0]            held_y8,
  input  logic                  held_prev_en,
  input  vec_t                  held_p0x,
  input  vec_t                  held_p0y,
  input  vec_t                  held_p1x,
  input  vec_t                  held_p1y,
  input  logic [3:0]            held_w8,
  input  logic [3:0]            held_h8,
  input  logic                  held_malformed,
  input  logic [1:0]            held_age,
  output logic                  take,

  input  logic                  plan_valid,
  input  pos_t                  plan_p0_bx,
  input  pos_t                  plan_p0_by,
  input  pos_t                  plan_p1_bx,
  input  pos_t                  plan_p1_by,
  input  logic [7:0]            plan_lambda,
  input  logic [1:0]            plan_npred,
  input  logic                  plan_raster,
  input  pos_t                  plan_xr_min,
  input  pos_t                  plan_xr_max,

  input  logic                  cfg_valid,
  input  logic                  trk_new_ctu_next,
  input  logic [1:0]            org_loaded,
  output logic                  org_consume,
  output logic                  org_consume_buf,

  output logic [1:0][1:0]       slot_age,
  output logic                  srch_start,
  output search_t               srch_desc,
  input  logic [1:0]            slot_free,
  input  logic                  stage1_done,
  input  logic                  stage1_slot,
  input  logic [1:0][3:0]       surv_count,
  input  vec_t [1:0][7:0]       surv_vx,
  input  vec_t [1:0][7:0]       surv_vy,

  output logic                  clip_start,
  output logic                  cur_size16,
  output logic                  cur_prev_en,
  output logic [1:0]            cur_age,
  output pos_t                  cur_blk_x,
  output pos_t                  cur_xr_min,
  output pos_t                  cur_xr_max,
  input  logic                  row_valid,
  output logic                  row_pop,
  input  logic                  row_final,
  input  logic                  row_empty,
  input  vec_t                  row_vy,
  input  logic [6:0]            row_top,
  input  vec_t                  row_vx,
  input  pos_t                  row_xr,
  input  logic [8:0]            row_count,

  input  logic                  queue_full,
  output logic                  push,
  output group_t                push_group
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PRED0,
    ST_PRED1,
    ST_RASTER,
    ST_MARK,
    ST_WAIT,
    ST_PASS
  } state_t;

  state_t      state;
  logic [1:0]  pass;
  logic        gen_buf;
  logic        next_slot;
  logic [1:0]  stage1_seen;
  logic [2:0]  surv_index;

  // ---------------------------------------------------------------------------
  // Search context
  // ---------------------------------------------------------------------------
  logic        cur_slot;
  logic        cur_malformed;
  logic [3:0]  cur_w8;
  logic [3:0]  cur_h8;
  pos_t        cur_blk_y;
  logic [1:0]  cur_npred;
  logic        cur_raster;
  vec_t        cur_p0x;
  vec_t        cur_p0y;
  vec_t        cur_p1x;
  vec_t        cur_p1y;
  pos_t        cur_p0_bx;
  pos_t        cur_p0_by;
  pos_t        cur_p1_bx;
  pos_t        cur_p1_by;

  logic        can_start;
  logic        idle;
  logic        context_clk;
  logic        pred0_clk;
  logic        pred1_clk;
  logic        desc_clk;

  assign can_start = (state == ST_IDLE) & held & plan_valid & cfg_valid &
                     slot_free[next_slot] &
                     (held_malformed | org_loaded[gen_buf]);
  assign take       = can_start;
  assign clip_start = can_start;

  // The context follows the waiting command while the sequencer is idle and
  // freezes at the start, so the start term drives no gate enables.
  assign idle = state == ST_IDLE;

  citrine_clock_gate u_context_gate (
    .clk_in      (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .clk_out     (context_clk)
  );

  citrine_clock_gate u_pred0_gate (
    .clk_in      (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .clk_out     (pred0_clk)
  );

  citrine_clock_gate u_pred1_gate (
    .clk_in      (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .clk_out     (pred1_clk)
  );

  // block and window
  always_ff @(posedge context_clk) begin
    cur_slot      <= next_slot;
    cur_malformed <= held_malformed;
    cur_size16    <= held_size16 & ~held_malformed;
    cur_prev_en   <= held_prev_en;
    cur_w8        <= held_w8;
    cur_h8        <= held_h8;
    cur_blk_x     <= pos_t'({held_x8, 3'd0});
    cur_blk_y     <= pos_t'({held_y8, 3'd0});
    cur_npred     <= plan_npred;
    cur_raster    <= plan_raster;
    cur_xr_min    <= plan_xr_min;
    cur_xr_max    <= plan_xr_max;
  end

  // predictor 0
  always_ff @(posedge pred0_clk) begin
    cur_p0x   <= held_p0x;
    cur_p0y   <= held_p0y;
    cur_p0_bx <= plan_p0_bx;
    cur_p0_by <= plan_p0_by;
  end

  // predictor 1
  always_ff @(posedge pred1_clk) begin
    cur_p1x   <= held_p1x;
    cur_p1y   <= held_p1y;
    cur_p1_bx <= plan_p1_bx;
    cur_p1_by <= plan_p1_by;
  end

  // ---------------------------------------------------------------------------
  // Ranker handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      srch_start <= 1'b0;
    end else begin
      srch_start <= can_start;
    end
  end

  citrine_clock_gate u_desc_gate (
    .clk_in      (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .clk_out     (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    srch_desc.slot   <= next_slot;
    srch_desc.tag    <= held_tag;
    srch_desc.size16 <= held_size16 & ~held_malformed;
    srch_desc.lambda <= plan_lambda;
    srch_desc.p0x    <= held_p0x;
    srch_desc.p0y    <= held_p0y;
  end

  // Slots alternate, so the ranker returns searches in command order. Two
  // starts are at least 4 cycles apart, because a command passes the command
  // register and both plan stages, so a slot is taken again 8 cycles after
  // its last start at the earliest. slot_free must fall within that time.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot   <= 1'b0;
      stage1_seen <= 2'b00;
    end else begin
      if (can_start) begin
        next_slot <= ~next_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (can_start & (next_slot == s[0])) begin
          stage1_seen[s] <= 1'b0;
        end else if (stage1_done & (stage1_slot == s[0])) begin
          stage1_seen[s] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search age per slot
  // ---------------------------------------------------------------------------
  logic [1:0] start_age;

  assign start_age = (trk_new_ctu_next & (held_age != 2'd2)) ? held_age + 2'd1 : held_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_age <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (can_start & (next_slot == s[0])) begin
          slot_age[s] <= start_age;
        end else if (trk_new_ctu_next & (slot_age[s] != 2'd2)) begin
          slot_age[s] <= slot_age[s] + 2'd1;
        end
      end
    end
  end

  assign cur_age = slot_age[cur_slot];

  // ---------------------------------------------------------------------------
  // Raster walker
  // ---------------------------------------------------------------------------
  logic        walk_valid;
  logic        walk_final;
  logic        walk_empty;
  vec_t        walk_vy;
  pos_t        walk_by;
  vec_t        walk_vx;
  pos_t        walk_xr;
  logic [8:0]  walk_count;

  logic [8:0]  group_size;
  logic [3:0]  word_room;
  logic        walk_emit;
  logic        walk_done;
  logic        walk_step;
  logic        walk_row_clk;
  logic        walk_step_clk;

  // A group is cut short where member 0 lies more than 9 - GROUP samples into
  // its word, so that every member stays in the 16-sample segment of one read.
  assign word_room = 4'd9 - {1'b0, walk_xr[2:0]};

  always_comb begin
    group_size = 9'(GROUP);
    if ({5'd0, word_room} < group_size) begin
      group_size = {5'd0, word_room};
    end
    if (walk_count < group_size) begin
      group_size = walk_count;
    end
  end

  assign walk_emit = (state == ST_RASTER) & walk_valid & ~queue_full;
  assign walk_done = walk_empty | (walk_count == group_size);
  assign row_pop   = row_valid & (~walk_valid | (walk_emit & walk_done));

  // This equals row_pop | walk_emit. It is written without walk_done, which
  // keeps the count compare off the gate enable.
  assign walk_step = walk_emit | (row_valid & ~walk_valid);

  always_ff @(posedge clk) begin
    if (rst | can_start) begin
      walk_valid <= 1'b0;
    end else if (row_pop) begin
      walk_valid <= 1'b1;
    end else if (walk_emit & walk_done) begin
      walk_valid <= 1'b0;
    end
  end

  citrine_clock_gate u_walk_row_gate (
    .clk_in      (clk),
    .enable      (row_pop),
    .test_enable (scan_en),
    .clk_out     (walk_row_clk)
  );

  citrine_clock_gate u_walk_step_gate (
    .clk_in      (clk),
    .enable      (walk_step),
    .test_enable (scan_en),
    .clk_out     (walk_step_clk)
  );

  // row fields
  always_ff @(posedge walk_row_clk) begin
    walk_final <= row_final;
    walk_empty <= row_empty;
    walk_vy    <= row_vy;
    walk_by    <= pos_t'({3'd0, row_top});
  end

  // group position
  always_ff @(posedge walk_step_clk) begin
    if (row_pop) begin
      walk_vx    <= row_vx;
      walk_xr    <= row_xr;
      walk_count <= row_count;
    end else begin
      walk_vx    <= walk_vx + vec_t'(group_size);
      walk_xr    <= walk_xr + pos_t'(group_size);
      walk_count <= walk_count - group_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Survivor prefetch
  // ---------------------------------------------------------------------------
  // The next survivor is registered first and its position a cycle later,
  // which keeps the 16-way select and the adders out of the path into stage
  // G. A pass then pushes at most every other cycle, the rate of stage G.
  logic [2:0]  surv_next;
  vec_t        surv_x;
  vec_t        surv_y;
  logic        surv_load;
  logic        pass_clk;
  vec_t        pass_vx;
  vec_t        pass_vy;
  pos_t        pass_bx;
  pos_t        pass_by;
  logic        pass_fresh;

  assign surv_next = (state == ST_PASS) ? surv_index + 3'd1 : 3'd0;
  assign surv_x    = surv_vx[cur_slot][surv_next];
  assign surv_y    = surv_vy[cur_slot][surv_next];
  assign surv_load = (state == ST_WAIT) | ((state == ST_PASS) & push);

  always_ff @(posedge clk) begin
    if (rst | surv_load) begin
      pass_fresh <= 1'b0;
    end else begin
      pass_fresh <= 1'b1;
    end
  end

  citrine_clock_gate u_pass_gate (
    .clk_in      (clk),
    .enable      (surv_load),
    .test_enable (scan_en),
    .clk_out     (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_vx <= surv_x;
    pass_vy <= surv_y;
  end

  // The positions load in every cycle but a vector load, so they stay on
  // their hold mux. A gate there would stay open almost all the time.
  always_ff @(posedge clk) begin
    if (~surv_load) begin
      pass_bx <= cur_blk_x + pos_t'(pass_vx);
      pass_by <= cur_blk_y + pos_t'(pass_vy);
    end
  end

  // ---------------------------------------------------------------------------
  // Group selection
  // ---------------------------------------------------------------------------
  logic group_last;

  always_comb begin
    push_group             = '0;
    push_group.read        = 1'b1;
    push_group.slot        = cur_slot;
    push_group.pass        = pass;
    push_group.size16      = cur_size16;
    push_group.prev_en     = cur_prev_en;
    push_group.ctu_w8      = cur_w8;
    push_group.ctu_h8      = cur_h8;
    push_group.org_buf     = gen_buf;
    push_group.member      = GROUP'(1);
    group_last             = 1'b0;
    push                   = 1'b0;

    case (state)
      ST_PRED0: begin
        push          = ~queue_full;
        push_group.vx = cur_p0x;
        push_group.vy = cur_p0y;
        push_group.bx = cur_p0_bx;
        push_group.by = cur_p0_by;
        group_last    = (cur_npred == 2'd1) & ~cur_raster;
      end
      ST_PRED1: begin
        push          = ~queue_full;
        push_group.vx = cur_p1x;
        push_group.vy = cur_p1y;
        push_group.bx = cur_p1_bx;
        push_group.by = cur_p1_by;
        group_last    = ~cur_raster;
      end
      ST_RASTER: begin
        push              = walk_emit;
        push_group.read   = ~walk_empty;
        push_group.member = walk_empty ? '0 : GROUP'((1 << group_size) - 1);
        push_group.vx     = walk_vx;
        push_group.vy     = walk_vy;
        push_group.bx     = walk_xr;
        push_group.by     = walk_by;
        group_last        = walk_final & walk_done;
      end
      ST_MARK: begin
        push              = ~queue_full;
        push_group.read   = 1'b0;
        push_group.member = '0;
        group_last        = 1'b1;
      end
      ST_PASS: begin
        push          = ~queue_full & pass_fresh;
        push_group.vx = pass_vx;
        push_group.vy = pass_vy;
        push_group.bx = pass_bx;
        push_group.by = pass_by;
        group_last    = ({1'b0, surv_index} == surv_count[cur_slot] - 4'd1);
      end
      default: begin
        push = 1'b0;
      end
    endcase

    push_group.last        = group_last;
    push_group.org_release = group_last & ~cur_malformed;
  end

  // ---------------------------------------------------------------------------
  // Search state
  // ---------------------------------------------------------------------------
  logic pass_end;

  assign pass_end        = push & group_last;
  assign org_consume     = pass_end & ~cur_malformed;
  assign org_consume_buf = gen_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= ST_IDLE;
      pass       <= PASS_TL;
      gen_buf    <= 1'b0;
      surv_index <= 3'd0;
    end else if (can_start) begin
      pass <= PASS_TL;
      if (held_malformed) begin
        state <= ST_MARK;
      end else if (plan_npred != 2'd0) begin
        state <= ST_PRED0;
      end else if (plan_raster) begin
        state <= ST_RASTER;
      end else begin
        state <= ST_MARK;
      end
    end else if (pass_end) begin
      if (~cur_malformed) begin
        gen_buf <= ~gen_buf;
      end
      if (cur_size16 & (pass != PASS_BR)) begin
        pass  <= pass + 2'd1;
        state <= ST_WAIT;
      end else begin
        state <= ST_IDLE;
      end
    end else begin
      case (state)
        ST_PRED0: begin
          if (push) begin
            state <= (cur_npred == 2'd2) ? ST_PRED1 : ST_RASTER;
          end
        end
        ST_PRED1: begin
          if (push) begin
            state <= ST_RASTER;
          end
        end
        ST_WAIT: begin
          if (org_loaded[gen_buf] & ((pass != PASS_TR) | stage1_seen[cur_slot])) begin
            surv_index <= 3'd0;
            state      <= (surv_count[cur_slot] == 4'd0) ? ST_MARK : ST_PASS;
          end
        end
        ST_PASS: begin
          if (push) begin
            surv_index <= surv_index + 3'd1;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

endmodule
