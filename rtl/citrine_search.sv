// ============================================================================
// citrine_search.sv : search control unit
// ============================================================================

module citrine_search
  import citrine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [95:0]           cmd_data,

  input  logic                  org_valid,
  output logic                  org_ready,
  input  logic [63:0]           org_data,
  output logic [1:0][7:0][63:0] org_rows,

  input  ring_cfg_t             cfg,
  input  logic                  cfg_valid,
  input  logic                  err_clear,
  output logic                  err_command,

  input  track_t                trk,
  input  logic                  trk_new_ctu_next,
  output logic [1:0][1:0]       slot_age,

  output logic                  g_valid,
  output group_t                g_token,
  input  logic                  g_ready,
  input  logic                  x2_valid,
  input  lane_tok_t             x2_token,

  output logic                  srch_start,
  output search_t               srch_desc,
  input  logic [1:0]            slot_free,
  input  logic                  stage1_done,
  input  logic                  stage1_slot,
  input  logic [1:0][3:0]       surv_count,
  input  vec_t [1:0][7:0]       surv_vx,
  input  vec_t [1:0][7:0]       surv_vy
);

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------
  logic        take;
  logic        held;
  logic [7:0]  held_tag;
  logic        held_size16;
  logic [3:0]  held_x8;
  logic [3:0]  held_y8;
  logic        held_prev_en;
  logic [1:0]  held_npred;
  vec_t        held_p0x;
  vec_t        held_p0y;
  vec_t        held_p1x;
  vec_t        held_p1y;
  logic [3:0]  held_w8;
  logic [3:0]  held_h8;
  logic        held_malformed;
  logic [1:0]  held_age;

  search_command u_command (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cfg_valid        (cfg_valid),
    .err_clear        (err_clear),
    .err_command      (err_command),
    .trk_new_ctu_next (trk_new_ctu_next),
    .take             (take),
    .held             (held),
    .held_tag         (held_tag),
    .held_size16      (held_size16),
    .held_x8          (held_x8),
    .held_y8          (held_y8),
    .held_prev_en     (held_prev_en),
    .held_npred       (held_npred),
    .held_p0x         (held_p0x),
    .held_p0y         (held_p0y),
    .held_p1x         (held_p1x),
    .held_p1y         (held_p1y),
    .held_w8          (held_w8),
    .held_h8          (held_h8),
    .held_malformed   (held_malformed),
    .held_age         (held_age)
  );

  // ---------------------------------------------------------------------------
  // Original buffers
  // ---------------------------------------------------------------------------
  logic [1:0] org_loaded;
  logic       org_consume;
  logic       org_consume_buf;

  search_original u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .org_valid (org_valid),
    .org_ready (org_ready),
    .org_data  (org_data),
    .org_rows  (org_rows),
    .org_loaded      (org_loaded),
    .org_consume     (org_consume),
    .org_consume_buf (org_consume_buf),
    .x2_valid  (x2_valid),
    .x2_token  (x2_token)
  );

  // ---------------------------------------------------------------------------
  // Search plan
  // ---------------------------------------------------------------------------
  logic        plan_valid;
  pos_t        plan_p0_bx;
  pos_t        plan_p0_by;
  pos_t        plan_p1_bx;
  pos_t        plan_p1_by;
  logic [7:0]  plan_lambda;
  logic [1:0]  plan_npred;
  logic        plan_raster;
  vec_t        plan_vy;
  logic [6:0]  plan_top;
  logic [7:0]  plan_rows;
  pos_t        plan_xr_min;
  pos_t        plan_xr_max;

  search_plan u_plan (
    .clk            (clk),
    .rst            (rst),
    .held           (held),
    .take           (take),
    .held_size16    (held_size16),
    .held_x8        (held_x8),
    .held_y8        (held_y8),
    .held_npred     (held_npred),
    .held_p0x       (held_p0x),
    .held_p0y       (held_p0y),
    .held_p1x       (held_p1x),
    .held_p1y       (held_p1y),
    .held_w8        (held_w8),
    .held_h8        (held_h8),
    .held_malformed (held_malformed),
    .cfg            (cfg),
    .plan_valid     (plan_valid),
    .plan_p0_bx     (plan_p0_bx),
    .plan_p0_by     (plan_p0_by),
    .plan_p1_bx     (plan_p1_bx),
    .plan_p1_by     (plan_p1_by),
    .plan_lambda    (plan_lambda),
    .plan_npred     (plan_npred),
    .plan_raster    (plan_raster),
    .plan_vy        (plan_vy),
    .plan_top       (plan_top),
    .plan_rows      (plan_rows),
    .plan_xr_min    (plan_xr_min),
    .plan_xr_max    (plan_xr_max)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        clip_start;
  logic        cur_size16;
  logic        cur_prev_en;
  logic [1:0]  cur_age;
  pos_t        cur_blk_x;
  pos_t        cur_xr_min;
  pos_t        cur_xr_max;
  logic        row_valid;
  logic        row_pop;
  logic        row_final;
  logic        row_empty;
  vec_t        row_vy;
  logic [6:0]  row_top;
  vec_t        row_vx;
  pos_t        row_xr;
  logic [8:0]  row_count;
  logic        queue_full;
  logic        push;
  group_t      push_group;

  search_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .held             (held),
    .held_tag         (held_tag),
    .held_size16      (held_size16),
    .held_x8          (held_x8),
    .held_y8          (held_y8),
    .held_prev_en     (held_prev_en),
    .held_p0x         (held_p0x),
    .held_p0y         (held_p0y),
    .held_p1x         (held_p1x),
    .held_p1y         (held_p1y),
    .held_w8          (held_w8),
    .held_h8          (held_h8),
    .held_malformed   (held_malformed),
    .held_age         (held_age),
    .take             (take),
    .plan_valid       (plan_valid),
    .plan_p0_bx       (plan_p0_bx),
    .plan_p0_by       (plan_p0_by),
    .plan_p1_bx       (plan_p1_bx),
    .plan_p1_by       (plan_p1_by),
    .plan_lambda      (plan_lambda),
    .plan_npred       (plan_npred),
    .plan_raster      (plan_raster),
    .plan_xr_min      (plan_xr_min),
    .plan_xr_max      (plan_xr_max),
    .cfg_valid        (cfg_valid),
    .trk_new_ctu_next (trk_new_ctu_next),
    .org_loaded       (org_loaded),
    .org_consume      (org_consume),
    .org_consume_buf  (org_consume_buf),
    .slot_age         (slot_age),
    .srch_start       (srch_start),
    .srch_desc        (srch_desc),
    .slot_free        (slot_free),
    .stage1_done      (stage1_done),
    .stage1_slot      (stage1_slot),
    .surv_count       (surv_count),
    .surv_vx          (surv_vx),
    .surv_vy          (surv_vy),
    .clip_start       (clip_start),
    .cur_size16       (cur_size16),
    .cur_prev_en      (cur_prev_en),
    .cur_age          (cur_age),
    .cur_blk_x        (cur_blk_x),
    .cur_xr_min       (cur_xr_min),
    .cur_xr_max       (cur_xr_max),
    .row_valid        (row_valid),
    .row_pop          (row_pop),
    .row_final        (row_final),
    .row_empty        (row_empty),
    .row_vy           (row_vy),
    .row_top          (row_top),
    .row_vx           (row_vx),
    .row_xr           (row_xr),
    .row_count        (row_count),
    .queue_full       (queue_full),
    .push             (push),
    .push_group       (push_group)
  );

  // ---------------------------------------------------------------------------
  // Row clipping
  // ---------------------------------------------------------------------------
  search_clip u_clip (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .trk          (trk),
    .start        (clip_start),
    .start_raster (plan_raster),
    .start_vy     (plan_vy),
    .start_top    (plan_top),
    .start_rows   (plan_rows),
    .size16       (cur_size16),
    .prev_en      (cur_prev_en),
    .age          (cur_age),
    .blk_x        (cur_blk_x),
    .xr_min       (cur_xr_min),
    .xr_max       (cur_xr_max),
    .row_valid    (row_valid),
    .row_pop      (row_pop),
    .row_final    (row_final),
    .row_empty    (row_empty),
    .row_vy       (row_vy),
    .row_top      (row_top),
    .row_vx       (row_vx),
    .row_xr       (row_xr),
    .row_count    (row_count)
  );

  // ---------------------------------------------------------------------------
  // Stage G
  // ---------------------------------------------------------------------------
  search_issue u_issue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_group (push_group),
    .queue_full (queue_full),
    .g_valid    (g_valid),
    .g_token    (g_token),
    .g_ready    (g_ready)
  );

endmodule
