// ============================================================================
// search_clip.sv : raster row clipping against owners and frontier
// ============================================================================

module search_clip
  import citrine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  track_t      trk,

  input  logic        start,
  input  logic        start_raster,
  input  vec_t        start_vy,
  input  logic [6:0]  start_top,
  input  logic [7:0]  start_rows,

  input  logic        size16,
  input  logic        prev_en,
  input  logic [1:0]  age,
  input  pos_t        blk_x,
  input  pos_t        xr_min,
  input  pos_t        xr_max,

  output logic        row_valid,
  input  logic        row_pop,
  output logic        row_final,
  output logic        row_empty,
  output vec_t        row_vy,
  output logic [6:0]  row_top,
  output vec_t        row_vx,
  output pos_t        row_xr,
  output logic [8:0]  row_count
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Tracker snapshot
  // ---------------------------------------------------------------------------
  // The coded map is delayed once more for stage 3, so that it comes from the
  // same tracker state as the owners and k that stage 2 used. Mixing states
  // across a strobe could clip away a candidate that stays valid.
  owner_t [3:0]       snap_owner;
  logic [1:0]         snap_k;
  logic [7:0][7:0]    snap_coded;
  logic [7:0][7:0]    snap_coded_late;

  always_ff @(posedge clk) begin
    snap_owner      <= trk.owner;
    snap_k          <= trk.k;
    snap_coded      <= trk.coded;
    snap_coded_late <= snap_coded;
  end

  // ---------------------------------------------------------------------------
  // Row iterator
  // ---------------------------------------------------------------------------
  logic        walk_active;
  vec_t        walk_vy;
  logic [6:0]  walk_top;
  logic [7:0]  walk_left;
  logic        walk_issue;
  logic        walk_clk;
  logic [2:0]  fifo_count;
  logic [2:0]  in_flight;

  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;

  assign in_flight  = 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid) + fifo_count;
  assign walk_issue = walk_active & (in_flight < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (start) begin
      walk_active <= start_raster;
    end else if (walk_issue & (walk_left == 8'd0)) begin
      walk_active <= 1'b0;
    end
  end

  citrine_clock_gate u_walk_gate (
    .clk_in      (clk),
    .enable      (start | walk_issue),
    .test_enable (scan_en),
    .clk_out     (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (start) begin
      walk_vy   <= start_vy;
      walk_top  <= start_top;
      walk_left <= start_rows;
    end else begin
      walk_vy   <= walk_vy + 9'sd1;
      walk_top  <= walk_top + 7'd1;
      walk_left <= walk_left - 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: usable column segments
  // ---------------------------------------------------------------------------
  // Segments in x: 0 is -128..-65, 1 is -64..-1, 2 is 0..63, 3 is 64..127.
  logic [6:0]  walk_bot;
  logic        row_top_half;
  logic        row_bot_half;
  logic [3:0]  seg_use;
  logic        seg_limited;
  logic [2:0]  band_first;
  logic [2:0]  band_last;
  logic [7:0]  band_touched;

  assign walk_bot     = walk_top + (size16 ? 7'd15 : 7'd7);
  assign row_top_half = walk_top[6];
  assign row_bot_half = walk_bot[6];

  // A previous-CTU part needs age 0. A current part needs the region to be
  // current at age 0 or previous at age 1.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      owner_t owner_top;
      owner_t owner_bot;
      owner_top = snap_owner[{row_top_half, s[0]}];
      owner_bot = snap_owner[{row_bot_half, s[0]}];
      if (s < 2) begin
        seg_use[s] = (age == 2'd0) & prev_en & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
      end else if (age == 2'd0) begin
        seg_use[s] = (owner_top == OWN_CUR) & (owner_bot == OWN_CUR);
      end else begin
        seg_use[s] = (age == 2'd1) & (owner_top == OWN_PREV) & (owner_bot == OWN_PREV);
      end
    end
  end

  assign seg_limited = (age == 2'd0) & ((row_top_half == snap_k[1]) | (row_bot_half == snap_k[1]));
  assign band_first  = (row_top_half == snap_k[1]) ? walk_top[5:3] : 3'd0;
  assign band_last   = (row_bot_half == snap_k[1]) ? walk_bot[5:3] : 3'd7;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      band_touched[b] = (3'(b) >= band_first) & (3'(b) <= band_last);
    end
  end

  logic        s2_final;
  vec_t        s2_vy;
  logic [6:0]  s2_top;
  logic [3:0]  s2_use;
  logic        s2_limited;
  logic        s2_limit_col;
  logic [7:0]  s2_bands;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= walk_issue;
    end
  end

  always_ff @(posedge clk) begin
    s2_final     <= walk_left == 8'd0;
    s2_vy        <= walk_vy;
    s2_top       <= walk_top;
    s2_use       <= seg_use;
    s2_limited   <= seg_limited;
    s2_limit_col <= snap_k[0];
    s2_bands     <= band_touched;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: coded frontier and the outer usable segments
  // ---------------------------------------------------------------------------
  logic [7:0] front_mask;
  logic [3:0] front_min;
  logic [3:0] use_limited;
  logic [1:0] seg_first;
  logic [1:0] seg_last;

  // A valid candidate ends in a block column that is coded in every band it
  // touches, so the last such column bounds the hull from the right.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      front_mask[i] = 1'b1;
      for (int b = 0; b < 8; b++) begin
        front_mask[i] = front_mask[i] & (~s2_bands[b] | snap_coded_late[b][i]);
      end
    end
  end

  always_comb begin
    front_min = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (front_mask[i]) begin
        front_min = 4'(i + 1);
      end
    end
  end

  always_comb begin
    use_limited = s2_use;
    if (s2_limited & ~|front_mask) begin
      use_limited[{1'b1, s2_limit_col}] = 1'b0;
    end
  end

  always_comb begin
    seg_first = 2'd0;
    seg_last  = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (use_limited[s]) begin
        seg_first = 2'(s);
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (use_limited[s]) begin
        seg_last = 2'(s);
      end
    end
  end

  logic        s3_final;
  vec_t        s3_vy;
  logic [6:0]  s3_top;
  logic        s3_any;
  logic [1:0]  s3_first;
  logic [1:0]  s3_last;
  logic        s3_last_limited;
  logic [3:0]  s3_front;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_final        <= s2_final;
    s3_vy           <= s2_vy;
    s3_top          <= s2_top;
    s3_any          <= |use_limited;
    s3_first        <= seg_first;
    s3_last         <= seg_last;
    s3_last_limited <= s2_limited & (seg_last == {1'b1, s2_limit_col});
    s3_front        <= front_min;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: hull of the usable segments against the window
  // ---------------------------------------------------------------------------
  // The hull runs from the start of the first usable segment to the end of
  // the last one. Candidate starts run to that end less the block width, so
  // the width is added to the window bounds once per search instead.
  pos_t        width;
  pos_t        xr_min_wide;
  pos_t        xr_max_wide;
  pos_t        hull_left;
  pos_t        hull_left_wide;
  pos_t        hull_end;
  pos_t        span_lo;
  pos_t        span_hi;
  logic        span_ok;

  assign width = size16 ? 10'sd16 : 10'sd8;

  always_ff @(posedge clk) begin
    xr_min_wide <= xr_min + width;
    xr_max_wide <= xr_max + width;
  end

  assign hull_left      = pos_t'({s3_first, 6'd0}) - 10'sd128;
  assign hull_left_wide = pos_t'({s3_first, 6'd0}) - 10'sd128 + width;

  always_comb begin
    if (s3_last_limited) begin
      hull_end = pos_t'({s3_last, 6'd0}) + pos_t'({s3_front, 3'd0}) - 10'sd128;
    end else begin
      hull_end = pos_t'({s3_last, 6'd0}) - 10'sd64;
    end
  end

  assign span_lo = (hull_left > xr_min) ? hull_left : xr_min;
  assign span_hi = (hull_end < xr_max_wide) ? hull_end - width : xr_max;

  // The window bounds were checked against each other at the start, so the
  // span is empty only if the hull is empty or misses the window.
  assign span_ok = s3_any & (hull_left_wide <= hull_end) & (hull_left_wide <= xr_max_wide) & (xr_min_wide <= hull_end);

  logic        s4_final;
  logic        s4_ok;
  vec_t        s4_vy;
  logic [6:0]  s4_top;
  pos_t        s4_lo;
  pos_t        s4_hi;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_final <= s3_final;
    s4_ok    <= span_ok;
    s4_vy    <= s3_vy;
    s4_top   <= s3_top;
    s4_lo    <= span_lo;
    s4_hi    <= span_hi;
  end

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------
  logic        push;
  logic        store;
  logic        take_head;
  logic        queue_empty;
  pos_t        span_width;
  vec_t        span_vx;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;

  logic [DEPTH-1:0]       entry_final;
  logic [DEPTH-1:0]       entry_empty;
  vec_t [DEPTH-1:0]       entry_vy;
  logic [DEPTH-1:0][6:0]  entry_top;
  vec_t [DEPTH-1:0]       entry_vx;
  pos_t [DEPTH-1:0]       entry_xr;
  logic [DEPTH-1:0][8:0]  entry_count;

  assign span_width  = s4_hi - s4_lo + 10'sd1;
  assign span_vx     = 9'(s4_lo - blk_x);
  assign push        = s4_valid & (s4_ok | s4_final);
  assign queue_empty = fifo_count == 3'd0;

  // A row passes the empty queue straight to the walker, which keeps the
  // first raster group of a lone search right behind its predictors.
  assign take_head = row_pop & ~queue_empty;
  assign store     = push & ~(row_pop & queue_empty);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_ptr  <= 2'd0;
      read_ptr   <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (take_head) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + 3'(store) - 3'(take_head);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = store & (write_ptr == 2'(i));

    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_final[i] <= s4_final;
      entry_empty[i] <= ~s4_ok;
      entry_vy[i]    <= s4_vy;
      entry_top[i]   <= s4_top;
      entry_vx[i]    <= span_vx;
      entry_xr[i]    <= s4_lo;
      entry_count[i] <= span_width[8:0];
    end
  end

  assign row_valid = ~queue_empty | push;
  assign row_final = queue_empty ? s4_final   : entry_final[read_ptr];
  assign row_empty = queue_empty ? ~s4_ok     : entry_empty[read_ptr];
  assign row_vy    = queue_empty ? s4_vy      : entry_vy[read_ptr];
  assign row_top   = queue_empty ? s4_top     : entry_top[read_ptr];
  assign row_vx    = queue_empty ? span_vx    : entry_vx[read_ptr];
  assign row_xr    = queue_empty ? s4_lo      : entry_xr[read_ptr];
  assign row_count = queue_empty ? span_width[8:0] : entry_count[read_ptr];

endmodule
