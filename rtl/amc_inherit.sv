module amc_inherit
  import amc_pkg::*;
#(
  parameter int ABOVE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic head_arrive,
  input  logic desc_valid,
  output logic desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic land_valid,
  input  logic [2:0] land_field,
  input  cand_t land_cand,

  output logic rd_valid,
  input  logic rd_ready,
  output logic rd_bank,
  output logic [7:0] rd_addr,
  input  logic rd_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t rd_l0,
  input  record_t rd_l1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic res_valid,
  input  logic res_ready,
  output ih_result_t res,

  output logic tag_busy,
  output logic idle
);

  localparam int FIRST = (ABOVE != 0) ? IH_B0 : IH_A0;
  localparam int COUNT = (ABOVE != 0) ? 3 : 2;

  function automatic logic signed [18:0] mv_diff(logic [MV_W-1:0] a, logic [MV_W-1:0] b);
    return $signed({a[MV_W-1], a}) - $signed({b[MV_W-1], b});
  endfunction

  function automatic logic [MV_W-1:0] round_clip(logic signed [42:0] value);
    logic signed [42:0] rounded;
    rounded = (value + 43'sd63 + $signed({42'd0, value[42]})) >>> 7;
    if (rounded < -43'sd131072) begin
      return 18'h20000;
    end
    if (rounded > 43'sd131071) begin
      return 18'h1ffff;
    end
    return rounded[MV_W-1:0];
  endfunction

  localparam int DEPTH = 4;
  localparam logic [1:0] NO_RANK = 2'd3;

  // first source in memory or in the row above, which is always available
  logic fixed_found;
  logic [1:0] fixed_rank;
  rs_field_t fixed_field;

  always_comb begin
    fixed_found = 1'b0;
    fixed_rank = NO_RANK;
    fixed_field = '0;
    for (int k = FIRST + COUNT - 1; k >= FIRST; k--) begin
      if ((desc.ih[k].kind == RS_MEM) | (desc.ih[k].kind == RS_ABOVE_ROW)) begin
        fixed_found = 1'b1;
        fixed_rank = 2'(k - FIRST);
        fixed_field = desc.ih[k];
      end
    end
  end

  // CU at the head of the command queue
  // A source in memory or in the row above is read and projected from the CU's arrival on. A source named by
  // tag lands whole from the neighbour unit into the tag register, and the lower position wins at the pass.
  logic head_open;
  logic head_captured;
  logic head_fixed;
  logic head_pass;
  logic front_take;

  assign head_pass = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_open <= 1'b0;
      head_captured <= 1'b0;
    end else begin
      head_open <= (head_open | head_arrive) & ~head_pass;
      head_captured <= ((head_captured & ~head_arrive) | front_take) & ~head_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (head_arrive) begin
      head_fixed <= fixed_found;
    end
  end

  // tag register, held from the pass until the list takes the CU, while no later name of this pipe resolves
  cand_t tag_cand;
  logic [1:0] tag_rank;
  logic tag_write;
  logic [1:0] land_rank;
  logic tag_clk;
  logic use_tag;
  logic out_take;

  assign land_rank = 2'(land_field - 3'(FIRST));
  assign tag_write = land_valid & ((land_field - 3'(FIRST)) < 3'(COUNT)) & (land_rank < tag_rank);
  assign use_tag = ~tag_busy & ((tag_rank != NO_RANK) | tag_write);

  amc_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (tag_write),
    .test_en (test_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_cand <= land_cand;
  end

  // CUs that passed, in order, with the result each takes
  logic [DEPTH-1:0] order_fixed;
  logic [DEPTH-1:0] order_tag;
  logic [1:0] order_wr;
  logic [1:0] order_rd;
  logic [2:0] order_count;
  logic out_fixed;
  logic out_tag;

  assign out_fixed = order_fixed[order_rd];
  assign out_tag = order_tag[order_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_rank <= NO_RANK;
      tag_busy <= 1'b0;
      order_wr <= 2'd0;
      order_rd <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (out_take & out_tag) begin
        tag_rank <= NO_RANK;
      end else if (tag_write) begin
        tag_rank <= land_rank;
      end
      tag_busy <= (tag_busy | (head_pass & use_tag)) & ~(out_take & out_tag);
      if (head_pass) begin
        order_wr <= order_wr + 2'd1;
      end
      if (out_take) begin
        order_rd <= order_rd + 2'd1;
      end
      order_count <= order_count + 3'(head_pass) - 3'(out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pass) begin
      order_fixed[order_wr] <= head_arrive ? fixed_found : head_fixed;
      order_tag[order_wr] <= use_tag;
    end
  end

  // a CU passes once its source is in the front
  assign desc_ready = (head_arrive ? ~fixed_found | front_take : ~head_fixed | head_captured)
                    & (order_count != 3'(DEPTH));

  // front: capture at the head and record read
  typedef enum logic [1:0] {
    F_IDLE,
    F_READ,
    F_WAIT,
    F_READY
  } front_state_e;

  front_state_e front_state;
  logic [7:0] front_addr;
  logic front_bank;
  logic [POS_W-1:0] cu_x;
  logic [POS_W-1:0] cu_y;
  logic [2:0] cu_log2_w;
  logic [2:0] cu_log2_h;
  logic cu_bank;

  mv_t [1:0] src_cpmv0;
  mv_t [1:0] src_cpmv1;
  mv_t [1:0] src_cpmv2;
  logic [1:0] src_pred;
  logic [1:0][3:0] src_ref;
  logic [2:0] src_log2_w;
  logic [2:0] src_log2_h;
  logic src_six_model;
  logic src_six_cand;
  logic [POS_W-1:0] src_x;
  logic [POS_W-1:0] src_y;

  logic transfer;
  logic model_busy;

  assign front_take = (front_state == F_IDLE) & (head_arrive ? fixed_found : head_open & head_fixed & ~head_captured);
  assign rd_valid = (front_state == F_READ);
  assign rd_bank = front_bank;
  assign rd_addr = front_addr;
  assign transfer = (front_state == F_READY) & ~model_busy;
  assign idle = (front_state != F_READ) & (front_state != F_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= F_IDLE;
    end else begin
      case (front_state)
        F_IDLE: begin
          if (front_take) begin
            front_state <= (fixed_field.kind == RS_MEM) ? F_READ : F_READY;
          end
        end
        F_READ: begin
          if (rd_ready) begin
            front_state <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (rd_data_valid) begin
            front_state <= F_READY;
          end
        end
        default: begin
          if (transfer) begin
            front_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // origin of the record's CTU: the CU's own, or the one to its left
  logic [POS_W-1:0] mem_origin_x;
  logic [POS_W-1:0] mem_origin_y;

  assign mem_origin_x = {cu_x[POS_W-1:7], 7'd0} - ((front_bank != cu_bank) ? 13'd128 : 13'd0);
  assign mem_origin_y = {cu_y[POS_W-1:7], 7'd0};

  // fields of the CU at the head
  logic front_clk;

  amc_clock_gate u_front_gate (
    .clk     (clk),
    .en      (front_take),
    .test_en (test_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_addr <= fixed_field.addr;
    front_bank <= fixed_field.bank;
    cu_x <= desc.info.x;
    cu_y <= desc.info.y;
    cu_log2_w <= desc.info.log2_w;
    cu_log2_h <= desc.info.log2_h;
    cu_bank <= desc.info.cpmv_bank;
  end

  // neighbour model, from the row above or the record
  logic record_take;
  logic source_clk;

  assign record_take = (front_state == F_WAIT) & rd_data_valid;

  amc_clock_gate u_source_gate (
    .clk     (clk),
    .en      (front_take | record_take),
    .test_en (test_en),
    .gclk    (source_clk)
  );

  // the record's select keeps front_take off the data multiplexers
  always_ff @(posedge source_clk) begin
    if (record_take) begin
      src_cpmv0[0] <= rd_l0.cpmv0;
      src_cpmv1[0] <= rd_l0.cpmv1;
      src_cpmv2[0] <= rd_l0.cpmv2;
      src_pred[0] <= rd_l0.pred;
      src_ref[0] <= rd_l0.ref_idx;
      src_cpmv0[1] <= rd_l1.cpmv0;
      src_cpmv1[1] <= rd_l1.cpmv1;
      src_cpmv2[1] <= rd_l1.cpmv2;
      src_pred[1] <= rd_l1.pred;
      src_ref[1] <= rd_l1.ref_idx;
      src_log2_w <= rd_l0.log2_w;
      src_log2_h <= rd_l0.log2_h;
      src_six_model <= rd_l0.six_param;
      src_six_cand <= rd_l0.six_param;
      src_x <= mem_origin_x + {5'd0, front_addr[3:0], rd_l0.x4, 2'd0};
      src_y <= mem_origin_y + {5'd0, front_addr[7:4], rd_l0.y4, 2'd0};
    end else begin
      src_cpmv0[0] <= desc.above.l0.mv_bl;
      src_cpmv1[0] <= desc.above.l0.mv_br;
      src_cpmv2[0] <= '0;
      src_pred[0] <= desc.above.l0.pred;
      src_ref[0] <= desc.above.l0.ref_idx;
      src_cpmv0[1] <= desc.above.l1.mv_bl;
      src_cpmv1[1] <= desc.above.l1.mv_br;
      src_cpmv2[1] <= '0;
      src_pred[1] <= desc.above.l1.pred;
      src_ref[1] <= desc.above.l1.ref_idx;
      src_log2_w <= desc.above.log2_w;
      src_log2_h <= 3'd0;
      src_six_model <= 1'b0;
      src_six_cand <= desc.above.six_param;
      src_x <= desc.above.x;
      src_y <= desc.info.y;
    end
  end

  // model of the neighbour, handed from the front to the projection
  logic [2:0] src_shift_w;
  logic [2:0] src_shift_h;

  assign src_shift_w = 3'd7 - src_log2_w;
  assign src_shift_h = 3'd7 - src_log2_h;

  mv_t [1:0] model_base;
  logic signed [25:0] model_hx [2];
  logic signed [25:0] model_vx [2];
  logic signed [25:0] model_hy [2];
  logic signed [25:0] model_vy [2];
  logic [1:0] model_pred;
  logic [1:0][3:0] model_ref;
  logic model_six;
  logic signed [POS_W:0] model_dx;
  logic signed [POS_W:0] model_dy;
  logic [2:0] model_log2_w;
  logic [2:0] model_log2_h;

  logic model_clk;

  amc_clock_gate u_model_gate (
    .clk     (clk),
    .en      (transfer),
    .test_en (test_en),
    .gclk    (model_clk)
  );

  always_ff @(posedge model_clk) begin
    for (int list = 0; list < 2; list++) begin
      model_base[list] <= src_cpmv0[list];
      model_hx[list] <= 26'(mv_diff(src_cpmv1[list].x, src_cpmv0[list].x)) <<< src_shift_w;
      model_vx[list] <= 26'(mv_diff(src_cpmv1[list].y, src_cpmv0[list].y)) <<< src_shift_w;
      if (src_six_model) begin
        model_hy[list] <= 26'(mv_diff(src_cpmv2[list].x, src_cpmv0[list].x)) <<< src_shift_h;
        model_vy[list] <= 26'(mv_diff(src_cpmv2[list].y, src_cpmv0[list].y)) <<< src_shift_h;
      end else begin
        model_hy[list] <= 26'(mv_diff(src_cpmv0[list].y, src_cpmv1[list].y)) <<< src_shift_w;
        model_vy[list] <= 26'(mv_diff(src_cpmv1[list].x, src_cpmv0[list].x)) <<< src_shift_w;
      end
      model_pred[list] <= src_pred[list];
      model_ref[list] <= src_pred[list] ? src_ref[list] : 4'd0;
    end
    model_six <= src_six_cand;
    model_dx <= $signed({1'b0, cu_x}) - $signed({1'b0, src_x});
    model_dy <= $signed({1'b0, cu_y}) - $signed({1'b0, src_y});
    model_log2_w <= cu_log2_w;
    model_log2_h <= cu_log2_h;
  end

  // projection, one component of one list per step
  // Corner 1 and corner 2 differ from corner 0 by the gradient times the CU's width or height,
  // which is a shift, so only corner 0 needs the two products.
  logic [1:0] step;
  logic res_busy;
  logic res_valid_q;
  logic res_free;
  logic issue;

  assign res_free = ~res_busy | (out_take & out_fixed);
  assign issue = model_busy & ((step != 2'd0) | res_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_busy <= 1'b0;
      step <= 2'd0;
    end else begin
      if (transfer) begin
        model_busy <= 1'b1;
      end else if (issue & (step == 2'd3)) begin
        model_busy <= 1'b0;
      end
      if (issue) begin
        step <= step + 2'd1;
      end
    end
  end

  logic issue_list;
  logic issue_comp;
  logic signed [25:0] issue_a1;
  logic signed [25:0] issue_a2;
  logic [MV_W-1:0] issue_base;

  assign issue_list = step[1];
  assign issue_comp = step[0];
  assign issue_a1 = issue_comp ? model_vx[issue_list] : model_hx[issue_list];
  assign issue_a2 = issue_comp ? model_vy[issue_list] : model_hy[issue_list];
  assign issue_base = issue_comp ? model_base[issue_list].y : model_base[issue_list].x;

  // products, with each offset split into a low unsigned and a high signed part
  logic p1_valid;
  logic p1_list;
  logic p1_comp;
  logic p1_last;
  logic signed [33:0] p1_lo1;
  logic signed [32:0] p1_hi1;
  logic signed [33:0] p1_lo2;
  logic signed [32:0] p1_hi2;
  logic signed [34:0] p1_base0;
  logic signed [34:0] p1_base1;
  logic signed [34:0] p1_base2;
  logic signed [34:0] issue_base0;

  assign issue_base0 = $signed({{10{issue_base[MV_W-1]}}, issue_base, 7'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  logic product_clk;

  amc_clock_gate u_product_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    p1_list <= issue_list;
    p1_comp <= issue_comp;
    p1_last <= (step == 2'd3);
    p1_lo1 <= issue_a1 * $signed({1'b0, model_dx[6:0]});
    p1_hi1 <= issue_a1 * $signed(model_dx[POS_W:7]);
    p1_lo2 <= issue_a2 * $signed({1'b0, model_dy[6:0]});
    p1_hi2 <= issue_a2 * $signed(model_dy[POS_W:7]);
    p1_base0 <= issue_base0;
    p1_base1 <= issue_base0 + (35'(issue_a1) <<< model_log2_w);
    p1_base2 <= issue_base0 + (35'(issue_a2) <<< model_log2_h);
  end

  // sums at the three corners, each one adder tree
  logic signed [42:0] p1_lo1_wide;
  logic signed [42:0] p1_hi1_wide;
  logic signed [42:0] p1_lo2_wide;
  logic signed [42:0] p1_hi2_wide;

  assign p1_lo1_wide = 43'(p1_lo1);
  assign p1_hi1_wide = 43'(p1_hi1) <<< 7;
  assign p1_lo2_wide = 43'(p1_lo2);
  assign p1_hi2_wide = 43'(p1_hi2) <<< 7;

  logic p2_valid;
  logic p2_list;
  logic p2_comp;
  logic p2_last;
  logic signed [42:0] p2_raw0;
  logic signed [42:0] p2_raw1;
  logic signed [42:0] p2_raw2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  logic sum_clk;

  amc_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (p1_valid),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    p2_list <= p1_list;
    p2_comp <= p1_comp;
    p2_last <= p1_last;
    p2_raw0 <= p1_lo1_wide + p1_hi1_wide + p1_lo2_wide + p1_hi2_wide + 43'(p1_base0);
    p2_raw1 <= p1_lo1_wide + p1_hi1_wide + p1_lo2_wide + p1_hi2_wide + 43'(p1_base1);
    p2_raw2 <= p1_lo1_wide + p1_hi1_wide + p1_lo2_wide + p1_hi2_wide + 43'(p1_base2);
  end

  // round, clip and place into the result
  logic [MV_W-1:0] p2_mv0;
  logic [MV_W-1:0] p2_mv1;
  logic [MV_W-1:0] p2_mv2;
  logic p2_pred;
  logic p2_six;

  assign p2_mv0 = round_clip(p2_raw0);
  assign p2_mv1 = round_clip(p2_raw1);
  assign p2_mv2 = round_clip(p2_raw2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_busy <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      if (issue & (step == 2'd0)) begin
        res_busy <= 1'b1;
      end else if (out_take & out_fixed) begin
        res_busy <= 1'b0;
      end
      if (p2_valid & p2_last) begin
        res_valid_q <= 1'b1;
      end else if (out_take & out_fixed) begin
        res_valid_q <= 1'b0;
      end
    end
  end

  // result fields, written once per CU
  cand_kind_e head_kind;
  logic [1:0] head_pred;
  logic [1:0][3:0] head_ref;

  // no clock gate here, because res_ready from the list leaves its enable too little setup at a gate
  always_ff @(posedge clk) begin
    if (issue & (step == 2'd0)) begin
      head_kind <= model_six ? CAND_AFFINE6 : CAND_AFFINE4;
      for (int list = 0; list < 2; list++) begin
        head_pred[list] <= model_pred[list];
        head_ref[list] <= model_ref[list];
      end
    end
  end

  // result corners, one entry per list and component
  assign p2_pred = p2_list ? head_pred[1] : head_pred[0];
  assign p2_six = (head_kind == CAND_AFFINE6);

  logic [3:0][2:0][MV_W-1:0] corner_mv;

  for (genvar entry = 0; entry < 4; entry++) begin : g_corner
    logic corner_clk;
    logic [2:0][MV_W-1:0] mv;

    amc_clock_gate u_corner_gate (
      .clk     (clk),
      .en      (p2_valid & ({p2_list, p2_comp} == 2'(entry))),
      .test_en (test_en),
      .gclk    (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      mv[0] <= p2_pred ? p2_mv0 : '0;
      mv[1] <= p2_pred ? p2_mv1 : '0;
      mv[2] <= (p2_pred & p2_six) ? p2_mv2 : '0;
    end

    assign corner_mv[entry] = mv;
  end

  cand_t projected;

  always_comb begin
    projected.kind = head_kind;
    projected.l0.fallback = 1'b0;
    projected.l0.pred = head_pred[0];
    projected.l0.ref_idx = head_ref[0];
    projected.l0.cpmv0.x = corner_mv[0][0];
    projected.l0.cpmv1.x = corner_mv[0][1];
    projected.l0.cpmv2.x = corner_mv[0][2];
    projected.l0.cpmv0.y = corner_mv[1][0];
    projected.l0.cpmv1.y = corner_mv[1][1];
    projected.l0.cpmv2.y = corner_mv[1][2];
    projected.l1.fallback = 1'b0;
    projected.l1.pred = head_pred[1];
    projected.l1.ref_idx = head_ref[1];
    projected.l1.cpmv0.x = corner_mv[2][0];
    projected.l1.cpmv1.x = corner_mv[2][1];
    projected.l1.cpmv2.x = corner_mv[2][2];
    projected.l1.cpmv0.y = corner_mv[3][0];
    projected.l1.cpmv1.y = corner_mv[3][1];
    projected.l1.cpmv2.y = corner_mv[3][2];
  end

  // oldest CU that passed, to the list
  assign res_valid = (order_count != 3'd0) & (~out_fixed | res_valid_q);
  assign out_take = res_valid & res_ready;
  assign res.valid = out_tag | out_fixed;
  assign res.cand = out_tag ? tag_cand : projected;

endmodule
