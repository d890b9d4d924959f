module amc_nbr
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  input  logic sel_valid,
  input  selection_t sel,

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

  tag_entry_t [NTAGS-1:0] tag_store;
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
  logic [NNB-1:0][POS_W:0] point_x;
  logic [NNB-1:0][POS_W:0] point_y;

  assign cu_width = 8'd1 << raw_cmd.log2_w;
  assign cu_height = 8'd1 << raw_cmd.log2_h;
  assign cu_x = {1'b0, raw_cmd.x};
  assign cu_y = {1'b0, raw_cmd.y};

  always_comb begin
    point_x[NB_A0] = cu_x - 14'sd1;
    point_y[NB_A0] = cu_y + {6'd0, cu_height};
    point_x[NB_A1] = cu_x - 14'sd1;
    point_y[NB_A1] = cu_y + {6'd0, cu_height} - 14'sd1;
    point_x[NB_A2] = cu_x - 14'sd1;
    point_y[NB_A2] = cu_y;
    point_x[NB_B0] = cu_x + {6'd0, cu_width};
    point_y[NB_B0] = cu_y - 14'sd1;
    point_x[NB_B1] = cu_x + {6'd0, cu_width} - 14'sd1;
    point_y[NB_B1] = cu_y - 14'sd1;
    point_x[NB_B2] = cu_x - 14'sd1;
    point_y[NB_B2] = cu_y - 14'sd1;
    point_x[NB_B3] = cu_x;
    point_y[NB_B3] = cu_y - 14'sd1;
  end

  // fields named by tag: nb positions first, then inherited positions
  logic [NFIELD-1:0] tagged_mask;

  always_comb begin
    for (int p = 0; p < NNB; p++) begin
      tagged_mask[p] = (raw_cmd.nb[p].state == NB_TAGGED);
    end
    for (int k = 0; k < NIH; k++) begin
      tagged_mask[NNB + k] = (raw_cmd.ih[k].kind == IH_TAGGED);
    end
  end

  // resolution state
  logic started;
  logic [NFIELD-1:0] todo;
  logic sub_list;
  logic busy;
  logic arrive;
  logic pass;

  // resolved values
  motion_t [NNB-1:0] res_motion;
  logic [NNB-1:0] res_avail;
  rs_field_t [NIH-1:0] res_ih;

  // field under resolution
  logic [3:0] cur_field;
  logic [2:0] cur_position;
  logic cur_is_ih;
  logic [TAG_W-1:0] cur_tag;
  tag_entry_t cur_entry;
  cand_list_t cur_list;
  logic [POS_W-1:0] named_x;
  logic [POS_W-1:0] named_y;
  logic signed [POS_W:0] rel_x;
  logic signed [POS_W:0] rel_y;
  logic [7:0] named_width;
  logic [7:0] named_height;
  logic holds;
  logic temporal;

  always_comb begin
    cur_field = 4'd0;
    for (int f = NFIELD - 1; f >= 0; f--) begin
      if (todo[f]) begin
        cur_field = 4'(f);
      end
    end
  end

  always_comb begin
    cur_is_ih = (cur_field >= 4'(NNB));
    cur_position = 3'(cur_field);
    for (int k = 0; k < NIH; k++) begin
      if (cur_field == 4'(NNB + k)) begin
        cur_position = 3'(ih_position(k));
      end
    end
  end

  assign cur_tag = raw_cmd.nb[cur_position].tag;
  assign cur_entry = tag_store[cur_tag];
  assign cur_list = sub_list ? cur_entry.cand.l1 : cur_entry.cand.l0;
  assign named_x = {raw_cmd.x[POS_W-1:7], cur_entry.x};
  assign named_y = {raw_cmd.y[POS_W-1:7], cur_entry.y};
  assign rel_x = point_x[cur_position] - {1'b0, named_x};
  assign rel_y = point_y[cur_position] - {1'b0, named_y};
  assign named_width = 8'd1 << cur_entry.log2_w;
  assign named_height = 8'd1 << cur_entry.log2_h;
  assign holds = ~rel_x[POS_W] & ~rel_y[POS_W] & (rel_x < {6'd0, named_width}) & (rel_y < {6'd0, named_height});
  assign temporal = (cur_entry.cand.kind == CAND_TEMPORAL);

  // decision for the field under resolution
  logic working;
  logic name_broken;
  logic name_waits;
  logic do_error;
  logic do_ih;
  logic do_eval;
  logic do_tev;
  logic field_done;

  assign working = started & (todo != '0);
  assign name_broken = ~member[cur_tag] | ((pending[cur_tag] == 3'd0) & ~holds);
  assign name_waits = member[cur_tag] & (pending[cur_tag] != 3'd0);
  assign do_error = working & name_broken;
  assign do_ih = working & ~name_broken & ~name_waits & cur_is_ih;
  assign do_eval = working & ~name_broken & ~name_waits & ~cur_is_ih & ~temporal;
  assign tev_req_valid = working & ~name_broken & ~name_waits & ~cur_is_ih & temporal;
  assign do_tev = tev_req_valid & tev_req_ready;
  assign field_done = do_error | do_ih | (do_eval & sub_list) | do_tev;

  // temporal evaluation request, stable while the field waits for ready
  always_comb begin
    tev_req_sel.cand = cur_entry.cand;
    tev_req_sel.info.col = raw_col_stamp;
    tev_req_sel.info.cpmv_bank = raw_cpmv_bank;
    tev_req_sel.info.slice = raw_cmd.slice;
    tev_req_sel.info.log2_h = cur_entry.log2_h;
    tev_req_sel.info.log2_w = cur_entry.log2_w;
    tev_req_sel.info.y = named_y;
    tev_req_sel.info.x = named_x;
    tev_req_sel.info.tag = cur_tag;
  end

  assign tev_req_x = point_x[cur_position][POS_W-1:0];
  assign tev_req_y = point_y[cur_position][POS_W-1:0];

  // affine evaluator, one list of one point per cycle
  logic a_valid;
  logic [2:0] a_position;
  logic a_list;
  logic a_pred;
  logic [3:0] a_ref;
  logic a_six;
  logic [2:0] a_log2_w;
  logic [2:0] a_log2_h;
  mv_t a_cpmv0;
  mv_t a_cpmv1;
  mv_t a_cpmv2;
  logic [7:0] a_px;
  logic [7:0] a_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= do_eval;
    end
  end

  always_ff @(posedge clk) begin
    if (do_eval) begin
      a_position <= cur_position;
      a_list <= sub_list;
      a_pred <= cur_list.pred;
      a_ref <= cur_list.ref_idx;
      a_six <= (cur_entry.cand.kind == CAND_AFFINE6);
      a_log2_w <= cur_entry.log2_w;
      a_log2_h <= cur_entry.log2_h;
      a_cpmv0 <= cur_list.cpmv0;
      a_cpmv1 <= cur_list.cpmv1;
      a_cpmv2 <= cur_list.cpmv2;
      if (cur_list.fallback) begin
        a_px <= named_width >> 1;
        a_py <= named_height >> 1;
      end else begin
        a_px <= {1'b0, rel_x[6:2], 2'b10};
        a_py <= {1'b0, rel_y[6:2], 2'b10};
      end
    end
  end

  // gradients
  logic [2:0] a_shift_w;
  logic [2:0] a_shift_h;
  logic signed [18:0] a_diff_hx;
  logic signed [18:0] a_diff_vx;
  logic signed [18:0] a_diff_hy;
  logic signed [18:0] a_diff_vy;
  logic signed [18:0] a_diff_nvx;

  assign a_shift_w = 3'd7 - a_log2_w;
  assign a_shift_h = 3'd7 - a_log2_h;
  assign a_diff_hx = $signed({a_cpmv1.x[MV_W-1], a_cpmv1.x}) - $signed({a_cpmv0.x[MV_W-1], a_cpmv0.x});
  assign a_diff_vx = $signed({a_cpmv1.y[MV_W-1], a_cpmv1.y}) - $signed({a_cpmv0.y[MV_W-1], a_cpmv0.y});
  assign a_diff_nvx = $signed({a_cpmv0.y[MV_W-1], a_cpmv0.y}) - $signed({a_cpmv1.y[MV_W-1], a_cpmv1.y});
  assign a_diff_hy = $signed({a_cpmv2.x[MV_W-1], a_cpmv2.x}) - $signed({a_cpmv0.x[MV_W-1], a_cpmv0.x});
  assign a_diff_vy = $signed({a_cpmv2.y[MV_W-1], a_cpmv2.y}) - $signed({a_cpmv0.y[MV_W-1], a_cpmv0.y});

  logic b_valid;
  logic [2:0] b_position;
  logic b_list;
  logic b_pred;
  logic [3:0] b_ref;
  mv_t b_base;
  logic signed [23:0] b_dhx;
  logic signed [23:0] b_dvx;
  logic signed [23:0] b_dhy;
  logic signed [23:0] b_dvy;
  logic [7:0] b_px;
  logic [7:0] b_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_position <= a_position;
      b_list <= a_list;
      b_pred <= a_pred;
      b_ref <= a_ref;
      b_base <= a_cpmv0;
      b_px <= a_px;
      b_py <= a_py;
      b_dhx <= 24'(a_diff_hx) <<< a_shift_w;
      b_dvx <= 24'(a_diff_vx) <<< a_shift_w;
      if (a_six) begin
        b_dhy <= 24'(a_diff_hy) <<< a_shift_h;
        b_dvy <= 24'(a_diff_vy) <<< a_shift_h;
      end else begin
        b_dhy <= 24'(a_diff_nvx) <<< a_shift_w;
        b_dvy <= 24'(a_diff_hx) <<< a_shift_w;
      end
    end
  end

  // products
  logic c_valid;
  logic [2:0] c_position;
  logic c_list;
  logic c_pred;
  logic [3:0] c_ref;
  mv_t c_base;
  logic signed [32:0] c_hx;
  logic signed [32:0] c_hy;
  logic signed [32:0] c_vx;
  logic signed [32:0] c_vy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_position <= b_position;
      c_list <= b_list;
      c_pred <= b_pred;
      c_ref <= b_ref;
      c_base <= b_base;
      c_hx <= b_dhx * $signed({1'b0, b_px});
      c_hy <= b_dhy * $signed({1'b0, b_py});
      c_vx <= b_dvx * $signed({1'b0, b_px});
      c_vy <= b_dvy * $signed({1'b0, b_py});
    end
  end

  // sums
  logic d_valid;
  logic [2:0] d_position;
  logic d_list;
  logic d_pred;
  logic [3:0] d_ref;
  logic signed [34:0] d_sum_x;
  logic signed [34:0] d_sum_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_position <= c_position;
      d_list <= c_list;
      d_pred <= c_pred;
      d_ref <= c_ref;
      d_sum_x <= $signed({{10{c_base.x[MV_W-1]}}, c_base.x, 7'd0}) + $signed({{2{c_hx[32]}}, c_hx}) + $signed({{2{c_hy[32]}}, c_hy});
      d_sum_y <= $signed({{10{c_base.y[MV_W-1]}}, c_base.y, 7'd0}) + $signed({{2{c_vx[32]}}, c_vx}) + $signed({{2{c_vy[32]}}, c_vy});
    end
  end

  // round, clip and store
  list_motion_t d_motion;

  always_comb begin
    d_motion = '0;
    if (d_pred) begin
      d_motion.pred = 1'b1;
      d_motion.ref_idx = d_ref;
      d_motion.mv.x = round_clip(d_sum_x);
      d_motion.mv.y = round_clip(d_sum_y);
    end
  end

  // the temporal unit answers in the cycle in which it takes the request
  always_ff @(posedge clk) begin
    if (do_error & ~cur_is_ih) begin
      res_motion[cur_position] <= '0;
    end
    if (d_valid) begin
      if (d_list) begin
        res_motion[d_position].l1 <= d_motion;
      end else begin
        res_motion[d_position].l0 <= d_motion;
      end
    end
    if (tev_rsp_valid) begin
      res_motion[cur_position] <= tev_rsp_motion;
    end
  end

  always_ff @(posedge clk) begin
    if (working & ~cur_is_ih) begin
      res_avail[cur_position] <= ~name_broken;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NIH; k++) begin
      if (working & (cur_field == 4'(NNB + k))) begin
        res_ih[k] <= '0;
        if (do_ih & ~temporal) begin
          res_ih[k].kind <= RS_MEM;
          res_ih[k].bank <= raw_cpmv_bank;
          res_ih[k].addr <= {cur_entry.y[6:3], cur_entry.x[6:3]};
        end
      end
    end
  end

  // sequencing
  assign busy = (todo != '0) | a_valid | b_valid | c_valid | d_valid;
  assign desc_valid = raw_valid & (started ? ~busy : (tagged_mask == '0));
  assign raw_ready = desc_ready & (started ? ~busy : (tagged_mask == '0));
  assign arrive = raw_valid & ~started;
  assign pass = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      todo <= '0;
      sub_list <= 1'b0;
    end else begin
      if (pass) begin
        started <= 1'b0;
      end else if (arrive) begin
        started <= 1'b1;
        todo <= tagged_mask;
      end
      if (field_done) begin
        todo[cur_field] <= 1'b0;
        sub_list <= 1'b0;
      end else if (do_eval) begin
        sub_list <= 1'b1;
      end
    end
  end

  // tag bookkeeping
  always_ff @(posedge clk) begin
    if (sel_valid) begin
      tag_store[sel.info.tag].cand <= sel.cand;
      tag_store[sel.info.tag].x <= sel.info.x[6:0];
      tag_store[sel.info.tag].y <= sel.info.y[6:0];
      tag_store[sel.info.tag].log2_w <= sel.info.log2_w;
      tag_store[sel.info.tag].log2_h <= sel.info.log2_h;
    end
  end

  logic [NTAGS-1:0] tag_up;
  logic [NTAGS-1:0] tag_down;

  always_comb begin
    for (int t = 0; t < NTAGS; t++) begin
      tag_up[t] = pass & (raw_cmd.tag == TAG_W'(t));
      tag_down[t] = sel_valid & (sel.info.tag == TAG_W'(t)) & (pending[t] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      member <= '0;
    end else begin
      for (int t = 0; t < NTAGS; t++) begin
        pending[t] <= pending[t] + {2'd0, tag_up[t]} - {2'd0, tag_down[t]};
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
      err_tag <= do_error;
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
          desc.ih[k] = res_ih[k];
        end
        default: begin
          desc.ih[k].addr = '0;
        end
      endcase
    end
  end

endmodule
