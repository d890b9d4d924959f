  // naming CUs that the bound trace of make loop-check follows cycle by cycle, by mode (affine, temporal,
  // broken or reused)
  typedef struct {
    int x;
    int y;
    int named_tag;
    int other_tag;
    string mode;
    string what;
  } named_watch_t;

  named_watch_t named_watches[$];
  bit trace_bound = 1'b0;

  function automatic void watch(int x, int y, int named_tag, int other_tag, string mode, string what);
    named_watch_t entry;
    if (!trace_bound) begin
      return;
    end
    entry.x = x;
    entry.y = y;
    entry.named_tag = named_tag;
    entry.other_tag = other_tag;
    entry.mode = mode;
    entry.what = what;
    named_watches.push_back(entry);
  endfunction

  function automatic void watches_done(string what);
    if (named_watches.size() > 0) begin
      fail($sformatf("%s: the trace never saw %s arrive", what, named_watches[0].what));
      named_watches.delete();
    end
  endfunction

  function automatic int ih_at(int position);
    case (position)
      NB_A0: return IH_A0;
      NB_A1: return IH_A1;
      NB_B0: return IH_B0;
      NB_B1: return IH_B1;
      NB_B2: return IH_B2;
      default: return -1;
    endcase
  endfunction

  function automatic void name_at(ref cmd_merge_t cmd, input int position, input int tag);
    cmd.nb[position].state = NB_TAGGED;
    cmd.nb[position].tag = TAG_W'(tag);
    cmd.nb[position].motion = '0;
    if (ih_at(position) >= 0) begin
      cmd.ih[ih_at(position)] = '0;
      cmd.ih[ih_at(position)].kind = IH_TAGGED;
    end
  endfunction

  // CPMVs c0, c1 and c2 of each list as final motion at B2, B1 and A1, so that the first entry is Const1
  // (six) or Const5 (four) with exactly these CPMVs
  function automatic cmd_merge_t corner_command(int x, int y, int log2_w, int log2_h, slice_t slice, int l0[6],
                                                int l1[6], bit six);
    cmd_merge_t cmd;
    int positions[3] = '{NB_B2, NB_B1, NB_A1};
    cmd = '0;
    cmd.x = POS_W'(x);
    cmd.y = POS_W'(y);
    cmd.log2_w = 3'(log2_w);
    cmd.log2_h = 3'(log2_h);
    cmd.slice = slice;
    for (int c = 0; c < (six ? 3 : 2); c++) begin
      final_at(cmd, positions[c], both_lists(l0[2 * c], l0[2 * c + 1], l1[2 * c], l1[2 * c + 1]));
    end
    return cmd;
  endfunction

  // place_merge_command with a tag chosen by the caller, so that a tag can be reused before its turn
  function automatic int place_with_tag(cmd_merge_t cmd, int tag, pick_e pick);
    cu_record cu;
    index_item item;
    int value;
    int chosen;
    int max_cand;
    cmd.opcode = OP_MERGE_CU;
    cmd.tag = TAG_W'(tag);
    stim.push_cmd(1024'(cmd), BEATS_MERGE_CU, stim.serial, 1'b0, 1'b0, -1);
    model.command(1024'(cmd));
    cu = stim.new_cu(int'(cmd.x), int'(cmd.y), 1 << cmd.log2_w, 1 << cmd.log2_h, ROLE_MERGE);
    cu.tag = tag;
    cu.serial = stim.serial;
    stim.cus.push_back(cu);
    stim.tag_owner[tag] = stim.cus.size() - 1;
    stim.last_cu = stim.cus.size() - 1;
    max_cand = int'(cmd.slice.max_cand);
    value = stim.pick_index(pick, max_cand);
    chosen = model.select(value);
    item = new();
    item.value = value;
    item.serial = stim.serial;
    item.delay = 0;
    stim.indices.push_back(item);
    foreach (model.last_wb[n]) begin
      stim.writeback_serials.push_back(stim.serial);
    end
    cu.affine = !model.last_mv[0].temporal;
    cu.six_param = model.last_list[chosen].kind == CAND_AFFINE6;
    stim.decode_output(stim.cus.size() - 1, cu.x, cu.y, cu.w, cu.h);
    stim.serial = stim.serial + 1;
    return chosen;
  endfunction

  string position_name[NNB] = '{"A0", "A1", "A2", "B0", "B1", "B2", "B3"};

  // one picture of four CTUs for the three segments below
  task automatic named_cases();
    pic_config cfg;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    reg_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    stim.begin_picture(cfg);
    inflight_pass_cycles();
    mixed_fallback_names();
    reused_tag_after_ctu_start();
  endtask

  // P is in flight and N names it at one position only, with every other neighbour final. P's index waits
  // 12 cycles after its command, so N reaches the neighbour unit before P's selection.
  task automatic inflight_pass_cycles();
    int positions[7] = '{NB_A0, NB_A1, NB_A2, NB_B0, NB_B1, NB_B2, NB_B3};
    cmd_merge_t cmd;
    int region;
    int px;
    int py;
    int nx;
    int ny;
    int first;
    int wait_serial;
    bit named_any;
    bit temporal;
    string mode;
    string what;
    stim.ctu_start(0, 0, 1'b1);
    region = 0;
    for (int kind = 0; kind < 2; kind++) begin
      foreach (positions[p]) begin
        temporal = kind[0];
        mode = "affine";
        if (temporal) begin
          mode = "temporal";
        end
        what = $sformatf("CU in flight named at %s only, %s selection", position_name[positions[p]], mode);
        px = 32 * (region % 4) + 8;
        py = 32 * (region / 4);
        nx = px + 8;
        ny = py;
        if (positions[p] == NB_B0 || positions[p] == NB_B1 || positions[p] == NB_B3) begin
          nx = px;
          ny = py + 8;
        end else if (positions[p] == NB_B2) begin
          ny = py + 8;
        end
        first = stim.serial;
        stim.next_index_delay = 12;
        stim.place_merge(px, py, (positions[p] == NB_B0) ? 4 : 3, (positions[p] == NB_A0) ? 4 : 3, NAMES_FINAL,
                         temporal ? PICK_TEMPORAL : PICK_AFFINE, 1'b0);
        if (model.last_mv[0].temporal != temporal) begin
          fail($sformatf("%s: the named CU has no such candidate", what));
        end

        cmd = stim.merge_command(nx, ny, 3, 3, 0, NAMES_FINAL, wait_serial, named_any);
        if (wait_serial >= 0) begin
          fail($sformatf("%s: the naming CU reads a record of the left CTU", what));
        end
        name_at(cmd, positions[p], stim.cus[stim.last_cu].tag);
        void'(stim.place_merge_command(cmd, PICK_LISTED));
        watch(nx, ny, stim.cus[stim.last_cu - 1].tag, -1, mode, what);

        `AMC_WAIT(merge_accepted > first + 1, 2000, what)
        if (index_taken > first) begin
          fail($sformatf("%s: the named CU's index was taken before the naming command", what));
        end
        region = region + 1;
      end
    end
    if (model.errors() != 3'b000) begin
      fail($sformatf("CU in flight named at one position: the model flags errors %b", model.errors()));
    end
    segment_end("CU in flight named at one position", 20000);
    watches_done("CU in flight named at one position");
  endtask

  // A bi-predicted CU whose L0 falls back to the centre MV while L1 does not, and the reverse, named by the
  // next CU at A1 (four-parameter) or B1 (six-parameter). The naming CU selects Const1, which takes that
  // corner from the named CU's motion in both lists.
  task automatic mixed_fallback_names();
    slice_t slice;
    cmd_merge_t cmd;
    cand_t entry;
    int steep[6];
    int shallow[6];
    int l0[6];
    int l1[6];
    int px;
    int py;
    int nx;
    int ny;
    int position;
    bit six;
    bit l0_falls;
    string what;
    slice = stim.cfg.slice;
    slice.tmvp_en = 1'b0;
    slice.sbtmvp_en = 1'b0;
    slice.six_param_en = 1'b1;
    slice.max_cand = 3'd5;
    stim.ctu_start(1, 0, 1'b0);
    for (int round = 0; round < 4; round++) begin
      six = round >= 2;
      l0_falls = !round[0];
      what = $sformatf("named CU with L%0d falling back, %0d parameters, named at %s", !l0_falls, six ? 6 : 4,
                       six ? "B1" : "A1");
      px = 128 + 64 * (round % 2) + 16;
      py = 64 * (round / 2) + 16;

      // 16x16 gradients on each side of the bi-predicted limit of 225
      if (six) begin
        steep = '{64, 64, 64 + 832, 64, 64, 64 - 200};
        shallow = '{-40, 90, -40 + 768, 90, -40, 90 - 200};
      end else begin
        steep = '{0, 0, 2048, 0, 0, 0};
        shallow = '{-300, 20, -300 + 191, 20, 0, 0};
      end
      l0 = l0_falls ? steep : shallow;
      l1 = l0_falls ? shallow : steep;
      cmd = corner_command(px, py, 4, 4, slice, l0, l1, six);
      stim.next_fixed_index = 0;
      void'(stim.place_merge_command(cmd, PICK_FIXED));
      entry = model.last_list[0];
      if (entry.kind != (six ? CAND_AFFINE6 : CAND_AFFINE4) || !entry.l0.pred || !entry.l1.pred ||
          entry.l0.fallback != l0_falls || entry.l1.fallback != !l0_falls) begin
        fail($sformatf("%s: model gives kind %s, lists %b%b, fallback %b/%b", what, entry.kind.name(),
                       entry.l0.pred, entry.l1.pred, entry.l0.fallback, entry.l1.fallback));
      end

      // the naming CU, with its two other corners final
      position = six ? NB_B1 : NB_A1;
      nx = six ? px : px + 16;
      ny = six ? py + 16 : py;
      cmd = clip_command(nx, ny, 4, slice);
      final_at(cmd, NB_B2, both_lists(120, -30, -90, 44));
      if (six) begin
        final_at(cmd, NB_A1, both_lists(136, 52, -70, 61));
      end else begin
        final_at(cmd, NB_B1, both_lists(152, -12, -101, 18));
      end
      name_at(cmd, position, stim.cus[stim.last_cu].tag);
      void'(stim.place_merge_command(cmd, PICK_CONSTRUCTED));
      entry = model.last_list[model.last_index];
      if (stim.picked_origin != ORIGIN_CONSTRUCTED || entry.kind != CAND_AFFINE6 || !entry.l0.pred ||
          !entry.l1.pred) begin
        fail($sformatf("%s: the naming CU selected %s of kind %s, not a bi-predicted Const1", what,
                       stim.picked_origin.name(), entry.kind.name()));
      end
    end
    if (model.errors() != 3'b000) begin
      fail($sformatf("named CU with a different fallback flag per list: the model flags errors %b", model.errors()));
    end
    segment_end("named CU with a different fallback flag per list", 20000);
  endtask

  // P takes tag 5 and its index is held. After a CTU start, N1 names tag 5 and must break at once, Q takes
  // tag 5 again, and N2 names Q at A1 and N1 (tag 6) at B1. P and Q lie at the same place in their CTUs with
  // different CPMVs, so a name resolved on P's selection still holds N2's point and gives P's motion.
  task automatic reused_tag_after_ctu_start();
    slice_t slice;
    cmd_merge_t cmd;
    int wait_serial;
    bit named_any;
    int first;
    int last;
    string what;
    what = "tag reused behind a held index after a CTU start";
    slice = stim.cfg.slice;
    slice.tmvp_en = 1'b0;
    slice.sbtmvp_en = 1'b0;
    slice.six_param_en = 1'b1;
    slice.max_cand = 3'd5;
    stim.ctu_start(0, 1, 1'b0);
    midx_hold = 1'b1;
    first = stim.serial;
    stim.next_fixed_index = 0;
    cmd = corner_command(0, 192, 3, 4, slice, '{40, -20, 104, -20, 40, 76}, '{-52, 16, -12, 16, -52, 80}, 1'b1);
    void'(place_with_tag(cmd, 5, PICK_FIXED));

    stim.ctu_start(1, 1, 1'b0);
    cmd = corner_command(136, 192, 3, 3, slice, '{18, 6, 30, 6, 0, 0}, '{-22, -4, -6, -4, 0, 0}, 1'b0);
    name_at(cmd, NB_A1, 5);
    name_at(cmd, NB_A2, 5);
    stim.next_fixed_index = 0;
    void'(place_with_tag(cmd, 6, PICK_FIXED));
    if (model.last_list[0].kind != CAND_AFFINE4) begin
      fail($sformatf("%s: N1's first entry is %s, not Const5", what, model.last_list[0].kind.name()));
    end
    watch(136, 192, 5, -1, "broken", "N1, whose name is broken by the CTU start");

    cmd = corner_command(128, 192, 3, 4, slice, '{-30, 44, 10, 60, -46, 120}, '{70, -8, 94, -40, 62, 40}, 1'b1);
    stim.next_fixed_index = 0;
    void'(place_with_tag(cmd, 5, PICK_FIXED));

    cmd = stim.merge_command(136, 200, 3, 3, 0, NAMES_FINAL, wait_serial, named_any);
    cmd.slice = slice;
    name_at(cmd, NB_A1, 5);
    name_at(cmd, NB_B1, 6);
    last = place_with_tag(cmd, 7, PICK_CONSTRUCTED);
    if (stim.picked_origin != ORIGIN_CONSTRUCTED || model.last_list[last].kind != CAND_AFFINE6) begin
      fail($sformatf("%s: N2 selected %s of kind %s, not Const1", what, stim.picked_origin.name(),
                     model.last_list[last].kind.name()));
    end
    watch(136, 200, 5, 6, "reused", "N2, naming the reused tag and N1");

    // ERROR.tag is set by N1 while P still waits for its index
    `AMC_WAIT(merge_accepted > first + 3, 2000, what)
    wait_cycles(24);
    if (index_taken != first) begin
      fail($sformatf("%s: P's index was taken while it was held", what));
    end
    if (model.errors() != 3'b100) begin
      fail($sformatf("%s: the model flags errors %b, not the tag error alone", what, model.errors()));
    end
    reg_check(REG_ERROR, 32'h4, $sformatf("%s: ERROR with P's index held", what));
    midx_hold = 1'b0;
    segment_end(what, 20000);
    watches_done(what);
  endtask

  // P, in flight when N arrives, resolves N's A1 first. T is selected 40 cycles after P as a temporal
  // candidate that does not contain N's A0, so the temporal error at A0 comes after A1 holds P's motion and
  // must leave that motion in place. N selects SbCol, whose shift is A1's L0 or L1 MV, or Const1, whose CP3
  // is A1. P is a translation in both lists with reference index 0, or a temporal selection.
  task automatic temporal_error_after_a1();
    pick_e p_picks[2] = '{PICK_CONSTRUCTED, PICK_TEMPORAL};
    pick_e n_picks[3] = '{PICK_TEMPORAL, PICK_TEMPORAL, PICK_CONSTRUCTED};
    pic_config cfg;
    slice_t slice;
    cmd_merge_t cmd;
    cand_t entry;
    int l0[6];
    int l1[6];
    int rx;
    int ry;
    int first;
    int p_tag;
    int t_tag;
    int trial;
    string what;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    foreach (p_picks[p]) begin
      foreach (n_picks[n]) begin
        trial = 3 * p + n;
        what = $sformatf("temporal error at A0 after A1 resolved, P %s, N %s%s", p_picks[p].name(),
                         n_picks[n].name(), (n < 2) ? $sformatf(" with the shift from L%0d", n) : "");
        rx = 32 * (trial % 4);
        ry = 32 * (trial / 4);

        // For the L1 shift, A1's L0 reference index 0 misses col_ref_idx_l0, and a temporal P takes L1 from
        // either collocated word.
        slice = cfg.slice;
        slice.col_ref_idx_l0 = (n == 1) ? 4'd1 : 4'd0;
        slice.col_ref_idx_l1 = 4'd0;
        slice.no_backward_pred = (n == 1);

        // P, left of N
        first = stim.serial;
        l0 = '{-212 - 16 * trial, 70, -212 - 16 * trial, 70, -212 - 16 * trial, 70};
        l1 = '{150, -260 + 16 * trial, 150, -260 + 16 * trial, 150, -260 + 16 * trial};
        cmd = corner_command(rx, ry + 8, 3, 3, slice, l0, l1, 1'b1);
        stim.next_index_delay = 24;
        void'(stim.place_merge_command(cmd, p_picks[p]));
        p_tag = stim.cus[stim.last_cu].tag;
        if (stim.picked_origin != pick_origin(p_picks[p])) begin
          fail($sformatf("%s: P selected %s", what, stim.picked_origin.name()));
        end

        // T, above N, temporal
        cmd = clip_command(rx + 8, ry, 3, slice);
        stim.next_index_delay = 40;
        void'(stim.place_merge_command(cmd, PICK_TEMPORAL));
        t_tag = stim.cus[stim.last_cu].tag;
        if (stim.picked_origin != ORIGIN_TEMPORAL) begin
          fail($sformatf("%s: T selected %s", what, stim.picked_origin.name()));
        end

        // N names P at A1 and T at A0
        cmd = clip_command(rx + 8, ry + 8, 3, slice);
        final_at(cmd, NB_B2, both_lists(-96, 40, 88, -24));
        final_at(cmd, NB_B1, both_lists(-64, 52, 120, -36));
        name_at(cmd, NB_A1, p_tag);
        cmd.nb[NB_A0].state = NB_TAGGED;
        cmd.nb[NB_A0].tag = TAG_W'(t_tag);
        void'(stim.place_merge_command(cmd, n_picks[n]));
        entry = model.last_list[model.last_index];
        if (stim.picked_origin != pick_origin(n_picks[n]) ||
            (n_picks[n] == PICK_CONSTRUCTED && entry.kind != CAND_AFFINE6)) begin
          fail($sformatf("%s: N selected %s of kind %s", what, stim.picked_origin.name(), entry.kind.name()));
        end

        `AMC_WAIT(merge_accepted > first + 2, 2000, what)
        if (index_taken > first) begin
          fail($sformatf("%s: P's index was taken before N's command", what));
        end
        segment_end(what, 5000);
      end
    end
  endtask
