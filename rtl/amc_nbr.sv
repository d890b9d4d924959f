module amc_nbr
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic raw_valid,
  output logic raw_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cmd_merge_t raw_cmd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic raw_cpmv_bank,
  input  col_stamp_t raw_col_stamp,
  input  logic raw_ctu_first,

  output logic desc_valid,
  input  logic desc_ready,
  output desc_t desc,

  input  logic pick_valid,
  input  cand_t pick_cand,
  input  cu_info_t pick_info,
  output logic sel_valid,
  output selection_t sel,

  input  logic [1:0] ih_hold,
  output logic head_arrive,
  output logic a1_ready,
  output logic ih_land_valid,
  output logic [2:0] ih_land_field,
  output cand_t ih_land_cand,

  output logic tev_req_valid,
  input  logic tev_req_ready,
  output selection_t tev_req_sel,
  output logic [POS_W-1:0] tev_req_x,
  output logic [POS_W-1:0] tev_req_y,
  input  logic tev_rsp_valid,
  input  motion_t tev_rsp_motion,

  output logic err_tag
);

  localparam int NFIELD = NNB + NIH;

  // selection kept per tag, position within the CTU
  typedef struct packed {
    logic [2:0] log2_h;
    logic [2:0] log2_w;
    logic [6:0] y;
    logic [6:0] x;
    cand_t cand;
  } tag_entry_t;

  /* verilator lint_off MULTIDRIVEN */
  tag_entry_t [NTAGS-1:0] tag_store;
  /* verilator lint_on MULTIDRIVEN */
  logic [NTAGS-1:0][2:0] pending;
  logic [NTAGS-1:0] member;

  function automatic int ih_position(int k);
    case (k)
      IH_A0: return NB_A0;
      IH_A1: return NB_A1;
      IH_B0: return NB_B0;
      IH_B1: return NB_B1;
      default: return NB_B2;
    endcase
  endfunction

  function automatic logic signed [MV_W-1:0] round_clip(logic signed [34:0] value);
    logic signed [34:0] rounded;
    rounded = (value + 35'sd63 + $signed({34'd0, value[34]})) >>> 7;
    if (rounded < -35'sd131072) begin
      return -18'sd131072;
    end
    if (rounded > 35'sd131071) begin
      return 18'sd131071;
    end
    return rounded[MV_W-1:0];
  endfunction

  // neighbour points of the CU at the head
  logic [7:0] cu_width;
  logic [7:0] cu_height;
  logic signed [POS_W:0] cu_x;
  logic signed [POS_W:0] cu_y;
  logic [NNB-1:0][POS_W:0] arrive_x;
  logic [NNB-1:0][POS_W:0] arrive_y;

  assign cu_width = 8'd1 << raw_cmd.log2_w;
  assign cu_height = 8'd1 << raw_cmd.log2_h;
  assign cu_x = {1'b0, raw_cmd.x};
  assign cu_y = {1'b0, raw_cmd.y};

  always_comb begin
    arrive_x[NB_A0] = cu_x - 14'sd1;
    arrive_y[NB_A0] = cu_y + {6'd0, cu_height};
    arrive_x[NB_A1] = cu_x - 14'sd1;
    arrive_y[NB_A1] = cu_y + {6'd0, cu_height} - 14'sd1;
    arrive_x[NB_A2] = cu_x - 14'sd1;
    arrive_y[NB_A2] = cu_y;
    arrive_x[NB_B0] = cu_x + {6'd0, cu_width};
    arrive_y[NB_B0] = cu_y - 14'sd1;
    arrive_x[NB_B1] = cu_x + {6'd0, cu_width} - 14'sd1;
    arrive_y[NB_B1] = cu_y - 14'sd1;
    arrive_x[NB_B2] = cu_x - 14'sd1;
    arrive_y[NB_B2] = cu_y - 14'sd1;
    arrive_x[NB_B3] = cu_x;
    arrive_y[NB_B3] = cu_y - 14'sd1;
  end

  // selection register, placed here so that the crossbar's copy crosses the block in a cycle of its own
  logic sel_clk;
  logic [NTAGS-1:0] sel_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_hit <= '0;
    end else begin
      sel_valid <= pick_valid;
      for (int t = 0; t < NTAGS; t++) begin
        sel_hit[t] <= pick_valid & (pick_info.tag == TAG_W'(t));
      end
    end
  end

  amc_clock_gate u_sel_gate (
    .clk     (clk),
    .en      (pick_valid),
    .test_en (test_en),
    .gclk    (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel.cand <= pick_cand;
    sel.info <= pick_info;
  end

  // the selection of this cycle is seen before it reaches the tag table
  tag_entry_t sel_entry;
  logic [NTAGS-1:0][2:0] pending_now;
  logic [NTAGS-1:0] tag_down;

  assign sel_entry = '{log2_h: sel.info.log2_h, log2_w: sel.info.log2_w, y: sel.info.y[6:0], x: sel.info.x[6:0],
                       cand: sel.cand};

  always_comb begin
    for (int t = 0; t < NTAGS; t++) begin
      tag_down[t] = sel_hit[t] & (pending[t] != 3'd0);
      pending_now[t] = pending[t] - {2'd0, tag_down[t]};
    end
  end

  // fields named by tag: nb positions first, then inherited positions
  logic [NFIELD-1:0] tagged_mask;
  logic [NFIELD-1:0][2:0] field_position;
  logic [NFIELD-1:0][TAG_W-1:0] arrive_tag;
  logic [NFIELD-1:0][TAG_W-1:0] field_tag;
  logic [NFIELD-1:0] field_ready;
  logic [NFIELD-1:0] field_temporal;

  always_comb begin
    for (int p = 0; p < NNB; p++) begin
      tagged_mask[p] = (raw_cmd.nb[p].state == NB_TAGGED);
      field_position[p] = 3'(p);
    end
    for (int k = 0; k < NIH; k++) begin
      tagged_mask[NNB + k] = (raw_cmd.ih[k].kind == IH_TAGGED);
      field_position[NNB + k] = 3'(ih_position(k));
    end
    for (int f = 0; f < NFIELD; f++) begin
      arrive_tag[f] = raw_cmd.nb[field_position[f]].tag;
    end
  end

  // a tagged inherited field is projected only if no source in memory or in the row above comes before it in
  // its pipe, since such a source is always available
  logic [NIH-1:0] fixed_source;
  logic [NIH-1:0] arrive_wanted;

  always_comb begin
    for (int k = 0; k < NIH; k++) begin
      fixed_source[k] = (raw_cmd.ih[k].kind == IH_MEM_CUR) | (raw_cmd.ih[k].kind == IH_MEM_LEFT)
                      | (raw_cmd.ih[k].kind == IH_ABOVE_ROW);
    end
    arrive_wanted[IH_A0] = 1'b1;
    arrive_wanted[IH_A1] = ~fixed_source[IH_A0];
    arrive_wanted[IH_B0] = 1'b1;
    arrive_wanted[IH_B1] = ~fixed_source[IH_B0];
    arrive_wanted[IH_B2] = ~fixed_source[IH_B0] & ~fixed_source[IH_B1];
  end

  logic started;

  // the command is held at the head while it resolves, so its points and tags are registered on arrival
  logic [NNB-1:0][POS_W:0] point_x;
  logic [NNB-1:0][POS_W:0] point_y;
  logic [POS_W-8:0] ctu_x;
  logic [POS_W-8:0] ctu_y;
  logic [6:0] own_x;
  logic [6:0] own_y;
  logic [2:0] own_log2_w;
  logic [2:0] own_log2_h;
  logic [NIH-1:0] ih_wanted;

  logic arrive_clk;

  amc_clock_gate u_arrive_gate (
    .clk     (clk),
    .en      (raw_valid & ~started),
    .test_en (test_en),
    .gclk    (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    point_x <= arrive_x;
    point_y <= arrive_y;
    field_tag <= arrive_tag;
    ctu_x <= raw_cmd.x[POS_W-1:7];
    ctu_y <= raw_cmd.y[POS_W-1:7];
    own_x <= raw_cmd.x[6:0];
    own_y <= raw_cmd.y[6:0];
    own_log2_w <= raw_cmd.log2_w;
    own_log2_h <= raw_cmd.log2_h;
    ih_wanted <= arrive_wanted;
  end

  always_comb begin
    for (int f = 0; f < NFIELD; f++) begin
      field_ready[f] = ~member[field_tag[f]] | (pending_now[field_tag[f]] == 3'd0);
      field_temporal[f] = (f < NNB) & member[field_tag[f]]
                        & ((sel_hit[field_tag[f]] ? sel.cand.kind : tag_store[field_tag[f]].cand.kind) == CAND_TEMPORAL);
    end
  end

  // resolution state
  logic [NFIELD-1:0] todo;
  logic busy;
  logic arrive;
  logic pass;

  // resolved values
  /* verilator lint_off MULTIDRIVEN */
  motion_t [NNB-1:0] res_motion;
  /* verilator lint_on MULTIDRIVEN */
  logic [NNB-1:0] res_avail;

  // Fields resolve out of order: each path takes the lowest field that can go now, so a field whose named CU
  // was selected long ago does not wait behind one that names the CU still in flight.
  logic [NFIELD-1:0] affine_open;
  logic [NFIELD-1:0] temporal_open;
  logic affine_any;
  logic [3:0] affine_field;
  logic temporal_any;
  logic [3:0] temporal_pick;

  // a pipe's tag register is held for the CU before until the list takes it
  logic [NFIELD-1:0] field_held;

  always_comb begin
    field_held = '0;
    for (int k = 0; k < NIH; k++) begin
      field_held[NNB + k] = ih_wanted[k] & ih_hold[(k < IH_B0) ? 0 : 1];
    end
  end

  assign affine_open = {NFIELD{started}} & todo & field_ready & ~field_temporal & ~field_held;
  assign temporal_open = {NFIELD{started}} & todo & field_ready & field_temporal;
  assign affine_any = (affine_open != '0);
  assign temporal_any = (temporal_open != '0);

  always_comb begin
    affine_field = 4'd0;
    temporal_pick = 4'd0;
    for (int f = NFIELD - 1; f >= 0; f--) begin
      if (affine_open[f]) begin
        affine_field = 4'(f);
      end
      if (temporal_open[f]) begin
        temporal_pick = 4'(f);
      end
    end
  end

  // geometry of a named CU against the point of a field
  function automatic logic contains(logic [2:0] log2_w, logic [2:0] log2_h, logic [POS_W:0] px, logic [POS_W:0] py,
                                    logic [POS_W-1:0] nx, logic [POS_W-1:0] ny);
    logic signed [POS_W:0] dx;
    logic signed [POS_W:0] dy;
    logic [7:0] width;
    logic [7:0] height;
    dx = px - {1'b0, nx};
    dy = py - {1'b0, ny};
    width = 8'd1 << log2_w;
    height = 8'd1 << log2_h;
    return ~dx[POS_W] & ~dy[POS_W] & (dx < {6'd0, width}) & (dy < {6'd0, height});
  endfunction

  // affine path: broken names, inherited fields and affine selections
  logic [2:0] cur_position;
  logic cur_is_ih;
  logic [TAG_W-1:0] cur_tag;
  tag_entry_t cur_entry;
  logic [POS_W-1:0] named_x;
  logic [POS_W-1:0] named_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [POS_W:0] rel_x;
  logic signed [POS_W:0] rel_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] named_width;
  logic [7:0] named_height;
  logic holds;
  logic temporal;

  assign cur_is_ih = (affine_field >= 4'(NNB));
  assign cur_position = field_position[affine_field];
  assign cur_tag = field_tag[affine_field];
  assign cur_entry = sel_hit[cur_tag] ? sel_entry : tag_store[cur_tag];
  assign named_x = {ctu_x, cur_entry.x};
  assign named_y = {ctu_y, cur_entry.y};
  assign rel_x = point_x[cur_position] - {1'b0, named_x};
  assign rel_y = point_y[cur_position] - {1'b0, named_y};
  assign named_width = 8'd1 << cur_entry.log2_w;
  assign named_height = 8'd1 << cur_entry.log2_h;
  assign holds = contains(cur_entry.log2_w, cur_entry.log2_h, point_x[cur_position], point_y[cur_position], named_x, named_y);
  assign temporal = (cur_entry.cand.kind == CAND_TEMPORAL);

  logic name_broken;
  logic do_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic do_ih;
  /* verilator lint_on UNUSEDSIGNAL */
  logic do_eval;
  logic [2:0] cur_ih;
  logic cur_wanted;

  assign cur_ih = 3'(affine_field - 4'(NNB));
  assign cur_wanted = ih_wanted[cur_ih];
  assign name_broken = ~member[cur_tag] | ~holds;
  assign do_error = affine_any & name_broken;
  assign do_ih = affine_any & ~name_broken & cur_is_ih;
  assign do_eval = affine_any & ~name_broken & (~cur_is_ih | (~temporal & cur_wanted));

  // temporal path: one request held until it is taken, then up to two fields waiting for their answers
  logic temporal_busy;
  logic [2:0] temporal_held;
  logic [3:0] temporal_field;
  logic [2:0] temporal_position;
  logic [TAG_W-1:0] temporal_tag;
  tag_entry_t temporal_entry;
  logic [POS_W-1:0] temporal_x;
  logic [POS_W-1:0] temporal_y;
  logic temporal_holds;
  logic temporal_start;
  logic temporal_error;
  logic do_tev;
  logic tev_answer;
  logic [2:0] answer_position;

  assign temporal_field = temporal_busy ? {1'b0, temporal_held} : temporal_pick;
  assign temporal_position = field_position[temporal_field];
  assign temporal_tag = field_tag[temporal_field];
  assign temporal_entry = sel_hit[temporal_tag] ? sel_entry : tag_store[temporal_tag];
  assign temporal_x = {ctu_x, temporal_entry.x};
  assign temporal_y = {ctu_y, temporal_entry.y};
  assign temporal_holds = contains(temporal_entry.log2_w, temporal_entry.log2_h, point_x[temporal_position],
                                   point_y[temporal_position], temporal_x, temporal_y);
  assign temporal_start = ~temporal_busy & temporal_any & temporal_holds;
  assign temporal_error = ~temporal_busy & temporal_any & ~temporal_holds;
  assign tev_req_valid = temporal_busy | temporal_start;
  assign do_tev = temporal_busy & tev_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temporal_busy <= 1'b0;
    end else if (do_tev) begin
      temporal_busy <= 1'b0;
    end else if (temporal_start) begin
      temporal_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    // only the seven nb fields are temporal, so three bits index them and every
    // value, also at power-up, lies inside the twelve fields
    if (temporal_start) begin
      temporal_held <= temporal_pick[2:0];
    end
  end

  // temporal evaluation request, stable while the field waits for ready
  always_comb begin
    tev_req_sel.cand = temporal_entry.cand;
    tev_req_sel.info.col = raw_col_stamp;
    tev_req_sel.info.cpmv_bank = raw_cpmv_bank;
    tev_req_sel.info.slice = raw_cmd.slice;
    tev_req_sel.info.log2_h = temporal_entry.log2_h;
    tev_req_sel.info.log2_w = temporal_entry.log2_w;
    tev_req_sel.info.y = temporal_y;
    tev_req_sel.info.x = temporal_x;
    tev_req_sel.info.tag = temporal_tag;
  end

  assign tev_req_x = point_x[temporal_position][POS_W-1:0];
  assign tev_req_y = point_y[temporal_position][POS_W-1:0];

  // fields taken by the temporal unit, answered in the order taken
  logic [1:0] wait_valid;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][2:0] wait_field;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] wait_open;
  logic [1:0] wait_clk;
  logic wait_put;
  logic wait_get;

  assign tev_answer = tev_rsp_valid & wait_valid[wait_get];
  assign answer_position = field_position[{1'b0, wait_field[wait_get]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_put <= 1'b0;
      wait_get <= 1'b0;
    end else begin
      if (tev_answer) begin
        wait_valid[wait_get] <= 1'b0;
        wait_get <= ~wait_get;
      end
      if (do_tev) begin
        wait_valid[wait_put] <= 1'b1;
        wait_put <= ~wait_put;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_wait
    amc_clock_gate u_wait_gate (
      .clk     (clk),
      .en      (do_tev & (wait_put == w[0])),
      .test_en (test_en),
      .gclk    (wait_clk[w])
    );

    always_ff @(posedge wait_clk[w]) begin
      wait_field[w] <= temporal_held;
    end

    // still waiting after this cycle
    assign wait_open[w] = wait_valid[w] & ~(tev_answer & (wait_get == w[0]));
  end

  // affine evaluator, both lists of one point per cycle
  // An inherited field evaluates the named model at the CU's top-left corner, at signed offsets from the
  // named CU, and forms the other two corners from that sum.
  logic a_valid;
  logic [2:0] a_position;
  logic a_ih;
  logic [2:0] a_field;
  logic a_six;
  logic [2:0] a_log2_w;
  logic [2:0] a_log2_h;
  logic [1:0] a_pred;
  logic [1:0][3:0] a_ref;
  mv_t [1:0] a_cpmv0;
  mv_t [1:0] a_cpmv1;
  mv_t [1:0] a_cpmv2;
  logic signed [1:0][8:0] a_px;
  logic signed [1:0][8:0] a_py;
  logic signed [8:0] corner_dx;
  logic signed [8:0] corner_dy;

  assign corner_dx = $signed({2'b00, own_x}) - $signed({2'b00, cur_entry.x});
  assign corner_dy = $signed({2'b00, own_y}) - $signed({2'b00, cur_entry.y});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= do_eval;
    end
  end

  logic stage_a_clk;

  // loaded for every field of the path, so that the load does not wait for the containment test
  amc_clock_gate u_stage_a_gate (
    .clk     (clk),
    .en      (affine_any),
    .test_en (test_en),
    .gclk    (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_position <= cur_position;
    a_ih <= cur_is_ih;
    a_field <= cur_ih;
    a_six <= (cur_entry.cand.kind == CAND_AFFINE6);
    a_log2_w <= cur_entry.log2_w;
    a_log2_h <= cur_entry.log2_h;
    for (int l = 0; l < 2; l++) begin
      cand_list_t list;
      list = l[0] ? cur_entry.cand.l1 : cur_entry.cand.l0;
      a_pred[l] <= list.pred;
      a_ref[l] <= list.ref_idx;
      a_cpmv0[l] <= list.cpmv0;
      a_cpmv1[l] <= list.cpmv1;
      a_cpmv2[l] <= list.cpmv2;
      if (cur_is_ih) begin
        a_px[l] <= corner_dx;
        a_py[l] <= corner_dy;
      end else if (list.fallback) begin
        a_px[l] <= {1'b0, named_width >> 1};
        a_py[l] <= {1'b0, named_height >> 1};
      end else begin
        a_px[l] <= {2'b00, rel_x[6:2], 2'b10};
        a_py[l] <= {2'b00, rel_y[6:2], 2'b10};
      end
    end
  end

  // gradients
  logic [2:0] a_shift_w;
  logic [2:0] a_shift_h;
  logic signed [1:0][18:0] a_diff_hx;
  logic signed [1:0][18:0] a_diff_vx;
  logic signed [1:0][18:0] a_diff_hy;
  logic signed [1:0][18:0] a_diff_vy;
  logic signed [1:0][18:0] a_diff_nvx;

  assign a_shift_w = 3'd7 - a_log2_w;
  assign a_shift_h = 3'd7 - a_log2_h;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      a_diff_hx[l] = $signed({a_cpmv1[l].x[MV_W-1], a_cpmv1[l].x}) - $signed({a_cpmv0[l].x[MV_W-1], a_cpmv0[l].x});
      a_diff_vx[l] = $signed({a_cpmv1[l].y[MV_W-1], a_cpmv1[l].y}) - $signed({a_cpmv0[l].y[MV_W-1], a_cpmv0[l].y});
      a_diff_nvx[l] = $signed({a_cpmv0[l].y[MV_W-1], a_cpmv0[l].y}) - $signed({a_cpmv1[l].y[MV_W-1], a_cpmv1[l].y});
      a_diff_hy[l] = $signed({a_cpmv2[l].x[MV_W-1], a_cpmv2[l].x}) - $signed({a_cpmv0[l].x[MV_W-1], a_cpmv0[l].x});
      a_diff_vy[l] = $signed({a_cpmv2[l].y[MV_W-1], a_cpmv2[l].y}) - $signed({a_cpmv0[l].y[MV_W-1], a_cpmv0[l].y});
    end
  end

  logic b_valid;
  logic [2:0] b_position;
  logic b_ih;
  logic [2:0] b_field;
  logic b_six;
  logic [1:0] b_pred;
  logic [1:0][3:0] b_ref;
  mv_t [1:0] b_base;
  logic signed [1:0][23:0] b_dhx;
  logic signed [1:0][23:0] b_dvx;
  logic signed [1:0][23:0] b_dhy;
  logic signed [1:0][23:0] b_dvy;
  logic signed [1:0][8:0] b_px;
  logic signed [1:0][8:0] b_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  logic stage_b_clk;

  amc_clock_gate u_stage_b_gate (
    .clk     (clk),
    .en      (a_valid),
    .test_en (test_en),
    .gclk    (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_position <= a_position;
    b_ih <= a_ih;
    b_field <= a_field;
    b_six <= a_six;
    b_pred <= a_pred;
    b_ref <= a_ref;
    b_base <= a_cpmv0;
    b_px <= a_px;
    b_py <= a_py;
    for (int l = 0; l < 2; l++) begin
      b_dhx[l] <= 24'($signed(a_diff_hx[l])) <<< a_shift_w;
      b_dvx[l] <= 24'($signed(a_diff_vx[l])) <<< a_shift_w;
      if (a_six) begin
        b_dhy[l] <= 24'($signed(a_diff_hy[l])) <<< a_shift_h;
        b_dvy[l] <= 24'($signed(a_diff_vy[l])) <<< a_shift_h;
      end else begin
        b_dhy[l] <= 24'($signed(a_diff_nvx[l])) <<< a_shift_w;
        b_dvy[l] <= 24'($signed(a_diff_hx[l])) <<< a_shift_w;
      end
    end
  end

  // products
  logic c_valid;
  logic [2:0] c_position;
  logic c_ih;
  logic [2:0] c_field;
  logic c_six;
  logic [1:0] c_pred;
  logic [1:0][3:0] c_ref;
  mv_t [1:0] c_base;
  logic signed [1:0][32:0] c_hx;
  logic signed [1:0][32:0] c_hy;
  logic signed [1:0][32:0] c_vx;
  logic signed [1:0][32:0] c_vy;
  logic signed [1:0][30:0] c_width_x;
  logic signed [1:0][30:0] c_width_y;
  logic signed [1:0][30:0] c_height_x;
  logic signed [1:0][30:0] c_height_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  logic stage_c_clk;

  amc_clock_gate u_stage_c_gate (
    .clk     (clk),
    .en      (b_valid),
    .test_en (test_en),
    .gclk    (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    c_position <= b_position;
    c_ih <= b_ih;
    c_field <= b_field;
    c_six <= b_six;
    c_pred <= b_pred;
    c_ref <= b_ref;
    c_base <= b_base;
    // a negative offset takes 256 times the gradient off the product of its low eight bits, which keeps
    // the multipliers those of the unsigned points
    for (int l = 0; l < 2; l++) begin
      c_hx[l] <= $signed(b_dhx[l]) * $signed({1'b0, b_px[l][7:0]}) - (b_px[l][8] ? 33'($signed(b_dhx[l])) <<< 8 : 33'sd0);
      c_hy[l] <= $signed(b_dhy[l]) * $signed({1'b0, b_py[l][7:0]}) - (b_py[l][8] ? 33'($signed(b_dhy[l])) <<< 8 : 33'sd0);
      c_vx[l] <= $signed(b_dvx[l]) * $signed({1'b0, b_px[l][7:0]}) - (b_px[l][8] ? 33'($signed(b_dvx[l])) <<< 8 : 33'sd0);
      c_vy[l] <= $signed(b_dvy[l]) * $signed({1'b0, b_py[l][7:0]}) - (b_py[l][8] ? 33'($signed(b_dvy[l])) <<< 8 : 33'sd0);
    end
  end

  // corner steps of an inherited field, the gradients times the CU's width and height
  logic corner_c_clk;

  amc_clock_gate u_corner_c_gate (
    .clk     (clk),
    .en      (b_valid & b_ih),
    .test_en (test_en),
    .gclk    (corner_c_clk)
  );

  always_ff @(posedge corner_c_clk) begin
    for (int l = 0; l < 2; l++) begin
      c_width_x[l] <= 31'($signed(b_dhx[l])) <<< own_log2_w;
      c_width_y[l] <= 31'($signed(b_dvx[l])) <<< own_log2_w;
      c_height_x[l] <= 31'($signed(b_dhy[l])) <<< own_log2_h;
      c_height_y[l] <= 31'($signed(b_dvy[l])) <<< own_log2_h;
    end
  end

  // sums
  logic d_valid;
  logic [2:0] d_position;
  logic d_ih;
  logic [2:0] d_field;
  logic d_six;
  logic [1:0] d_pred;
  logic [1:0][3:0] d_ref;
  logic signed [1:0][34:0] d_sum_x;
  logic signed [1:0][34:0] d_sum_y;
  logic signed [1:0][34:0] d_width_x;
  logic signed [1:0][34:0] d_width_y;
  logic signed [1:0][34:0] d_height_x;
  logic signed [1:0][34:0] d_height_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  logic stage_d_clk;

  amc_clock_gate u_stage_d_gate (
    .clk     (clk),
    .en      (c_valid),
    .test_en (test_en),
    .gclk    (stage_d_clk)
  );

  logic signed [1:0][34:0] c_sum_x;
  logic signed [1:0][34:0] c_sum_y;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      c_sum_x[l] = $signed({{10{c_base[l].x[MV_W-1]}}, c_base[l].x, 7'd0}) + $signed({{2{c_hx[l][32]}}, c_hx[l]}) +
                   $signed({{2{c_hy[l][32]}}, c_hy[l]});
      c_sum_y[l] = $signed({{10{c_base[l].y[MV_W-1]}}, c_base[l].y, 7'd0}) + $signed({{2{c_vx[l][32]}}, c_vx[l]}) +
                   $signed({{2{c_vy[l][32]}}, c_vy[l]});
    end
  end

  always_ff @(posedge stage_d_clk) begin
    d_position <= c_position;
    d_ih <= c_ih;
    d_field <= c_field;
    d_six <= c_six;
    d_pred <= c_pred;
    d_ref <= c_ref;
    d_sum_x <= c_sum_x;
    d_sum_y <= c_sum_y;
  end

  logic corner_d_clk;

  amc_clock_gate u_corner_d_gate (
    .clk     (clk),
    .en      (c_valid & c_ih),
    .test_en (test_en),
    .gclk    (corner_d_clk)
  );

  always_ff @(posedge corner_d_clk) begin
    for (int l = 0; l < 2; l++) begin
      d_width_x[l] <= $signed(c_sum_x[l]) + 35'($signed(c_width_x[l]));
      d_width_y[l] <= $signed(c_sum_y[l]) + 35'($signed(c_width_y[l]));
      d_height_x[l] <= $signed(c_sum_x[l]) + 35'($signed(c_height_x[l]));
      d_height_y[l] <= $signed(c_sum_y[l]) + 35'($signed(c_height_y[l]));
    end
  end

  // round, clip and store
  motion_t d_motion;

  always_comb begin
    d_motion = '0;
    if (d_pred[0]) begin
      d_motion.l0.pred = 1'b1;
      d_motion.l0.ref_idx = d_ref[0];
      d_motion.l0.mv.x = round_clip(d_sum_x[0]);
      d_motion.l0.mv.y = round_clip(d_sum_y[0]);
    end
    if (d_pred[1]) begin
      d_motion.l1.pred = 1'b1;
      d_motion.l1.ref_idx = d_ref[1];
      d_motion.l1.mv.x = round_clip(d_sum_x[1]);
      d_motion.l1.mv.y = round_clip(d_sum_y[1]);
    end
  end

  // inherited candidate of a tagged source, handed to its pipe
  always_comb begin
    ih_land_cand = '0;
    ih_land_cand.kind = d_six ? CAND_AFFINE6 : CAND_AFFINE4;
    if (d_pred[0]) begin
      ih_land_cand.l0.pred = 1'b1;
      ih_land_cand.l0.ref_idx = d_ref[0];
      ih_land_cand.l0.cpmv0.x = round_clip(d_sum_x[0]);
      ih_land_cand.l0.cpmv0.y = round_clip(d_sum_y[0]);
      ih_land_cand.l0.cpmv1.x = round_clip(d_width_x[0]);
      ih_land_cand.l0.cpmv1.y = round_clip(d_width_y[0]);
      if (d_six) begin
        ih_land_cand.l0.cpmv2.x = round_clip(d_height_x[0]);
        ih_land_cand.l0.cpmv2.y = round_clip(d_height_y[0]);
      end
    end
    if (d_pred[1]) begin
      ih_land_cand.l1.pred = 1'b1;
      ih_land_cand.l1.ref_idx = d_ref[1];
      ih_land_cand.l1.cpmv0.x = round_clip(d_sum_x[1]);
      ih_land_cand.l1.cpmv0.y = round_clip(d_sum_y[1]);
      ih_land_cand.l1.cpmv1.x = round_clip(d_width_x[1]);
      ih_land_cand.l1.cpmv1.y = round_clip(d_width_y[1]);
      if (d_six) begin
        ih_land_cand.l1.cpmv2.x = round_clip(d_height_x[1]);
        ih_land_cand.l1.cpmv2.y = round_clip(d_height_y[1]);
      end
    end
  end

  assign ih_land_valid = d_valid & d_ih;
  assign ih_land_field = d_field;

  // a broken name clears its motion a cycle later, which keeps the containment test off the wide write enable
  logic clear_valid;
  logic [2:0] clear_position;
  logic temporal_clear_valid;
  logic [2:0] temporal_clear_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      temporal_clear_valid <= 1'b0;
    end else begin
      clear_valid <= do_error & ~cur_is_ih;
      temporal_clear_valid <= temporal_error;
    end
  end

  always_ff @(posedge clk) begin
    clear_position <= cur_position;
    temporal_clear_position <= temporal_position;
  end

  // resolved motion, one gate per position
  logic [NNB-1:0] motion_clk;

  for (genvar p = 0; p < NNB; p++) begin : g_motion
    logic clear_write;
    logic eval_write;
    logic temporal_write;

    assign clear_write = (clear_valid & (clear_position == 3'(p))) |
                         (temporal_clear_valid & (temporal_clear_position == 3'(p)));
    assign eval_write = d_valid & ~d_ih & (d_position == 3'(p));
    assign temporal_write = tev_answer & (answer_position == 3'(p));

    amc_clock_gate u_motion_gate (
      .clk     (clk),
      .en      (clear_write | eval_write | temporal_write),
      .test_en (test_en),
      .gclk    (motion_clk[p])
    );

    always_ff @(posedge motion_clk[p]) begin
      if (temporal_write) begin
        res_motion[p] <= tev_rsp_motion;
      end else if (eval_write) begin
        res_motion[p] <= d_motion;
      end else begin
        res_motion[p] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (affine_any & ~cur_is_ih) begin
      res_avail[cur_position] <= ~name_broken;
    end
    if (temporal_error) begin
      res_avail[temporal_position] <= 1'b0;
    end
    if (temporal_start) begin
      res_avail[temporal_position] <= 1'b1;
    end
  end

  // sequencing
  logic [NFIELD-1:0] done_mask;

  always_comb begin
    done_mask = '0;
    if (affine_any) begin
      done_mask[affine_field] = 1'b1;
    end
    if (temporal_error) begin
      done_mask[temporal_pick] = 1'b1;
    end
    if (do_tev) begin
      done_mask[{1'b0, temporal_held}] = 1'b1;
    end
  end

  // a temporal answer that lands this cycle goes straight into the descriptor
  assign busy = (todo != '0) | (wait_open != '0) | a_valid | b_valid | c_valid | clear_valid | temporal_clear_valid;

  // A1's motion is final in the descriptor once its field and every write to its position are done
  logic a1_busy;

  assign a1_busy = todo[NB_A1] | (wait_open[0] & (wait_field[0] == 3'(NB_A1)))
                 | (wait_open[1] & (wait_field[1] == 3'(NB_A1))) | (a_valid & ~a_ih & (a_position == 3'(NB_A1)))
                 | (b_valid & ~b_ih & (b_position == 3'(NB_A1))) | (c_valid & ~c_ih & (c_position == 3'(NB_A1)))
                 | (clear_valid & (clear_position == 3'(NB_A1)))
                 | (temporal_clear_valid & (temporal_clear_position == 3'(NB_A1)));
  assign a1_ready = raw_valid & (started ? ~a1_busy : ~tagged_mask[NB_A1]);
  assign head_arrive = arrive;
  assign desc_valid = raw_valid & (started ? ~busy : (tagged_mask == '0));
  assign raw_ready = desc_ready & (started ? ~busy : (tagged_mask == '0));
  assign arrive = raw_valid & ~started;
  assign pass = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      todo <= '0;
    end else begin
      if (pass) begin
        started <= 1'b0;
      end else if (arrive) begin
        started <= 1'b1;
        todo <= tagged_mask;
      end
      if (started) begin
        todo <= todo & ~done_mask;
      end
    end
  end

  // tag store, one gate per tag
  logic [NTAGS-1:0] store_clk;

  for (genvar t = 0; t < NTAGS; t++) begin : g_store
    amc_clock_gate u_store_gate (
      .clk     (clk),
      .en      (sel_hit[t]),
      .test_en (test_en),
      .gclk    (store_clk[t])
    );

    always_ff @(posedge store_clk[t]) begin
      tag_store[t].cand <= sel.cand;
      tag_store[t].x <= sel.info.x[6:0];
      tag_store[t].y <= sel.info.y[6:0];
      tag_store[t].log2_w <= sel.info.log2_w;
      tag_store[t].log2_h <= sel.info.log2_h;
    end
  end

  logic [NTAGS-1:0] tag_up;

  always_comb begin
    for (int t = 0; t < NTAGS; t++) begin
      tag_up[t] = pass & (raw_cmd.tag == TAG_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      member <= '0;
    end else begin
      for (int t = 0; t < NTAGS; t++) begin
        pending[t] <= pending_now[t] + {2'd0, tag_up[t]};
        if (tag_up[t]) begin
          member[t] <= 1'b1;
        end else if (arrive & raw_ctu_first) begin
          member[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tag <= 1'b0;
    end else begin
      err_tag <= do_error | temporal_error;
    end
  end

  // descriptor
  always_comb begin
    desc.info.col = raw_col_stamp;
    desc.info.cpmv_bank = raw_cpmv_bank;
    desc.info.slice = raw_cmd.slice;
    desc.info.log2_h = raw_cmd.log2_h;
    desc.info.log2_w = raw_cmd.log2_w;
    desc.info.y = raw_cmd.y;
    desc.info.x = raw_cmd.x;
    desc.info.tag = raw_cmd.tag;
    desc.above = raw_cmd.above;
    for (int p = 0; p < NNB; p++) begin
      case (raw_cmd.nb[p].state)
        NB_FINAL: begin
          desc.nb_avail[p] = 1'b1;
          desc.nb_motion[p] = raw_cmd.nb[p].motion;
        end
        NB_TAGGED: begin
          desc.nb_avail[p] = res_avail[p];
          desc.nb_motion[p] = res_motion[p];
          if (d_valid & ~d_ih & (d_position == 3'(p))) begin
            desc.nb_motion[p] = d_motion;
          end
          if (tev_answer & (answer_position == 3'(p))) begin
            desc.nb_motion[p] = tev_rsp_motion;
          end
        end
        default: begin
          desc.nb_avail[p] = 1'b0;
          desc.nb_motion[p] = '0;
        end
      endcase
    end
    for (int k = 0; k < NIH; k++) begin
      desc.ih[k] = '0;
      desc.ih[k].addr = raw_cmd.ih[k].addr;
      case (raw_cmd.ih[k].kind)
        IH_MEM_CUR: begin
          desc.ih[k].kind = RS_MEM;
          desc.ih[k].bank = raw_cpmv_bank;
        end
        IH_MEM_LEFT: begin
          desc.ih[k].kind = RS_MEM;
          desc.ih[k].bank = ~raw_cpmv_bank;
        end
        IH_ABOVE_ROW: begin
          desc.ih[k].kind = RS_ABOVE_ROW;
        end
        IH_TAGGED: begin
          desc.ih[k].kind = RS_TAGGED;
          desc.ih[k].bank = raw_cpmv_bank;
        end
        default: begin
          desc.ih[k].addr = '0;
        end
      endcase
    end
  end

endmodule
