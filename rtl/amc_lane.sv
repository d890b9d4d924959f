module amc_lane
  import amc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic pipe_en,
  input  logic start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cu_info_t chosen_info,
  input  cand_t chosen_cand,
  input  scale_entry_t [1:0][1:0][NREF-1:0] scale_table,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic issue,
  input  logic temporal,
  input  logic list,
  input  logic [4:0] sub_x,
  input  logic [4:0] sub_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  col_word_t col_l0,
  input  col_word_t col_l1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic out_valid,
  output mv_slot_t out_slot
);

  localparam bit HAS_TEMPORAL = INDEX < 2;

  // stage valids and clock gate
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic gate_en;
  logic gclk;

  // the gate stays open in reset so that the valids clear
  assign gate_en = ~rst_n | (pipe_en & (issue | start | stage3_valid | stage4_valid | stage5_valid | stage6_valid));

  amc_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage3_valid <= issue;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  assign out_valid = stage6_valid;

  // model of one list, loaded at the start of a CU and again when it turns to list 1
  logic load_list;
  logic six_param;
  logic [2:0] shift_w;
  logic [2:0] shift_h;
  logic [2:0] shift_v;
  logic [1:0][18:0] delta1_x;
  logic [1:0][18:0] delta1_y;
  logic [1:0][18:0] delta2_x;
  logic [1:0][18:0] delta2_y;
  logic signed [18:0] horizontal_h;
  logic signed [18:0] horizontal_v;
  logic signed [18:0] vertical_h;
  logic signed [18:0] vertical_v;
  /* verilator lint_off UNUSEDSIGNAL */
  cand_list_t source;
  /* verilator lint_on UNUSEDSIGNAL */

  assign load_list = temporal ? (INDEX == 1) : list;
  assign source = load_list ? chosen_cand.l1 : chosen_cand.l0;
  assign six_param = chosen_cand.kind == CAND_AFFINE6;
  assign shift_w = 3'd7 - chosen_info.log2_w;
  assign shift_h = 3'd7 - chosen_info.log2_h;
  assign shift_v = six_param ? shift_h : shift_w;

  // both lists are subtracted so that the late list select comes after the adders
  always_comb begin
    for (int motion_list = 0; motion_list < 2; motion_list++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      cand_list_t motion;
      /* verilator lint_on UNUSEDSIGNAL */
      motion = (motion_list == 1) ? chosen_cand.l1 : chosen_cand.l0;
      delta1_x[motion_list] = 19'(motion.cpmv1.x) - 19'(motion.cpmv0.x);
      delta1_y[motion_list] = 19'(motion.cpmv1.y) - 19'(motion.cpmv0.y);
      delta2_x[motion_list] = 19'(motion.cpmv2.x) - 19'(motion.cpmv0.x);
      delta2_y[motion_list] = 19'(motion.cpmv2.y) - 19'(motion.cpmv0.y);
    end
  end

  // four-parameter: dhy = -dvx, taken as dvx with the product subtracted later, and dvy = dhx
  assign horizontal_h = delta1_x[load_list];
  assign horizontal_v = delta1_y[load_list];
  assign vertical_h = six_param ? delta2_x[load_list] : delta1_y[load_list];
  assign vertical_v = six_param ? delta2_y[load_list] : delta1_x[load_list];

  logic signed [22:0] grad_hx;
  logic signed [22:0] grad_vx;
  logic signed [22:0] grad_hy;
  logic signed [22:0] grad_vy;
  logic model_negate;
  mv_t model_base;
  logic model_fallback;
  logic [2:0] model_log2_w;
  logic [2:0] model_log2_h;
  logic model_clk;

  // the lane clock's pipe_en term stays in the enable, so a start during a stall loads nothing
  amc_clock_gate u_model_gate (
    .clk     (clk),
    .en      (start & (pipe_en | ~rst_n)),
    .test_en (test_en),
    .gclk    (model_clk)
  );

  always_ff @(posedge model_clk) begin
    grad_hx <= 23'(horizontal_h) <<< shift_w;
    grad_vx <= 23'(horizontal_v) <<< shift_w;
    grad_hy <= 23'(vertical_h) <<< shift_v;
    grad_vy <= 23'(vertical_v) <<< shift_v;
    model_negate <= ~six_param;
    model_base <= source.cpmv0;
    model_fallback <= source.fallback;
    model_log2_w <= chosen_info.log2_w;
    model_log2_h <= chosen_info.log2_h;
  end

  // cycle 3: subblock or centre position, in units of two samples
  logic fallback_now;
  logic [2:0] log2_w_now;
  logic [2:0] log2_h_now;
  logic [5:0] half_x;
  logic [5:0] half_y;
  logic [5:0] half_x_q;
  logic [5:0] half_y_q;

  assign fallback_now = start ? source.fallback : model_fallback;
  assign log2_w_now = start ? chosen_info.log2_w : model_log2_w;
  assign log2_h_now = start ? chosen_info.log2_h : model_log2_h;
  assign half_x = fallback_now ? 6'(7'd1 << (log2_w_now - 3'd2)) : {sub_x, 1'b1};
  assign half_y = fallback_now ? 6'(7'd1 << (log2_h_now - 3'd2)) : {sub_y, 1'b1};

  always_ff @(posedge gclk) begin
    half_x_q <= half_x;
    half_y_q <= half_y;
  end

  // cycle 4: products
  logic signed [30:0] affine_hx;
  logic signed [30:0] affine_hy;
  logic signed [30:0] affine_vx;
  logic signed [30:0] affine_vy;

  assign affine_hx = 31'(grad_hx * $signed({1'b0, half_x_q})) <<< 1;
  assign affine_hy = 31'(grad_hy * $signed({1'b0, half_y_q})) <<< 1;
  assign affine_vx = 31'(grad_vx * $signed({1'b0, half_x_q})) <<< 1;
  assign affine_vy = 31'(grad_vy * $signed({1'b0, half_y_q})) <<< 1;

  logic signed [30:0] stage4_prod_a_x;
  logic signed [30:0] stage4_prod_b_x;
  logic signed [30:0] stage4_prod_a_y;
  logic signed [30:0] stage4_prod_b_y;
  logic stage4_negate;
  mv_t stage4_base;

  // cycle 5: sums
  logic signed [31:0] sum_x;
  logic signed [31:0] sum_y;
  logic signed [31:0] stage5_x;
  logic signed [31:0] stage5_y;
  logic stage5_by256;
  logic out_pred;
  mv_t out_mv;

  assign sum_x = (32'(stage4_base.x) <<< 7) + 32'(stage4_prod_a_x) + (32'(stage4_prod_b_x) ^ {32{stage4_negate}}) + 32'(stage4_negate);
  assign sum_y = (32'(stage4_base.y) <<< 7) + 32'(stage4_prod_a_y) + 32'(stage4_prod_b_y);

  always_ff @(posedge gclk) begin
    stage5_x <= sum_x;
    stage5_y <= sum_y;
  end

  // cycle 6: round, clip
  function automatic logic signed [MV_W-1:0] round_clip(input logic signed [31:0] value, input logic by256);
    logic signed [32:0] rounded;
    logic signed [32:0] scaled;
    if (by256) begin
      rounded = 33'(value) + 33'sd127 + 33'(value < 0);
      scaled = rounded >>> 8;
    end else begin
      rounded = 33'(value) + 33'sd63 + 33'(value < 0);
      scaled = rounded >>> 7;
    end
    if (scaled > 33'sd131071) begin
      return 18'sd131071;
    end else if (scaled < -33'sd131072) begin
      return -18'sd131072;
    end
    return MV_W'(scaled);
  endfunction

  always_ff @(posedge gclk) begin
    out_mv.x <= round_clip(stage5_x, stage5_by256);
    out_mv.y <= round_clip(stage5_y, stage5_by256);
  end

  assign out_slot.pred = out_pred;
  assign out_slot.mv = out_mv;

  if (HAS_TEMPORAL) begin : g_temporal
    // collocated motion of list INDEX, other lanes take no temporal work
    typedef enum logic [1:0] {
      TMV_ZERO = 2'd0,
      TMV_CENTRE = 2'd1,
      TMV_COPY = 2'd2,
      TMV_SCALE = 2'd3
    } temporal_mode_e;

    logic temporal_q;
    logic model_pred;
    logic table_bank_q;
    logic no_backward_q;
    logic b_slice_q;
    logic table_bank;
    logic no_backward;
    logic b_slice;

    always_ff @(posedge gclk) begin
      temporal_q <= temporal;
    end

    always_ff @(posedge model_clk) begin
      model_pred <= source.pred;
      table_bank_q <= chosen_info.slice.table_bank;
      no_backward_q <= chosen_info.slice.no_backward_pred;
      b_slice_q <= chosen_info.slice.b_slice;
    end

    assign table_bank = start ? chosen_info.slice.table_bank : table_bank_q;
    assign no_backward = start ? chosen_info.slice.no_backward_pred : no_backward_q;
    assign b_slice = start ? chosen_info.slice.b_slice : b_slice_q;

    // a subblock takes its own list's word, and the other list's only without backward prediction
    function automatic col_word_t pick(input col_word_t word0, input col_word_t word1, input logic target);
      if (target ? word1.pred : word0.pred) begin
        return target ? word1 : word0;
      end
      return target ? word0 : word1;
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    col_word_t own_word;
    col_word_t other_word;
    scale_entry_t own_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    scale_mode_e other_mode;
    logic intra;
    logic own_avail;
    logic other_avail;
    temporal_mode_e mode;

    assign own_word = pick(col_l0, col_l1, 1'(INDEX));
    assign other_word = pick(col_l0, col_l1, ~1'(INDEX));
    assign own_entry = scale_table[table_bank][INDEX][own_word.ref_id];
    assign other_mode = scale_table[table_bank][1 - INDEX][other_word.ref_id].mode;
    assign intra = ~col_l0.pred & ~col_l1.pred;
    assign own_avail = ~intra & (((INDEX == 0) ? col_l0.pred : col_l1.pred) | no_backward) & ((own_entry.mode == SCALE_COPY) | (own_entry.mode == SCALE_MUL)) & ((INDEX == 0) | b_slice);
    assign other_avail = ~intra & (((INDEX == 0) ? col_l1.pred : col_l0.pred) | no_backward) & ((other_mode == SCALE_COPY) | (other_mode == SCALE_MUL)) & ((INDEX == 1) | b_slice);

    always_comb begin
      if (intra | (~own_avail & ~other_avail)) begin
        mode = TMV_CENTRE;
      end else if (~own_avail) begin
        mode = TMV_ZERO;
      end else if (own_entry.mode == SCALE_COPY) begin
        mode = TMV_COPY;
      end else begin
        mode = TMV_SCALE;
      end
    end

    temporal_mode_e mode_q;
    logic signed [12:0] factor_q;
    mv_t col_mv_q;

    always_ff @(posedge gclk) begin
      mode_q <= mode;
      factor_q <= own_entry.factor;
      col_mv_q <= own_word.mv;
    end

    logic signed [30:0] scaled_x;
    logic signed [30:0] scaled_y;

    assign scaled_x = 31'(factor_q * col_mv_q.x);
    assign scaled_y = 31'(factor_q * col_mv_q.y);

    logic stage4_pred;
    logic stage4_by256;
    logic stage5_pred;

    always_ff @(posedge gclk) begin
      if (temporal_q) begin
        stage4_prod_a_x <= (mode_q == TMV_SCALE) ? scaled_x : '0;
        stage4_prod_a_y <= (mode_q == TMV_SCALE) ? scaled_y : '0;
        stage4_prod_b_x <= '0;
        stage4_prod_b_y <= '0;
        stage4_negate <= 1'b0;
        case (mode_q)
          TMV_COPY: stage4_base <= col_mv_q;
          TMV_CENTRE: stage4_base <= model_base;
          default: stage4_base <= '0;
        endcase
        stage4_pred <= (mode_q == TMV_CENTRE) ? model_pred : (mode_q != TMV_ZERO);
        stage4_by256 <= mode_q == TMV_SCALE;
      end else begin
        stage4_prod_a_x <= affine_hx;
        stage4_prod_b_x <= affine_hy;
        stage4_prod_a_y <= affine_vx;
        stage4_prod_b_y <= affine_vy;
        stage4_negate <= model_negate;
        stage4_base <= model_base;
        stage4_pred <= 1'b1;
        stage4_by256 <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      stage5_pred <= stage4_pred;
      stage5_by256 <= stage4_by256;
      out_pred <= stage5_pred;
    end
  end else begin : g_affine
    always_ff @(posedge gclk) begin
      stage4_prod_a_x <= affine_hx;
      stage4_prod_b_x <= affine_hy;
      stage4_prod_a_y <= affine_vx;
      stage4_prod_b_y <= affine_vy;
      stage4_negate <= model_negate;
      stage4_base <= model_base;
    end

    // affine slots are always predicted
    assign stage5_by256 = 1'b0;
    assign out_pred = 1'b1;
  end

endmodule
