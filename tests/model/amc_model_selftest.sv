// check_value widens every field and count that it compares
/* verilator lint_off WIDTHEXPAND */
module amc_model_selftest;

  import amc_pkg::*;
  import amc_model_pkg::*;

  int checks;
  int failures;

  // checks

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void check_value(longint got, longint expected, string what);
    check(got == expected, $sformatf("%s: got %0d, expected %0d", what, got, expected));
  endfunction

  function automatic void check_mv(mv_t got, longint x, longint y, string what);
    check(to_long(got.x) == x && to_long(got.y) == y,
          $sformatf("%s: got (%0d,%0d), expected (%0d,%0d)", what, to_long(got.x), to_long(got.y), x, y));
  endfunction

  function automatic void check_fallback(mv_t c0, mv_t c1, mv_t c2, bit six, bit bi, bit expected, string what);
    affine_model_t model;
    model = cpmv_model(c0, c1, c2, 4, 4, six);
    check(affine_fallback(model, bi) == expected, $sformatf("%s: fallback %0d expected", what, expected));
  endfunction

  // command builders

  function automatic cmd_merge_t merge_cmd(int tag, int x, int y, int log2_w, int log2_h);
    cmd_merge_t cmd;
    cmd = '0;
    cmd.opcode = OP_MERGE_CU;
    cmd.tag = TAG_W'(tag);
    cmd.x = POS_W'(x);
    cmd.y = POS_W'(y);
    cmd.log2_w = 3'(log2_w);
    cmd.log2_h = 3'(log2_h);
    cmd.slice.max_cand = 3'd5;
    return cmd;
  endfunction

  function automatic nb_field_t final_nb(bit pred0, int ref0, longint x0, longint y0, bit pred1, int ref1, longint x1,
                                         longint y1);
    nb_field_t field;
    field = '0;
    field.state = NB_FINAL;
    field.motion.l0.pred = pred0;
    field.motion.l0.ref_idx = 4'(ref0);
    field.motion.l0.mv = make_mv(x0, y0);
    field.motion.l1.pred = pred1;
    field.motion.l1.ref_idx = 4'(ref1);
    field.motion.l1.mv = make_mv(x1, y1);
    return field;
  endfunction

  function automatic nb_field_t tagged_nb(int tag);
    nb_field_t field;
    field = '0;
    field.state = NB_TAGGED;
    field.tag = TAG_W'(tag);
    return field;
  endfunction

  function automatic rec_list_t rec_list(bit pred, int ref_idx, mv_t c0, mv_t c1, mv_t c2);
    rec_list_t list;
    list.pred = pred;
    list.ref_idx = 4'(ref_idx);
    list.cpmv0 = c0;
    list.cpmv1 = c1;
    list.cpmv2 = c2;
    return list;
  endfunction

  function automatic cmd_record_t record_cmd(int x, int y, int log2_w, int log2_h, bit six, rec_list_t l0,
                                             rec_list_t l1);
    cmd_record_t cmd;
    cmd = '0;
    cmd.opcode = OP_AFFINE_REC;
    cmd.x = POS_W'(x);
    cmd.y = POS_W'(y);
    cmd.log2_w = 3'(log2_w);
    cmd.log2_h = 3'(log2_h);
    cmd.six_param = six;
    cmd.l0 = l0;
    cmd.l1 = l1;
    return cmd;
  endfunction

  function automatic cmd_ctu_t ctu_cmd(bit pic_start);
    cmd_ctu_t cmd;
    cmd = '0;
    cmd.opcode = OP_CTU_START;
    cmd.pic_start = pic_start;
    return cmd;
  endfunction

  function automatic col_word_t col_word(bit pred, int ref_id, longint x, longint y);
    col_word_t word;
    word = '0;
    word.pred = pred;
    word.ref_id = 5'(ref_id);
    word.mv = make_mv(x, y);
    return word;
  endfunction

  function automatic scale_entry_t scale(scale_mode_e mode, int factor);
    scale_entry_t entry;
    entry = '0;
    entry.mode = mode;
    entry.factor = 13'(factor);
    return entry;
  endfunction

  // subblock MVs of one list, gathered from the beats of the last selection
  function automatic void gather(amc_model model, bit list, output mv_t mvs[1024], output int seen);
    seen = 0;
    foreach (mvs[n]) begin
      mvs[n] = '0;
    end
    foreach (model.last_mv[b]) begin
      if (model.last_mv[b].list == list && !model.last_mv[b].temporal) begin
        for (int s = 0; s < int'(model.last_mv[b].count); s++) begin
          mvs[int'(model.last_mv[b].base) + s] = model.last_mv[b].slot[s].mv;
          seen++;
        end
      end
    end
  endfunction

  function automatic void check_beat_headers(amc_model model, int total_l0, int total_l1, int tag, string what);
    int expected_beats;
    int lasts;
    expected_beats = (total_l0 + LANES - 1) / LANES + (total_l1 + LANES - 1) / LANES;
    check_value(model.last_mv.size(), expected_beats, {what, " beat count"});
    lasts = 0;
    foreach (model.last_mv[b]) begin
      if (model.last_mv[b].last) begin
        lasts++;
        check_value(b, model.last_mv.size() - 1, {what, " last on the final beat"});
      end
      check_value(model.last_mv[b].tag, tag, {what, " beat tag"});
      check_value(model.last_mv[b].base % LANES, 0, {what, " beat base"});
    end
    check_value(lasts, 1, {what, " one last beat"});
  endfunction

  // arithmetic

  task automatic test_arithmetic();
    check_value(mv_round(64, 7), 0, "round 64");
    check_value(mv_round(65, 7), 1, "round 65");
    check_value(mv_round(192, 7), 1, "round 192");
    check_value(mv_round(-64, 7), 0, "round -64");
    check_value(mv_round(-65, 7), -1, "round -65");
    check_value(mv_round(-192, 7), -1, "round -192");
    check_value(mv_round(-193, 7), -2, "round -193");
    check_value(mv_round(-320, 7), -2, "round -320");
    check_value(mv_round(-321, 7), -3, "round -321");

    check_value(clip18(131071), 131071, "clip18 131071");
    check_value(clip18(131072), 131071, "clip18 131072");
    check_value(clip18(-131072), -131072, "clip18 -131072");
    check_value(clip18(-131073), -131072, "clip18 -131073");

    check_value(scale_component(100, -300), -117, "scale 100 by -300");
    check_value(scale_component(1000, 2048), 8000, "scale 1000 by 2048");
    check_value(scale_component(-1000, 2048), -8000, "scale -1000 by 2048");
    check_value(scale_component(3, 43), 1, "scale 3 by 43");
    check_value(scale_component(3, 42), 0, "scale 3 by 42");
    check_value(scale_component(-3, 43), -1, "scale -3 by 43");
    check_value(scale_component(1, 128), 0, "scale 1 by 128");
    check_value(scale_component(-1, 128), 0, "scale -1 by 128, half toward zero");
    check_value(scale_component(-3, 128), -1, "scale -3 by 128, half toward zero");
    check_value(scale_component(131071, 4095), 131071, "scale clip high");
    check_value(scale_component(131071, -4096), -131072, "scale clip low");
  endtask

  // fallback thresholds on a 16x16 CU
  task automatic test_fallback();
    mv_t zero;
    zero = '0;
    check_fallback(zero, make_mv(2048, 0), zero, 1'b0, 1'b1, 1'b1, "R3 bi 45x45 and 45x9");
    check_fallback(zero, make_mv(2048, 0), zero, 1'b0, 1'b0, 1'b1, "R3 uni 45x9");
    check_fallback(zero, make_mv(768, 0), make_mv(0, -256), 1'b1, 1'b1, 1'b0, "bi box 25x9 = 225");
    check_fallback(zero, make_mv(768, 0), make_mv(0, -256), 1'b1, 1'b0, 1'b1, "uni 25x9 = 225 > 165");
    check_fallback(zero, make_mv(832, 0), make_mv(0, -256), 1'b1, 1'b1, 1'b1, "bi box 26x9 = 234");
    check_fallback(zero, make_mv(128, 128), zero, 1'b1, 1'b0, 1'b0, "uni 15x11 = 165");
    check_fallback(zero, make_mv(192, 128), zero, 1'b1, 1'b0, 1'b1, "uni 16x11 = 176");
    check_fallback(zero, make_mv(128, 128), make_mv(0, 256), 1'b1, 1'b1, 1'b1, "bi 15x19 = 285, the 165 test not applied");
    check_fallback(zero, make_mv(192, 128), make_mv(0, 256), 1'b1, 1'b1, 1'b1, "bi 16x19 = 304, then 176");
  endtask

  // R3 entry end to end: Const5 from B2 (0,0) and B1 (2048,0), both lists
  task automatic test_r3();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    mv_t mvs[1024];
    int seen;
    record_t record;
    model = new();
    model.set_pic_size(256, 256);
    cmd = merge_cmd(3, 16, 16, 4, 4);
    cmd.slice.b_slice = 1'b1;
    cmd.nb[NB_B2] = final_nb(1, 0, 0, 0, 1, 0, 0, 0);
    cmd.nb[NB_B1] = final_nb(1, 0, 2048, 0, 1, 0, 2048, 0);
    model.merge_cu(cmd);
    check(model.head_list(list, info), "R3 list built");
    check_value(list[0].kind, CAND_AFFINE4, "R3 entry 0 kind");
    check_mv(list[0].l0.cpmv1, 2048, 0, "R3 entry 0 l0 cpmv1");
    check_value(list[0].l0.fallback, 1, "R3 l0 fallback");
    check_value(list[0].l1.fallback, 1, "R3 l1 fallback");
    check_value(list[1].l1.pred, 1, "R3 zero entry predicts l1 in a B slice");
    check_value(list[1].l0.fallback, 0, "R3 zero entry fallback");

    check_value(model.select(0), 0, "R3 index");
    check_beat_headers(model, 16, 16, 3, "R3");
    for (int list_index = 0; list_index < 2; list_index++) begin
      gather(model, list_index[0], mvs, seen);
      check_value(seen, 16, "R3 subblocks per list");
      for (int n = 0; n < 16; n++) begin
        check_mv(mvs[n], 1024, 1024, $sformatf("R3 list %0d subblock %0d", list_index, n));
      end
    end
    check_value(model.last_wb.size(), 2, "R3 writeback beats");
    check_value(model.last_wb[0].last, 0, "R3 writeback l0 not last");
    check_value(model.last_wb[1].last, 1, "R3 writeback l1 last");
    check_value(model.last_wb[1].list, 1, "R3 writeback second list");
    check_mv(model.last_wb[1].cpmv1, 2048, 0, "R3 writeback cpmv1");
    record = model.read_record(1'b0, 1'b1, 34);
    check(record.pred && record.log2_w == 3'd4 && !record.six_param, "R3 record at address 34");
    check_mv(record.cpmv1, 2048, 0, "R3 record cpmv1");
    check_value(model.errors(), 0, "R3 no errors");
  endtask

  // negative values through the subblock rounding, one list
  task automatic test_negative_rounding();
    amc_model model;
    cmd_merge_t cmd;
    mv_t mvs[1024];
    int seen;
    longint xs[4];
    longint ys[4];
    xs = '{-4, -6, -7, -9};
    ys = '{4, 2, 1, -1};
    model = new();
    model.set_pic_size(256, 256);
    cmd = merge_cmd(0, 64, 0, 4, 4);
    cmd.nb[NB_B2] = final_nb(1, 1, -3, 5, 0, 0, 0, 0);
    cmd.nb[NB_B1] = final_nb(1, 1, -10, 5, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.select(0));
    check_value(model.last_list[0].l0.fallback, 0, "negative rounding no fallback");
    check_value(model.last_list[0].l1.pred, 0, "negative rounding one list");
    check_beat_headers(model, 16, 0, 0, "negative rounding");
    check_value(model.last_mv[0].ref_idx, 1, "negative rounding ref_idx in header");
    gather(model, 1'b0, mvs, seen);
    for (int n = 0; n < 16; n++) begin
      check_mv(mvs[n], xs[n % 4], ys[n / 4], $sformatf("negative rounding subblock %0d", n));
    end
    check_value(model.last_wb.size(), 1, "negative rounding writeback beats");
    check_value(model.last_wb[0].last, 1, "negative rounding writeback last");
  endtask

  // inherited candidate whose CPMVs clip at both limits
  task automatic test_inherited_clip();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    mv_t zero;
    zero = '0;
    model = new();
    model.set_pic_size(256, 256);
    model.affine_record(record_cmd(8, 0, 3, 3, 1'b0, rec_list(1, 0, zero, make_mv(131071, 0), zero),
                                   rec_list(1, 2, zero, make_mv(-131072, 0), zero)));
    cmd = merge_cmd(1, 16, 0, 3, 3);
    cmd.slice.b_slice = 1'b1;
    cmd.ih[IH_A1].kind = IH_MEM_CUR;
    cmd.ih[IH_A1].addr = 8'd1;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE4, "inherited kind");
    check_mv(list[0].l0.cpmv0, 131071, 0, "inherited l0 cpmv0 at the limit");
    check_mv(list[0].l0.cpmv1, 131071, 0, "inherited l0 cpmv1 clipped from 262142");
    check_mv(list[0].l1.cpmv0, -131072, 0, "inherited l1 cpmv0 at the limit");
    check_mv(list[0].l1.cpmv1, -131072, 0, "inherited l1 cpmv1 clipped from -262144");
    check_value(list[0].l1.ref_idx, 2, "inherited l1 ref_idx");
    check_mv(list[0].l0.cpmv2, 0, 0, "inherited four-parameter cpmv2");
  endtask

  // Const2 with the temporal corner, clipped at both limits
  task automatic test_const2_clip();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    model = new();
    model.set_pic_size(256, 256);
    model.set_table_entry(1'b0, 1'b0, 0, scale(SCALE_COPY, 0));
    model.set_col_word(0, 6, 6, 1'b0, col_word(1, 0, 131071, -131072));
    cmd = merge_cmd(2, 32, 32, 4, 4);
    cmd.slice.tmvp_en = 1'b1;
    cmd.slice.six_param_en = 1'b1;
    cmd.nb[NB_B2] = final_nb(1, 0, 100000, -100000, 0, 0, 0, 0);
    cmd.nb[NB_B1] = final_nb(1, 0, -100000, 100000, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE6, "Const2 kind");
    check_mv(list[0].l0.cpmv0, 100000, -100000, "Const2 cpmv0");
    check_mv(list[0].l0.cpmv1, -100000, 100000, "Const2 cpmv1");
    check_mv(list[0].l0.cpmv2, 131071, -131072, "Const2 cpmv2 clipped from (331071,-331072)");
    check_value(list[0].l0.fallback, 1, "Const2 fallback");
    check_value(list[1].kind, CAND_AFFINE4, "Const5 after Const2");
    check_mv(list[1].l0.cpmv1, -100000, 100000, "Const5 cpmv1");
    check_value(list[2].l0.pred && list[2].l0.cpmv1 == '0, 1, "zero fill after Const5");
    void'(model.select(0));

    cmd.slice.six_param_en = 1'b0;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE4, "Const5 first without six-parameter combinations");
    check_mv(list[0].l0.cpmv1, -100000, 100000, "Const5 cpmv1 without six-parameter combinations");
    void'(model.select(0));

    cmd.slice.six_param_en = 1'b1;
    cmd.slice.max_cand = 3'd1;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE6, "Const2 with one candidate");
    check(list[1].l0.pred && list[1].l0.cpmv0 == '0 && list[1].l0.cpmv1 == '0, "zero past max_cand");
    void'(model.select(0));

    // the bottom-right corner lies in the next CTU row
    model.set_col_word(0, 6, 16, 1'b0, col_word(1, 0, 131071, -131072));
    cmd = merge_cmd(3, 32, 112, 4, 4);
    cmd.slice.tmvp_en = 1'b1;
    cmd.slice.six_param_en = 1'b1;
    cmd.nb[NB_B2] = final_nb(1, 0, 100000, -100000, 0, 0, 0, 0);
    cmd.nb[NB_B1] = final_nb(1, 0, -100000, 100000, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE4, "no temporal corner across the CTU row");
  endtask

  // Const6 on 16x8 and 8x16 CUs
  task automatic test_const6();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    model = new();
    model.set_pic_size(256, 256);
    cmd = merge_cmd(5, 0, 64, 3, 4);
    cmd.nb[NB_B2] = final_nb(1, 2, 10, -20, 0, 0, 0, 0);
    cmd.nb[NB_A1] = final_nb(1, 2, 31, 51, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE4, "Const6 8x16 kind");
    check_mv(list[0].l0.cpmv1, 45, -30, "Const6 8x16 cpmv1 from halves 45.5 and -30.5");
    void'(model.select(0));

    cmd = merge_cmd(6, 16, 64, 4, 3);
    cmd.nb[NB_B2] = final_nb(1, 2, 10, -20, 0, 0, 0, 0);
    cmd.nb[NB_A1] = final_nb(1, 2, 30, 50, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.select(0));
    check_mv(model.last_list[0].l0.cpmv0, 10, -20, "Const6 16x8 cpmv0");
    check_mv(model.last_list[0].l0.cpmv1, 150, -60, "Const6 16x8 cpmv1");
    check_value(model.last_wb.size(), 1, "Const6 writeback beats");
    check_value(model.last_wb[0].six_param, 0, "Const6 writeback four-parameter");
    check_value(model.last_wb[0].ref_idx, 2, "Const6 writeback ref_idx");
    check_mv(model.last_wb[0].cpmv1, 150, -60, "Const6 writeback cpmv1");
    check_mv(model.last_wb[0].cpmv2, 0, 0, "Const6 writeback cpmv2");
  endtask

  // subblock temporal candidate clipped at the CTU's right edge (+3) and bottom edge
  task automatic test_sbcol_clip();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    int picture;
    longint xs[4];
    longint ys[4];
    model = new();
    model.set_pic_size(512, 256);
    model.ctu_start(ctu_cmd(1'b1));
    picture = model.col_picture;
    model.set_table_entry(1'b1, 1'b0, 0, scale(SCALE_COPY, 0));
    model.set_table_entry(1'b1, 1'b0, 3, scale(SCALE_NONE, 0));
    model.set_table_entry(1'b1, 1'b0, 5, scale(SCALE_MUL, -300));
    model.set_col_word(picture, 30, 15, 1'b0, col_word(1, 3, 300, 150));
    model.set_col_word(picture, 31, 15, 1'b0, col_word(1, 0, 310, 150));
    model.set_col_word(picture, 32, 15, 1'b0, col_word(1, 5, 100, -1000));
    model.set_col_word(picture, 33, 15, 1'b0, col_word(1, 0, 330, 150));
    for (int x8 = 30; x8 <= 33; x8++) begin
      model.set_col_word(picture, x8, 16, 1'b0, col_word(1, 0, x8 * 10, 160));
    end

    cmd = merge_cmd(4, 224, 112, 5, 4);
    cmd.slice.tmvp_en = 1'b1;
    cmd.slice.sbtmvp_en = 1'b1;
    cmd.slice.table_bank = 1'b1;
    cmd.slice.col_ref_idx_l0 = 4'd1;
    cmd.nb[NB_A1] = final_nb(1, 1, 199, 71, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_TEMPORAL, "SbCol first");
    check_mv(list[0].l0.cpmv0, 310, 150, "SbCol centre motion");
    check_mv(list[0].l0.cpmv1, 12, 4, "SbCol motion shift");
    check_value(list[0].l1.pred, 0, "SbCol no l1 in a P slice");
    check_value(list[1].kind, CAND_AFFINE4, "zero fill after SbCol");

    void'(model.select(0));
    check_value(model.last_wb.size(), 0, "SbCol no writeback");
    check_value(model.last_mv.size(), 8, "SbCol beats");
    xs = '{310, 310, -117, -117};
    ys = '{150, 150, 1172, 1172};
    foreach (model.last_mv[n]) begin
      check(model.last_mv[n].temporal && model.last_mv[n].count == 3'd2 && model.last_mv[n].base == 10'(n),
            $sformatf("SbCol beat %0d header", n));
      check_value(model.last_mv[n].last, n == 7, $sformatf("SbCol beat %0d last", n));
      check_value(model.last_mv[n].slot[0].pred, 1, $sformatf("SbCol beat %0d l0 pred", n));
      check_mv(model.last_mv[n].slot[0].mv, xs[n % 4], ys[n % 4], $sformatf("SbCol subblock %0d", n));
      check(model.last_mv[n].slot[1] == '0, $sformatf("SbCol beat %0d l1 empty", n));
    end
  endtask

  // names by tag, lazy builds and deferred record writes
  task automatic test_tags();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    mv_t zero;
    int picture;
    zero = '0;
    model = new();
    model.set_pic_size(1024, 256);
    model.ctu_start(ctu_cmd(1'b1));
    model.ctu_start(ctu_cmd(1'b0));
    picture = model.col_picture;
    model.set_table_entry(1'b0, 1'b0, 0, scale(SCALE_COPY, 0));

    // affine CU named by the CU to its right, sent before the first index
    cmd = merge_cmd(1, 128, 0, 4, 4);
    cmd.nb[NB_B2] = final_nb(1, 0, 0, 0, 0, 0, 0, 0);
    cmd.nb[NB_B1] = final_nb(1, 0, 64, 0, 0, 0, 0, 0);
    model.merge_cu(cmd);
    cmd = merge_cmd(2, 144, 0, 4, 4);
    cmd.nb[NB_A1] = tagged_nb(1);
    cmd.ih[IH_A1].kind = IH_TAGGED;
    cmd.nb[NB_B2] = final_nb(1, 0, 0, 0, 0, 0, 0, 0);
    model.merge_cu(cmd);
    check_value(model.waiting(), 2, "tag two CUs waiting");
    void'(model.select(0));
    check(model.head_list(list, info), "tag naming CU built after the named selection");
    check_value(info.x, 144, "tag head is the naming CU");
    check_value(list[0].kind, CAND_AFFINE4, "tag inherited kind");
    check_mv(list[0].l0.cpmv0, 64, 0, "tag inherited cpmv0");
    check_mv(list[0].l0.cpmv1, 128, 0, "tag inherited cpmv1");
    check_mv(list[1].l0.cpmv0, 0, 0, "tag Const6 cpmv0");
    check_mv(list[1].l0.cpmv1, 56, -56, "tag Const6 cpmv1 from A1 motion (56,56)");
    void'(model.select(1));
    check_value(model.errors(), 0, "tag no errors");

    // names that break the rules
    cmd = merge_cmd(3, 160, 0, 4, 4);
    cmd.nb[NB_B2] = tagged_nb(5);
    model.merge_cu(cmd);
    check_value(model.err_tag, 1, "tag unknown name");
    model.clear_errors(3'b100);
    void'(model.select(0));
    cmd = merge_cmd(4, 176, 0, 4, 4);
    cmd.nb[NB_A1] = tagged_nb(1);
    model.merge_cu(cmd);
    check_value(model.err_tag, 1, "tag named CU does not hold the position");
    void'(model.select(0));
    model.clear_errors(3'b100);

    // temporal selection named by the next CU
    model.ctu_start(ctu_cmd(1'b0));
    model.set_col_word(picture, 32, 0, 1'b0, col_word(1, 0, 1, 1));
    model.set_col_word(picture, 33, 0, 1'b0, col_word(1, 0, 3, 3));
    model.set_col_word(picture, 32, 1, 1'b0, col_word(1, 0, 2, 2));
    model.set_col_word(picture, 33, 1, 1'b0, col_word(1, 0, 170, 11));
    cmd = merge_cmd(6, 256, 0, 4, 4);
    cmd.slice.tmvp_en = 1'b1;
    cmd.slice.sbtmvp_en = 1'b1;
    model.merge_cu(cmd);
    cmd = merge_cmd(7, 272, 0, 4, 4);
    cmd.nb[NB_A1] = tagged_nb(6);
    cmd.ih[IH_A1].kind = IH_TAGGED;
    cmd.nb[NB_B2] = final_nb(1, 0, 0, 0, 0, 0, 0, 0);
    model.merge_cu(cmd);
    void'(model.select(0));
    check_value(model.last_list[0].kind, CAND_TEMPORAL, "temporal named CU kind");
    check_mv(model.last_list[0].l0.cpmv0, 170, 11, "temporal named CU centre");
    check_value(model.last_mv.size(), 4, "temporal named CU beats");
    check_mv(model.last_mv[0].slot[0].mv, 1, 1, "temporal subblock 0");
    check_mv(model.last_mv[1].slot[0].mv, 3, 3, "temporal subblock 1");
    check_mv(model.last_mv[2].slot[0].mv, 2, 2, "temporal subblock 2");
    check_mv(model.last_mv[3].slot[0].mv, 170, 11, "temporal subblock 3");
    void'(model.head_list(list, info));
    check_value(list[0].kind, CAND_AFFINE4, "temporal name gives no inherited entry");
    check_mv(list[0].l0.cpmv1, 11, -170, "temporal name Const6 cpmv1 from A1 motion (170,11)");
    void'(model.select(0));
    check_value(model.errors(), 0, "temporal name no errors");

    // a record command waits behind a CU that reads the same address
    model.ctu_start(ctu_cmd(1'b0));
    model.affine_record(record_cmd(384, 0, 3, 4, 1'b0, rec_list(1, 0, make_mv(8, 8), make_mv(8, 8), zero),
                                   rec_list(0, 0, zero, zero, zero)));
    cmd = merge_cmd(1, 392, 0, 3, 3);
    model.merge_cu(cmd);
    cmd = merge_cmd(2, 392, 8, 3, 3);
    cmd.nb[NB_B1] = tagged_nb(1);
    cmd.ih[IH_A1].kind = IH_MEM_CUR;
    cmd.ih[IH_A1].addr = 8'd0;
    model.merge_cu(cmd);
    model.affine_record(record_cmd(384, 0, 3, 4, 1'b0, rec_list(1, 0, make_mv(100, 100), make_mv(100, 100), zero),
                                   rec_list(0, 0, zero, zero, zero)));
    void'(model.select(0));
    void'(model.head_list(list, info));
    check_mv(list[0].l0.cpmv0, 8, 8, "record write held behind the waiting CU");
    void'(model.select(0));
    cmd = merge_cmd(3, 392, 16, 3, 3);
    cmd.ih[IH_A0].kind = IH_MEM_CUR;
    cmd.ih[IH_A0].addr = 8'd0;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_mv(list[0].l0.cpmv0, 100, 100, "record write done after the waiting CU");
    void'(model.select(0));

    // left CTU geometry
    model.affine_record(record_cmd(384 + 120, 0, 3, 3, 1'b0, rec_list(1, 0, zero, make_mv(64, 0), zero),
                                   rec_list(0, 0, zero, zero, zero)));
    model.ctu_start(ctu_cmd(1'b0));
    cmd = merge_cmd(1, 512, 0, 3, 3);
    cmd.ih[IH_A1].kind = IH_MEM_LEFT;
    cmd.ih[IH_A1].addr = 8'd15;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_mv(list[0].l0.cpmv0, 64, 0, "left CTU record cpmv0");
    check_mv(list[0].l0.cpmv1, 128, 0, "left CTU record cpmv1");
    void'(model.select(0));

    // a name across a CTU start, held by a CU of the left CTU
    cmd = merge_cmd(3, 624, 0, 4, 4);
    model.merge_cu(cmd);
    void'(model.select(0));
    model.ctu_start(ctu_cmd(1'b0));
    check_value(model.err_tag, 0, "tag no error before the CTU start");
    cmd = merge_cmd(2, 640, 0, 3, 3);
    cmd.nb[NB_A1] = tagged_nb(3);
    model.merge_cu(cmd);
    check_value(model.err_tag, 1, "tag from the previous CTU");
    void'(model.select(0));
  endtask

  // B slice temporal: intra pair, one list available, no list available, word choice and L1 shift
  task automatic test_temporal_b();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    model = new();
    model.set_pic_size(256, 256);
    model.set_table_entry(1'b0, 1'b0, 0, scale(SCALE_COPY, 0));
    model.set_table_entry(1'b0, 1'b1, 0, scale(SCALE_MUL, 2048));
    model.set_table_entry(1'b0, 1'b0, 1, scale(SCALE_NONE, 0));
    model.set_table_entry(1'b0, 1'b1, 1, scale(SCALE_COPY, 0));
    model.set_col_word(0, 1, 1, 1'b0, col_word(1, 0, 10, 20));
    model.set_col_word(0, 1, 1, 1'b1, col_word(1, 0, 30, 40));
    model.set_col_word(0, 1, 0, 1'b0, col_word(1, 1, 5, 6));
    model.set_col_word(0, 0, 1, 1'b0, col_word(1, 2, 50, 50));
    model.set_col_word(0, 2, 1, 1'b0, col_word(1, 0, 99, 98));

    cmd = merge_cmd(0, 0, 0, 4, 4);
    cmd.slice.b_slice = 1'b1;
    cmd.slice.tmvp_en = 1'b1;
    cmd.slice.sbtmvp_en = 1'b1;
    cmd.slice.col_from_l0 = 1'b1;
    model.merge_cu(cmd);
    void'(model.select(0));
    check_value(model.last_list[0].kind, CAND_TEMPORAL, "B temporal kind");
    check_mv(model.last_list[0].l0.cpmv0, 10, 20, "B centre l0 from its own list");
    check_mv(model.last_list[0].l1.cpmv0, 240, 320, "B centre l1 scaled by 2048");
    check_value(model.last_mv.size(), 4, "B temporal beats");
    check(model.last_mv[0].slot[0].pred && model.last_mv[0].slot[1].pred, "B intra pair takes both centre lists");
    check_mv(model.last_mv[0].slot[0].mv, 10, 20, "B intra pair l0");
    check_mv(model.last_mv[0].slot[1].mv, 240, 320, "B intra pair l1");
    check(model.last_mv[1].slot[0].pred && model.last_mv[1].slot[1].pred, "B subblock 1 no list, both centre lists");
    check_mv(model.last_mv[1].slot[0].mv, 10, 20, "B subblock 1 no list, centre l0");
    check_mv(model.last_mv[2].slot[0].mv, 10, 20, "B subblock 2 no list, centre l0");
    check_mv(model.last_mv[2].slot[1].mv, 240, 320, "B subblock 2 no list, centre l1");
    check_mv(model.last_mv[3].slot[1].mv, 240, 320, "B subblock 3 l1");

    cmd.slice.no_backward_pred = 1'b1;
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_mv(list[0].l0.cpmv0, 10, 20, "no backward prediction centre l0 from the l0 word");
    check_mv(list[0].l1.cpmv0, 240, 320, "no backward prediction centre l1 from the l1 word");
    void'(model.select(0));
    check(!model.last_mv[1].slot[0].pred && model.last_mv[1].slot[0].mv == '0, "no backward prediction subblock 1 l0 unavailable");
    check(model.last_mv[1].slot[1].pred, "no backward prediction subblock 1 l1 from the l0 word");
    check_mv(model.last_mv[1].slot[1].mv, 5, 6, "no backward prediction subblock 1 l1 mv");
    check_mv(model.last_mv[2].slot[0].mv, 10, 20, "no backward prediction subblock 2 no list, centre l0");

    cmd.slice.no_backward_pred = 1'b0;
    cmd.slice.col_ref_idx_l1 = 4'd1;
    cmd.nb[NB_A1] = final_nb(1, 3, 400, 400, 1, 1, 128, 15);
    model.merge_cu(cmd);
    void'(model.head_list(list, info));
    check_mv(list[0].l0.cpmv1, 8, 0, "shift from A1 l1");
    check_mv(list[0].l0.cpmv0, 99, 98, "shifted centre l0");
    check(!list[0].l1.pred && list[0].l1.cpmv0 == '0, "shifted centre l1 unavailable with backward prediction");
    void'(model.select(0));
  endtask

  // index and command errors
  task automatic test_errors();
    amc_model model;
    cmd_merge_t cmd;
    cand_t list[NCAND];
    cu_info_t info;
    model = new();
    model.set_pic_size(256, 256);
    cmd = merge_cmd(0, 0, 0, 3, 3);
    cmd.slice.max_cand = 3'd2;
    model.merge_cu(cmd);
    check_value(model.select(2), 0, "index at max_cand selects entry 0");
    check_value(model.err_index, 1, "index error");
    check_value(model.err_cmd, 0, "no command error for a good CU");

    cmd = merge_cmd(1, 8, 0, 1, 3);
    cmd.slice.max_cand = 3'd7;
    cmd.nb[NB_A2].state = nb_state_e'(2'd3);
    model.merge_cu(cmd);
    check_value(model.err_cmd, 1, "malformed CU command error");
    void'(model.head_list(list, info));
    check_value(info.log2_w, 3, "malformed width clamped");
    check_value(info.slice.max_cand, 5, "malformed max_cand clamped");
    void'(model.select(4));
    check_value(model.last_index, 4, "clamped max_cand allows index 4");

    model.clear_errors(3'b111);
    model.nop();
    check_value(model.errors(), 3'b001, "nop command error");
  endtask

  initial begin
    checks = 0;
    failures = 0;
    test_arithmetic();
    test_fallback();
    test_r3();
    test_negative_rounding();
    test_inherited_clip();
    test_const2_clip();
    test_const6();
    test_sbcol_clip();
    test_temporal_b();
    test_tags();
    test_errors();
    if (failures != 0) begin
      $fatal(1, "amc_model_selftest: %0d of %0d checks failed", failures, checks);
    end
    $display("amc_model_selftest: PASS, %0d checks", checks);
    $finish;
  end

endmodule
