  // motion at and beyond the 18-bit limits through every clip: the neighbour evaluator, the inherited
  // projection, the constructed corners and Const6, the temporal scaling and the lanes

  task automatic test_clips();
    pic_config cfg;
    int x;
    int y;
    int reached[4];
    pick_e picks[4] = '{PICK_INHERITED, PICK_CONSTRUCTED, PICK_TEMPORAL, PICK_ZERO};
    foreach (reached[k]) begin
      reached[k] = 0;
    end
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.extreme = 1'b1;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // z-order chains named by tag, each CU picking from another builder in turn
    for (int block = 0; block < 4; block++) begin
      for (int n = 0; n < 16; n++) begin
        zorder8(32 * block, 0, n, x, y);
        stim.place_merge(x, y, 3, 3, NAMES_TAGGED, picks[(n + block) % 4], 1'b1);
        if (stim.picked_origin == pick_origin(picks[(n + block) % 4])) begin
          reached[(n + block) % 4] = reached[(n + block) % 4] + 1;
        end
      end
    end
    segment_end("clips, chains named by tag", 30000);

    // larger CUs, whose gradients reach further, named by the next CU in flight
    for (int n = 0; n < 8; n++) begin
      x = 32 * (n % 4);
      y = 32 + 32 * (n / 4);
      stim.place_merge(x, y, 4, 4, NAMES_TAGGED, picks[n % 4], 1'b0);
      stim.place_merge(x + 16, y, 4, 4, NAMES_TAGGED, PICK_AFFINE, 1'b0);
      stim.place_merge(x, y + 16, 4, 4, NAMES_TAGGED, PICK_CONSTRUCTED, 1'b0);
      stim.place_merge(x + 16, y + 16, 4, 4, NAMES_TAGGED, PICK_INHERITED, 1'b0);
    end
    segment_end("clips, 16x16 CUs named by tag", 30000);

    // inherited sources in the other CTU and the row above, and temporal scaling that clips
    stim.ctu_start(1, 0, 1'b0);
    for (int n = 0; n < 16; n++) begin
      zorder8(128, 0, n, x, y);
      stim.place_merge(x, y, 3, 3, NAMES_FINAL, picks[n % 4], 1'b0);
    end
    stim.ctu_start(0, 1, 1'b0);
    for (int n = 0; n < 16; n++) begin
      zorder8(0, 128, n, x, y);
      stim.place_merge(x, y, 3, 3, NAMES_FINAL, picks[(n + 1) % 4], 1'b0);
    end
    segment_end("clips, inherited across CTUs", 30000);

    // top rows without six-parameter candidates, where Const6 is the first constructed entry and each CU
    // names the one before it, whose extreme model the neighbour evaluator then clips
    cfg.slice.six_param_en = 1'b0;
    for (int column = 1; column < 2; column++) begin
      stim.ctu_start(column, 1, 1'b0);
      for (int n = 0; n < 16; n++) begin
        stim.place_merge(128 * column + 8 * n, 128, 3, 3, NAMES_TAGGED, PICK_CONSTRUCTED, 1'b1);
        stim.place_merge(128 * column + 8 * n, 136, 3, 3, NAMES_TAGGED, PICK_CONSTRUCTED, 1'b1);
      end
    end
    segment_end("clips, Const6 along a row, named by tag", 30000);

    // a CU inherits a model from the row above whose rotation reaches past the limits inside the CU, and the
    // next CU names it at A1 and A2, so the neighbour evaluator clips on one side and then on the other
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.slice.tmvp_en = 1'b0;
    cfg.slice.six_param_en = 1'b0;
    cfg.slice.b_slice = 1'b0;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.ctu_start(0, 1, 1'b0);
    for (int n = 0; n < 4; n++) begin
      cmd_merge_t cmd;
      int sign;
      int named_tag;
      sign = (n % 2 == 0) ? 1 : -1;
      cmd = '0;
      cmd.x = POS_W'(32 * n);
      cmd.y = POS_W'(128);
      cmd.log2_w = 3'd3;
      cmd.log2_h = 3'd3;
      cmd.slice = cfg.slice;
      cmd.ih[IH_B1].kind = IH_ABOVE_ROW;
      cmd.above.x = POS_W'(32 * n);
      cmd.above.log2_w = 3'd3;
      cmd.above.l0.pred = 1'b1;
      cmd.above.l0.mv_bl = (sign > 0) ? mv_of(131071, 131071) : mv_of(-131072, -131072);
      cmd.above.l0.mv_br = (sign > 0) ? mv_of(131071, -131072) : mv_of(-131072, 131071);
      void'(stim.place_merge_command(cmd, PICK_INHERITED));
      if (stim.picked_origin != ORIGIN_INHERITED) begin
        fail("clips: the CU with the rotated model above did not select its inherited candidate");
      end
      named_tag = stim.cus[stim.last_cu].tag;
      cmd = '0;
      cmd.x = POS_W'(32 * n + 8);
      cmd.y = POS_W'(128);
      cmd.log2_w = 3'd3;
      cmd.log2_h = 3'd3;
      cmd.slice = cfg.slice;
      cmd.nb[NB_A1].state = NB_TAGGED;
      cmd.nb[NB_A1].tag = TAG_W'(named_tag);
      cmd.nb[NB_A2].state = NB_TAGGED;
      cmd.nb[NB_A2].tag = TAG_W'(named_tag);
      cmd.ih[IH_A1].kind = IH_TAGGED;
      void'(stim.place_merge_command(cmd, (n < 2) ? PICK_CONSTRUCTED : PICK_INHERITED));
    end
    segment_end("clips, a rotated model named by tag", 20000);

    // models from the row above in consecutive commands, so that each of the two command queue entries holds
    // one; the model's fourth beat differs from one CU to the next
    for (int n = 0; n < 4; n++) begin
      cmd_merge_t cmd;
      cmd = '0;
      cmd.x = POS_W'(16 + 32 * n);
      cmd.y = POS_W'(128);
      cmd.log2_w = 3'd3;
      cmd.log2_h = 3'd3;
      cmd.slice = cfg.slice;
      cmd.ih[IH_B1].kind = IH_ABOVE_ROW;
      cmd.above.x = POS_W'(16 + 32 * n);
      cmd.above.log2_w = 3'd3;
      cmd.above.l0.pred = 1'b1;
      cmd.above.l0.mv_bl = mv_of(40 * n - 70, 25 - 30 * n);
      cmd.above.l0.mv_br = mv_of(90 - 50 * n, 35 * n - 60);
      void'(stim.place_merge_command(cmd, PICK_INHERITED));
      if (stim.picked_origin != ORIGIN_INHERITED) begin
        fail("clips: a CU with a model from the row above did not select its inherited candidate");
      end
    end
    segment_end("clips, models from the row above in both queue entries", 20000);

    // Const6 from final corners whose rotation passes the limits on each side
    for (int n = 0; n < 4; n++) begin
      cmd_merge_t cmd;
      int sign;
      sign = (n % 2 == 0) ? 1 : -1;
      cmd = '0;
      cmd.x = POS_W'(32 * n + 8);
      cmd.y = POS_W'(192);
      cmd.log2_w = 3'd3;
      cmd.log2_h = 3'd3;
      cmd.slice = cfg.slice;
      cmd.nb[NB_A2].state = NB_FINAL;
      cmd.nb[NB_A2].motion.l0.pred = 1'b1;
      cmd.nb[NB_A2].motion.l0.mv = (sign > 0) ? mv_of(131071, -131072) : mv_of(-131072, 131071);
      cmd.nb[NB_A1].state = NB_FINAL;
      cmd.nb[NB_A1].motion.l0.pred = 1'b1;
      cmd.nb[NB_A1].motion.l0.mv = (sign > 0) ? mv_of(0, 131071) : mv_of(0, -131072);
      void'(stim.place_merge_command(cmd, PICK_CONSTRUCTED));
      if (stim.picked_origin != ORIGIN_CONSTRUCTED) begin
        fail("clips: the CU with rotated corners did not select its constructed candidate");
      end
    end
    segment_end("clips, Const6 past the limits", 20000);

    $display("clips: selections reached: inherited %0d, constructed %0d, temporal %0d, zero %0d", reached[0], reached[1],
             reached[2], reached[3]);
    foreach (reached[k]) begin
      if (reached[k] == 0) begin
        fail($sformatf("clips: no selection from the %s builder in the chains", picks[k].name()));
      end
    end

    clip_limits();
  endtask

  // directed cases, each made to pass one clip of one list, component or lane on one side

  bit clip_reached[string];

  function automatic void reach(string site, longint raw);
    if (raw > 131071) begin
      clip_reached[{site, " high"}] = 1'b1;
    end
    if (raw < -131072) begin
      clip_reached[{site, " low"}] = 1'b1;
    end
  endfunction

  function automatic affine_model_t list_model(cand_t cand, cand_list_t entry, cu_info_t info);
    return cpmv_model(entry.cpmv0, entry.cpmv1, entry.cpmv2, int'(info.log2_w), int'(info.log2_h),
                      cand.kind == CAND_AFFINE6);
  endfunction

  function automatic longint raw_x(affine_model_t model, longint px, longint py);
    return mv_round(model.sh + model.dhx * px + model.dhy * py, 7);
  endfunction

  function automatic longint raw_y(affine_model_t model, longint px, longint py);
    return mv_round(model.sv + model.dvx * px + model.dvy * py, 7);
  endfunction

  function automatic longint raw_scaled(longint mv, logic signed [12:0] factor);
    return mv_round(longint'(factor) * mv, 8);
  endfunction

  function automatic motion_t both_lists(int l0x, int l0y, int l1x, int l1y);
    motion_t motion;
    motion = '0;
    motion.l0.pred = 1'b1;
    motion.l0.mv = mv_of(l0x, l0y);
    motion.l1.pred = 1'b1;
    motion.l1.mv = mv_of(l1x, l1y);
    return motion;
  endfunction

  function automatic cmd_merge_t clip_command(int x, int y, int log2_size, slice_t slice);
    cmd_merge_t cmd;
    cmd = '0;
    cmd.x = POS_W'(x);
    cmd.y = POS_W'(y);
    cmd.log2_w = 3'(log2_size);
    cmd.log2_h = 3'(log2_size);
    cmd.slice = slice;
    return cmd;
  endfunction

  function automatic void final_at(ref cmd_merge_t cmd, input int position, input motion_t motion);
    cmd.nb[position].state = NB_FINAL;
    cmd.nb[position].motion = motion;
  endfunction

  // the entry that the last CU selected, and which builder gave it
  function automatic void expect_pick(origin_e origin, cand_kind_e kind, string what);
    cand_t entry;
    entry = model.last_list[model.last_index];
    if (stim.picked_origin != origin || entry.kind != kind) begin
      fail($sformatf("clips: %s selected a %s entry of kind %s, not %s of kind %s", what, stim.picked_origin.name(),
                     entry.kind.name(), origin.name(), kind.name()));
    end
  endfunction

  // every subblock MV of the last affine selection, by the lane that computes it
  function automatic void reach_lanes();
    cand_t cand;
    cand_list_t entry;
    cu_info_t info;
    affine_model_t model_list;
    longint columns;
    longint total;
    longint px;
    longint py;
    cand = model.last_list[model.last_index];
    info = model.last_info;
    if (cand.kind == CAND_TEMPORAL) begin
      return;
    end
    columns = longint'(1) << (info.log2_w - 2);
    total = columns << (info.log2_h - 2);
    for (int list = 0; list < 2; list++) begin
      entry = list ? cand.l1 : cand.l0;
      if (!entry.pred) begin
        continue;
      end
      model_list = list_model(cand, entry, info);
      for (longint n = 0; n < total; n++) begin
        px = entry.fallback ? (longint'(1) << info.log2_w) / 2 : 2 + 4 * (n % columns);
        py = entry.fallback ? (longint'(1) << info.log2_h) / 2 : 2 + 4 * (n / columns);
        reach($sformatf("lane %0d x", n % LANES), raw_x(model_list, px, py));
        reach($sformatf("lane %0d y", n % LANES), raw_y(model_list, px, py));
      end
    end
  endfunction

  // a named CU's model at the CU corners that the naming CU inherits, or at one neighbour point
  function automatic void reach_named(string site, cand_t cand, cu_info_t info, int x, int y, int log2_size,
                                      bit corners, bit fallback_point);
    cand_list_t entry;
    affine_model_t model_list;
    longint dx;
    longint dy;
    longint px[3];
    longint py[3];
    int points;
    dx = longint'(x) - longint'(info.x);
    dy = longint'(y) - longint'(info.y);
    for (int list = 0; list < 2; list++) begin
      entry = list ? cand.l1 : cand.l0;
      if (!entry.pred) begin
        continue;
      end
      model_list = list_model(cand, entry, info);
      if (corners) begin
        px = '{dx, dx + (longint'(1) << log2_size), dx};
        py = '{dy, dy, dy + (longint'(1) << log2_size)};
        points = (cand.kind == CAND_AFFINE6) ? 3 : 2;
        for (int c = 0; c < points; c++) begin
          reach($sformatf("%s c%0d", site, c), raw_x(model_list, px[c], py[c]));
          reach($sformatf("%s c%0d", site, c), raw_y(model_list, px[c], py[c]));
        end
      end else begin
        px[0] = entry.fallback ? (longint'(1) << info.log2_w) / 2 : 2 + 4 * (dx >>> 2);
        py[0] = entry.fallback ? (longint'(1) << info.log2_h) / 2 : 2 + 4 * (dy >>> 2);
        reach($sformatf("%s l%0d.x", site, list), raw_x(model_list, px[0], py[0]));
        reach($sformatf("%s l%0d.y", site, list), raw_y(model_list, px[0], py[0]));
      end
    end
  endfunction

  task automatic clip_limits();
    pic_config cfg;
    cmd_merge_t cmd;
    scale_entry_t entry;
    col_word_t word;
    cand_t named;
    cu_info_t named_info;
    motion_t corner[4];
    int high;
    int low;
    int xo;
    int x;
    int y;
    int picture;
    string expected[$];
    string missing;

    high = 131071;
    low = -131072;
    cfg = new();
    cfg.width = 512;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.slice.tmvp_en = 1'b0;
    cfg.slice.sbtmvp_en = 1'b0;
    configure(cfg, 0);

    // copies everywhere, and factors that saturate for references 0 and 1
    for (int list = 0; list < 2; list++) begin
      for (int ref_id = 0; ref_id < NREF; ref_id++) begin
        entry = '0;
        entry.mode = (ref_id < 2) ? SCALE_MUL : SCALE_COPY;
        entry.factor = (ref_id == 0) ? 13'sd4095 : ((ref_id == 1) ? -13'sd4096 : 13'sd0);
        reg_write(table_address(0, list, ref_id), {16'b0, 16'(entry)});
      end
    end
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    picture = stim.col_picture;

    // a six-parameter CU whose model passes the limits just outside it, named by three CUs in flight that
    // select the left inherited candidate, Const6 with the neighbour evaluator's B2 as CP1, and the above
    // inherited candidate; CTU 1 repeats it with the signs of every list turned
    for (int side = 0; side < 2; side++) begin
      int sign;
      sign = side ? -1 : 1;
      xo = 128 * side;
      if (side) begin
        stim.ctu_start(1, 0, 1'b0);
      end
      cmd = clip_command(xo + 16, 16, 5, cfg.slice);
      final_at(cmd, NB_B2, both_lists(sign * 130800, -sign * 130800, -sign * 130800, sign * 130800));
      final_at(cmd, NB_B1, both_lists(sign * 131050, -sign * 131050, -sign * 131050, sign * 131050));
      final_at(cmd, NB_A1, both_lists(sign * 131050, -sign * 131050, -sign * 131050, sign * 131050));
      stim.next_fixed_index = 0;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE6, "the named 32x32 CU");
      named = model.last_list[model.last_index];
      named_info = model.last_info;
      if (named.l0.fallback || named.l1.fallback) begin
        fail("clips: the named 32x32 CU falls back, so its subblocks do not pass the limits");
      end
      reach_lanes();

      stim.next_fixed_index = 0;
      stim.place_merge(xo + 48, 24, 3, 3, NAMES_TAGGED, PICK_FIXED, 1'b0);
      expect_pick(ORIGIN_INHERITED, CAND_AFFINE6, "the CU right of the named CU");
      reach_named("inherited left", named, named_info, xo + 48, 24, 3, 1'b1, 1'b0);
      reach_lanes();

      stim.next_fixed_index = 2;
      stim.place_merge(xo + 48, 40, 3, 3, NAMES_TAGGED, PICK_FIXED, 1'b0);
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE4, "the CU that takes CP1 from the named CU");
      reach_named("neighbour evaluator", named, named_info, xo + 47, 39, 0, 1'b0, 1'b0);
      reach_lanes();

      stim.next_fixed_index = 0;
      stim.place_merge(xo + 24, 48, 3, 3, NAMES_TAGGED, PICK_FIXED, 1'b0);
      expect_pick(ORIGIN_INHERITED, CAND_AFFINE6, "the CU below the named CU");
      reach_named("inherited above", named, named_info, xo + 24, 48, 3, 1'b1, 1'b0);
      reach_lanes();

      // Const6 from final corners whose rotation passes the limits in both lists
      cmd = clip_command(xo + 80, 88, 3, cfg.slice);
      corner[0] = side ? both_lists(0, high, 0, low) : both_lists(0, low, 0, high);
      corner[2] = side ? both_lists(low, low, high, high) : both_lists(high, high, low, low);
      final_at(cmd, NB_B2, corner[0]);
      final_at(cmd, NB_A1, corner[2]);
      stim.next_fixed_index = 0;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE4, "the Const6 CU");
      for (int list = 0; list < 2; list++) begin
        list_motion_t c1;
        list_motion_t c3;
        c1 = list ? corner[0].l1 : corner[0].l0;
        c3 = list ? corner[2].l1 : corner[2].l0;
        reach($sformatf("Const6 l%0d.x", list),
              mv_round((longint'(c1.mv.x) <<< 7) + ((longint'(c3.mv.y) - longint'(c1.mv.y)) <<< 7), 7));
        reach($sformatf("Const6 l%0d.y", list),
              mv_round((longint'(c1.mv.y) <<< 7) + ((longint'(c1.mv.x) - longint'(c3.mv.x)) <<< 7), 7));
      end
      reach_lanes();

      // Const5 rotations whose subblocks pass the limits in x, then in y, in both lanes
      cmd = clip_command(xo + 104, 88, 3, cfg.slice);
      corner[0] = side ? both_lists(low, 0, high, 0) : both_lists(high, 0, low, 0);
      corner[1] = side ? both_lists(low, high, high, low) : both_lists(high, low, low, high);
      final_at(cmd, NB_B2, corner[0]);
      final_at(cmd, NB_B1, corner[1]);
      stim.next_fixed_index = 0;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE4, "the Const5 CU that passes in x");
      reach_lanes();
      cmd = clip_command(xo + 104, 112, 3, cfg.slice);
      corner[0] = side ? both_lists(0, low, 0, high) : both_lists(0, high, 0, low);
      corner[1] = side ? both_lists(low, low, high, high) : both_lists(high, high, low, low);
      final_at(cmd, NB_B2, corner[0]);
      final_at(cmd, NB_B1, corner[1]);
      stim.next_fixed_index = 0;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE4, "the Const5 CU that passes in y");
      reach_lanes();
    end

    // Const2 to Const4 with CP4 scaled to the limits, each on both sides; with backward prediction off,
    // list X of CP4 takes collocated word X
    cfg.slice.tmvp_en = 1'b1;
    cfg.slice.no_backward_pred = 1'b1;
    stim.ctu_start(2, 0, 1'b0);
    for (int k = 0; k < 6; k++) begin
      int sign;
      int combination;
      list_motion_t cp[4];
      longint raw;
      sign = (k % 2 == 0) ? 1 : -1;
      combination = 1 + k / 2;
      x = 264 + 32 * (k % 3);
      y = 16 + 32 * (k / 3);
      for (int list = 0; list < 2; list++) begin
        word = '0;
        word.pred = 1'b1;
        word.mv = ((list == 0) == (sign > 0)) ? mv_of(high, low) : mv_of(low, high);
        stim.fix_col_word(picture, (x + 8) / 8, (y + 8) / 8, list[0], word);
        reach("temporal scaling x", raw_scaled(longint'(word.mv.x), 13'sd4095));
        reach("temporal scaling y", raw_scaled(longint'(word.mv.y), 13'sd4095));
      end
      cmd = clip_command(x, y, 3, cfg.slice);
      final_at(cmd, NB_B2, both_lists(sign * 300, -sign * 300, -sign * 300, sign * 300));
      final_at(cmd, NB_B1, both_lists(-sign * 200, sign * 200, sign * 200, -sign * 200));
      final_at(cmd, NB_A1, both_lists(-sign * 200, sign * 200, sign * 200, -sign * 200));
      stim.next_fixed_index = combination;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      expect_pick(ORIGIN_CONSTRUCTED, CAND_AFFINE6, $sformatf("the Const%0d CU", combination + 1));
      for (int list = 0; list < 2; list++) begin
        cp[0] = list ? cmd.nb[NB_B2].motion.l1 : cmd.nb[NB_B2].motion.l0;
        cp[1] = list ? cmd.nb[NB_B1].motion.l1 : cmd.nb[NB_B1].motion.l0;
        cp[2] = list ? cmd.nb[NB_A1].motion.l1 : cmd.nb[NB_A1].motion.l0;
        cp[3].mv = ((list == 0) == (sign > 0)) ? mv_of(high, low) : mv_of(low, high);
        for (int comp = 0; comp < 2; comp++) begin
          longint v[4];
          for (int n = 0; n < 4; n++) begin
            v[n] = comp ? longint'(cp[n].mv.y) : longint'(cp[n].mv.x);
          end
          case (combination)
            1: raw = v[3] + v[0] - v[1];
            2: raw = v[3] + v[0] - v[2];
            default: raw = v[1] + v[2] - v[3];
          endcase
          reach($sformatf("Const%0d l%0d.%s", combination + 1, list, comp ? "y" : "x"), raw);
        end
      end
      reach_lanes();
    end

    // temporal selections: subblocks scaled past the limits in each lane, an intra subblock that takes the
    // saturated centre, and motion shifts that move the collocated point past the CTU on each side
    cfg.slice.sbtmvp_en = 1'b1;
    cfg.slice.no_backward_pred = 1'b0;
    for (int list = 0; list < 2; list++) begin
      word = '0;
      word.pred = 1'b1;
      word.mv = list ? mv_of(low, high) : mv_of(high, low);
      stim.fix_col_word(picture, 50, 2, list[0], word);
      word.mv = list ? mv_of(high, low) : mv_of(low, high);
      stim.fix_col_word(picture, 51, 2, list[0], word);
      stim.fix_col_word(picture, 50, 3, list[0], '0);
      word.mv = list ? mv_of(low, high) : mv_of(high, low);
      word.ref_id = 5'd1;
      stim.fix_col_word(picture, 51, 3, list[0], word);
    end
    for (int list = 0; list < 2; list++) begin
      for (int n = 0; n < 4; n++) begin
        word = stim.col_word(picture, 50 + n % 2, 2 + n / 2, list[0]);
        if (word.pred) begin
          reach($sformatf("lane %0d scaled x", list), raw_scaled(longint'(word.mv.x), word.ref_id ? -13'sd4096 : 13'sd4095));
          reach($sformatf("lane %0d scaled y", list), raw_scaled(longint'(word.mv.y), word.ref_id ? -13'sd4096 : 13'sd4095));
        end
      end
      word = stim.col_word(picture, 51, 3, list[0]);
      reach("temporal scaling x", raw_scaled(longint'(word.mv.x), -13'sd4096));
      reach("temporal scaling y", raw_scaled(longint'(word.mv.y), -13'sd4096));
    end

    // the reach of 131 samples past the CTU, from CTU 2 into the right tile
    cmd = clip_command(352, 80, 4, cfg.slice);
    final_at(cmd, NB_A1, both_lists(high, high, 0, 0));
    void'(stim.place_merge_command(cmd, PICK_TEMPORAL));
    expect_pick(ORIGIN_TEMPORAL, CAND_TEMPORAL, "the CU shifted right and down in CTU 2");
    if (360 + (high >>> 4) > 256 + 131 && 88 + (high >>> 4) > 127) begin
      clip_reached["collocated position high"] = 1'b1;
    end

    stim.ctu_start(3, 0, 1'b0);
    cmd = clip_command(400, 16, 4, cfg.slice);
    stim.next_fixed_index = 0;
    void'(stim.place_merge_command(cmd, PICK_FIXED));
    expect_pick(ORIGIN_TEMPORAL, CAND_TEMPORAL, "the CU with saturating collocated words");
    cmd = clip_command(448, 48, 4, cfg.slice);
    final_at(cmd, NB_A1, both_lists(low, low, 0, 0));
    void'(stim.place_merge_command(cmd, PICK_TEMPORAL));
    expect_pick(ORIGIN_TEMPORAL, CAND_TEMPORAL, "the CU shifted left and up");
    if (456 + (low >>> 4) < 384 && 56 + (low >>> 4) < 0) begin
      clip_reached["collocated position low"] = 1'b1;
    end
    segment_end("clips, every clip on each side", 40000);

    // every clip, list or lane and component, on each side
    expected = '{"neighbour evaluator l0.x", "neighbour evaluator l0.y", "neighbour evaluator l1.x",
                 "neighbour evaluator l1.y", "inherited left c0", "inherited left c1", "inherited left c2",
                 "inherited above c0", "inherited above c1", "inherited above c2", "lane 0 x", "lane 0 y",
                 "lane 1 x", "lane 1 y", "lane 0 scaled x", "lane 0 scaled y", "lane 1 scaled x",
                 "lane 1 scaled y", "temporal scaling x", "temporal scaling y"};
    for (int list = 0; list < 2; list++) begin
      for (int comp = 0; comp < 2; comp++) begin
        for (int combination = 2; combination <= 4; combination++) begin
          expected.push_back($sformatf("Const%0d l%0d.%s", combination, list, comp ? "y" : "x"));
        end
        expected.push_back($sformatf("Const6 l%0d.%s", list, comp ? "y" : "x"));
      end
    end
    expected.push_back("collocated position");
    missing = "";
    foreach (expected[n]) begin
      if (!clip_reached.exists({expected[n], " high"})) begin
        missing = {missing, " ", expected[n], " high,"};
      end
      if (!clip_reached.exists({expected[n], " low"})) begin
        missing = {missing, " ", expected[n], " low,"};
      end
    end
    $display("clips: %0d clip sides reached", clip_reached.size());
    if (missing != "") begin
      fail($sformatf("clips: not passed by the directed cases:%s", missing));
    end
  endtask
