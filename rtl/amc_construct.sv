module amc_construct
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic desc_valid,
  output logic desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cp4_valid,
  output logic cp4_ready,
  input  motion_t cp4_motion,

  output logic res_valid,
  input  logic res_ready,
  output cons_result_t res
);

  function automatic logic [MV_W-1:0] clip18(logic signed [MV_W+1:0] value);
    if (value < -20'sd131072) begin
      return 18'h20000;
    end
    if (value > 20'sd131071) begin
      return 18'h1ffff;
    end
    return value[MV_W-1:0];
  endfunction

  function automatic logic [MV_W-1:0] add_sub_clip(logic [MV_W-1:0] a, logic [MV_W-1:0] b, logic [MV_W-1:0] c);
    return clip18($signed({{2{a[MV_W-1]}}, a}) + $signed({{2{b[MV_W-1]}}, b}) - $signed({{2{c[MV_W-1]}}, c}));
  endfunction

  function automatic mv_t mv_add_sub_clip(mv_t a, mv_t b, mv_t c);
    mv_t result;
    result.x = add_sub_clip(a.x, b.x, c.x);
    result.y = add_sub_clip(a.y, b.y, c.y);
    return result;
  endfunction

  function automatic logic [MV_W-1:0] round_clip(logic signed [30:0] value);
    logic signed [30:0] rounded;
    rounded = (value + 31'sd63 + $signed({30'd0, value[30]})) >>> 7;
    if (rounded < -31'sd131072) begin
      return 18'h20000;
    end
    if (rounded > 31'sd131071) begin
      return 18'h1ffff;
    end
    return rounded[MV_W-1:0];
  endfunction

  // corners CP1 to CP3 from the neighbours
  motion_t [2:0] pick_motion;
  logic [2:0] pick_avail;

  always_comb begin
    pick_avail[0] = desc.nb_avail[NB_B2] | desc.nb_avail[NB_B3] | desc.nb_avail[NB_A2];
    if (desc.nb_avail[NB_B2]) begin
      pick_motion[0] = desc.nb_motion[NB_B2];
    end else if (desc.nb_avail[NB_B3]) begin
      pick_motion[0] = desc.nb_motion[NB_B3];
    end else if (desc.nb_avail[NB_A2]) begin
      pick_motion[0] = desc.nb_motion[NB_A2];
    end else begin
      pick_motion[0] = '0;
    end
    pick_avail[1] = desc.nb_avail[NB_B1] | desc.nb_avail[NB_B0];
    if (desc.nb_avail[NB_B1]) begin
      pick_motion[1] = desc.nb_motion[NB_B1];
    end else if (desc.nb_avail[NB_B0]) begin
      pick_motion[1] = desc.nb_motion[NB_B0];
    end else begin
      pick_motion[1] = '0;
    end
    pick_avail[2] = desc.nb_avail[NB_A1] | desc.nb_avail[NB_A0];
    if (desc.nb_avail[NB_A1]) begin
      pick_motion[2] = desc.nb_motion[NB_A1];
    end else if (desc.nb_avail[NB_A0]) begin
      pick_motion[2] = desc.nb_motion[NB_A0];
    end else begin
      pick_motion[2] = '0;
    end
  end

  logic spare_valid;
  motion_t [2:0] spare;
  logic [2:0] spare_avail;
  logic [2:0] spare_log2_w;
  logic [2:0] spare_log2_h;
  logic spare_six_en;
  logic corner_valid;
  logic [1:0] corner_age;
  motion_t [2:0] corner;
  logic [2:0] corner_avail;
  logic [2:0] corner_log2_w;
  logic [2:0] corner_log2_h;
  logic corner_six_en;
  logic corner_load;
  logic r_valid;
  logic r_free;
  logic cp4_take;

  // the next descriptor waits in the spare register while CP4 of the current one is on its way,
  // because CP4 lands about twelve cycles after the descriptor
  // a descriptor goes straight to the corners when they are free
  logic direct_load;

  assign desc_ready = ~spare_valid;
  assign r_free = ~r_valid | res_ready;
  assign cp4_ready = corner_valid & (corner_age == 2'd3) & r_free;
  assign cp4_take = cp4_valid & cp4_ready;
  assign direct_load = desc_valid & desc_ready & ~corner_valid;
  assign corner_load = (spare_valid & (~corner_valid | cp4_take)) | direct_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      corner_valid <= 1'b0;
      corner_age <= 2'd0;
    end else begin
      spare_valid <= (desc_valid & desc_ready & ~direct_load) | (spare_valid & ~corner_load);
      if (corner_load) begin
        corner_valid <= 1'b1;
        corner_age <= 2'd0;
      end else begin
        if (cp4_take) begin
          corner_valid <= 1'b0;
        end
        if (corner_age != 2'd3) begin
          corner_age <= corner_age + 2'd1;
        end
      end
    end
  end

  // spare corners
  logic spare_clk;

  amc_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (desc_valid & desc_ready & ~direct_load),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= pick_motion;
    spare_avail <= pick_avail;
    spare_log2_w <= desc.info.log2_w;
    spare_log2_h <= desc.info.log2_h;
    spare_six_en <= desc.info.slice.six_param_en;
  end

  // no clock gate here, because res_ready from the list reaches corner_load through cp4_take
  // and leaves too little setup at a gate
  always_ff @(posedge clk) begin
    if (direct_load) begin
      corner <= pick_motion;
      corner_avail <= pick_avail;
      corner_log2_w <= desc.info.log2_w;
      corner_log2_h <= desc.info.log2_h;
      corner_six_en <= desc.info.slice.six_param_en;
    end else if (corner_load) begin
      corner <= spare;
      corner_avail <= spare_avail;
      corner_log2_w <= spare_log2_w;
      corner_log2_h <= spare_log2_h;
      corner_six_en <= spare_six_en;
    end
  end

  // motion per list and corner, CP4 last
  list_motion_t [1:0][3:0] corner_list;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      corner_list[0][n] = corner[n].l0;
      corner_list[1][n] = corner[n].l1;
    end
    corner_list[0][3] = cp4_motion.l0;
    corner_list[1][3] = cp4_motion.l1;
  end

  // Const6 second CPMV, three stages that settle while CP4 is awaited
  logic [3:0] const6_shift;
  logic signed [18:0] const6_diff [2][2];
  logic signed [30:0] const6_sum [2][2];
  mv_t [1:0] const6_mv;

  assign const6_shift = 4'd7 + {1'b0, corner_log2_w} - {1'b0, corner_log2_h};

  always_ff @(posedge clk) begin
    for (int list = 0; list < 2; list++) begin
      const6_diff[list][0] <= $signed({corner_list[list][2].mv.y[MV_W-1], corner_list[list][2].mv.y})
                            - $signed({corner_list[list][0].mv.y[MV_W-1], corner_list[list][0].mv.y});
      const6_diff[list][1] <= $signed({corner_list[list][0].mv.x[MV_W-1], corner_list[list][0].mv.x})
                            - $signed({corner_list[list][2].mv.x[MV_W-1], corner_list[list][2].mv.x});
      const6_sum[list][0] <= $signed({{6{corner_list[list][0].mv.x[MV_W-1]}}, corner_list[list][0].mv.x, 7'd0})
                           + (31'(const6_diff[list][0]) <<< const6_shift);
      const6_sum[list][1] <= $signed({{6{corner_list[list][0].mv.y[MV_W-1]}}, corner_list[list][0].mv.y, 7'd0})
                           + (31'(const6_diff[list][1]) <<< const6_shift);
      const6_mv[list].x <= round_clip(const6_sum[list][0]);
      const6_mv[list].y <= round_clip(const6_sum[list][1]);
    end
  end

  // combinations: corners used, numbered CP1 = 0 to CP4 = 3
  logic [3:0] cp4_avail_set;
  logic [1:0][3:0] list_pred;
  logic [1:0][3:0][3:0] list_ref;
  logic [5:0][1:0] use_next;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int n = 0; n < 4; n++) begin
        list_pred[list][n] = corner_list[list][n].pred;
        list_ref[list][n] = corner_list[list][n].ref_idx;
      end
      for (int n = 0; n < 3; n++) begin
        list_pred[list][n] = corner_avail[n] & corner_list[list][n].pred;
      end
    end
    cp4_avail_set = {cp4_motion.l0.pred | cp4_motion.l1.pred, corner_avail};
    for (int list = 0; list < 2; list++) begin
      use_next[0][list] = corner_six_en & (&cp4_avail_set[2:0]) & list_pred[list][0] & list_pred[list][1]
                        & list_pred[list][2] & (list_ref[list][1] == list_ref[list][0])
                        & (list_ref[list][2] == list_ref[list][0]);
      use_next[1][list] = corner_six_en & cp4_avail_set[0] & cp4_avail_set[1] & cp4_avail_set[3]
                        & list_pred[list][0] & list_pred[list][1] & list_pred[list][3]
                        & (list_ref[list][1] == list_ref[list][0]) & (list_ref[list][3] == list_ref[list][0]);
      use_next[2][list] = corner_six_en & cp4_avail_set[0] & cp4_avail_set[2] & cp4_avail_set[3]
                        & list_pred[list][0] & list_pred[list][2] & list_pred[list][3]
                        & (list_ref[list][2] == list_ref[list][0]) & (list_ref[list][3] == list_ref[list][0]);
      use_next[3][list] = corner_six_en & cp4_avail_set[1] & cp4_avail_set[2] & cp4_avail_set[3]
                        & list_pred[list][1] & list_pred[list][2] & list_pred[list][3]
                        & (list_ref[list][2] == list_ref[list][1]) & (list_ref[list][3] == list_ref[list][1]);
      use_next[4][list] = cp4_avail_set[0] & cp4_avail_set[1] & list_pred[list][0] & list_pred[list][1]
                        & (list_ref[list][1] == list_ref[list][0]);
      use_next[5][list] = cp4_avail_set[0] & cp4_avail_set[2] & list_pred[list][0] & list_pred[list][2]
                        & (list_ref[list][2] == list_ref[list][0]);
    end
  end

  // results held for the list
  mv_t [1:0][3:0] r_mv;
  logic [1:0][2:0][3:0] r_ref;
  mv_t [1:0] r_const2_cpmv2;
  mv_t [1:0] r_const3_cpmv1;
  mv_t [1:0] r_const4_cpmv0;
  mv_t [1:0] r_const6_cpmv1;
  logic [5:0][1:0] r_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      if (cp4_take) begin
        r_valid <= 1'b1;
      end else if (res_ready) begin
        r_valid <= 1'b0;
      end
    end
  end

  logic result_clk;

  amc_clock_gate u_result_gate (
    .clk     (clk),
    .en      (cp4_take),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int list = 0; list < 2; list++) begin
      for (int n = 0; n < 4; n++) begin
        r_mv[list][n] <= corner_list[list][n].mv;
      end
      for (int n = 0; n < 3; n++) begin
        r_ref[list][n] <= corner_list[list][n].ref_idx;
      end
      r_const2_cpmv2[list] <= mv_add_sub_clip(corner_list[list][3].mv, corner_list[list][0].mv,
                                              corner_list[list][1].mv);
      r_const3_cpmv1[list] <= mv_add_sub_clip(corner_list[list][3].mv, corner_list[list][0].mv,
                                              corner_list[list][2].mv);
      r_const4_cpmv0[list] <= mv_add_sub_clip(corner_list[list][1].mv, corner_list[list][2].mv,
                                              corner_list[list][3].mv);
      r_const6_cpmv1[list] <= const6_mv[list];
    end
    r_use <= use_next;
  end

  // candidates
  cand_list_t entry;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      res.valid[m] = r_use[m][0] | r_use[m][1];
      res.cand[m].kind = (m < 4) ? CAND_AFFINE6 : CAND_AFFINE4;
      for (int list = 0; list < 2; list++) begin
        entry = '0;
        if (r_use[m][list]) begin
          entry.pred = 1'b1;
          entry.ref_idx = (m == 3) ? r_ref[list][1] : r_ref[list][0];
          case (m)
            0: begin
              entry.cpmv0 = r_mv[list][0];
              entry.cpmv1 = r_mv[list][1];
              entry.cpmv2 = r_mv[list][2];
            end
            1: begin
              entry.cpmv0 = r_mv[list][0];
              entry.cpmv1 = r_mv[list][1];
              entry.cpmv2 = r_const2_cpmv2[list];
            end
            2: begin
              entry.cpmv0 = r_mv[list][0];
              entry.cpmv1 = r_const3_cpmv1[list];
              entry.cpmv2 = r_mv[list][2];
            end
            3: begin
              entry.cpmv0 = r_const4_cpmv0[list];
              entry.cpmv1 = r_mv[list][1];
              entry.cpmv2 = r_mv[list][2];
            end
            4: begin
              entry.cpmv0 = r_mv[list][0];
              entry.cpmv1 = r_mv[list][1];
            end
            default: begin
              entry.cpmv0 = r_mv[list][0];
              entry.cpmv1 = r_const6_cpmv1[list];
            end
          endcase
        end
        if (list == 0) begin
          res.cand[m].l0 = entry;
        end else begin
          res.cand[m].l1 = entry;
        end
      end
    end
  end

  assign res_valid = r_valid;

endmodule
