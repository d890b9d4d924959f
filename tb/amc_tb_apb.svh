  // both resets released apart

  // Times and offsets of the release trials are whole tenths of a picosecond, the bench's precision, because
  // the pclk edges lie half a picosecond off the clk grid.
  localparam longint PCLK_TENTHS = 50000;

  longint core_edge_at = 0;
  bit core_edge_seen = 1'b0;
  int release_trials = 0;
  int release_refused = 0;
  int release_window = 0;
  int release_nearest[4][2];
  longint release_grid = 1;
  longint release_base = 1;

  // $realtime inside a cast reads as whole ns in Verilator, so it goes through a real first
  function automatic longint now_tenths();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 10000.0);
  endfunction

  function automatic longint clk_tenths();
    return 10 * longint'(clk_high_ps + clk_low_ps);
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic real in_ps(longint tenths);
    return real'(tenths) / 10.0;
  endfunction

  // rst_n is released gap clk cycles after presetn (before it for a negative gap). The first pclk edge after
  // presetn (edge 1) is placed offset after a clk edge by waiting for a pclk edge at that phase, since the
  // clock generators are shared. The core leaves reset at the second clk edge after rst_n rises, so the gap
  // and the offset fix where that edge falls against pclk edges 0 and 1. A master on another reset can hold a
  // transfer over the release of presetn, but the bench's master drops psel while presetn is low, so this
  // transfer is driven here, on the falling edges of pclk.
  task automatic release_trial(int gap, bit write, longint offset);
    longint period;
    longint clk_at;
    longint first_at;
    longint earliest_at;
    longint assert_at;
    longint apb_release_at;
    longint core_release_at;
    longint core_plan_at;
    longint apb_cycle;
    longint from_edge1;
    longint from_edge0;
    longint reset_length;
    longint core_delay;
    longint assert_delay;
    int access_cycles;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read;
    bit error;
    bit refused;
    string kind;
    string what;
    string outcome;
    string expected;

    kind = write ? "write" : "read";
    what = $sformatf("APB %s held over presetn, rst_n %0d clk cycles after presetn, pclk edge 1 %0.1f ps after clk",
                     kind, gap, in_ps(offset));
    address = write ? table_address(gap & 1, 1, (gap + 40) % NREF) : REG_STATUS;
    data = {17'b0, 15'(range(1, 16'h7fff))};
    core_delay = 10 * longint'(range_on(RNG_RESET, 2, 800));
    assert_delay = 10 * longint'(range_on(RNG_RESET, 2, 800));
    period = clk_tenths();
    reset_length = longint'(RESET_NS * 10000.0);

    // first pclk edge at the offset, late enough for both resets to last their minimum
    @(negedge pclk);
    first_at = now_tenths() + PCLK_TENTHS / 2;
    earliest_at = now_tenths() + reset_length + 15000 + longint'((gap < 0) ? -gap : 0) * period + 4 * period;
    @(clk_done);
    clk_at = now_tenths();
    while (first_at < earliest_at || (first_at - clk_at) % period != offset) begin
      first_at = first_at + PCLK_TENTHS;
      if (first_at > earliest_at + 200_000_000) begin
        fail($sformatf("%s: no pclk edge at that offset within 20 us", what));
        return;
      end
    end

    // rst_n rises and both resets fall 2 to 800 ps after a clk edge, presetn rises 1 ns after a falling edge
    // of pclk, and presetn falls 50 ps or more from a rising edge, so that no check samples a reset in the
    // instant that it changes
    apb_release_at = first_at - 15000;
    apb_cycle = floor_div(apb_release_at - clk_at, period);
    core_release_at = clk_at + (apb_cycle + gap) * period + core_delay;
    core_plan_at = clk_at + (apb_cycle + gap + 2) * period;
    assert_at = ((core_release_at < apb_release_at) ? core_release_at : apb_release_at) - reset_length;
    assert_at = clk_at + floor_div(assert_at - assert_delay - clk_at, period) * period + assert_delay;
    while ((first_at - assert_at) % PCLK_TENTHS <= 500 || (first_at - assert_at) % PCLK_TENTHS >= PCLK_TENTHS - 500) begin
      assert_at = assert_at - period;
    end
    if (assert_at <= clk_at) begin
      fail($sformatf("%s: reset would start %0.1f ps before the trial", what, in_ps(clk_at - assert_at)));
      return;
    end

    #(real'(assert_at - clk_at) / 10000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_core();
    core_edge_seen = 1'b0;
    fork
      begin
        #(real'(core_release_at - assert_at) / 10000.0);
        rst_n = 1'b1;
        @(clk_done);
        @(clk_done);
        core_edge_at = now_tenths();
        core_edge_seen = 1'b1;
      end
    join_none

    // setup phase in the first pclk cycle after presetn, access phase while the APB domain is still in reset
    #(real'(apb_release_at - assert_at) / 10000.0);
    presetn = 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : rng_next(RNG_APB);
    @(posedge pclk);
    if (now_tenths() != first_at || now_tenths() - longint'(last_clk_edge_ns * 10000.0) != offset) begin
      fail($sformatf("%s: pclk edge 1 at %0.1f ps, %0.1f ps after clk, expected at %0.1f ps", what,
                     in_ps(now_tenths()), in_ps(now_tenths() - longint'(last_clk_edge_ns * 10000.0)),
                     in_ps(first_at)));
    end
    @(negedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);

    // held with PREADY low, and PSLVERR and PRDATA low until PREADY
    access_cycles = 1;
    do begin
      @(negedge pclk);
      access_cycles = access_cycles + 1;
      if (!apb_pready && (apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
        fail($sformatf("%s: pslverr %b and prdata %h with pready low in access cycle %0d", what, apb_pslverr,
                       apb_prdata, access_cycles));
      end
    end while (!apb_pready && access_cycles < 400);
    read = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // refused exactly when the core leaves reset after pclk edge 1, whose sample decides at the first edge
    // after the APB reset
    wait (core_edge_seen);
    from_edge1 = core_edge_at - first_at;
    from_edge0 = from_edge1 + PCLK_TENTHS;
    refused = from_edge1 > 0;
    release_trials = release_trials + 1;
    release_refused = release_refused + int'(error);
    release_window = release_window + int'(from_edge0 > 0);
    for (int n = 0; n < 4; n++) begin
      if (((n < 2) ? from_edge0 : from_edge1) == ((n % 2 == 1) ? release_grid - release_base % release_grid
                                                               : -release_base)) begin
        release_nearest[n][write] = release_nearest[n][write] + 1;
      end
    end
    outcome = "OKAY";
    if (!apb_pready) begin
      outcome = "no pready";
    end else if (error) begin
      outcome = "PSLVERR";
    end
    $display("apbreset: %s, rst_n %0d clk cycles after presetn, pclk edge 1 %0.1f ps after clk, core out of reset %0.1f ps from edge 1 and %0.1f ps from edge 0: %s in access cycle %0d",
             kind, gap, in_ps(offset), in_ps(from_edge1), in_ps(from_edge0), outcome, access_cycles);

    if (core_edge_at != core_plan_at) begin
      fail($sformatf("%s: core left reset at %0.1f ps, expected %0.1f ps", what, in_ps(core_edge_at),
                     in_ps(core_plan_at)));
    end else if (!apb_pready) begin
      fail($sformatf("%s: no pready in 400 pclk cycles", what));
    end else if (error && (read !== '0 || access_cycles != 3)) begin
      fail($sformatf("%s: PSLVERR with data %h in access cycle %0d, expected data 0 in cycle 3", what, read,
                     access_cycles));
    end else if (error != refused) begin
      expected = refused ? "PSLVERR" : "OKAY";
      fail($sformatf("%s: %s with the core out of reset %0.1f ps from pclk edge 1, expected %s", what, outcome,
                     in_ps(from_edge1), expected));
    end else if (!error && write) begin
      note_write(address, data);
    end else if (!error && read !== expected_value(REG_STATUS)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", what, read, expected_value(REG_STATUS)));
    end

    // first access after rst_n, which also shows whether the write took effect
    wait (rst_n);
    first_read_after(1'b1, address, what);
  endtask

  // Offset of pclk edge 1 that puts the core's edge just before (after = 0) or just after pclk edge 0 or 1, and
  // the gap that does it. Offsets lie on a grid of gcd(5 ns, period) set by the clocks' phases, so the nearest
  // to a clk edge are release_base after it and grid - release_base before the next.
  function automatic longint nearest_offset(bit edge1, bit after);
    longint offset;
    offset = after ? clk_tenths() - release_grid + release_base % release_grid : release_base;
    return edge1 ? offset : (offset + PCLK_TENTHS) % clk_tenths();
  endfunction

  function automatic int nearest_gap(bit edge1, bit after);
    longint offset;
    longint core_edge;
    offset = nearest_offset(edge1, after);
    core_edge = edge1 ? longint'(after) : floor_div(offset - PCLK_TENTHS, clk_tenths()) + longint'(after);
    return int'(core_edge - 2 - floor_div(offset - 15000, clk_tenths()));
  endfunction

  // pclk edges from one trial's edge 1 to the next, whose gap is given
  function automatic int release_spacing(int gap);
    return 24 + ((gap < 0) ? int'((longint'(-gap) * clk_tenths() + PCLK_TENTHS - 1) / PCLK_TENTHS) : 0);
  endfunction

  // offset of the pclk edge n edges after one at release_base
  function automatic longint edge_offset(int n);
    return ((release_base + PCLK_TENTHS * longint'(n)) % clk_tenths() + clk_tenths()) % clk_tenths();
  endfunction

  // Every trial waits for a pclk edge at its own offset. The offsets of successive pclk edges step by 5 ns
  // modulo the clk period and repeat after period / grid edges (91 edges at 910 ps), so the offsets are taken
  // from edge numbers spaced by the length of a trial, and each trial waits only for the end of the last. A
  // trial with the core's edge next to pclk edge 0 or 1 goes where its offset comes next, unless a sweep
  // trial fits before it.
  task automatic test_release_order();
    int position;
    int sweep;
    int nearest;
    int gap;
    int target;
    longint offset;
    longint rise_at;
    longint start_at;
    bit write;
    bit edge1;
    bit after;
    string what;
    string side;
    foreach (release_nearest[n, kind]) begin
      release_nearest[n][kind] = 0;
    end
    release_trials = 0;
    release_refused = 0;
    release_window = 0;

    // grid and phase of the pclk edges against clk
    @(negedge pclk);
    rise_at = now_tenths() + PCLK_TENTHS / 2;
    @(clk_done);
    start_at = now_tenths();
    release_grid = 1;
    for (longint divisor = 2; divisor <= clk_tenths(); divisor++) begin
      if (PCLK_TENTHS % divisor == 0 && clk_tenths() % divisor == 0) begin
        release_grid = divisor;
      end
    end
    release_base = (rise_at - start_at) % release_grid;
    if (release_base == 0) begin
      release_base = release_grid;
    end
    $display("apbreset: clk period %0.1f ps, pclk edges %0.1f ps after a clk edge modulo %0.1f ps",
             in_ps(clk_tenths()), in_ps(release_base % release_grid), in_ps(release_grid));

    // rst_n from 16 clk cycles before presetn to 12 after it, a read and a write each, and each of the four
    // nearest placements as a read and a write
    sweep = 0;
    nearest = 0;
    position = 0;
    while (sweep < 58 || nearest < 8) begin
      edge1 = nearest[1];
      after = nearest[0];
      target = -1;
      if (nearest < 8 && sweep > 0) begin
        offset = nearest_offset(edge1, after);
        for (int n = position + release_spacing(nearest_gap(edge1, after)); target < 0; n++) begin
          if (edge_offset(n) == offset) begin
            target = n;
          end
        end
      end
      if (sweep == 0 || (sweep < 58 && (target < 0 || target >= position + release_spacing(-16 + sweep / 2)
                                                            + release_spacing(nearest_gap(edge1, after))))) begin
        gap = -16 + sweep / 2;
        write = sweep[0];
        if (sweep > 0) begin
          position = position + release_spacing(gap);
        end

        // never on a clk edge
        if (edge_offset(position) == 0) begin
          position = position + 1;
        end
        offset = edge_offset(position);
        sweep = sweep + 1;
      end else begin
        gap = nearest_gap(edge1, after);
        write = (nearest >= 4);
        position = target;
        nearest = nearest + 1;
      end
      release_trial(gap, write, offset);
    end

    $display("apbreset: %0d transfers held over presetn in %0d ns, %0d refused, %0d with the core still in reset at pclk edge 0",
             release_trials, (now_tenths() - start_at) / 10000, release_refused, release_window);
    foreach (release_nearest[n, kind]) begin
      if (release_nearest[n][kind] == 0) begin
        what = kind ? "write" : "read";
        side = n[0] ? "after" : "before";
        fail($sformatf("release trials: no %s with the core out of reset next to pclk edge %0d, %s it", what,
                       n / 2, side));
      end
    end
    check_all_registers("after the release trials");
  endtask
