  // waits for a condition that the port drivers update, at most limit cycles
  `define AMC_WAIT(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition) && waited < (limit)) begin \
        @(clk_done); \
        waited = waited + 1; \
      end \
      if (!(condition)) begin \
        fail($sformatf("%s: not reached in %0d cycles (%0d merge CUs accepted, %0d indices taken, %0d MV and %0d writeback beats expected)", \
                       what, limit, merge_accepted, index_taken, model.expected_mv.size(), model.expected_wb.size())); \
      end \
    end

  // sustained traffic for throughput, latency and power

  task automatic test_workload();
    pic_config cfg;
    cfg = new();
    cfg.width = 512;
    cfg.height = 256;
    cfg.names = NAMES_TAGGED;
    cfg.pick = PICK_LISTED;
    configure(cfg, 8);
    stim.begin_picture(cfg);

    // independent 8x8 CUs
    stim.ctu_start(0, 0, 1'b1);
    block8(0, 0, NAMES_FINAL, PICK_LISTED, 1'b0);
    random_region(64, 0, 6);
    random_region(0, 64, 6);
    random_region(64, 64, 6);

    // z-order chains, each CU naming the ones before it
    stim.ctu_start(1, 0, 1'b0);
    block8(128, 0, NAMES_TAGGED, PICK_LISTED, 1'b1);
    random_region(192, 0, 6);
    random_region(128, 64, 6);
    random_region(192, 64, 6);

    // mixed CTUs with larger CUs and affine records
    stim.random_ctu(2, 0, 1'b0);
    stim.random_ctu(3, 0, 1'b0);
    stim.random_ctu(0, 1, 1'b0);
    stim.random_ctu(1, 1, 1'b0);
    segment_end("workload, B slice", 40000);

    // a P slice with fewer candidates
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.slice.b_slice = 1'b0;
    cfg.slice.max_cand = 3'd4;
    cfg.slice.table_bank = 1'b1;
    configure(cfg, 8);
    stim.random_picture(cfg, 2);
    segment_end("workload, P slice", 20000);

    // independent 8x8 CUs in steady state
    // Both tiles are written before the first command, so no CU of the segment waits for a column. The
    // CTU start names no right tile, which lies past the picture's right edge.
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.ctu_start(1, 0, 1'b0);
    drain("workload, tiles before the steady CUs", 4000);
    wait_cycles(8);
    mv_ready_pct = 100;
    free8_previous = 1'b0;
    free8_steady = 1'b1;
    block8(128, 0, NAMES_FINAL, PICK_LISTED, 1'b0);
    block8(192, 0, NAMES_FINAL, PICK_LISTED, 1'b0);
    block8(128, 64, NAMES_FINAL, PICK_LISTED, 1'b0);
    block8(192, 64, NAMES_FINAL, PICK_LISTED, 1'b0);
    segment_end("workload, steady 8x8 CUs", 20000);
    free8_steady = 1'b0;

    if (free8_count == 0 || steady_count == 0 || chain_count == 0) begin
      fail("workload: no interval measured");
    end
    $display("FIGURE cu8_interval_cycles %0.2f", mean(steady_sum, steady_count));
    $display("FIGURE cu8_interval_picture_start_cycles %0.2f", mean(free8_sum, free8_count));
    $display("FIGURE dep_cu8_interval_cycles %0.2f", mean(chain_sum, chain_count));
    $display("FIGURE dep_cu8_interval_worst_cycles %0d", chain_worst);
    $display("workload: %0d steady and %0d other independent and %0d dependent 8x8 intervals, %0d CUs",
             steady_count, free8_count, chain_count, index_taken);
  endtask

  // slice fields and picks drawn again for every CU
  function automatic void random_slice(pic_config cfg);
    cfg.slice.max_cand = 3'(range(1, 5));
    cfg.slice.tmvp_en = chance(85);
    cfg.slice.sbtmvp_en = chance(85);
    cfg.slice.six_param_en = chance(70);
    cfg.slice.no_backward_pred = chance(40);
    cfg.slice.col_from_l0 = chance(50);
    cfg.slice.table_bank = chance(50);
    cfg.slice.col_ref_idx_l0 = 4'(range(0, 2));
    cfg.slice.col_ref_idx_l1 = 4'(range(0, 2));
    cfg.pick = chance(50) ? PICK_TEMPORAL : PICK_LISTED;
  endfunction

  // one slice per CTU, B and P in turn, with neighbours in another slice unavailable
  function automatic void mixed_slice_ctu(pic_config cfg, int column, bit pic_start);
    shape_t shapes[$];
    int x;
    x = column * 128;
    stim.slice_id = column;
    cfg.slice.b_slice = !column[0];
    stim.ctu_start(column, 0, pic_start);

    // a temporal CU first, so that its second subblock follows a selection of the other slice type
    random_slice(cfg);
    cfg.slice.tmvp_en = 1'b1;
    cfg.slice.sbtmvp_en = 1'b1;
    stim.place_merge(x, 0, 5, 5, cfg.names, PICK_TEMPORAL, 1'b0);
    if (!model.last_mv[0].temporal) begin
      fail($sformatf("slice fields per CU: the first CU of CTU %0d has no temporal candidate to select", column));
    end
    stim.partition(x + 32, 0, 5, shapes);
    stim.partition(x, 32, 5, shapes);
    stim.partition(x + 32, 32, 5, shapes);
    stim.partition(x + 64, 0, 6, shapes);
    stim.partition(x, 64, 6, shapes);
    stim.partition(x + 64, 64, 6, shapes);
    foreach (shapes[s]) begin
      random_slice(cfg);
      stim.place(shapes[s]);
    end
  endfunction

  // random traffic with back-pressure on every output

  task automatic test_stalls();
    pic_config cfg;
    mv_ready_pct = 70;
    wb_ready_pct = 60;
    colreq_ready_pct = 50;
    colrsp_gap_pct = 30;
    beat_gap_pct = 20;

    cfg = new();
    cfg.width = 384;
    cfg.height = 256;
    cfg.gap_max = 3;
    cfg.index_delay_max = 12;
    cfg.split_pct = '{0, 0, 0, 0, 60, 70, 70, 80};
    configure(cfg, 8);
    stim.random_picture(cfg, 3);
    segment_end("stalls, B slice", 40000);

    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.slice.b_slice = 1'b0;
    cfg.slice.max_cand = 3'd3;
    cfg.slice.six_param_en = 1'b0;
    cfg.slice.table_bank = 1'b1;
    cfg.names = NAMES_FINAL;
    cfg.pick = PICK_RANDOM;
    cfg.index_delay_max = 4;
    configure(cfg, 8);
    stim.random_picture(cfg, 2);
    segment_end("stalls, P slice", 20000);

    cfg = new();
    cfg.width = 320;
    cfg.height = 256;
    cfg.slice.no_backward_pred = 1'b1;
    cfg.slice.col_from_l0 = 1'b1;
    cfg.slice.col_ref_idx_l0 = 4'd1;
    cfg.slice.col_ref_idx_l1 = 4'd2;
    cfg.slice.max_cand = 3'd4;
    cfg.gap_max = 2;
    cfg.index_delay_max = 6;
    configure(cfg, 8);
    stim.random_picture(cfg, 3);
    segment_end("stalls, backward prediction", 40000);

    // every CU with its own slice fields and table bank
    cfg = new();
    cfg.width = 512;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.split_pct = '{0, 0, 0, 0, 50, 60, 70, 80};
    configure(cfg, 32);
    no_none = 1'b1;
    program_tables(1, 32, 1'b0);
    no_none = 1'b0;
    stim.begin_picture(cfg);
    for (int column = 0; column < 4; column++) begin
      mixed_slice_ctu(cfg, column, column == 0);
    end
    stim.slice_id = 0;
    segment_end("stalls, slice fields per CU", 40000);
  endtask

  // dependent chains and neighbours named by tag

  task automatic test_depchain();
    pic_config cfg;
    int x;
    int y;
    int first;
    int temporal_count;
    longint sum;
    int count;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // z-order chain of 8x8 CUs sent as early as the port allows
    block8(0, 0, NAMES_TAGGED, PICK_LISTED, 1'b1);
    drain("depchain", 20000);
    $display("depchain: dependent 8x8 interval %0.2f cycles over %0d CUs", mean(chain_sum, chain_count),
             chain_count);

    // a neighbour named after its MVs passed the lanes, with mv_ready low
    for (int trial = 0; trial < 4; trial++) begin
      zorder8(64, 0, 2 * trial, x, y);
      mv_ready_pct = 0;
      first = stim.serial;
      stim.place_merge(x, y, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);
      stim.next_after_index = first;
      stim.next_gap = 10 + 3 * trial;
      stim.place_merge(x + 8, y, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
      `AMC_WAIT(merge_accepted > first + 1, 2000, "named after the lanes: second command")
      wait_cycles(30);
      mv_ready_pct = 100;
      drain("named after the lanes", 5000);
    end

    // the naming command arrives while the named CU passes the lanes
    for (int gap = 0; gap < 12; gap++) begin
      zorder8(64, 0, 8 + 2 * gap, x, y);
      first = stim.serial;
      stim.place_merge(x, y, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);
      stim.next_after_index = first;
      stim.next_gap = gap;
      stim.place_merge(x + 8, y, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    end
    drain("named while passing the lanes", 20000);

    // a neighbour named by tag whose selection is temporal
    temporal_count = 0;
    for (int group = 0; group < 4; group++) begin
      x = 32 * (group & 1);
      y = 64 + 32 * (group >> 1);
      stim.next_index_delay = 40;
      stim.place_merge(x, y, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
      if (model.last_mv[0].temporal) begin
        temporal_count = temporal_count + 1;
      end
      stim.place_merge(x + 16, y, 4, 4, NAMES_TAGGED, PICK_LISTED, 1'b0);
      stim.place_merge(x, y + 16, 4, 4, NAMES_TAGGED, PICK_LISTED, 1'b0);
      stim.place_merge(x + 16, y + 16, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    end
    segment_end("temporal neighbour named by tag", 20000);
    if (temporal_count < 2) begin
      fail($sformatf("temporal neighbour named by tag: only %0d temporal selections were made", temporal_count));
    end

    // chains under back-pressure, with index delays
    mv_ready_pct = 60;
    wb_ready_pct = 60;
    stim.ctu_start(1, 0, 1'b0);
    block8(128, 0, NAMES_TAGGED, PICK_LISTED, 1'b0);
    for (int n = 0; n < 16; n++) begin
      stim.place_merge(192 + 16 * (n & 1) + 32 * ((n >> 2) & 1), 16 * ((n >> 1) & 1) + 32 * ((n >> 3) & 1), 4, 4,
                       NAMES_TAGGED, PICK_LISTED, 1'b0);
    end
    segment_end("chains under back-pressure", 30000);

    // chains of 4, 16 and 64 CUs with mv_ready stalls, in a new picture
    mv_ready_pct = 50;
    wb_ready_pct = 100;
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    chain_of(0, 0, 4);
    chain_of(32, 0, 16);
    chain_of(64, 0, 64);
    mv_ready_pct = 100;

    // the CU in flight named at each position, selecting each kind of candidate
    named_pairs();

    // a temporal selection named at a position it does not contain, after other names resolved
    broken_temporal_name();

    // CP4 of back-to-back CUs whose slices differ in the collocated list choice
    corner_slices();

    // names of a temporal selection evaluated while the CU before is in the builders
    temporal_hold();
    held_job();

    // pass cycles by position, fallback flags per list, a tag reused after a CTU start
    named_cases();

    // a temporal error at A0 after A1 resolved on a CU in flight
    temporal_error_after_a1();
  endtask

  // Along the top row only A2, A1 and A0 are available, so the constructed entries that are listed take CP4.
  // Each CU flips col_from_l0 and arrives while the temporal unit is still busy with the one before.
  task automatic corner_slices();
    pic_config cfg;
    int reached;
    reached = 0;
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.slice.b_slice = 1'b1;
    cfg.slice.tmvp_en = 1'b1;
    cfg.slice.sbtmvp_en = 1'b1;
    cfg.slice.six_param_en = 1'b1;
    cfg.slice.no_backward_pred = 1'b0;
    cfg.slice.max_cand = 3'd5;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 16; n++) begin
        stim.cfg.slice.col_from_l0 = n[0] ^ round[0];
        stim.place_merge(8 * n + 128 * round, 0, 3, 3, NAMES_FINAL, PICK_CONSTRUCTED, 1'b0);
        if (stim.picked_origin == ORIGIN_CONSTRUCTED) begin
          reached = reached + 1;
        end
      end
      if (round == 0) begin
        stim.ctu_start(1, 0, 1'b0);
      end
    end
    segment_end("CP4 with the collocated list choice flipping per CU", 20000);
    $display("depchain: %0d of 32 CUs along the top row selected a constructed candidate", reached);
    if (reached < 8) begin
      fail($sformatf("CP4 with the collocated list choice flipping per CU: only %0d constructed selections", reached));
    end
  endtask

  // A0 and A1 name the temporal CU T, B2 names the affine CU above it, and B0 names T outside it. B0 breaks
  // only once the temporal evaluations of A0 and A1 have landed, and its motion is cleared after theirs.
  task automatic broken_temporal_name();
    cmd_merge_t cmd;
    pic_config cfg;
    int above_tag;
    int temporal_tag;
    int reached;
    reached = 0;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    for (int trial = 0; trial < 8; trial++) begin
      int x;
      int y;
      x = 32 * (trial % 4);
      y = 16 + 48 * (trial / 4);
      stim.place_merge(x, y - 16, 4, 4, NAMES_TAGGED, PICK_AFFINE, 1'b0);
      above_tag = stim.cus[stim.last_cu].tag;
      stim.place_merge(x, y, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
      temporal_tag = stim.cus[stim.last_cu].tag;
      if (stim.picked_origin != ORIGIN_TEMPORAL) begin
        continue;
      end
      reached = reached + 1;
      cmd = '0;
      cmd.x = POS_W'(x + 16);
      cmd.y = POS_W'(y);
      cmd.log2_w = 3'd3;
      cmd.log2_h = 3'd3;
      cmd.slice = stim.cfg.slice;
      cmd.nb[NB_A0].state = NB_TAGGED;
      cmd.nb[NB_A0].tag = TAG_W'(temporal_tag);
      cmd.nb[NB_A1].state = NB_TAGGED;
      cmd.nb[NB_A1].tag = TAG_W'(temporal_tag);
      cmd.nb[NB_B0].state = NB_TAGGED;
      cmd.nb[NB_B0].tag = TAG_W'(temporal_tag);
      cmd.nb[NB_B2].state = NB_TAGGED;
      cmd.nb[NB_B2].tag = TAG_W'(above_tag);
      cmd.ih[IH_B2].kind = IH_TAGGED;
      void'(stim.place_merge_command(cmd, (trial % 2) ? PICK_CONSTRUCTED : PICK_TEMPORAL));
    end
    segment_end("temporal selection named outside it", 20000);
    if (reached < 4) begin
      fail($sformatf("temporal selection named outside it: only %0d temporal selections were made", reached));
    end
  endtask

  // a z-order chain of 8x8 CUs; its interval is printed on its own
  task automatic chain_of(int x0, int y0, int count);
    longint sum_before;
    int count_before;
    int x;
    int y;
    drain("before a chain", 20000);
    chain_last = -1;
    chain_serial = -10;
    sum_before = chain_sum;
    count_before = chain_count;
    for (int n = 0; n < count; n++) begin
      zorder8(x0, y0, n, x, y);
      stim.place_merge(x, y, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b1);
    end
    segment_end($sformatf("chain of %0d CUs", count), 30000);
    $display("depchain: chain of %0d CUs with mv_ready stalls, interval %0.2f cycles over %0d CUs", count,
             mean(chain_sum - sum_before, chain_count - count_before), chain_count - count_before);
  endtask

  // P is the CU in flight, N names it at one position; C, left of P, gives P an affine neighbour
  task automatic named_pair(int rx, int ry, int position, pick_e pick, ref int reached[NNB][4]);
    int px;
    int py;
    int plog2_w;
    int plog2_h;
    int nx;
    int ny;
    px = rx + 8;
    py = ry;
    plog2_w = 3;
    plog2_h = 3;
    nx = px + 8;
    ny = py;
    case (position)
      NB_A0: begin
        plog2_h = 4;
      end
      NB_B0: begin
        plog2_w = 4;
        nx = px;
        ny = py + 8;
      end
      NB_B1: begin
        nx = px;
        ny = py + 8;
      end
      NB_B2: begin
        ny = py + 8;
      end
      default: begin
      end
    endcase
    stim.place_merge(rx, ry, 3, 4, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    stim.place_merge(px, py, plog2_w, plog2_h, NAMES_TAGGED, pick, 1'b0);
    if (stim.picked_origin == pick_origin(pick)) begin
      reached[position][pick_origin(pick)] = reached[position][pick_origin(pick)] + 1;
    end
    stim.place_merge(nx, ny, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
  endtask

  function automatic origin_e pick_origin(pick_e pick);
    case (pick)
      PICK_TEMPORAL: return ORIGIN_TEMPORAL;
      PICK_INHERITED: return ORIGIN_INHERITED;
      PICK_CONSTRUCTED: return ORIGIN_CONSTRUCTED;
      default: return ORIGIN_ZERO;
    endcase
  endfunction

  task automatic named_pairs();
    int positions[5] = '{NB_A0, NB_A1, NB_B0, NB_B1, NB_B2};
    pick_e picks[4] = '{PICK_INHERITED, PICK_CONSTRUCTED, PICK_TEMPORAL, PICK_ZERO};
    string names[NNB] = '{"A0", "A1", "A2", "B0", "B1", "B2", "B3"};
    int reached[NNB][4];
    int region;
    int rx;
    int ry;
    foreach (reached[p, k]) begin
      reached[p][k] = 0;
    end
    region = 0;
    for (int round = 0; round < 2; round++) begin
      foreach (positions[p]) begin
        foreach (picks[k]) begin
          if (region % 16 == 0) begin
            stim.ctu_start(1 - (region / 16) % 2, region / 32 + (region / 16) % 2, 1'b0);
          end
          rx = 128 * (1 - (region / 16) % 2) + 32 * (region % 4);
          ry = 128 * (region / 32 + (region / 16) % 2) + 32 * ((region / 4) % 4);
          named_pair(rx, ry, positions[p], picks[k], reached);
          region = region + 1;
        end
      end
    end
    segment_end("in-flight CU named at each position", 40000);
    foreach (positions[p]) begin
      $display("depchain: %s named in flight, selections reached: inherited %0d, constructed %0d, temporal %0d, zero %0d",
               names[positions[p]], reached[positions[p]][ORIGIN_INHERITED], reached[positions[p]][ORIGIN_CONSTRUCTED],
               reached[positions[p]][ORIGIN_TEMPORAL], reached[positions[p]][ORIGIN_ZERO]);
      foreach (picks[k]) begin
        if (reached[positions[p]][pick_origin(picks[k])] == 0) begin
          fail($sformatf("in-flight CU named at %s: no selection from the %s builder was made", names[positions[p]],
                         pick_origin(picks[k]).name()));
        end
      end
    end
  endtask

  // CTU starts, buffers and tiles

  task automatic test_ctu();
    pic_config cfg;
    int last;
    cfg = new();
    cfg.width = 640;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);

    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(0, 0, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    mv_ready_pct = 60;
    stim.place_other(16, 0, 16, 16);
    stim.place_other(0, 16, 32, 16);
    stim.place_other(32, 0, 32, 32);
    stim.place_other(0, 32, 64, 32);
    for (int n = 0; n < 4; n++) begin
      stim.place_merge(64 + 32 * (n & 1), 32 * (n >> 1), 5, 5, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    end
    stim.place_other(0, 64, 64, 64);
    for (int n = 0; n < 4; n++) begin
      stim.place_merge(64 + 32 * (n & 1), 64 + 32 * (n >> 1), 5, 5, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    end

    // CTU start right after the last CU's index; the next CTU inherits from the right column
    last = stim.serial - 1;
    stim.next_after_index = last;
    stim.next_gap = 0;
    stim.ctu_start(1, 0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      stim.place_merge(128 + 32 * (n & 1), 32 * (n >> 1), 5, 5, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    end
    stim.place_other(192, 0, 64, 64);
    for (int n = 0; n < 4; n++) begin
      stim.place_merge(128 + 32 * (n & 1), 64 + 32 * (n >> 1), 5, 5, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    end

    // a 64x64 temporal CU still expanding at the next CTU start
    stim.place_merge(192, 64, 6, 6, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    last = stim.serial - 1;
    stim.next_after_index = last;
    stim.next_gap = 0;
    stim.ctu_start(2, 0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      stim.place_merge(256 + 32 * (n & 1), 32 * (n >> 1), 5, 5, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    end
    stim.place_other(320, 0, 64, 64);
    stim.place_other(256, 64, 64, 64);

    // the last CU waits for its index while the next CTU starts and its top 128x64 CU
    // needs the new tile for its bottom-right corner
    stim.next_index_delay = 300;
    stim.place_merge(320, 64, 6, 6, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    stim.ctu_start(3, 0, 1'b0);
    stim.place_merge(384, 0, 7, 6, NAMES_TAGGED, PICK_SIX, 1'b0);
    stim.place_merge(384, 64, 7, 6, NAMES_TAGGED, PICK_LISTED, 1'b0);
    stim.random_ctu(4, 0, 1'b0);
    stim.random_ctu(0, 1, 1'b0);
    stim.random_ctu(1, 1, 1'b0);
    segment_end("CTU starts", 30000);
    late_selection();

  endtask

  // A merge CU takes its index only after two more CTU starts, the second of
  // which gives its CPMV bank to a CTU whose affine record lies at the CU's
  // address. A CU of that CTU names the record in the memory after the late
  // selection, and its left inherited candidate must come from the record.
  task automatic late_selection();
    pic_config cfg;
    cmd_merge_t cmd;
    rec_list_t lists[2];
    int late;
    cfg = new();
    cfg.width = 384;
    cfg.height = 128;
    cfg.intra_pct = 0;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // the late CU: no neighbours, one candidate (the zero candidate), index 400 cycles after its command
    cmd = '0;
    cmd.x = POS_W'(0);
    cmd.y = POS_W'(0);
    cmd.log2_w = 3'd4;
    cmd.log2_h = 3'd4;
    cmd.slice = cfg.slice;
    cmd.slice.max_cand = 3'd1;
    cmd.slice.b_slice = 1'b1;
    cmd.slice.six_param_en = 1'b1;
    cmd.slice.tmvp_en = 1'b0;
    cmd.slice.sbtmvp_en = 1'b0;
    late = stim.serial;
    stim.next_fixed_index = 0;
    stim.next_index_delay = 400;
    void'(stim.place_merge_command(cmd, PICK_FIXED));

    // two CTU starts; the second CTU has the late CU's bank and a record at address 0
    stim.ctu_start(1, 0, 1'b0);
    stim.ctu_start(2, 0, 1'b0);
    for (int list = 0; list < 2; list++) begin
      lists[list] = stim.random_cpmvs(256, 0, 5, 5, 1'b1, 1'b1, 96);
      lists[list].ref_idx = 4'(list + 1);
    end
    stim.place_record(256, 0, 5, 5, lists[0], lists[1], 1'b1);

    // 20 cycles after the late index, a CU right of the record names it as A1 in the memory
    cmd = '0;
    cmd.x = POS_W'(288);
    cmd.y = POS_W'(0);
    cmd.log2_w = 3'd4;
    cmd.log2_h = 3'd4;
    cmd.slice = cfg.slice;
    cmd.slice.max_cand = 3'd5;
    cmd.slice.b_slice = 1'b1;
    cmd.slice.six_param_en = 1'b1;
    cmd.slice.tmvp_en = 1'b0;
    cmd.slice.sbtmvp_en = 1'b0;
    cmd.nb[NB_A1].state = NB_FINAL;
    cmd.nb[NB_A1].motion.l0.pred = 1'b1;
    cmd.nb[NB_A1].motion.l0.mv = mv_of(36, -20);
    cmd.ih[IH_A1].kind = IH_MEM_CUR;
    cmd.ih[IH_A1].addr = 8'd0;
    stim.next_after_index = late;
    stim.next_gap = 20;
    stim.next_fixed_index = 0;
    void'(stim.place_merge_command(cmd, PICK_FIXED));
    if (stim.picked_origin != ORIGIN_INHERITED || model.last_list[0].kind != CAND_AFFINE6 ||
        model.last_wb.size() != 2 || model.last_wb[0].ref_idx != 4'd1 || model.last_wb[1].ref_idx != 4'd2 ||
        !model.last_wb[0].six_param) begin
      fail("late selection: the model does not take the CU's first entry from the newer CTU's record");
    end
    segment_end("late selection after two CTU starts", 20000);
  endtask

  // affine fallback thresholds, 18-bit limits, latency of both kinds of selection

  task automatic fallback_case(int x, int y, int log2_size, bit six, int lists, int c0x, int c0y, int d1x,
                               int d1y, int d2x, int d2y, bit expected);
    cmd_merge_t cmd;
    motion_t corner[3];
    cand_t entry;
    int mvx[3];
    int mvy[3];
    mvx = '{c0x, c0x + d1x, c0x + d2x};
    mvy = '{c0y, c0y + d1y, c0y + d2y};
    for (int n = 0; n < 3; n++) begin
      corner[n] = '0;
      corner[n].l0.pred = lists[0];
      corner[n].l0.mv = mv_of(mvx[n], mvy[n]);
      corner[n].l1.pred = lists[1];
      corner[n].l1.mv = mv_of(mvx[n] + 7, mvy[n] - 3);
    end
    cmd = '0;
    cmd.x = POS_W'(x);
    cmd.y = POS_W'(y);
    cmd.log2_w = 3'(log2_size);
    cmd.log2_h = 3'(log2_size);
    cmd.slice = stim.cfg.slice;
    cmd.nb[NB_B2].state = NB_FINAL;
    cmd.nb[NB_B2].motion = corner[0];
    cmd.nb[NB_B1].state = NB_FINAL;
    cmd.nb[NB_B1].motion = corner[1];
    if (six) begin
      cmd.nb[NB_A1].state = NB_FINAL;
      cmd.nb[NB_A1].motion = corner[2];
    end
    stim.next_fixed_index = 0;
    void'(stim.place_merge_command(cmd, PICK_FIXED));
    entry = model.last_list[0];
    if (entry.kind != (six ? CAND_AFFINE6 : CAND_AFFINE4) ||
        entry.l0.fallback != (expected && lists[0]) || entry.l1.fallback != (expected && lists[1])) begin
      fail($sformatf("model: fallback case at (%0d,%0d) gives kind %0d fallback %b/%b, expected %b", x, y,
                     entry.kind, entry.l0.fallback, entry.l1.fallback, expected));
    end
  endtask

  task automatic test_fallback();
    pic_config cfg;
    mv_beat_t beat;
    int file;
    int cases;
    string line;
    int v[12];
    cfg = new();
    cfg.width = 512;
    cfg.height = 256;
    cfg.slice.tmvp_en = 1'b0;
    cfg.slice.sbtmvp_en = 1'b0;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // 16x16 CUs on each side of 165 and 225, from the case file
    file = $fopen("tests/cases/fallback_cases.txt", "r");
    if (file == 0) begin
      fail("tests/cases/fallback_cases.txt cannot be read");
    end else begin
      cases = 0;
      while (!$feof(file)) begin
        if ($fgets(line, file) == 0) begin
          break;
        end
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8],
                    v[9], v[10], v[11]) != 12) begin
          fail($sformatf("fallback case line not understood: %s", line));
          continue;
        end
        fallback_case(v[0], v[1], v[2], v[3][0], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11][0]);
        cases = cases + 1;

        // the check case of the specification: every L0 subblock takes (1024, 1024)
        if (cases == 1) begin
          foreach (model.last_mv[b]) begin
            beat = model.last_mv[b];
            for (int s = 0; s < int'(beat.count) && !beat.list; s++) begin
              if (beat.slot[s].mv.x != 18'sd1024 || beat.slot[s].mv.y != 18'sd1024) begin
                fail($sformatf("model: fallback case gives (%0d,%0d) in slot %0d of beat %0d, not (1024,1024)",
                               beat.slot[s].mv.x, beat.slot[s].mv.y, s, b));
              end
            end
          end
        end
      end
      $fclose(file);
      if (cases != 13) begin
        fail($sformatf("fallback case file holds %0d cases, not 13", cases));
      end
    end
    segment_end("fallback thresholds", 20000);

    // 128x128 CUs whose subblock MVs clip at the 18-bit limits
    stim.ctu_start(1, 0, 1'b0);
    fallback_case(128, 0, 7, 1'b0, 1, 129000, 130000, 2071, 0, 0, 0, 1'b0);
    stim.ctu_start(2, 0, 1'b0);
    fallback_case(256, 0, 7, 1'b0, 3, 130500, -130500, 0, -1000, 0, 0, 1'b0);
    segment_end("18-bit limits", 20000);

    // CUs named by tag whose MVs clip at B2 and A1 of the next CU, in x and then in y, where entry 2 is Const6
    stim.ctu_start(3, 0, 1'b0);
    fallback_case(384, 0, 6, 1'b0, 1, 130500, 0, 0, -1000, 0, 0, 1'b0);
    stim.next_fixed_index = 2;
    stim.place_merge(448, 56, 3, 3, NAMES_TAGGED, PICK_FIXED, 1'b0);
    if (model.last_list[2].kind != CAND_AFFINE4 || model.last_list[2].l0.cpmv0.x != 18'sd131071) begin
      fail("18-bit limits by tag: entry 2 is not a Const6 candidate with a clipped CPMV");
    end
    fallback_case(384, 64, 6, 1'b0, 1, 0, 130500, 1000, 0, 0, 0, 1'b0);
    stim.next_fixed_index = 2;
    stim.place_merge(448, 120, 3, 3, NAMES_TAGGED, PICK_FIXED, 1'b0);
    if (model.last_list[2].kind != CAND_AFFINE4 || model.last_list[2].l0.cpmv0.y != 18'sd131071) begin
      fail("18-bit limits by tag: entry 2 is not a Const6 candidate with a clipped CPMV");
    end
    segment_end("18-bit limits by tag", 20000);

    // temporal and affine selections at the limits, scale factors that clip
    cfg = new();
    cfg.width = 384;
    cfg.height = 128;
    cfg.extreme = 1'b1;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.pick = PICK_TEMPORAL;
    configure(cfg, 32);
    stim.random_picture(cfg, 2);
    cfg.pick = PICK_LISTED;
    stim.random_ctu(2, 0, 1'b0);
    segment_end("extreme motion", 40000);
  endtask

  // temporal rate, writeback back-pressure, table bank busy

  task automatic test_tiles_rate();
    pic_config cfg;
    int first;
    int selections;
    int cu;
    logic [31:0] read;
    logic [15:0] entry;
    bit error;
    bit dropped;
    int base;
    motion_t shift;
    base = first_cycle.size();
    cfg = new();
    cfg.width = 512;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.names = NAMES_FINAL;
    configure(cfg, 32);
    stim.begin_picture(cfg);

    // 128x128 temporal CUs followed by 8x8 CUs, then a CTU of 128x64 CUs
    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(0, 0, 7, 7, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    stim.ctu_start(1, 0, 1'b0);
    stim.next_after_index = stim.serial - 1;
    stim.place_merge(128, 0, 7, 7, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    stim.ctu_start(2, 0, 1'b0);
    block8(256, 0, NAMES_FINAL, PICK_LISTED, 1'b0);
    stim.place_other(320, 0, 64, 64);
    stim.place_other(256, 64, 128, 64);
    stim.ctu_start(3, 0, 1'b0);
    stim.place_merge(384, 0, 7, 6, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    stim.next_index_delay = 800;
    stim.place_merge(384, 64, 7, 6, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    segment_end("temporal rate", 40000);

    for (int k = base; k < first_cycle.size(); k++) begin
      if (temporal_cu[k] && beat_count[k] >= 128) begin
        $display("tiles: CU %0d, %0d beats in %0d cycles, %0d cycles idle before, mv_ready low %0d cycles", k,
                 beat_count[k], last_cycle[k] - first_cycle[k] + 1, (k > base) ? first_cycle[k] - last_cycle[k - 1] - 1 : 0,
                 ready_low[k]);
      end
    end
    // output cycles without a beat from the first 128x128 CU to the last 8x8 CU behind it
    if (first_cycle.size() > base + 66 && temporal_cu[base] && temporal_cu[base + 1] && beat_count[base] == 256) begin
      longint beats;
      beats = 0;
      for (int k = base; k <= base + 65; k++) begin
        beats = beats + beat_count[k];
      end
      $display("FIGURE lane_idle_cycles %0d", last_cycle[base + 65] - first_cycle[base] + 1 - beats);
    end else begin
      fail("temporal rate: the 128x128 temporal CUs were not selected as planned");
    end
    cu = first_cycle.size() - 1;
    if (cu < 0 || !temporal_cu[cu] || beat_count[cu] != 128) begin
      fail("temporal rate: the last CU was not a 128x64 temporal selection");
    end else if (ready_low[cu] == 0 && last_cycle[cu] - first_cycle[cu] + 1 != 128) begin
      fail($sformatf("temporal rate: 128 subblocks took %0d cycles with mv_ready high and tiles loaded",
                     last_cycle[cu] - first_cycle[cu] + 1));
    end

    // a 64x64 temporal CU whose rows read the own and the right tile from buffers of different generations
    cfg = new();
    cfg.width = 512;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.names = NAMES_FINAL;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(0, 0, 6, 6, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    stim.ctu_start(1, 0, 1'b0);
    shift = '0;
    shift.l0.pred = 1'b1;
    shift.l0.ref_idx = cfg.slice.col_ref_idx_l0;
    shift.l0.mv = mv_of(48 * 16, 0);
    stim.place_other_motion(160, 0, 32, 64, shift);
    stim.next_index_delay = 800;
    stim.place_merge(192, 0, 6, 6, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    segment_end("temporal rate across two buffers", 20000);
    cu = first_cycle.size() - 1;
    if (cu < 0 || !temporal_cu[cu] || beat_count[cu] != 64) begin
      fail("temporal rate across two buffers: the last CU was not a 64x64 temporal selection");
    end else if (ready_low[cu] == 0 && last_cycle[cu] - first_cycle[cu] + 1 != 64) begin
      fail($sformatf("temporal rate across two buffers: 64 subblocks took %0d cycles with mv_ready high",
                     last_cycle[cu] - first_cycle[cu] + 1));
    end

  endtask

  task automatic test_wbstall();
    pic_config cfg;
    int first;
    int selections;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.names = NAMES_FINAL;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.place_other(0, 0, 128, 128);
    stim.ctu_start(0, 1, 1'b0);
    // wb_ready low for 40 cycles while 8x8 affine CUs take their indices
    first = stim.serial;
    for (int n = 0; n < 12; n++) begin
      int x;
      int y;
      zorder8(0, 128, n, x, y);
      stim.place_merge(x, y, 3, 3, NAMES_FINAL, PICK_AFFINE, 1'b0);
    end
    `AMC_WAIT(index_taken > first, 2000, "writeback back-pressure: first index")
    wb_ready_pct = 0;
    selections = index_taken;
    wait_cycles(40);
    selections = index_taken - selections;
    wb_ready_pct = 100;
    segment_end("writeback back-pressure", 20000);
    $display("wbstall: wb_ready low for 40 cycles across %0d selections", selections + 1);
    beats_at_port();

  endtask

  // Writeback beats that wait in the writeback port register keep the block
  // busy: STATUS.idle reads 0 and a PIC_SIZE write is refused.
  task automatic beats_at_port();
    cmd_merge_t cmd;
    logic [31:0] read;
    bit error;
    bit dropped;
    stim.ctu_start(1, 1, 1'b0);
    segment_end("writeback beats at the port: CTU start", 20000);
    cmd = '0;
    cmd.x = POS_W'(144);
    cmd.y = POS_W'(144);
    cmd.log2_w = 3'd4;
    cmd.log2_h = 3'd4;
    cmd.slice = stim.cfg.slice;
    cmd.slice.max_cand = 3'd1;
    cmd.slice.b_slice = 1'b1;
    cmd.slice.sbtmvp_en = 1'b0;
    cmd.slice.tmvp_en = 1'b0;
    wb_ready_pct = 0;
    stim.next_fixed_index = 0;
    void'(stim.place_merge_command(cmd, PICK_FIXED));
    if (model.last_wb.size() != 2) begin
      fail($sformatf("writeback beats at the port: the zero candidate gives %0d writeback beats, not 2",
                     model.last_wb.size()));
    end
    `AMC_WAIT(wb_valid && model.expected_mv.size() == 0, 2000, "writeback beats at the port: MV beats taken")
    wait_cycles(50);
    apb_access(1'b0, REG_STATUS, '0, read, error, dropped);
    if (error || dropped || read[0] !== 1'b0) begin
      fail($sformatf("writeback beats at the port: STATUS reads %h (pslverr %b, dropped %b), idle not 0",
                     read, error, dropped));
    end
    apb_access(1'b1, REG_PIC_SIZE, pic_value, read, error, dropped);
    if (!error || dropped) begin
      fail("writeback beats at the port: PIC_SIZE write was not refused with PSLVERR");
    end
    if (!wb_valid || model.expected_wb.size() != 2) begin
      fail("writeback beats at the port: a beat left while wb_ready was low");
    end
    wb_ready_pct = 100;
    segment_end("writeback beats at the port", 20000);
    reg_check(REG_PIC_SIZE, pic_value, "PIC_SIZE after writeback beats at the port");
  endtask

  task automatic test_tiles();
    pic_config cfg;
    motion_t shift;
    int xs[$];
    int ys[$];
    int first;
    longint start;

    // reset, then CTU 0 with a temporal CU: its index is taken within a bound
    cfg = new();
    cfg.width = 512;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    core_reset_pulse(RESET_NS);
    configure(cfg, 32);
    stim.begin_picture(cfg);
    start = cycle;
    stim.ctu_start(0, 0, 1'b1);
    first = stim.serial;
    stim.place_merge(0, 0, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    if (!model.last_mv[0].temporal) begin
      fail("first CU after reset: no temporal candidate to select");
    end
    `AMC_WAIT(index_taken > first, 800, "first temporal CU after reset: merge index")
    $display("tiles: first temporal CU after reset took its index %0d cycles after the CTU start was sent",
             cycle - start);
    random_region(16, 0, 4);
    random_region(0, 16, 4);
    random_region(16, 16, 4);
    random_region(32, 0, 5);
    random_region(0, 32, 5);
    random_region(32, 32, 5);
    random_region(64, 0, 6);
    random_region(0, 64, 6);
    random_region(64, 64, 6);
    segment_end("first CTU after reset", 40000);
    if (fill_count > 0) begin
      $display("FIGURE tile_fill_cycles %0.2f", mean(fill_sum, fill_count));
    end

    // a 32x32 temporal CU in the last columns of a tile still being written, so that a prefetch read waits
    // for column 15; the picture is one CTU wide, so that no CP4 waits for a right tile
    cfg = new();
    cfg.width = 128;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.names = NAMES_FINAL;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    colrsp_gap_pct = 60;
    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(96, 0, 5, 5, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    if (!model.last_mv[0].temporal) begin
      fail("reads waiting for columns: the CU at (96,0) has no temporal candidate to select");
    end
    stim.place_merge(96, 32, 5, 5, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    segment_end("reads waiting for columns", 20000);
    colrsp_gap_pct = 0;

    // two tile columns; a rightward motion shift in the right column of the left tile
    cfg = new();
    cfg.width = 512;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.tile_columns = '{0, 2};
    cfg.slice.table_bank = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_order(xs, ys);
    for (int n = 0; n < 6; n++) begin
      if (xs[n] == 1 && ys[n] == 0) begin
        stim.ctu_start(1, 0, 1'b0);
        random_region(128, 0, 6);
        stim.place_other(192, 0, 64, 32);
        shift = '0;
        shift.l0.pred = 1'b1;
        shift.l0.ref_idx = cfg.slice.col_ref_idx_l0;
        shift.l0.mv = mv_of(1200, 16);
        stim.place_other_motion(192, 32, 32, 32, shift);
        stim.place_merge(224, 32, 5, 5, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
        random_region(128, 64, 6);
        random_region(192, 64, 6);
      end else begin
        stim.random_ctu(xs[n], ys[n], n == 0);
      end
    end
    segment_end("two tile columns", 60000);

    // CTUs 1 and 2 before CTU 0, so CTU 0 finds its right tile held; a shift reads that tile
    cfg = new();
    cfg.width = 384;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.tile_columns = '{0, 1};
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.random_ctu(1, 0, 1'b1);
    stim.random_ctu(2, 0, 1'b0);
    stim.ctu_start(0, 0, 1'b0);
    random_region(0, 0, 6);
    stim.place_other(64, 0, 64, 32);
    shift = '0;
    shift.l0.pred = 1'b1;
    shift.l0.ref_idx = cfg.slice.col_ref_idx_l0;
    shift.l0.mv = mv_of(1200, 16);
    stim.place_other_motion(64, 32, 32, 32, shift);
    stim.place_merge(96, 32, 5, 5, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    if (!model.last_mv[0].temporal) begin
      fail("right tile held: the CU at (96,32) has no temporal candidate to select");
    end
    random_region(0, 64, 6);
    random_region(64, 64, 6);
    segment_end("right tile held before its left neighbour", 60000);

    test_tiles_rate();
  endtask

  // resets against APB accesses

  // first access after a reset ends; the core may still be in reset for a core reset
  task automatic first_read_after(bit core, logic [11:0] address, string what);
    logic [31:0] read;
    bit error;
    bit dropped;
    apb_access(1'b0, address, '0, read, error, dropped);
    if (dropped) begin
      fail($sformatf("%s: first access after reset dropped", what));
    end else if (error && !core) begin
      fail($sformatf("%s: first access after presetn refused", what));
    end else if (!error && read !== expected_value(address)) begin
      fail($sformatf("%s: first access after reset reads %h from %h, expected %h", what, read, address,
                     expected_value(address)));
    end else if (error) begin
      reg_check(address, expected_value(address), what);
    end
  endtask

  // a reset of one kind at the k-th edge of one clock after an access has started
  task automatic reset_trial(bit write, bit core, bit in_pclk, int edge_count);
    logic [11:0] address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] read;
    bit error;
    bit dropped;
    bit done;
    string what;
    what = $sformatf("%s reset at %s edge %0d of an APB %s", core ? "core" : "APB", in_pclk ? "pclk" : "clk",
                     edge_count, write ? "write" : "read");
    address = table_address(1, edge_count % 2, (edge_count * 7) % NREF);
    old_value = 16'(range(1, 16'h7fff));
    new_value = old_value ^ 16'h2a5a;
    reg_write(address, {16'b0, old_value});
    if (edge_count % 2 == 1) begin
      reg_check(address, {16'b0, old_value}, what);
    end

    done = 1'b0;
    fork
      begin
        apb_access(write, address, {16'b0, new_value}, read, error, dropped);
        done = 1'b1;
      end
    join_none
    @(posedge pclk);
    while (!apb_psel) begin
      @(posedge pclk);
    end
    for (int n = 0; n < edge_count; n++) begin
      if (in_pclk) begin
        @(posedge pclk);
      end else begin
        @(clk_done);
      end
    end
    if (core) begin
      core_reset_pulse(RESET_NS);
    end else begin
      apb_reset_pulse(RESET_NS);
    end
    if (core) begin
      wait (done);
      if (dropped) begin
        fail($sformatf("%s: access dropped by a core reset", what));
      end else if (!write && !(error ? read == '0 : read == {16'b0, old_value})) begin
        fail($sformatf("%s: read ended with pslverr %b and data %h, old value %h", what, error, read, old_value));
      end
      first_read_after(1'b1, address, what);
      wait_cycles(50);
      reg_check(address, 32'h0, what);
    end else begin
      first_read_after(1'b0, REG_CTRL, what);
      if (!done) begin
        fail($sformatf("%s: the APB master did not drop its access", what));
      end
      apb_access(1'b0, address, '0, read, error, dropped);
      if (error || dropped || !(read == {16'b0, old_value} || (write && read == {16'b0, new_value}))) begin
        fail($sformatf("%s: reads %h (pslverr %b), old value %h", what, read, error, old_value));
      end
      note_write(address, read);
      wait_cycles(50);
      reg_check(address, read, what);
    end
    reg_write(address, {16'b0, new_value ^ 16'h0101});
    reg_check(address, {16'b0, new_value ^ 16'h0101}, what);
  endtask

  task automatic test_apbreset();
    logic [31:0] read;
    bit error;
    bit dropped;
    longint start_clk;
    longint start_pclk;
    int clk_edges[2];
    int pclk_edges[2];
    string what;

    // odd and even numbers of accesses, each reset alone, every register read back
    for (int bank = 0; bank < 2; bank++) begin
      program_tables(bank, NREF, 1'b0);
    end
    reg_write(REG_PIC_SIZE, 32'h00c8_01c8);
    reg_write(REG_CTRL, 32'h1);
    for (int core = 1; core >= 0; core--) begin
      for (int parity = 0; parity < 2; parity++) begin
        what = $sformatf("%s reset after %s accesses", core ? "core" : "APB", parity ? "odd" : "even");
        for (int n = 0; n < 4 + parity; n++) begin
          reg_write(table_address(n % 2, 1, n + 4 * parity), {16'b0, random_entry(1'b0)});
        end
        if (core) begin
          core_reset_pulse(RESET_NS);
          first_read_after(1'b1, REG_CTRL, what);
        end else begin
          apb_reset_pulse(RESET_NS);
          first_read_after(1'b0, REG_CTRL, what);
        end
        check_all_registers(what);
        if (core) begin
          for (int bank = 0; bank < 2; bank++) begin
            program_tables(bank, NREF, 1'b0);
          end
          reg_write(REG_PIC_SIZE, 32'h0100_0200);
          reg_write(REG_CTRL, 32'h1);
        end
      end
    end

    // length of an access in each clock
    for (int write = 0; write < 2; write++) begin
      start_clk = cycle;
      start_pclk = pcycle;
      apb_access(write[0], table_address(0, 0, 1), 32'h0000_0123, read, error, dropped);
      clk_edges[write] = int'(cycle - start_clk);
      pclk_edges[write] = int'(pcycle - start_pclk);
      $display("apbreset: access with pwrite %0d spans %0d clk and %0d pclk cycles", write, clk_edges[write],
               pclk_edges[write]);
    end
    note_write(table_address(0, 0, 1), 32'h0000_0123);

    // each reset alone in every clk and pclk cycle of a read and a write
    for (int write = 0; write < 2; write++) begin
      for (int core = 0; core < 2; core++) begin
        for (int k = 0; k < pclk_edges[write]; k++) begin
          reset_trial(write[0], core[0], 1'b1, k);
        end
        if (!core) begin
          check_all_registers("after APB resets in every pclk cycle");
        end
        for (int k = 0; k < clk_edges[write]; k++) begin
          reset_trial(write[0], core[0], 1'b0, k);
        end
      end
    end
    check_all_registers("after the reset trials");

    test_release_order();
  endtask

  // resets in mid-traffic

  // a random picture whose commands start in the first cycle after the reset ends
  task automatic restart_after_core_reset(pic_config cfg, string what);
    logic [31:0] read;
    bit error;
    bit dropped;
    int tries;
    note_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    plan_tables(int'(cfg.slice.table_bank), 8, 1'b0);
    stim.random_picture(cfg, 2);
    tries = 0;
    error = 1'b1;
    while (error && tries < 8) begin
      apb_access(1'b1, REG_PIC_SIZE, pic_value, read, error, dropped);
      tries = tries + 1;
    end
    if (error || dropped) begin
      fail($sformatf("%s: PIC_SIZE write refused %0d times after the core reset", what, tries));
    end
    write_tables(int'(cfg.slice.table_bank), 8);
    reg_write(REG_CTRL, 32'h1);
    segment_end(what, 30000);
  endtask

  task automatic mid_reset(bit core, bit apb);
    #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    if (core) begin
      rst_n = 1'b0;
      forget_core();
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  bit poll_stop = 1'b0;
  bit poll_running = 1'b0;
  int poll_dropped = 0;

  task automatic test_resets();
    pic_config cfg;
    logic [31:0] read;
    bit error;
    bit dropped;
    logic [31:0] pic_before;
    logic [15:0] entry_before;
    int first;
    cfg = new();
    cfg.width = 384;
    cfg.height = 256;
    cfg.gap_max = 2;
    cfg.index_delay_max = 6;
    mv_ready_pct = 80;
    wb_ready_pct = 80;
    colreq_ready_pct = 70;
    colrsp_gap_pct = 20;
    index_early = 1'b1;
    configure(cfg, 8);

    // +segment=pairs or +segment=gates runs one part alone, to show a fault that an earlier part would hide
    if ($test$plusargs("segment=pairs")) begin
      pair_resets();
      return;
    end
    if ($test$plusargs("segment=gates")) begin
      gated_core_reset();
      gated_apb_reset();
      return;
    end

    // core reset with a tile response part way through
    stim.random_picture(cfg, 3);
    `AMC_WAIT(response_active && response_beat >= 40, 20000, "tile response part way")
    mid_reset(1'b1, 1'b0);
    restart_after_core_reset(cfg, "core reset during a tile response");

    // core reset with a merge CU command cut after two beats, where the source pauses so that the wait cannot miss it
    cmd_pause_beat = 2;
    stim.random_picture(cfg, 3);
    `AMC_WAIT(cmd_active && cmd_current.beats.size() == BEATS_MERGE_CU && cmd_beat == 2, 20000,
              "merge CU command part way")
    wait_cycles(range(0, 3));
    mid_reset(1'b1, 1'b0);
    cmd_pause_beat = -1;
    restart_after_core_reset(cfg, "core reset inside a command");

    // core reset while a writeback beat waits and its CU expands
    // listed picks can all be temporal, which sends no writeback beat, so the first CU is a 32x32 affine
    // selection and wb_ready stays low until its beat has waited while its MV beats were offered.
    wb_ready_pct = 0;
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(0, 0, 5, 5, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    if (model.last_mv[0].temporal || model.last_wb.size() == 0) begin
      fail("expansion and writeback: the first CU is not an affine selection");
    end
    random_region(32, 0, 5);
    random_region(0, 32, 5);
    random_region(32, 32, 5);
    stim.random_ctu(1, 0, 1'b0);
    first = wb_wait_cycles;
    `AMC_WAIT(wb_wait_cycles > first + 4, 20000, "expansion and writeback")
    mid_reset(1'b1, 1'b0);
    wb_ready_pct = 80;
    restart_after_core_reset(cfg, "core reset during expansion and writeback");

    // APB reset in mid-traffic; the core carries on and keeps its registers
    stim.random_picture(cfg, 3);
    pic_before = pic_value;
    entry_before = table_value[cfg.slice.table_bank][0][0];
    poll_stop = 1'b0;
    poll_running = 1'b1;
    fork
      begin
        while (!poll_stop) begin
          apb_access(1'b0, REG_PIC_SIZE, '0, read, error, dropped);
          if (dropped) begin
            poll_dropped = poll_dropped + 1;
          end else if (error || read !== pic_value) begin
            fail($sformatf("PIC_SIZE reads %h (pslverr %b) during traffic", read, error));
          end
        end
        poll_running = 1'b0;
      end
    join_none
    wait_cycles(600);

    // the poll loop ends with the access that the reset drops
    poll_stop = 1'b1;
    mid_reset(1'b0, 1'b1);
    wait (!poll_running);
    reg_check(REG_CTRL, 32'h1, "first access after an APB reset in mid-traffic");
    reg_check(REG_PIC_SIZE, pic_before, "APB reset in mid-traffic");
    reg_check(table_address(cfg.slice.table_bank, 0, 0), {16'b0, entry_before}, "APB reset in mid-traffic");
    segment_end("APB reset in mid-traffic", 30000);
    $display("traffic_reset: %0d APB reads dropped by the APB reset", poll_dropped);

    // both resets together at the minimum length
    stim.random_picture(cfg, 3);
    wait_cycles(500);
    poll_running = 1'b1;
    fork
      begin
        apb_access(1'b1, table_address(cfg.slice.table_bank, 1, 5), 32'h0000_1234, read, error, dropped);
        poll_running = 1'b0;
      end
    join_none
    @(posedge pclk);
    while (!apb_psel) begin
      @(posedge pclk);
    end
    mid_reset(1'b1, 1'b1);
    wait (!poll_running);
    restart_after_core_reset(cfg, "both resets in mid-traffic");
    check_all_registers("after both resets");

    gated_core_reset();
    gated_apb_reset();

    // each reset in every cycle of a named pair
    pair_resets();
  endtask

  // picture edges, every CU size, list lengths, clipping and saturation

  task automatic test_edges();
    pic_config cfg;
    int x;
    int y;
    motion_t shift;

    // right and bottom edges that are not CTU multiples
    cfg = new();
    cfg.width = 456;
    cfg.height = 200;
    cfg.split_pct = '{0, 0, 0, 0, 50, 60, 60, 60};
    cfg.rect_pct = 30;
    configure(cfg, 8);
    stim.random_picture(cfg, 8);
    segment_end("picture edges", 30000);

    // one CTU column, so no CTU start names a right tile
    cfg = new();
    cfg.width = 120;
    cfg.height = 256;
    cfg.rect_pct = 30;
    configure(cfg, 8);
    stim.random_picture(cfg, 2);
    segment_end("one CTU column", 30000);

    // every CU size from 8 to 128 each way, with list lengths 1 to 5
    cfg = new();
    cfg.width = 1024;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 16);
    stim.begin_picture(cfg);
    for (int log2_w = 3; log2_w <= 7; log2_w++) begin
      stim.ctu_start(log2_w - 3, 0, log2_w == 3);
      y = 0;
      for (int log2_h = 3; log2_h <= 6; log2_h++) begin
        stim.cfg.slice.max_cand = 3'(1 + (log2_w + log2_h) % 5);
        stim.place_merge((log2_w - 3) * 128, y, log2_w, log2_h, NAMES_TAGGED, PICK_LISTED, 1'b0);
        y = y + (1 << log2_h);
      end
    end
    stim.ctu_start(5, 0, 1'b0);
    x = 5 * 128;
    for (int log2_w = 3; log2_w <= 6; log2_w++) begin
      stim.cfg.slice.max_cand = 3'(log2_w - 2);
      stim.place_merge(x, 0, log2_w, 7, NAMES_TAGGED, PICK_LISTED, 1'b0);
      x = x + (1 << log2_w);
    end
    stim.ctu_start(6, 0, 1'b0);
    stim.cfg.slice.max_cand = 3'd5;
    stim.place_merge(6 * 128, 0, 7, 7, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    stim.ctu_start(7, 0, 1'b0);
    stim.place_merge(7 * 128, 0, 7, 7, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    segment_end("every CU size", 60000);

    // SbCol clipping by large shifts, CP4 at the CTU row and picture edges
    cfg = new();
    cfg.width = 384;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 16);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.ctu_start(1, 0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      shift = '0;
      shift.l0.pred = 1'b1;
      shift.l0.ref_idx = cfg.slice.col_ref_idx_l0;
      shift.l0.mv = mv_of((n & 1) ? 4000 : -4000, (n & 2) ? 3000 : -3000);
      stim.place_other_motion(128 + 32 * n, 0, 32, 32, shift);
      stim.place_merge(128 + 32 * n, 32, 5, 5, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    end
    stim.place_merge(128, 64, 6, 6, NAMES_TAGGED, PICK_SIX, 1'b0);
    stim.place_merge(192, 64, 6, 6, NAMES_TAGGED, PICK_SIX, 1'b0);
    stim.ctu_start(2, 0, 1'b0);
    stim.place_merge(320, 0, 6, 7, NAMES_TAGGED, PICK_SIX, 1'b0);
    stim.place_merge(256, 0, 6, 7, NAMES_TAGGED, PICK_LISTED, 1'b0);
    segment_end("SbCol clipping and CP4", 60000);

    // saturating motion and scale factors
    cfg = new();
    cfg.width = 384;
    cfg.height = 128;
    cfg.extreme = 1'b1;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.pick = PICK_TEMPORAL;
    configure(cfg, 32);
    stim.random_picture(cfg, 2);
    cfg.pick = PICK_LISTED;
    stim.random_ctu(2, 0, 1'b0);
    segment_end("saturation", 60000);

    // L0 entries SCALE_NONE and L1 entries SCALE_COPY, so intra subblocks take a centre motion without L0
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.intra_pct = 40;
    cfg.pick = PICK_TEMPORAL;
    cfg.slice.table_bank = 1'b1;
    configure(cfg, 0);
    for (int ref_id = 0; ref_id < NREF; ref_id++) begin
      reg_write(table_address(1, 0, ref_id), {16'b0, 16'(SCALE_NONE) << 13});
      reg_write(table_address(1, 1, ref_id), {16'b0, 16'(SCALE_COPY) << 13});
    end
    stim.random_picture(cfg, 2);
    segment_end("centre motion without L0", 30000);

    // factor 128 against odd MVs: products half-way between integers
    half_factors = 1'b1;
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.halves = 1'b1;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.pick = PICK_TEMPORAL;
    cfg.slice.table_bank = 1'b1;
    configure(cfg, 32);
    half_factors = 1'b0;
    stim.random_picture(cfg, 2);
    segment_end("half-way products", 60000);
  endtask

  // errors and refused accesses

  task automatic test_errors();
    pic_config cfg;
    cmd_merge_t cmd;
    logic [1023:0] raw;
    logic [31:0] read;
    bit error;
    bit dropped;
    int first;
    logic [11:0] unmapped[6];
    logic [11:0] misaligned[4];
    logic [15:0] entry;
    cfg = new();
    cfg.width = 256;
    cfg.height = 256;
    cfg.slice.max_cand = 3'd3;
    configure(cfg, 8);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // index at or above max_cand selects entry 0
    stim.place_merge(0, 0, 4, 4, NAMES_TAGGED, PICK_BAD, 1'b0);
    stim.place_merge(16, 0, 3, 3, NAMES_TAGGED, PICK_BAD, 1'b0);
    segment_end("index out of range", 10000);

    // malformed commands
    raw = rng_wide(RNG_TEST);
    raw[1:0] = OP_NOP;
    stim.push_cmd(raw, 1, -1, 1'b0, 1'b0, -1);
    model.command(raw);
    cmd = '0;
    cmd.x = 13'd32;
    cmd.y = 13'd0;
    cmd.log2_w = 3'd1;
    cmd.log2_h = 3'd2;
    cmd.slice = cfg.slice;
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    cmd.x = 13'd48;
    cmd.log2_w = 3'd3;
    cmd.log2_h = 3'd3;
    cmd.slice.max_cand = 3'd0;
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    cmd.x = 13'd56;
    cmd.slice.max_cand = 3'd7;
    cmd.nb[NB_A1].state = nb_state_e'(2'd3);
    cmd.nb[NB_A1].motion = stim.random_motion(55, 7);
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    cmd = '0;
    cmd.x = 13'd32;
    cmd.y = 13'd8;
    cmd.log2_w = 3'd4;
    cmd.log2_h = 3'd3;
    cmd.slice = cfg.slice;
    cmd.ih[IH_A1].kind = ih_kind_e'(3'd5);
    cmd.ih[IH_B0].kind = ih_kind_e'(3'd7);
    cmd.nb[NB_B1].state = NB_FINAL;
    cmd.nb[NB_B1].motion = stim.random_motion(47, 7);
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    segment_end("malformed commands", 10000);

    // names that break the tag rule
    stim.ctu_start(1, 0, 1'b0);
    cmd = '0;
    cmd.x = 13'd128;
    cmd.y = 13'd0;
    cmd.log2_w = 3'd3;
    cmd.log2_h = 3'd3;
    cmd.slice = cfg.slice;
    cmd.nb[NB_A1].state = NB_TAGGED;
    cmd.nb[NB_A1].tag = 3'd5;
    cmd.ih[IH_A1].kind = IH_TAGGED;
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    cmd.x = 13'd144;
    cmd.nb[NB_A1].tag = TAG_W'(stim.cus[stim.last_cu].tag);
    cmd.nb[NB_B1].state = NB_TAGGED;
    cmd.nb[NB_B1].tag = TAG_W'(stim.cus[stim.last_cu].tag);
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    segment_end("names breaking the tag rule", 10000);

    // a broken inherited name at A1 whose neighbour field carries final motion, which Const6 still uses
    cmd = '0;
    cmd.x = 13'd152;
    cmd.y = 13'd8;
    cmd.log2_w = 3'd3;
    cmd.log2_h = 3'd3;
    cmd.slice = cfg.slice;
    cmd.slice.tmvp_en = 1'b0;
    cmd.nb[NB_A1].state = NB_FINAL;
    cmd.nb[NB_A1].tag = 3'd6;
    cmd.nb[NB_A1].motion.l0.pred = 1'b1;
    cmd.nb[NB_A1].motion.l0.mv = mv_of(300, -40);
    cmd.ih[IH_A1].kind = IH_TAGGED;
    cmd.nb[NB_B2].state = NB_FINAL;
    cmd.nb[NB_B2].motion.l0.pred = 1'b1;
    cmd.nb[NB_B2].motion.l0.mv = mv_of(260, -10);
    stim.next_fixed_index = 0;
    void'(stim.place_merge_command(cmd, PICK_FIXED));
    if (model.last_list[0].l0.cpmv0 != mv_of(260, -10)) begin
      fail("broken inherited name: entry 0 is not Const6 from B2 and A1");
    end
    segment_end("broken inherited name", 10000);

    // every error bit at once, cleared one at a time
    stim.place_merge(136, 0, 3, 3, NAMES_TAGGED, PICK_BAD, 1'b0);
    raw[1:0] = OP_NOP;
    stim.push_cmd(raw, 1, -1, 1'b0, 1'b0, -1);
    model.command(raw);
    cmd.x = 13'd160;
    cmd.nb[NB_A1].tag = 3'd7;
    cmd.nb[NB_B1].state = NB_NONE;
    void'(stim.place_merge_command(cmd, PICK_RANDOM));
    drain("all error bits", 10000);
    reg_check(REG_ERROR, 32'h7, "all error bits");
    reg_write(REG_ERROR, 32'h2);
    reg_check(REG_ERROR, 32'h5, "index error cleared");
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, 32'h5, "zero written to ERROR");
    reg_write(REG_ERROR, 32'h4);
    reg_check(REG_ERROR, 32'h1, "tag error cleared");
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, "command error cleared");

    // unmapped addresses
    unmapped = '{12'h010, 12'h0fc, 12'h300, 12'h3fc, 12'h800, 12'hffc};
    misaligned = '{12'h001, 12'h00a, 12'h103, 12'h2fe};
    foreach (unmapped[n]) begin
      apb_access(1'b1, unmapped[n], 32'hffff_ffff, read, error, dropped);
      if (!error || dropped) begin
        fail($sformatf("write to unmapped address %h not refused", unmapped[n]));
      end
      apb_access(1'b0, unmapped[n], '0, read, error, dropped);
      if (!error || dropped || read != '0) begin
        fail($sformatf("read of unmapped address %h gives pslverr %b data %h", unmapped[n], error, read));
      end
    end
    check_all_registers("after unmapped accesses");

    // bits that are not listed read 0; STATUS ignores writes
    reg_write(REG_PIC_SIZE, 32'hffff_ffff);
    reg_check(REG_PIC_SIZE, 32'h1fff_1fff, "PIC_SIZE bits");
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_check(REG_CTRL, 32'h0, "CTRL bits");
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_check(REG_CTRL, 32'h1, "CTRL bits");
    reg_write(table_address(1, 1, 31), 32'hffff_ffff);
    reg_check(table_address(1, 1, 31), 32'h0000_7fff, "TABLE bits");
    apb_access(1'b1, REG_STATUS, 32'hffff_ffff, read, error, dropped);
    if (error || dropped) begin
      fail("write to STATUS ended with an error");
    end
    reg_check(REG_STATUS, 32'h1, "STATUS after a write");
    reg_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    foreach (misaligned[n]) begin
      apb_access(1'b1, misaligned[n], 32'h0000_0001, read, error, dropped);
      if (!error || dropped) begin
        fail($sformatf("write to misaligned address %h not refused", misaligned[n]));
      end
      apb_access(1'b0, misaligned[n], '0, read, error, dropped);
      if (!error || dropped || read != '0) begin
        fail($sformatf("read of misaligned address %h gives pslverr %b data %h", misaligned[n], error, read));
      end
    end
    check_all_registers("after misaligned accesses");

    // commands wait while the block is disabled
    reg_write(REG_CTRL, 32'h0);
    first = stim.serial;
    stim.place_merge(128, 8, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    for (int n = 0; n < 100; n++) begin
      @(clk_done);
      if (cmd_ready) begin
        fail("cmd_ready high while CTRL.enable is 0");
        break;
      end
    end
    if (merge_accepted > first) begin
      fail("command accepted while CTRL.enable is 0");
    end
    reg_write(REG_CTRL, 32'h1);
    segment_end("block disabled", 10000);
    // a table bank in use refuses writes
    cfg.names = NAMES_FINAL;
    stim.ctu_start(1, 1, 1'b0);
    midx_hold = 1'b1;
    first = stim.serial;
    stim.place_merge(128, 128, 4, 4, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    `AMC_WAIT(merge_accepted > first, 2000, "table bank busy: command")
    reg_check(REG_STATUS, 32'h2, "table bank 0 busy");
    entry = table_value[0][0][0] ^ 16'h0155;
    apb_access(1'b1, table_address(0, 0, 0), {16'b0, entry}, read, error, dropped);
    if (!error || dropped) begin
      fail("write to a busy table bank was not refused with PSLVERR");
    end
    reg_check(table_address(0, 0, 0), {16'b0, table_value[0][0][0]}, "busy table bank unchanged");
    reg_write(table_address(1, 0, 3), {16'b0, random_entry(1'b0)});
    midx_hold = 1'b0;
    segment_end("table bank busy", 20000);
    reg_write(table_address(0, 0, 0), {16'b0, entry});
    reg_check(table_address(0, 0, 0), {16'b0, entry}, "table bank free again");

    // PIC_SIZE while the block is busy
    midx_hold = 1'b1;
    first = stim.serial;
    stim.place_merge(144, 128, 4, 4, NAMES_FINAL, PICK_LISTED, 1'b0);
    `AMC_WAIT(merge_accepted > first, 2000, "PIC_SIZE while busy: command")
    apb_access(1'b1, REG_PIC_SIZE, 32'h0040_0040, read, error, dropped);
    if (!error || dropped) begin
      fail("PIC_SIZE write while busy was not refused with PSLVERR");
    end
    `AMC_WAIT(midx_ready, 2000, "PIC_SIZE while busy: list complete")
    apb_access(1'b1, REG_PIC_SIZE, 32'h0040_0040, read, error, dropped);
    if (!error || dropped) begin
      fail("PIC_SIZE write while a CU waits for its index was not refused with PSLVERR");
    end
    midx_hold = 1'b0;
    segment_end("PIC_SIZE while busy", 20000);
    reg_check(REG_PIC_SIZE, pic_value, "PIC_SIZE unchanged");
  endtask
