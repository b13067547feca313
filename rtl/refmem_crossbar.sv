// ============================================================================
// refmem_crossbar.sv : stages X1 and X2, unskew and window extract
// ============================================================================

module refmem_crossbar
  import citrine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   c_valid,
  input  logic                   c_load,
  input  lane_tok_t              c_token,
  input  logic [BANKS-1:0]       c_select,
  input  logic [2:0]             c_offset,
  input  logic [BANKS-1:0][63:0] c_word,

  output logic                   x2_valid,
  output lane_tok_t              x2_token,
  output window_t                x2_window
);

  // --------------------------------------------------------------------------
  // X1: unskew
  // --------------------------------------------------------------------------
  // c_select marks the bank that holds the top-left word. Row j of the
  // segment is the word 2j (left) and 2j + 1 (right) banks after it.
  // The load enables are registered a stage early because each drives the
  // enables of eight clock gates.
  logic [BANKS-1:0][63:0] unskewed;
  logic                   x1_valid;
  logic                   x1_load;
  lane_tok_t              x1_token;
  logic [GROUP-1:0][8:0]  x1_shift;
  logic [3:0][127:0]      x1_rows;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      unskewed[i] = '0;
      for (int r = 0; r < BANKS; r++) begin
        unskewed[i] = unskewed[i] | ({64{c_select[r]}} & c_word[(r + i) % BANKS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
      x1_load  <= 1'b0;
    end else begin
      x1_valid <= c_valid;
      x1_load  <= c_valid & (|c_token.ok);
    end
  end

  // X1 token and shifts
  logic x1_token_clk;

  citrine_clock_gate u_x1_token_gate (
    .clk_in      (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .clk_out     (x1_token_clk)
  );

  // member m starts offset + m samples into the segment, at most 8
  always_ff @(posedge x1_token_clk) begin
    x1_token <= c_token;
    for (int m = 0; m < GROUP; m++) begin
      x1_shift[m] <= 9'(9'd1 << (4'(c_offset) + 4'(m)));
    end
  end

  // X1 rows, one gate per bank word
  for (genvar i = 0; i < BANKS; i++) begin : g_x1_word
    logic word_clk;

    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (c_load),
      .test_enable (scan_en),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      x1_rows[i / 2][64 * (i % 2) +: 64] <= unskewed[i];
    end
  end

  // --------------------------------------------------------------------------
  // X2: one unaligned 8x4 window per member
  // --------------------------------------------------------------------------
  window_t window;

  always_comb begin
    for (int m = 0; m < GROUP; m++) begin
      for (int j = 0; j < 4; j++) begin
        window[m][j] = '0;
        for (int p = 0; p < 9; p++) begin
          window[m][j] = window[m][j] | ({64{x1_shift[m][p]}} & x1_rows[j][8 * p +: 64]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  // X2 token
  logic x2_token_clk;

  citrine_clock_gate u_x2_token_gate (
    .clk_in      (clk),
    .enable      (x1_valid),
    .test_enable (scan_en),
    .clk_out     (x2_token_clk)
  );

  always_ff @(posedge x2_token_clk) begin
    x2_token <= x1_token;
  end

  // X2 window, one gate per member row
  for (genvar m = 0; m < GROUP; m++) begin : g_x2_member
    for (genvar j = 0; j < 4; j++) begin : g_row
      logic row_clk;

      citrine_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (x1_load),
        .test_enable (scan_en),
        .clk_out     (row_clk)
      );

      always_ff @(posedge row_clk) begin
        x2_window[m][j] <= window[m][j];
      end
    end
  end

endmodule
