// ============================================================================
// search_issue.sv : group queue and stage G register
// ============================================================================

module search_issue
  import citrine_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    scan_en,

  input  logic    push,
  input  group_t  push_group,
  output logic    queue_full,

  output logic    g_valid,
  output group_t  g_token,
  input  logic    g_ready
);

  localparam int DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Group queue
  // ---------------------------------------------------------------------------
  group_t [DEPTH-1:0] entry;
  logic   [1:0]       count;
  logic               write_ptr;
  logic               read_ptr;
  group_t             head;

  logic               bypass;
  logic               store;
  logic               take_head;
  logic               load;
  group_t             source;

  assign head       = entry[read_ptr];
  assign queue_full = count == 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= ~write_ptr;
      end
      if (take_head) begin
        read_ptr <= ~read_ptr;
      end
      count <= count + 2'(store) - 2'(take_head);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = store & (write_ptr == i[0]);

    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= push_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage G
  // ---------------------------------------------------------------------------
  // A read group leaves as two tokens, half 0 then half 1, with one gid. The
  // group's last and release flags are held back for half 1. The gid steps
  // after half 1, so a marker shares the gid of the group that follows it.
  logic       advance;
  logic       second_half;
  logic       group_last;
  logic       group_release;
  logic [5:0] gid;

  // An empty queue passes a new group straight to G, which saves the cycle
  // that the raster needs after the predictors of a lone search.
  assign advance     = ~g_valid | g_ready;
  assign second_half = g_valid & g_token.read & ~g_token.half;
  assign load        = advance & ~second_half & ((count != 2'd0) | push);
  assign take_head   = load & (count != 2'd0);
  assign bypass      = load & (count == 2'd0);
  assign store       = push & ~bypass;
  assign source      = (count != 2'd0) ? head : push_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
      gid     <= 6'd0;
    end else if (advance) begin
      g_valid <= second_half | load;
      if (second_half) begin
        gid <= gid + 6'd1;
      end
    end
  end

  // token flags
  always_ff @(posedge clk) begin
    if (advance) begin
      if (second_half) begin
        g_token.half        <= 1'b1;
        g_token.last        <= group_last;
        g_token.org_release <= group_release;
      end else if (load) begin
        g_token.half        <= 1'b0;
        g_token.last        <= source.last & ~source.read;
        g_token.org_release <= source.org_release & ~source.read;
      end
    end
  end

  // token fields
  logic token_clk;

  citrine_clock_gate u_token_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (token_clk)
  );

  always_ff @(posedge token_clk) begin
    g_token.read    <= source.read;
    g_token.slot    <= source.slot;
    g_token.gid     <= gid;
    g_token.pass    <= source.pass;
    g_token.size16  <= source.size16;
    g_token.prev_en <= source.prev_en;
    g_token.ctu_w8  <= source.ctu_w8;
    g_token.ctu_h8  <= source.ctu_h8;
    g_token.bx      <= source.bx;
    g_token.by      <= source.by;
    g_token.member  <= source.member;
    g_token.vx      <= source.vx;
    g_token.vy      <= source.vy;
    g_token.org_buf <= source.org_buf;
    group_last      <= source.last;
    group_release   <= source.org_release;
  end

endmodule
