  // both resets released apart

  int release_offset_bins[10];
  int release_trials = 0;
  int release_refused = 0;

  // rst_n is released gap clk cycles after presetn (before it for a negative gap), plus a random part of a
  // cycle. A master on another reset can hold a transfer over the release of presetn, but the bench's master
  // drops psel while presetn is low, so this transfer is driven here, on the falling edges of pclk.
  task automatic release_trial(int gap, bit write);
    real pclk_fall_ns;
    real clk_rise_ns;
    real assert_ns;
    real apb_release_ns;
    real core_release_ns;
    real apb_running_ns;
    int clk_cycles;
    int pclk_cycles;
    int access_cycles;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read;
    bit error;
    string kind;
    string what;

    kind = "read";
    if (write) begin
      kind = "write";
    end
    what = $sformatf("rst_n released %0d clk cycles after presetn, APB %s held over the release", gap, kind);
    address = write ? table_address(gap & 1, 1, (gap + 40) % NREF) : REG_STATUS;
    data = {17'b0, 15'(range(1, 16'h7fff))};

    // Both resets fall, and rst_n rises, 2 to 800 ps after a clk edge, and presetn falls away from the pclk
    // rising edge, so that no check samples a reset in the instant that it changes.
    @(negedge pclk);
    pclk_fall_ns = $realtime;
    @(clk_done);
    clk_rise_ns = $realtime;
    do begin
      assert_ns = clk_rise_ns + real'(range_on(RNG_RESET, 2, 800)) / 1000.0;
    end while (assert_ns > pclk_fall_ns + 2.45 && assert_ns < pclk_fall_ns + 2.55);
    #(assert_ns - clk_rise_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_core();

    // each held at least the minimum length, presetn released 1 ns after a falling edge of pclk
    clk_cycles = (gap < 0) ? 1 - gap : 1;
    pclk_cycles = int'($ceil((assert_ns - pclk_fall_ns + RESET_NS + real'(clk_cycles) * period_ns) / 5.0));
    apb_release_ns = pclk_fall_ns + real'(pclk_cycles) * 5.0 + 1.0;
    clk_cycles = $rtoi((apb_release_ns + real'(gap) * period_ns - clk_rise_ns) / period_ns + 0.5);
    core_release_ns = clk_rise_ns + real'(clk_cycles) * period_ns + real'(range_on(RNG_RESET, 2, 800)) / 1000.0;
    fork
      begin
        #(core_release_ns - assert_ns);
        rst_n = 1'b1;
      end
    join_none

    // setup phase in the first pclk cycle after presetn, access phase while the APB domain is still in reset
    #(apb_release_ns - assert_ns);
    presetn = 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : rng_next(RNG_APB);
    @(negedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    apb_running_ns = $realtime;
    release_offset_bins[int'($floor((apb_running_ns - last_clk_edge_ns) / period_ns * 10.0)) % 10]++;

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
    release_trials = release_trials + 1;
    release_refused = release_refused + int'(error);

    // PSLVERR while the core reset is still seen, OKAY from 2 clk and 3 pclk cycles after rst_n
    if (!apb_pready) begin
      fail($sformatf("%s: no pready in 400 pclk cycles", what));
    end else if (error && (read !== '0 || access_cycles != 3)) begin
      fail($sformatf("%s: PSLVERR with data %h in access cycle %0d, expected data 0 in cycle 3", what, read,
                     access_cycles));
    end else if (!error && core_release_ns > apb_running_ns) begin
      fail($sformatf("%s: OKAY while rst_n was still low as the APB domain left reset", what));
    end else if (error && core_release_ns < apb_running_ns + 5.0 - 2.0 * period_ns - 15.0) begin
      fail($sformatf("%s: PSLVERR %0.3f ns after rst_n rose", what, apb_running_ns + 5.0 - core_release_ns));
    end else if (!error && write) begin
      note_write(address, data);
    end else if (!error && read !== expected_value(REG_STATUS)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", what, read, expected_value(REG_STATUS)));
    end

    // first access after rst_n, which also shows whether the write took effect
    wait (rst_n);
    first_read_after(1'b1, address, what);
  endtask

  task automatic test_release_order();
    int bins_hit;
    foreach (release_offset_bins[b]) begin
      release_offset_bins[b] = 0;
    end
    release_trials = 0;
    release_refused = 0;

    for (int gap = -16; gap <= 12; gap++) begin
      release_trial(gap, 1'b0);
      release_trial(gap, 1'b1);
    end

    bins_hit = 0;
    foreach (release_offset_bins[b]) begin
      bins_hit = bins_hit + int'(release_offset_bins[b] > 0);
    end
    $display("apbreset: %0d transfers held over presetn, %0d refused, APB reset ended in %0d of 10 tenths of a clk cycle",
             release_trials, release_refused, bins_hit);
    check_all_registers("after the release trials");
  endtask
