// ============================================================================
// refmem_tracker.sv : strobe register and region tracker
// ============================================================================

module refmem_tracker
  import citrine_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       strobe_in,
  input  logic [1:0] strobe_region,
  input  logic       strobe_new_ctu,

  input  logic       store_row7,
  input  logic [1:0] store_region,
  input  logic [5:0] store_block,
  input  logic       store_cancel,

  input  logic       err_clear,
  output logic       err_strobe,

  output track_t     trk,
  output logic       trk_new_ctu_next,
  output logic       strobe_apply
);

  // --------------------------------------------------------------------------
  // Strobe register
  // --------------------------------------------------------------------------
  logic       adv;
  logic [1:0] adv_region;
  logic       adv_new_ctu;

  always_ff @(posedge clk) begin
    if (rst) begin
      adv <= 1'b0;
    end else begin
      adv <= strobe_in;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_in) begin
      adv_region  <= strobe_region;
      adv_new_ctu <= strobe_new_ctu;
    end
  end

  assign strobe_apply     = adv;
  assign trk_new_ctu_next = adv & adv_new_ctu;

  // --------------------------------------------------------------------------
  // Owners on a strobe
  // --------------------------------------------------------------------------
  owner_t [3:0] owner_next;
  logic         strobe_error;
  logic         coded_set;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      owner_next[q] = trk.owner[q];
      if (adv_new_ctu) begin
        if (trk.owner[q] == OWN_CUR) begin
          owner_next[q] = OWN_PREV;
        end else begin
          owner_next[q] = OWN_NONE;
        end
      end
      if (adv_region == 2'(q)) begin
        owner_next[q] = OWN_CUR;
      end
    end
  end

  assign strobe_error = adv & ~adv_new_ctu & (trk.owner[adv_region] == OWN_CUR);

  // store_cancel already holds every strobe sampled before this edge
  assign coded_set = store_row7 & ~store_cancel & (store_region == trk.k);

  // --------------------------------------------------------------------------
  // Tracker registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      err_strobe <= 1'b0;
    end else begin
      err_strobe <= (err_strobe & ~err_clear) | strobe_error;
    end
  end

  // Owners and current region
  logic region_load;
  logic owner_clk;

  assign region_load = rst | adv;

  citrine_clock_gate u_owner_gate (
    .clk_in      (clk),
    .enable      (region_load),
    .test_enable (scan_en),
    .clk_out     (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (rst) begin
      trk.owner <= {4{OWN_NONE}};
      trk.k     <= 2'd0;
    end else begin
      trk.owner <= owner_next;
      trk.k     <= adv_region;
    end
  end

  // Coded map, one gate per block row. A strobe arriving in the same cycle
  // blocks the set through the data, not the gate enable, to keep the
  // strobe port out of the enable path.
  logic [7:0] column_set;

  assign column_set = strobe_in ? 8'd0 : 8'd1 << store_block[2:0];

  for (genvar r = 0; r < 8; r++) begin : g_coded_row
    logic row_load;
    logic row_clk;

    assign row_load = region_load | (coded_set & (store_block[5:3] == 3'(r)));

    citrine_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (region_load) begin
        trk.coded[8 * r +: 8] <= 8'd0;
      end else begin
        trk.coded[8 * r +: 8] <= trk.coded[8 * r +: 8] | column_set;
      end
    end
  end

endmodule
