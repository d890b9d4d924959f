  // resets across a named pair

  int pair_slot = 0;

  // serial of the first CU after the latest core reset, since the output record counts CUs from there
  int pair_base = 0;

  // CUs with final motion above and left of P give it constructed corners, and N, right of P, names it at A1
  // and A2. Slots leave a free column and row between pairs, so every pair has the same neighbours.
  function automatic int place_reset_pair(string what);
    int x;
    int y;
    x = 8 + 24 * (pair_slot % 5);
    y = 8 + 16 * (pair_slot / 5);
    pair_slot = pair_slot + 1;
    stim.place_other(x - 8, y - 8, 16, 8);
    stim.place_other(x - 8, y, 8, 8);
    stim.place_merge(x, y, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    stim.place_merge(x + 8, y, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    if (stim.cmds[stim.cmds.size() - 1].free8) begin
      fail($sformatf("%s: the CU at (%0d,%0d) does not name the CU left of it", what, x + 8, y));
    end
    return stim.serial - 1;
  endfunction

  // After a core reset the resuming pair takes the tags of the pair that the reset cut, and a CU below its N
  // names both by tag, so that a selection count left pending by the reset holds a naming CU back.
  function automatic void name_below_pair(string what);
    int x;
    int y;
    x = 8 + 24 * ((pair_slot - 1) % 5);
    y = 8 + 16 * ((pair_slot - 1) / 5);
    stim.place_merge(x + 8, y + 8, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    if (stim.cmds[stim.cmds.size() - 1].free8) begin
      fail($sformatf("%s: the CU at (%0d,%0d) does not name the pair above it", what, x + 8, y + 8));
    end
  endfunction

  function automatic bit outputs_done();
    return stim.cmds.size() == 0 && !cmd_active && stim.indices.size() == 0 && !index_active &&
           model.expected_mv.size() == 0 && model.expected_wb.size() == 0;
  endfunction

  // a new picture of one tile, its CTU start and one pair
  function automatic int restart_pairs(pic_config cfg, string what);
    pair_slot = 0;
    note_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    return place_reset_pair(what);
  endfunction

  // the first cycle in which the first beat of a command is offered, seen at the falling edge
  task automatic wait_offer(int serial, string what, output longint offer);
    int waited;
    waited = 0;
    @(negedge clk);
    while (!(cmd_valid && cmd_active && cmd_current.serial == serial && cmd_beat == 0) && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= 4000) begin
      fail($sformatf("%s: the naming CU %0d was not offered", what, serial));
    end
    offer = cycle;
  endtask

  // the command port and the APB master both offer a transfer in the first cycle of their clock after release
  task automatic resume_after_reset(bit core, string what);
    logic [31:0] read;
    bit error;
    bit dropped;
    int tries;
    fork
      if (core) begin
        @(clk_done);
        @(negedge clk);
        if (!cmd_valid) begin
          fail($sformatf("%s: no command offered in the first cycle after release", what));
        end
      end
      begin
        @(posedge pclk);
        @(negedge pclk);
        if (!apb_psel) begin
          fail($sformatf("%s: no APB access offered in the first pclk cycle after release", what));
        end
      end
      if (core) begin
        tries = 0;
        error = 1'b1;
        while (error && tries < 8) begin
          apb_access(1'b1, REG_PIC_SIZE, pic_value, read, error, dropped);
          tries = tries + 1;
        end
        if (error || dropped) begin
          fail($sformatf("%s: PIC_SIZE write refused %0d times", what, tries));
        end
        reg_write(REG_CTRL, 32'h1);
      end else begin
        first_read_after(1'b0, REG_CTRL, what);
      end
    join
  endtask

  // one pair with a reset asserted in the given cycle of its window, then the pair that resumes traffic
  task automatic pair_reset_trial(pic_config cfg, bit core, bit apb, int offset, string kind, output longint window);
    string what;
    int named;
    int serial;
    longint offer;
    what = $sformatf("%s in cycle %0d of a named pair", kind, offset);
    window = -1;
    if (!core && pair_slot + 2 > 35) begin
      segment_end(what, 20000);
      void'(restart_pairs(cfg, what));
      `AMC_WAIT(outputs_done(), 4000, what)
    end
    serial = place_reset_pair(what);
    named = serial - 1;
    wait_offer(serial, what, offer);

    // asserted inside the cycle, at any point of it
    if (offset > 0) begin
      repeat (offset) @(clk_done);
      #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    end else begin
      #(real'(range_on(RNG_RESET, 1, 400)) / 1000.0);
    end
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

    if (core) begin
      stim.serial = named;
      pair_base = named;
      void'(restart_pairs(cfg, what));
      name_below_pair(what);
    end else begin
      void'(place_reset_pair(what));
    end
    resume_after_reset(core, what);
    `AMC_WAIT(outputs_done(), 4000, what)
    if (!core && last_cycle.size() > named - pair_base) begin
      window = last_cycle[named - pair_base] - offer;
    end
  endtask

  // each reset kind in every cycle from the naming CU's first beat to the named CU's last MV beat
  task automatic pair_resets();
    pic_config cfg;
    string kinds[3] = '{"rst_n alone", "presetn alone", "both resets"};
    bit cores[3] = '{1'b1, 1'b0, 1'b1};
    bit apbs[3] = '{1'b0, 1'b1, 1'b1};
    longint window;
    longint calibrated;
    longint measured;
    longint offer;
    int serial;
    int trials;
    cfg = new();
    cfg.width = 128;
    cfg.height = 128;
    cfg.slice.tmvp_en = 1'b0;
    cfg.slice.sbtmvp_en = 1'b0;
    mv_ready_pct = 100;
    wb_ready_pct = 100;
    colreq_ready_pct = 100;
    colrsp_gap_pct = 0;
    index_early = 1'b0;
    segment_end("before the named pair resets", 20000);

    foreach (kinds[kind]) begin
      // the window of a pair sent after the pair that resumes traffic
      reg_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
      void'(restart_pairs(cfg, kinds[kind]));
      `AMC_WAIT(outputs_done(), 4000, kinds[kind])
      serial = place_reset_pair(kinds[kind]);
      wait_offer(serial, kinds[kind], offer);
      `AMC_WAIT(outputs_done(), 4000, kinds[kind])
      window = last_cycle[serial - 1 - pair_base] - offer;
      calibrated = window;

      trials = 0;
      for (int offset = 0; offset <= window; offset++) begin
        pair_reset_trial(cfg, cores[kind], apbs[kind], offset, kinds[kind], measured);
        if (measured > window) begin
          window = measured;
        end
        trials = trials + 1;
      end
      segment_end($sformatf("%s across a named pair", kinds[kind]), 20000);
      $display("pair_resets: %s in each of %0d cycles from the naming CU's first beat to the named CU's last MV beat (window %0d cycles after the first beat, %0d in the first pair)",
               kinds[kind], trials, window, calibrated);
    end
  endtask

  // an early temporal name

  function automatic void trace_mark(string name);
    if ($test$plusargs("trace")) begin
      $display("TRACE %0d %s name=temporal_hold", cycle, name);
    end
  endfunction

  // Each CU of a column beside the temporal CU T names T at A0, A1, A2 and B2 and the CU above it at B1 and
  // B3. Its names of T resolve as soon as the CU above leaves the neighbour unit, so their evaluations take
  // the temporal unit while that CU is still in the builders.
  task automatic temporal_hold();
    pic_config cfg;
    pick_e picks[2] = '{PICK_CONSTRUCTED, PICK_TEMPORAL};
    int temporal_count;
    int reached[2];
    cfg = new();
    cfg.width = 256;
    cfg.height = 128;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    trace_mark("chain_begin");
    temporal_count = 0;
    reached = '{0, 0};
    for (int column = 0; column < 4; column++) begin
      stim.place_merge(32 * column, 0, 3, 6, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
      if (model.last_mv[0].temporal) begin
        temporal_count = temporal_count + 1;
      end
      for (int n = 0; n < 7; n++) begin
        stim.place_merge(32 * column + 8, 8 * n, 3, 3, NAMES_TAGGED, picks[n % 2], 1'b0);
        if (stim.picked_origin == pick_origin(picks[n % 2])) begin
          reached[n % 2] = reached[n % 2] + 1;
        end
      end
    end
    segment_end("temporal names held beside the CU in the builders", 20000);
    trace_mark("chain_end");
    $display("depchain: temporal hold, %0d of 4 columns beside a temporal selection, %0d of 16 constructed and %0d of 12 temporal selections",
             temporal_count, reached[0], reached[1]);
    if (temporal_count < 4 || reached[0] < 8 || reached[1] < 6) begin
      fail("temporal names held beside the CU in the builders: the planned selections were not made");
    end
  endtask
