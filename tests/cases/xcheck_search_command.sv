// ============================================================================
// xcheck_search_command.sv : command register with an unreset ready
// ============================================================================

module search_command
  import citrine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [95:0] cmd_data,

  input  logic        cfg_valid,
  input  logic        err_clear,
  output logic        err_command,
  input  logic        trk_new_ctu_next,

  input  logic        take,
  output logic        held,
  output logic [7:0]  held_tag,
  output logic        held_size16,
  output logic [3:0]  held_x8,
  output logic [3:0]  held_y8,
  output logic        held_prev_en,
  output logic [1:0]  held_npred,
  output vec_t        held_p0x,
  output vec_t        held_p0y,
  output vec_t        held_p1x,
  output vec_t        held_p1y,
  output logic [3:0]  held_w8,
  output logic [3:0]  held_h8,
  output logic        held_malformed,
  output logic [1:0]  held_age
);

  logic accept;
  logic held_next;
  logic reserved_set;
  logic odd_position;
  logic malformed;

  assign accept = cmd_valid & cmd_ready;

  // ---------------------------------------------------------------------------
  // Field check
  // ---------------------------------------------------------------------------
  assign reserved_set = |cmd_data[95:64];
  assign odd_position = cmd_data[8] & (cmd_data[9] | cmd_data[13]);
  assign malformed    = reserved_set | (&cmd_data[19:18]) | odd_position;

  // ---------------------------------------------------------------------------
  // Waiting command
  // ---------------------------------------------------------------------------
  assign held_next = accept | (held & ~take);

  // Neither register is reset, so cmd_ready stays unknown from power-up
  always_ff @(posedge clk) begin
    held      <= held_next;
    cmd_ready <= cfg_valid & ~held_next;
  end

  // The fields follow cmd_data while no command is held and freeze on the
  // transfer, which keeps the 450 ps input off the gate enables. The enable
  // is a copy of ~held, so that held itself drives few loads.
  logic capture;
  logic block_clk;
  logic vector_clk;

  always_ff @(posedge clk) begin
    capture <= ~held_next;
  end

  citrine_clock_gate u_block_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (block_clk)
  );

  citrine_clock_gate u_vector_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (vector_clk)
  );

  // block fields
  always_ff @(posedge block_clk) begin
    held_tag       <= cmd_data[7:0];
    held_size16    <= cmd_data[8];
    held_x8        <= cmd_data[12:9];
    held_y8        <= cmd_data[16:13];
    held_prev_en   <= cmd_data[17];
    held_npred     <= cmd_data[19:18];
    held_w8        <= cmd_data[59:56];
    held_h8        <= cmd_data[63:60];
    held_malformed <= malformed;
  end

  // predictor vectors
  always_ff @(posedge vector_clk) begin
    held_p0x <= cmd_data[28:20];
    held_p0y <= cmd_data[37:29];
    held_p1x <= cmd_data[46:38];
    held_p1y <= cmd_data[55:47];
  end

  // ---------------------------------------------------------------------------
  // Command age
  // ---------------------------------------------------------------------------
  // A new CTU on the accepting edge does not age the command, because the
  // encoder sends a command only after the strobe that opened its region.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_age <= 2'd0;
    end else if (accept) begin
      held_age <= 2'd0;
    end else if (trk_new_ctu_next & (held_age != 2'd2)) begin
      held_age <= held_age + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky error
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      err_command <= 1'b0;
    end else if (accept & malformed) begin
      err_command <= 1'b1;
    end else if (err_clear) begin
      err_command <= 1'b0;
    end
  end

endmodule
