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
  endtask
