// ============================================================================
// ring_regs.sv : ring beats, registers and committed bank
// ============================================================================

module ring_regs
  import citrine_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // transfer to the core
  output logic        xfer_req,
  output logic        xfer_load,
  output logic        xfer_clear,
  output ring_cfg_t   xfer_cfg,

  // answers from the core
  input  logic        ack_sync,
  input  logic        copy_valid_sync,
  input  logic [2:0]  snapshot
);

  localparam ring_cfg_t DEFAULTS = '{
    lambda  : 8'h10,
    vx_min  : 8'hF0,
    vx_max  : 8'h0F,
    vy_min  : 8'hF0,
    vy_max  : 8'h0F,
    enables : 8'h03
  };

  localparam logic [3:0] ADDR_LAMBDA  = 4'd0;
  localparam logic [3:0] ADDR_VX_MIN  = 4'd1;
  localparam logic [3:0] ADDR_VX_MAX  = 4'd2;
  localparam logic [3:0] ADDR_VY_MIN  = 4'd3;
  localparam logic [3:0] ADDR_VY_MAX  = 4'd4;
  localparam logic [3:0] ADDR_ENABLES = 4'd5;
  localparam logic [3:0] ADDR_COMMIT  = 4'd6;
  localparam logic [3:0] ADDR_STATUS  = 4'd7;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  logic       beat_write;
  logic [2:0] beat_hops;
  logic [3:0] beat_addr;
  logic [7:0] beat_value;
  logic       beat_here;
  logic       write_here;
  logic       commit_write;

  assign beat_write   = ring_in_data[15];
  assign beat_hops    = ring_in_data[14:12];
  assign beat_addr    = ring_in_data[11:8];
  assign beat_value   = ring_in_data[7:0];
  assign beat_here    = ring_in_valid && (beat_hops == 3'd0);
  assign write_here   = beat_here && beat_write;
  assign commit_write = write_here && (beat_addr == ADDR_COMMIT);

  // --------------------------------------------------------------------------
  // Working registers
  // --------------------------------------------------------------------------
  // Register i sits at address i, with lambda in the top byte. Each gate
  // also opens in ring reset, so that the defaults load.
  ring_cfg_t  working;
  logic [5:0] field_write;
  logic [5:0] field_clk;

  for (genvar i = 0; i < 6; i++) begin : g_field
    assign field_write[i] = write_here && (beat_addr == 4'(i));

    citrine_clock_gate u_field_gate (
      .clk_in      (ring_clk),
      .enable      (field_write[i] || ring_rst),
      .test_enable (scan_en),
      .clk_out     (field_clk[i])
    );

    always_ff @(posedge field_clk[i]) begin
      if (ring_rst) begin
        working[8 * (5 - i) +: 8] <= DEFAULTS[8 * (5 - i) +: 8];
      end else begin
        working[8 * (5 - i) +: 8] <= beat_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Committed bank
  // --------------------------------------------------------------------------
  logic      bank_clk;
  ring_cfg_t bank;

  citrine_clock_gate u_bank_gate (
    .clk_in      (ring_clk),
    .enable      (commit_write || ring_rst),
    .test_enable (scan_en),
    .clk_out     (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (ring_rst) begin
      bank <= DEFAULTS;
    end else begin
      bank <= working;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer rounds
  // --------------------------------------------------------------------------
  // A round starts as soon as the previous one is acknowledged, so the status
  // snapshot is renewed every three or four ring_clk cycles. A round carries
  // the bank only when a commit, a ring reset or a core without a valid copy
  // asks for it.
  logic idle;
  logic start;
  logic take;
  logic waiting;
  logic clear_pending;
  logic round_open;
  logic busy;
  logic xfer_clk;

  assign idle  = (xfer_req == ack_sync);
  assign start = idle && !ring_rst;
  assign take  = start && waiting;
  assign busy  = xfer_load && !idle;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      waiting       <= 1'b1;
      clear_pending <= 1'b0;
    end else if (commit_write || !copy_valid_sync) begin
      waiting       <= 1'b1;
      clear_pending <= (commit_write && beat_value[0]) || (clear_pending && !take);
    end else if (take) begin
      waiting       <= 1'b0;
      clear_pending <= 1'b0;
    end
  end

  // Ring reset forces xfer_req low without waiting for the core. The core may
  // then see one more round, which carries no bank because xfer_load falls on
  // the same edge. xfer_cfg is left alone in reset, so it is stable whenever
  // the core samples it. This relies on the core answering a toggle within
  // one ring_clk cycle, which holds while clk runs at least four times faster.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      xfer_req   <= 1'b0;
      xfer_load  <= 1'b0;
      xfer_clear <= 1'b0;
      round_open <= 1'b0;
    end else if (start) begin
      xfer_req   <= !xfer_req;
      xfer_load  <= waiting;
      xfer_clear <= clear_pending;
      round_open <= 1'b1;
    end
  end

  citrine_clock_gate u_xfer_gate (
    .clk_in      (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_out     (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_cfg <= bank;
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------
  // The core holds snapshot from its answer until the next toggle, and idle
  // marks exactly that window.
  logic [2:0] status;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status <= 3'd0;
    end else if (idle && round_open) begin
      status <= snapshot;
    end
  end

  // --------------------------------------------------------------------------
  // Read and forward
  // --------------------------------------------------------------------------
  logic [7:0] read_value;
  logic [7:0] out_value;

  always_comb begin
    case (beat_addr)
      ADDR_LAMBDA:  read_value = working.lambda;
      ADDR_VX_MIN:  read_value = working.vx_min;
      ADDR_VX_MAX:  read_value = working.vx_max;
      ADDR_VY_MIN:  read_value = working.vy_min;
      ADDR_VY_MAX:  read_value = working.vy_max;
      ADDR_ENABLES: read_value = working.enables;
      ADDR_COMMIT:  read_value = {6'd0, waiting, busy};
      ADDR_STATUS:  read_value = {5'd0, status};
      default:      read_value = 8'd0;
    endcase
  end

  assign out_value = (beat_here && !beat_write) ? read_value : beat_value;

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid && !ring_rst;
    ring_out_data  <= {beat_write, beat_hops - 3'd1, beat_addr, out_value};
  end

endmodule
