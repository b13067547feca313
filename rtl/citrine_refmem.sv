// ============================================================================
// citrine_refmem.sv : reference buffer, region tracker and bank fetch
// ============================================================================

module citrine_refmem
  import citrine_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            ref_wr_valid,
  output logic            ref_wr_ready,
  input  logic [63:0]     ref_wr_data,
  input  logic [15:0]     ref_wr_addr,
  input  logic            ref_adv,
  input  logic [1:0]      ref_adv_region,
  input  logic            ref_adv_new_ctu,

  input  logic            g_valid,
  input  group_t          g_token,
  output logic            g_ready,
  input  logic [1:0][1:0] slot_age,
  output track_t          trk,
  output logic            trk_new_ctu_next,

  output logic            x2_valid,
  output lane_tok_t       x2_token,
  output window_t         x2_window,

  input  logic            err_clear,
  output logic            err_ref_write,
  output logic            err_strobe
);

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  logic        strobe_in;
  logic        wr_pending;
  logic [7:0]  wr_bank;
  logic [7:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_row7;
  logic [1:0]  wr_region;
  logic [5:0]  wr_block;
  logic        wr_cancel;

  assign strobe_in = ref_adv & ~rst;

  refmem_write_port u_write_port (
    .clk           (clk),
    .rst           (rst),
    .ref_wr_valid  (ref_wr_valid),
    .ref_wr_ready  (ref_wr_ready),
    .ref_wr_data   (ref_wr_data),
    .ref_wr_addr   (ref_wr_addr),
    .strobe_in     (strobe_in),
    .err_clear     (err_clear),
    .err_ref_write (err_ref_write),
    .wr_pending    (wr_pending),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_row7       (wr_row7),
    .wr_region     (wr_region),
    .wr_block      (wr_block),
    .wr_cancel     (wr_cancel)
  );

  // a pending write takes the next bank cycle
  assign g_ready = ~(wr_pending | rst);

  // --------------------------------------------------------------------------
  // Region tracker
  // --------------------------------------------------------------------------
  logic       store_row7;
  logic [1:0] store_region;
  logic [5:0] store_block;
  logic       store_cancel;
  logic       strobe_apply;

  refmem_tracker u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strobe_in        (strobe_in),
    .strobe_region    (ref_adv_region),
    .strobe_new_ctu   (ref_adv_new_ctu),
    .store_row7       (store_row7),
    .store_region     (store_region),
    .store_block      (store_block),
    .store_cancel     (store_cancel),
    .err_clear        (err_clear),
    .err_strobe       (err_strobe),
    .trk              (trk),
    .trk_new_ctu_next (trk_new_ctu_next),
    .strobe_apply     (strobe_apply)
  );

  // --------------------------------------------------------------------------
  // Stage V
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]      bank_ce;
  logic                  bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [63:0]           bank_wdata;
  logic                  v_valid;
  lane_tok_t             v_token;
  logic [2:0]            v_rotate;
  logic [2:0]            v_offset;

  refmem_issue u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .g_valid      (g_valid),
    .g_token      (g_token),
    .slot_age     (slot_age),
    .trk          (trk),
    .wr_pending   (wr_pending),
    .wr_bank      (wr_bank),
    .wr_word      (wr_word),
    .wr_data      (wr_data),
    .wr_row7      (wr_row7),
    .wr_region    (wr_region),
    .wr_block     (wr_block),
    .wr_cancel    (wr_cancel),
    .strobe_in    (strobe_in),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .v_valid      (v_valid),
    .v_token      (v_token),
    .v_rotate     (v_rotate),
    .v_offset     (v_offset),
    .store_row7   (store_row7),
    .store_region (store_region),
    .store_block  (store_block),
    .store_cancel (store_cancel)
  );

  // --------------------------------------------------------------------------
  // Stage M: banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0]       read_done;
  logic                   m_valid;
  lane_tok_t              m_token;
  logic [2:0]             m_rotate;
  logic [2:0]             m_offset;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    citrine_sram_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= '0;
      m_valid   <= 1'b0;
    end else begin
      read_done <= bank_ce & {BANKS{~bank_we}};
      m_valid   <= v_valid;
    end
  end

  logic m_clk;

  citrine_clock_gate u_m_gate (
    .clk_in      (clk),
    .enable      (v_valid),
    .test_enable (scan_en),
    .clk_out     (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_token  <= v_token;
    m_rotate <= v_rotate;
    m_offset <= v_offset;
  end

  // --------------------------------------------------------------------------
  // Stage C: capture at the bank pins
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][63:0] c_word;
  logic                   c_valid;
  logic                   c_load;
  lane_tok_t              c_token;
  logic [BANKS-1:0]       c_select;
  logic [2:0]             c_offset;

  for (genvar b = 0; b < BANKS; b++) begin : g_capture
    refmem_capture u_capture (
      .clk       (clk),
      .scan_en   (scan_en),
      .read_done (read_done[b]),
      .rdata     (bank_rdata[b]),
      .word      (c_word[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_load  <= 1'b0;
    end else begin
      c_valid <= m_valid;
      c_load  <= m_valid & (|m_token.ok);
    end
  end

  logic c_clk;

  citrine_clock_gate u_c_gate (
    .clk_in      (clk),
    .enable      (m_valid),
    .test_enable (scan_en),
    .clk_out     (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_token  <= m_token;
    c_select <= 8'd1 << m_rotate;
    c_offset <= m_offset;
  end

  // --------------------------------------------------------------------------
  // Stages X1 and X2
  // --------------------------------------------------------------------------
  refmem_crossbar u_crossbar (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .c_valid   (c_valid),
    .c_load    (c_load),
    .c_token   (c_token),
    .c_select  (c_select),
    .c_offset  (c_offset),
    .c_word    (c_word),
    .x2_valid  (x2_valid),
    .x2_token  (x2_token),
    .x2_window (x2_window)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  refmem_assertions u_assertions (
    .clk            (clk),
    .rst            (rst),
    .ref_wr_valid   (ref_wr_valid),
    .ref_wr_ready   (ref_wr_ready),
    .ref_wr_addr    (ref_wr_addr),
    .ref_wr_data    (ref_wr_data),
    .strobe_in      (strobe_in),
    .ref_adv_region (ref_adv_region),
    .strobe_apply   (strobe_apply),
    .trk_k          (trk.k),
    .trk_coded      (trk.coded),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata)
  );

endmodule
