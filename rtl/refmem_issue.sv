// ============================================================================
// refmem_issue.sv : stage V, bank enables, addresses and write data
// ============================================================================

module refmem_issue
  import citrine_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       g_valid,
  input  group_t                     g_token,
  input  logic [1:0][1:0]            slot_age,
  input  track_t                     trk,

  input  logic                       wr_pending,
  input  logic [7:0]                 wr_bank,
  input  logic [7:0]                 wr_word,
  input  logic [63:0]                wr_data,
  input  logic                       wr_row7,
  input  logic [1:0]                 wr_region,
  input  logic [5:0]                 wr_block,
  input  logic                       wr_cancel,
  input  logic                       strobe_in,

  output logic [BANKS-1:0]           bank_ce,
  output logic                       bank_we,
  output logic [BANKS-1:0][7:0]      bank_addr,
  output logic [63:0]                bank_wdata,

  output logic                       v_valid,
  output lane_tok_t                  v_token,
  output logic [2:0]                 v_rotate,
  output logic [2:0]                 v_offset,

  output logic                       store_row7,
  output logic [1:0]                 store_region,
  output logic [5:0]                 store_block,
  output logic                       store_cancel
);

  // --------------------------------------------------------------------------
  // Validity
  // --------------------------------------------------------------------------
  logic [GROUP-1:0] member_ok;
  logic             read_any;
  logic             token_moves;

  refmem_validity u_validity (
    .token (g_token),
    .age   (slot_age[g_token.slot]),
    .trk   (trk),
    .ok    (member_ok)
  );

  assign token_moves = g_valid & ~wr_pending;
  assign read_any    = token_moves & (|member_ok);

  // --------------------------------------------------------------------------
  // Read segment
  // --------------------------------------------------------------------------
  // Buffer coordinates are the CTU coordinates modulo 128, so the low seven
  // bits of a previous-CTU position already point at its buffer column.
  logic [6:0]            read_x;
  logic [6:0]            read_y;
  logic [3:0]            word_column;
  logic [2:0]            rotate;
  logic [BANKS-1:0][7:0] read_addr;

  assign read_x      = g_token.bx[6:0] + (g_token.pass[0] ? 7'd8 : 7'd0);
  assign read_y      = g_token.by[6:0] + (g_token.pass[1] ? 7'd8 : 7'd0) + (g_token.half ? 7'd4 : 7'd0);
  assign word_column = read_x[6:3];
  assign rotate      = word_column[2:0] + {read_y[1:0], 1'b0};

  // bank b holds row (b - rotate) / 2 of the segment, word (b - rotate) mod 2
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] place;
      logic [6:0] y;
      logic       column_msb;
      place        = 3'(b) - rotate;
      y            = read_y + 7'(place[2:1]);
      column_msb   = word_column[3] ^ (place[0] & (word_column[2:0] == 3'd7));
      read_addr[b] = {y, column_msb};
    end
  end

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end else if (wr_pending) begin
      bank_ce <= wr_bank;
      bank_we <= 1'b1;
    end else begin
      bank_ce <= {BANKS{read_any}};
      bank_we <= 1'b0;
    end
  end

  // Bank addresses
  logic addr_load;
  logic addr_clk;

  assign addr_load = wr_pending | g_valid;

  citrine_clock_gate u_addr_gate (
    .clk_in      (clk),
    .enable      (addr_load),
    .test_enable (scan_en),
    .clk_out     (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (wr_pending) begin
      bank_addr <= {BANKS{wr_word}};
    end else begin
      bank_addr <= read_addr;
    end
  end

  // Write data
  logic wdata_clk;

  citrine_clock_gate u_wdata_gate (
    .clk_in      (clk),
    .enable      (wr_pending),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bank_wdata <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Token
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= token_moves;
    end
  end

  logic token_clk;

  citrine_clock_gate u_token_gate (
    .clk_in      (clk),
    .enable      (token_moves),
    .test_enable (scan_en),
    .clk_out     (token_clk)
  );

  always_ff @(posedge token_clk) begin
    v_token.read        <= g_token.read;
    v_token.slot        <= g_token.slot;
    v_token.gid         <= g_token.gid;
    v_token.half        <= g_token.half;
    v_token.pass        <= g_token.pass;
    v_token.ok          <= member_ok;
    v_token.vx          <= g_token.vx;
    v_token.vy          <= g_token.vy;
    v_token.org_buf     <= g_token.org_buf;
    v_token.org_release <= g_token.org_release;
    v_token.last        <= g_token.last;
    v_rotate            <= rotate;
    v_offset            <= read_x[2:0];
  end

  // --------------------------------------------------------------------------
  // Write in flight to the tracker
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      store_row7 <= 1'b0;
    end else begin
      store_row7 <= wr_pending & wr_row7;
    end
  end

  logic store_clk;

  citrine_clock_gate u_store_gate (
    .clk_in      (clk),
    .enable      (wr_pending),
    .test_enable (scan_en),
    .clk_out     (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_region <= wr_region;
    store_block  <= wr_block;
    store_cancel <= wr_cancel | strobe_in;
  end

endmodule
