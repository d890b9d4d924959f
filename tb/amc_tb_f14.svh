  // an early temporal name beside a job held for its tile

  // After the start of a CTU row, T (8x64, temporal) takes the first column of the new tile, N the last and
  // M the second, and M names T at A0 and A1. N's centre pass holds the temporal unit's pass register until
  // the last column arrives, and M's first evaluation of T waits there and takes the register between N's
  // centre and corner passes. The picture is one CTU wide, so N's corner lies outside it and its passes
  // wait for no tile.
  task automatic held_job();
    pic_config cfg;
    int temporal_count;
    cfg = new();
    cfg.width = 128;
    cfg.height = 512;
    cfg.intra_pct = 0;
    cfg.dense = 1'b1;
    configure(cfg, 32);
    stim.begin_picture(cfg);
    if ($test$plusargs("trace")) begin
      $display("TRACE %0d chain_begin name=held_job", cycle);
    end
    temporal_count = 0;
    for (int row = 0; row < 4; row++) begin
      stim.ctu_start(0, row, row == 0);
      stim.place_merge(0, 128 * row, 3, 6, NAMES_TAGGED, PICK_TEMPORAL, 1'b0);
      if (model.last_mv[0].temporal) begin
        temporal_count = temporal_count + 1;
      end
      stim.place_merge(120, 128 * row, 3, 3, NAMES_TAGGED, PICK_CONSTRUCTED, 1'b0);
      stim.place_merge(8, 128 * row, 3, 3, NAMES_TAGGED, PICK_CONSTRUCTED, 1'b0);
      segment_end($sformatf("job held for its tile, CTU row %0d", row), 20000);
    end
    if ($test$plusargs("trace")) begin
      $display("TRACE %0d chain_end name=held_job", cycle);
    end
    $display("depchain: held job, %0d of 4 CTU rows with a temporal selection beside the named CU", temporal_count);
    if (temporal_count < 4) begin
      fail("job held for its tile: the planned temporal selections were not made");
    end
  endtask
