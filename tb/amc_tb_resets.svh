  // resets with the clock gates closed

  // access cycle in which an APB transfer completes, sampled at the falling edges of pclk
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read, output bit error, output bit dropped, output int cycles);
    int count;
    count = 0;
    fork
      apb_access(write, address, data, read, error, dropped);
      begin
        @(negedge pclk);
        while (!(apb_psel && apb_penable) && !apb_done) begin
          @(negedge pclk);
        end
        count = 1;
        while (!apb_pready && !apb_done && count < 400) begin
          @(negedge pclk);
          count = count + 1;
        end
      end
    join
    cycles = count;
  endtask

  // An access refused because the core is in reset completes in access cycle 2, and one that the core
  // decides, OKAY or PSLVERR, in cycle 5 or 6.
  task automatic check_access_cycle(bit in_reset, int cycles, string what);
    if (in_reset && cycles != 2) begin
      fail($sformatf("%s: access refused in reset completed in access cycle %0d, not 2", what, cycles));
    end else if (!in_reset && cycles != 5 && cycles != 6) begin
      fail($sformatf("%s: access completed in access cycle %0d, not 5 or 6", what, cycles));
    end
  endtask

  // The 64x64 temporal CU expands and stalls on mv_ready, so the sequencer's issue is low. Its expansion
  // waits for words read from the tile, and every reset empties the read queue, so issue stays low for the
  // whole reset although the output buffer's reset raises pipe_en. The CUs at (64,0) and (64,8) are built
  // and wait for their indices, which leaves the list's write slot at 1 and no slot free to build into. The
  // CU at (72,0) is cut after two beats, and the right tile is still arriving.
  task automatic closed_gates(pic_config cfg, string what, output int expanding);
    int cut;
    mv_ready_pct = 100;
    wb_ready_pct = 100;
    colreq_ready_pct = 100;
    colrsp_gap_pct = 70;
    index_early = 1'b0;
    cmd_pause_beat = -1;
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);

    // every merge CU since the core reset has been built, and an odd count leaves the write slot at 1
    if (stim.serial % 2 == 1) begin
      stim.place_merge(0, 64, 3, 3, NAMES_FINAL, PICK_AFFINE, 1'b0);
    end
    expanding = stim.serial;
    stim.place_merge(0, 0, 6, 6, NAMES_FINAL, PICK_TEMPORAL, 1'b0);
    if (!model.last_mv[0].temporal) begin
      fail($sformatf("%s: the 64x64 CU has no temporal candidate to select", what));
    end
    stim.place_merge(64, 0, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    stim.place_merge(64, 8, 3, 3, NAMES_FINAL, PICK_AFFINE, 1'b0);
    cut = stim.serial;
    stim.next_gap = 24;
    stim.place_merge(72, 0, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);

    `AMC_WAIT(merge_accepted == cut, 4000, $sformatf("%s: commands before the cut one", what))
    cmd_pause_beat = 2;
    `AMC_WAIT(mv_counted && mv_beats >= 6, 4000, $sformatf("%s: expansion of the temporal CU", what))
    mv_ready_pct = 0;
    `AMC_WAIT(cmd_active && cmd_current.serial == cut && cmd_beat == 2, 400,
              $sformatf("%s: command cut after two beats", what))
    wait_cycles(200);
    if (!mv_valid || index_taken != expanding + 1 || !cmd_active || cmd_beat != 2) begin
      fail($sformatf("%s: traffic not held (mv_valid %b, %0d indices taken, command at beat %0d)", what,
                     mv_valid, index_taken, cmd_beat));
    end
    if (!response_active) begin
      fail($sformatf("%s: no tile response under way", what));
    end
  endtask

  // picture size, tables and CTRL read back 0, then firmware sets them up again
  task automatic core_registers_after(pic_config cfg, string what);
    logic [31:0] read;
    bit error;
    bit dropped;
    int cycles;
    int bank;
    int tries;
    bank = int'(cfg.slice.table_bank);
    tries = 0;
    error = 1'b1;
    while (error && tries < 8) begin
      timed_access(1'b0, REG_PIC_SIZE, '0, read, error, dropped, cycles);
      check_access_cycle(error, cycles, $sformatf("%s: PIC_SIZE read %0d", what, tries));
      tries = tries + 1;
    end
    if (error || dropped || read !== 32'h0) begin
      fail($sformatf("%s: PIC_SIZE reads %h after %0d tries (pslverr %b, dropped %b), expected 0", what, read,
                     tries, error, dropped));
    end
    reg_check(REG_CTRL, 32'h0, what);
    reg_check(REG_ERROR, 32'h0, what);
    reg_check(REG_STATUS, 32'h1, what);
    for (int list = 0; list < 2; list++) begin
      for (int ref_id = 0; ref_id < 8; ref_id++) begin
        reg_check(table_address(bank, list, ref_id), 32'h0, what);
      end
    end

    // accepted only with the bank's busy count and STATUS cleared
    timed_access(1'b1, REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)}, read, error, dropped, cycles);
    check_access_cycle(1'b0, cycles, $sformatf("%s: PIC_SIZE write", what));
    if (error || dropped) begin
      fail($sformatf("%s: PIC_SIZE write refused (pslverr %b, dropped %b)", what, error, dropped));
    end
    write_tables(bank, 8);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // every stream port offers, and the block neither offers nor takes, in the first clk cycle after release
  task automatic first_cycle_ports(string what);
    @(clk_done);
    @(negedge clk);
    if (!cmd_valid || !midx_valid || !mv_ready || !wb_ready || !colreq_ready) begin
      fail($sformatf("%s: first cycle after release without cmd_valid %b midx_valid %b mv_ready %b wb_ready %b colreq_ready %b",
                     what, cmd_valid, midx_valid, mv_ready, wb_ready, colreq_ready));
    end
    if (cmd_ready || midx_ready || colrsp_ready || mv_valid || wb_valid || colreq_valid) begin
      fail($sformatf("%s: first cycle after release with cmd_ready %b midx_ready %b colrsp_ready %b mv_valid %b wb_valid %b colreq_valid %b",
                     what, cmd_ready, midx_ready, colrsp_ready, mv_valid, wb_valid, colreq_valid));
    end
  endtask

  task automatic gated_core_reset();
    pic_config cfg;
    logic [31:0] read;
    bit error;
    bit dropped;
    bit done;
    int cycles;
    int expanding;
    real asserted_ns;
    string what;
    what = "rst_n alone with the gates closed";
    cfg = new();
    cfg.width = 384;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.index_delay_max = 0;
    configure(cfg, 8);
    closed_gates(cfg, what, expanding);

    // a PIC_SIZE read across the reset ends with the old value or is refused, but is never dropped
    done = 1'b0;
    fork
      begin
        apb_access(1'b0, REG_PIC_SIZE, '0, read, error, dropped);
        done = 1'b1;
      end
    join_none
    @(posedge pclk);
    while (!apb_psel) begin
      @(posedge pclk);
    end

    #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    rst_n = 1'b0;
    forget_core();
    asserted_ns = $realtime;

    // the next picture is queued while rst_n is low, so that every source offers in the first cycle
    wait_cycles(4);
    mv_ready_pct = 100;
    cmd_pause_beat = -1;
    index_early = 1'b1;
    colrsp_gap_pct = 20;
    note_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    plan_tables(int'(cfg.slice.table_bank), 8, 1'b0);
    stim.begin_picture(cfg);
    stim.ctu_start(0, 0, 1'b1);
    stim.place_merge(0, 0, 3, 3, NAMES_TAGGED, PICK_AFFINE, 1'b0);
    stim.place_merge(8, 0, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    stim.place_merge(0, 8, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    stim.place_merge(8, 8, 3, 3, NAMES_TAGGED, PICK_LISTED, 1'b0);
    stim.place_merge(16, 0, 4, 4, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
    random_region(0, 16, 4);
    random_region(16, 16, 4);
    random_region(32, 0, 5);
    random_region(0, 32, 5);
    random_region(32, 32, 5);

    wait (done);
    if (dropped) begin
      fail($sformatf("%s: PIC_SIZE read dropped by the core reset", what));
    end else if (error ? read !== '0 : read !== {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)}) begin
      fail($sformatf("%s: PIC_SIZE read across the reset ended with pslverr %b and data %h", what, error, read));
    end

    // an access that starts once the pclk domain sees the core reset is refused
    if ($realtime < asserted_ns + 15.0) begin
      #(asserted_ns + 15.0 - $realtime);
    end
    timed_access(1'b0, REG_PIC_SIZE, '0, read, error, dropped, cycles);
    check_access_cycle(1'b1, cycles, $sformatf("%s: PIC_SIZE read in reset", what));
    if (!error || dropped || read !== '0) begin
      fail($sformatf("%s: PIC_SIZE read in reset ended with pslverr %b, dropped %b and data %h", what, error,
                     dropped, read));
    end
    // released at 40 ns, or off the pclk edge if the refused read ran past it
    if ($realtime < asserted_ns + RESET_NS) begin
      #(asserted_ns + RESET_NS - $realtime);
    end else begin
      #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    end
    rst_n = 1'b1;
    $display("resets: rst_n with the gates closed held %0.3f ns", $realtime - asserted_ns);

    fork
      first_cycle_ports(what);
      begin
        @(posedge pclk);
        @(negedge pclk);
        if (!apb_psel) begin
          fail($sformatf("%s: no APB access offered in the first pclk cycle after release", what));
        end
      end
      core_registers_after(cfg, what);
    join
    segment_end(what, 30000);
  endtask

  task automatic gated_apb_reset();
    pic_config cfg;
    logic [31:0] read;
    bit error;
    bit dropped;
    bit done;
    int cycles;
    int expanding;
    int bank;
    logic [15:0] entries[2][8];
    string what;
    what = "presetn alone with the gates closed";
    cfg = new();
    cfg.width = 384;
    cfg.height = 256;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    cfg.index_delay_max = 0;
    cfg.slice.table_bank = 1'b1;
    configure(cfg, 8);
    bank = int'(cfg.slice.table_bank);
    foreach (entries[list, ref_id]) begin
      entries[list][ref_id] = table_value[bank][list][ref_id];
    end
    closed_gates(cfg, what, expanding);

    // a table write to the busy bank in progress, which the reset drops
    done = 1'b0;
    fork
      begin
        apb_access(1'b1, table_address(bank, 0, 3), 32'h0000_0a5a, read, error, dropped);
        done = 1'b1;
      end
    join_none
    @(posedge pclk);
    while (!apb_penable) begin
      @(posedge pclk);
    end
    #(real'(range_on(RNG_RESET, 1, 4900)) / 1000.0);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    wait (done);
    if (!dropped && !error) begin
      fail($sformatf("%s: table write to the busy bank taken", what));
    end

    // the APB master starts in the first pclk cycle after release while the core is still stalled
    fork
      begin
        @(posedge pclk);
        @(negedge pclk);
        if (!apb_psel) begin
          fail($sformatf("%s: no APB access offered in the first pclk cycle after release", what));
        end
      end
      begin
        timed_access(1'b0, REG_PIC_SIZE, '0, read, error, dropped, cycles);
        $display("resets: first access after presetn completed in access cycle %0d", cycles);
        if (error || dropped || read !== pic_value) begin
          fail($sformatf("%s: first access reads PIC_SIZE %h (pslverr %b, dropped %b), expected %h", what, read,
                         error, dropped, pic_value));
        end
      end
    join
    timed_access(1'b0, REG_CTRL, '0, read, error, dropped, cycles);
    check_access_cycle(1'b0, cycles, what);
    if (error || read !== 32'h1) begin
      fail($sformatf("%s: CTRL reads %h (pslverr %b), expected 1", what, read, error));
    end
    if (!mv_valid || index_taken != expanding + 1 || !cmd_active || cmd_beat != 2) begin
      fail($sformatf("%s: traffic moved during the reset (mv_valid %b, %0d indices taken, command at beat %0d)",
                     what, mv_valid, index_taken, cmd_beat));
    end

    // the held traffic completes from where it stood, and the tables kept their entries
    mv_ready_pct = 100;
    cmd_pause_beat = -1;
    segment_end(what, 30000);
    foreach (entries[list, ref_id]) begin
      reg_check(table_address(bank, list, ref_id), {16'b0, entries[list][ref_id]}, what);
    end
    reg_check(REG_PIC_SIZE, pic_value, what);
  endtask
