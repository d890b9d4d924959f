module amc_tb;

  // the bench sets its own time unit, because at a precision of 1 ns the
  // clock half-periods round to zero and time never advances
  timeunit 1ns;
  timeprecision 100fs;

  import amc_pkg::*;
  import amc_model_pkg::*;
  import amc_tb_pkg::*;

  localparam int LATENCY = 8;
  localparam real RESET_NS = 40.0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real period_ns = 0.909;
  int clk_high_ps = 454;
  int clk_low_ps = 455;

  // ports
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [255:0] cmd_data = '0;
  logic midx_valid = 1'b0;
  logic midx_ready;
  logic [2:0] midx_value = '0;
  logic colreq_valid;
  logic colreq_ready = 1'b0;
  logic [31:0] colreq_data;
  logic colrsp_valid = 1'b0;
  logic colrsp_ready;
  logic [255:0] colrsp_data = '0;
  logic mv_valid;
  logic mv_ready = 1'b0;
  logic [255:0] mv_data;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [127:0] wb_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  amc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .midx_valid(midx_valid),
    .midx_ready(midx_ready),
    .midx_value(midx_value),
    .colreq_valid(colreq_valid),
    .colreq_ready(colreq_ready),
    .colreq_data(colreq_data),
    .colrsp_valid(colrsp_valid),
    .colrsp_ready(colrsp_ready),
    .colrsp_data(colrsp_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  amc_model model;
  amc_stim stim;
  string test_name = "workload";
  longint cycle = 0;
  longint pcycle = 0;
  int error_count = 0;
  bit armed = 1'b0;

  // knobs that the tests set and the port drivers read
  int mv_ready_pct = 100;
  int wb_ready_pct = 100;
  int colreq_ready_pct = 100;
  int colrsp_gap_pct = 0;
  int beat_gap_pct = 0;
  bit index_early = 1'b0;
  bit midx_hold = 1'b0;
  bit cmd_hold = 1'b0;
  int cmd_pause_beat = -1;

  // progress since the last core reset
  int merge_accepted = 0;
  int index_taken = 0;
  bit writeback_done[int];
  int response_beats = 0;
  int wb_wait_cycles = 0;

  // figures
  longint free8_last = -1;
  bit free8_previous = 1'b0;
  longint free8_sum = 0;
  int free8_count = 0;
  bit free8_steady = 1'b0;
  longint steady_sum = 0;
  int steady_count = 0;
  longint chain_last = -1;
  int chain_serial = -10;
  longint chain_sum = 0;
  int chain_count = 0;
  longint chain_worst = 0;
  int latency_max = 0;
  int latency_count = 0;

  // collocated responder state
  tile_item response_queue[$];
  longint request_cycle[$];
  longint fill_sum = 0;
  int fill_count = 0;
  tile_item response_current = null;
  bit response_active = 1'b0;
  int response_beat = 0;

  // per CU output record, in CU order since the last core reset
  longint index_cycle[$];
  longint first_cycle[$];
  longint last_cycle[$];
  int beat_count[$];
  bit temporal_cu[$];
  int ready_low[$];

  function automatic void fail(string text);
    error_count = error_count + 1;
    $display("BENCH FAIL %s (clk cycle %0d, %0t)", text, cycle, $time);
    if (error_count >= 8) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // clocks

  initial begin
    int phase_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      // int' rounds to nearest, so it takes the period itself
      clk_high_ps = int'(period_ns * 1000.0) / 2;
      clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    end
    phase_ps = range_on(RNG_CLOCK, 0, 899);
    #(real'(phase_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
    end
  end

  // pclk runs at 5 ns with a random phase against clk
  // The phase is half a picosecond off the clk grid, so that no pclk edge
  // falls in the time step of a clk edge, where the order of the two
  // domains' processes would be each simulator's own.
  initial begin
    int phase_ps;
    phase_ps = range_on(RNG_CLOCK, 0, 4999);
    #((real'(phase_ps) + 0.5) / 1000.0);
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // with +port_trace, one line for each clk edge at which a port hands over
  // data, and for each APB completion, to compare the stimulus and the
  // cycles of two simulators
  bit port_trace = 1'b0;

  function automatic string port_word(bit taken, logic [31:0] value);
    return taken ? $sformatf("%h", value) : "-";
  endfunction

  initial port_trace = $test$plusargs("port_trace");

  always @(posedge clk) begin
    if (port_trace && rst_n) begin
      if ((cmd_valid && cmd_ready) || (midx_valid && midx_ready) || (colreq_valid && colreq_ready) ||
          (colrsp_valid && colrsp_ready) || (mv_valid && mv_ready) || (wb_valid && wb_ready)) begin
        $display("PORT %0d cmd %s midx %s colreq %s colrsp %b mv %s wb %s", cycle,
                 port_word(cmd_valid && cmd_ready, cmd_data[31:0]), port_word(midx_valid && midx_ready, 32'(midx_value)),
                 port_word(colreq_valid && colreq_ready, colreq_data), colrsp_valid && colrsp_ready,
                 port_word(mv_valid && mv_ready, mv_data[31:0]), port_word(wb_valid && wb_ready, wb_data[31:0]));
      end
    end
  end

  always @(posedge pclk) begin
    if (port_trace && apb_psel && apb_penable && apb_pready) begin
      $display("PORT apb %0d %b %h %h %h %b", pcycle, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pslverr);
    end
  end

  // command source

  // Every input of the block is driven with nonblocking assignments from always blocks. Driven from a
  // process that resumes on a clock edge, Verilator can let the block sample the new value at that edge.
  cmd_item cmd_current = null;
  bit cmd_active = 1'b0;
  int cmd_beat = 0;
  int cmd_wait = 0;

  task automatic command_step();
    cmd_item head;
    bit ready_to_go;
    bit gap_drawn;
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_active = 1'b0;
      cmd_beat = 0;
      cmd_wait = 0;
      merge_accepted = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_beat = cmd_beat + 1;
        if (cmd_beat == cmd_current.beats.size()) begin
          if (cmd_current.serial >= 0) begin
            merge_accepted = cmd_current.serial + 1;
          end
          if (cmd_current.free8 && free8_previous && free8_last >= 0 && free8_steady) begin
            if (response_active || response_queue.size() > 0 || stim.tiles.size() > 0) begin
              fail($sformatf("steady 8x8 interval of CU %0d measured while a tile is requested or arriving",
                             cmd_current.serial));
            end
            steady_sum = steady_sum + (cycle - free8_last);
            $display("INTERVAL cu8 serial=%0d cycles=%0d part=steady", cmd_current.serial, cycle - free8_last);
            steady_count = steady_count + 1;
          end else if (cmd_current.free8 && free8_previous && free8_last >= 0) begin
            free8_sum = free8_sum + (cycle - free8_last);
            $display("INTERVAL cu8 serial=%0d cycles=%0d part=start", cmd_current.serial, cycle - free8_last);
            free8_count = free8_count + 1;
          end
          free8_previous = cmd_current.free8;
          free8_last = cycle;
          cmd_active = 1'b0;
        end
      end
      if (!cmd_active && !cmd_hold && stim.cmds.size() > 0) begin
        head = stim.cmds[0];
        ready_to_go = (head.after_index < 0 || index_taken > head.after_index) &&
                      (head.after_writeback < 0 || writeback_done.exists(head.after_writeback));
        if (ready_to_go) begin
          if (cmd_wait < head.gap) begin
            cmd_wait = cmd_wait + 1;
          end else begin
            cmd_current = stim.cmds.pop_front();
            cmd_active = 1'b1;
            cmd_beat = 0;
            cmd_wait = 0;
          end
        end
      end
      gap_drawn = chance_on(RNG_CMD, beat_gap_pct);
      if (cmd_active && !(cmd_beat > 0 && gap_drawn) &&
          !(cmd_beat == cmd_pause_beat && cmd_current.beats.size() == BEATS_MERGE_CU)) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_current.beats[cmd_beat];
      end else begin
        cmd_valid <= 1'b0;
        cmd_data <= rng_wide(RNG_CMD);
      end
    end
  endtask

  // merge index source

  index_item index_current = null;
  bit index_active = 1'b0;
  int index_wait = 0;
  longint pending_index[$];
  bit pending_ok[$];

  task automatic index_step();
    index_item head;
    if (!rst_n) begin
      midx_valid <= 1'b0;
      index_active = 1'b0;
      index_wait = 0;
      index_taken = 0;
    end else begin
      if (midx_valid && midx_ready) begin
        pending_index.push_back(cycle);
        pending_ok.push_back(mv_ready);
        index_cycle.push_back(cycle);
        if (index_current.chain && index_current.serial == chain_serial + 1 && chain_last >= 0) begin
          chain_sum = chain_sum + (cycle - chain_last);
          chain_count = chain_count + 1;
          if (cycle - chain_last > chain_worst) begin
            chain_worst = cycle - chain_last;
          end
        end
        if (index_current.chain) begin
          chain_serial = index_current.serial;
          chain_last = cycle;
        end
        index_taken = index_taken + 1;
        index_active = 1'b0;
      end
      if (!index_active && !midx_hold && stim.indices.size() > 0) begin
        head = stim.indices[0];
        if (merge_accepted > head.serial || index_early) begin
          if (index_wait < head.delay) begin
            index_wait = index_wait + 1;
          end else begin
            index_current = stim.indices.pop_front();
            index_active = 1'b1;
            index_wait = 0;
          end
        end
      end
      if (index_active) begin
        midx_valid <= 1'b1;
        midx_value <= 3'(index_current.value);
      end else begin
        midx_valid <= 1'b0;
        midx_value <= 3'(rng_next(RNG_INDEX));
      end
    end
  endtask

  // collocated responder

  function automatic logic [255:0] response_data(tile_item tile, int beat);
    int x8;
    int y8;
    x8 = tile.tile_x * 16 + (beat >> 3);
    y8 = tile.tile_y * 16 + 2 * (beat & 7);
    return {stim.col_word(tile.picture, x8, y8 + 1, 1'b1), stim.col_word(tile.picture, x8, y8 + 1, 1'b0),
            stim.col_word(tile.picture, x8, y8, 1'b1), stim.col_word(tile.picture, x8, y8, 1'b0)};
  endfunction

  task automatic collocated_step();
    colreq_t request;
    tile_item tile;
    int found;
    bit gap_drawn;
    // requests are judged only after the first reset, because a random start state can raise colreq_valid
    if (!rst_n || !armed) begin
      colreq_ready <= 1'b0;
      colrsp_valid <= 1'b0;
      response_queue.delete();
      request_cycle.delete();
      response_active = 1'b0;
      response_beat = 0;
    end else begin
      if (colreq_valid && colreq_ready) begin
        request = colreq_t'(colreq_data);
        found = -1;
        for (int n = 0; n < stim.tiles.size() && found < 0; n++) begin
          if (stim.tiles[n].group != stim.tiles[0].group) begin
            break;
          end
          if (stim.tiles[n].tile_x == int'(request.tile_x) && stim.tiles[n].tile_y == int'(request.tile_y)) begin
            found = n;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected tile request (%0d,%0d) buffer %0d, %0d expected requests pending",
                         request.tile_x, request.tile_y, request.buffer, stim.tiles.size()));
        end else begin
          if (request.pad != '0) begin
            fail($sformatf("tile request with nonzero reserved bits %h", colreq_data));
          end
          tile = stim.tiles[found];
          stim.tiles.delete(found);
          response_queue.push_back(tile);
          request_cycle.push_back(cycle);
        end
      end
      colreq_ready <= chance_on(RNG_COLREQ, colreq_ready_pct);
      gap_drawn = chance_on(RNG_COLRSP, colrsp_gap_pct);

      if (colrsp_valid && colrsp_ready) begin
        response_beat = response_beat + 1;
        response_beats = response_beats + 1;
        if (response_beat == 128) begin
          response_active = 1'b0;
          fill_sum = fill_sum + (cycle - request_cycle.pop_front());
          fill_count = fill_count + 1;
        end
      end
      if (!(colrsp_valid && !colrsp_ready)) begin
        if (!response_active && response_queue.size() > 0) begin
          response_current = response_queue.pop_front();
          response_active = 1'b1;
          response_beat = 0;
        end
        if (response_active && !gap_drawn) begin
          colrsp_valid <= 1'b1;
          colrsp_data <= response_data(response_current, response_beat);
        end else begin
          colrsp_valid <= 1'b0;
        end
      end
    end
  endtask

  // MV output: order, content and latency

  bit mv_new_cu = 1'b1;
  bit mv_counted = 1'b0;
  longint mv_first = 0;
  int mv_beats = 0;
  int mv_low = 0;
  logic mv_stalled = 1'b0;
  logic [255:0] mv_held = '0;

  task automatic mv_step();
    mv_beat_t expected;
    int latency;
    if (!rst_n) begin
      pending_index.delete();
      pending_ok.delete();
      mv_new_cu = 1'b1;
      mv_counted = 1'b0;
      mv_stalled = 1'b0;
    end else if (armed) begin
      if (!mv_ready) begin
        foreach (pending_ok[n]) begin
          pending_ok[n] = 1'b0;
        end
        if (mv_counted) begin
          mv_low = mv_low + 1;
        end
      end
      if (mv_stalled && (!mv_valid || mv_data !== mv_held)) begin
        fail("mv_valid dropped or mv_data changed before the beat was taken");
      end
      if (mv_valid && mv_new_cu && !mv_counted) begin
        if (pending_index.size() == 0) begin
          fail("MV beat of a CU whose index was not taken");
        end else begin
          latency = int'(cycle - pending_index[0]);
          $display("LATENCY %s cycles=%0d stalled=%0d",
                   (model.selected_kind.size() > 0) ? model.selected_kind.pop_front() : "kind=unknown",
                   latency, !pending_ok[0]);
          if (pending_ok[0]) begin
            if (latency != LATENCY) begin
              fail($sformatf("index to first MV beat took %0d cycles with mv_ready high, not %0d", latency,
                             LATENCY));
            end
            if (latency > latency_max) begin
              latency_max = latency;
            end
            latency_count = latency_count + 1;
          end
          void'(pending_index.pop_front());
          void'(pending_ok.pop_front());
        end
        mv_counted = 1'b1;
        mv_first = cycle;
        mv_beats = 0;
        mv_low = 0;
      end
      if (mv_valid && mv_ready) begin
        mv_beats = mv_beats + 1;
        if (model.expected_mv.size() == 0) begin
          fail($sformatf("unexpected MV beat %h", mv_data));
        end else begin
          expected = model.expected_mv.pop_front();
          if (mv_data !== 256'(expected)) begin
            fail($sformatf("MV beat mismatch\n  got      %h\n  expected %h", mv_data, 256'(expected)));
          end
          mv_new_cu = expected.last;
          if (expected.last) begin
            mv_counted = 1'b0;
            first_cycle.push_back(mv_first);
            last_cycle.push_back(cycle);
            beat_count.push_back(mv_beats);
            temporal_cu.push_back(expected.temporal);
            ready_low.push_back(mv_low);
          end
        end
      end
      mv_stalled = mv_valid && !mv_ready;
      mv_held = mv_data;
    end
    mv_ready <= chance_on(RNG_MV, mv_ready_pct);
  endtask

  // writeback output

  logic wb_stalled = 1'b0;
  logic [127:0] wb_held = '0;

  task automatic writeback_step();
    wb_beat_t expected;
    int serial;
    if (!rst_n) begin
      wb_stalled = 1'b0;
    end else if (armed) begin
      if (wb_stalled && (!wb_valid || wb_data !== wb_held)) begin
        fail("wb_valid dropped or wb_data changed before the beat was taken");
      end
      if (wb_valid && wb_ready) begin
        if (model.expected_wb.size() == 0) begin
          fail($sformatf("unexpected writeback beat %h", wb_data));
        end else begin
          expected = model.expected_wb.pop_front();
          serial = stim.writeback_serials.pop_front();
          if (wb_data !== 128'(expected)) begin
            fail($sformatf("writeback beat mismatch\n  got      %h\n  expected %h", wb_data, 128'(expected)));
          end
          if (expected.last) begin
            writeback_done[serial] = 1'b1;
          end
        end
      end
      if (wb_valid && !wb_ready && mv_valid) begin
        wb_wait_cycles = wb_wait_cycles + 1;
      end
      wb_stalled = wb_valid && !wb_ready;
      wb_held = wb_data;
    end
    wb_ready <= chance_on(RNG_WB, wb_ready_pct);
  endtask

  // handshakes and outputs while the core is in reset, request stability, unknown outputs

  logic colreq_stalled = 1'b0;
  logic [31:0] colreq_held = '0;

  task automatic reset_monitor_step();
    if (armed) begin
      if (!rst_n) begin
        if (cmd_valid && cmd_ready) begin
          fail("command beat accepted while rst_n is low");
        end
        if (midx_valid && midx_ready) begin
          fail("merge index accepted while rst_n is low");
        end
        if (colrsp_valid && colrsp_ready) begin
          fail("collocated beat accepted while rst_n is low");
        end
        if (cmd_ready || midx_ready || colrsp_ready || mv_valid || wb_valid || colreq_valid) begin
          fail($sformatf("port active while rst_n is low: cmd_ready %b midx_ready %b colrsp_ready %b mv_valid %b wb_valid %b colreq_valid %b",
                         cmd_ready, midx_ready, colrsp_ready, mv_valid, wb_valid, colreq_valid));
        end
        colreq_stalled = 1'b0;
      end else begin
        if ($isunknown({cmd_ready, midx_ready, colreq_valid, colrsp_ready, mv_valid, wb_valid})) begin
          fail("control output unknown after reset");
        end
        if (colreq_stalled && (!colreq_valid || colreq_data !== colreq_held)) begin
          fail("colreq_valid dropped or colreq_data changed before the request was taken");
        end
        colreq_stalled = colreq_valid && !colreq_ready;
        colreq_held = colreq_data;
      end
    end
  endtask

  // APB master

  bit apb_request = 1'b0;
  bit apb_write = 1'b0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_data = '0;
  bit apb_done = 1'b0;
  bit apb_dropped = 1'b0;
  logic [31:0] apb_read = '0;
  bit apb_error = 1'b0;
  int apb_state = 0;
  int apb_wait = 0;
  longint apb_start_pcycle = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != 0) begin
        apb_dropped = 1'b1;
        apb_done = 1'b1;
      end
      apb_state = 0;
    end else begin
      if (armed && !apb_pready && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
        fail($sformatf("APB prdata %h and pslverr %b outside the completion cycle", apb_prdata, apb_pslverr));
      end
      case (apb_state)
        0: begin
          if (apb_request && !apb_done) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_write;
            apb_paddr <= apb_address;
            apb_pwdata <= apb_write ? apb_data : rng_next(RNG_APB);
            apb_state = 1;
            apb_wait = 0;
            apb_start_pcycle = pcycle;
          end
        end
        1: begin
          apb_penable <= 1'b1;
          apb_state = 2;
        end
        default: begin
          if (armed && $isunknown({apb_pready, apb_pslverr})) begin
            fail("APB pready or pslverr unknown");
          end
          if (apb_pready) begin
            apb_read = apb_prdata;
            apb_error = apb_pslverr;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_done = 1'b1;
          end else begin
            apb_wait = apb_wait + 1;
            if (apb_wait == 400) begin
              fail($sformatf("APB access to %h got no pready in 400 pclk cycles", apb_address));
            end
          end
        end
      endcase
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read, output bit error, output bit dropped);
    apb_write = write;
    apb_address = address;
    apb_data = data;
    apb_dropped = 1'b0;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    read = apb_read;
    error = apb_error;
    dropped = apb_dropped;
    if (!dropped && !write && error && read != '0) begin
      fail($sformatf("APB read of %h ended with PSLVERR and data %h, not 0", address, read));
    end
  endtask

  // registers as the bench expects them
  logic [31:0] ctrl_value = '0;
  logic [31:0] pic_value = '0;
  logic [15:0] table_value[2][2][NREF];

  function automatic logic [11:0] table_address(int bank, int list, int ref_id);
    return 12'(REG_TABLE_BASE + bank * 'h100 + list * 'h80 + ref_id * 4);
  endfunction

  function automatic void shadow_reset();
    ctrl_value = '0;
    pic_value = '0;
    foreach (table_value[b, l, r]) begin
      table_value[b][l][r] = '0;
    end
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    int offset;
    if (address == REG_CTRL) begin
      ctrl_value = {31'b0, data[0]};
    end else if (address == REG_PIC_SIZE) begin
      pic_value = data & 32'h1fff_1fff;
      model.set_pic_size(int'(data[12:0]), int'(data[28:16]));
    end else if (address == REG_ERROR) begin
      model.clear_errors(data[2:0]);
    end else if (address >= 12'h100 && address < 12'h300) begin
      offset = int'(address) - 'h100;
      table_value[offset / 'h100][(offset % 'h100) / 'h80][(offset % 'h80) / 4] = data[15:0] & 16'h7fff;
      model.set_table_entry(1'((offset / 'h100)), 1'((offset % 'h100) / 'h80), (offset % 'h80) / 4,
                            scale_entry_t'(data[15:0]));
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read;
    bit error;
    bit dropped;
    apb_access(1'b1, address, data, read, error, dropped);
    if (error || dropped) begin
      fail($sformatf("APB write of %h to %h refused (pslverr %b, dropped %b)", data, address, error, dropped));
    end else begin
      note_write(address, data);
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] read;
    bit error;
    bit dropped;
    apb_access(1'b0, address, '0, read, error, dropped);
    if (error || dropped) begin
      fail($sformatf("%s: APB read of %h refused (pslverr %b, dropped %b)", what, address, error, dropped));
    end else if (read !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, read, expected));
    end
  endtask

  function automatic logic [31:0] expected_value(logic [11:0] address);
    int offset;
    if (address == REG_CTRL) begin
      return ctrl_value;
    end
    if (address == REG_PIC_SIZE) begin
      return pic_value;
    end
    if (address == REG_ERROR) begin
      return {29'b0, model.errors()};
    end
    if (address == REG_STATUS) begin
      return 32'h1;
    end
    offset = int'(address) - 'h100;
    return {16'b0, table_value[offset / 'h100][(offset % 'h100) / 'h80][(offset % 'h80) / 4]};
  endfunction

  // every register, in address order, with the core idle
  task automatic check_all_registers(string what);
    reg_check(REG_CTRL, expected_value(REG_CTRL), what);
    reg_check(REG_STATUS, 32'h1, what);
    reg_check(REG_PIC_SIZE, expected_value(REG_PIC_SIZE), what);
    reg_check(REG_ERROR, expected_value(REG_ERROR), what);
    for (int bank = 0; bank < 2; bank++) begin
      for (int list = 0; list < 2; list++) begin
        for (int ref_id = 0; ref_id < NREF; ref_id++) begin
          reg_check(table_address(bank, list, ref_id), {16'b0, table_value[bank][list][ref_id]}, what);
        end
      end
    end
  endtask

  bit half_factors = 1'b0;
  bit no_none = 1'b0;

  function automatic logic [15:0] random_entry(bit extreme);
    scale_entry_t entry;
    int pct;
    entry = '0;
    if (half_factors) begin
      entry.mode = SCALE_MUL;
      entry.factor = 13'sd128;
      return 16'(entry);
    end
    pct = range(0, 99);
    if (pct < 70) begin
      entry.mode = SCALE_MUL;
      if (extreme || pct < 7) begin
        entry.factor = chance(50) ? 13'sd4095 : -13'sd4096;
      end else begin
        entry.factor = 13'(range(-600, 600));
      end
    end else if (pct < 90 || no_none) begin
      entry.mode = SCALE_COPY;
    end else begin
      entry.mode = SCALE_NONE;
    end
    return 16'(entry);
  endfunction

  // table contents are chosen, and given to the model, before the stimulus that uses them
  function automatic void plan_tables(int bank, int count, bit extreme);
    for (int list = 0; list < 2; list++) begin
      for (int ref_id = 0; ref_id < count; ref_id++) begin
        note_write(table_address(bank, list, ref_id), {16'b0, random_entry(extreme)});
      end
    end
  endfunction

  task automatic write_tables(int bank, int count);
    for (int list = 0; list < 2; list++) begin
      for (int ref_id = 0; ref_id < count; ref_id++) begin
        reg_write(table_address(bank, list, ref_id), {16'b0, table_value[bank][list][ref_id]});
      end
    end
  endtask

  task automatic program_tables(int bank, int count, bit extreme);
    plan_tables(bank, count, extreme);
    write_tables(bank, count);
  endtask

  // a dense picture always offers a temporal candidate, because its L0 words predict and no entry is SCALE_NONE
  task automatic configure(pic_config cfg, int table_count);
    reg_write(REG_PIC_SIZE, {3'b0, 13'(cfg.height), 3'b0, 13'(cfg.width)});
    no_none = cfg.dense;
    program_tables(int'(cfg.slice.table_bank), table_count, cfg.extreme);
    no_none = 1'b0;
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(clk_done);
  endtask

  function automatic bit quiet();
    return stim.cmds.size() == 0 && !cmd_active && stim.indices.size() == 0 && !index_active &&
           model.expected_mv.size() == 0 && model.expected_wb.size() == 0 && stim.tiles.size() == 0 &&
           response_queue.size() == 0 && !response_active;
  endfunction

  task automatic drain(string what, int limit);
    int count;
    count = 0;
    while (!quiet() && count < limit) begin
      @(clk_done);
      count = count + 1;
    end
    if (!quiet()) begin
      fail($sformatf("%s: no progress after %0d cycles: %0d commands (current %0d beats in), %0d indices, %0d MV beats, %0d writeback beats, %0d tile requests, %0d responses left; %0d merge CUs accepted, %0d indices taken; cmd_ready %b midx_ready %b",
                     what, limit, stim.cmds.size(), cmd_beat, stim.indices.size(), model.expected_mv.size(),
                     model.expected_wb.size(), stim.tiles.size(), response_queue.size(), merge_accepted, index_taken,
                     cmd_ready, midx_ready));
      if (cmd_active) begin
        $display("  command in progress: opcode %0d, serial %0d, beat %0d of %0d", cmd_current.beats[0][1:0],
                 cmd_current.serial, cmd_beat, cmd_current.beats.size());
      end
      if (stim.cmds.size() > 0) begin
        $display("  next command: opcode %0d, serial %0d, waits for index %0d and writeback %0d",
                 stim.cmds[0].beats[0][1:0], stim.cmds[0].serial, stim.cmds[0].after_index,
                 stim.cmds[0].after_writeback);
      end
    end
    wait_cycles(4);
  endtask

  // error bits against the model, then cleared; STATUS idle
  task automatic check_errors(string what);
    reg_check(REG_ERROR, {29'b0, model.errors()}, what);
    reg_write(REG_ERROR, 32'h7);
    reg_check(REG_STATUS, 32'h1, what);
  endtask

  task automatic segment_end(string what, int limit);
    drain(what, limit);
    check_errors(what);
  endtask

  // resets

  function automatic void forget_core();
    model.reset();
    stim.core_reset();
    writeback_done.delete();
    shadow_reset();
    free8_previous = 1'b0;
    free8_last = -1;
    chain_last = -1;
    chain_serial = -10;
    index_cycle.delete();
    first_cycle.delete();
    last_cycle.delete();
    beat_count.delete();
    temporal_cu.delete();
    ready_low.delete();
  endfunction

  // asynchronous assertion at any point of the cycle, then the minimum length
  task automatic core_reset_pulse(real length_ns);
    #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    rst_n = 1'b0;
    forget_core();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    #(real'(range_on(RNG_RESET, 1, 4900)) / 1000.0);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    #(real'(range_on(RNG_RESET, 1, 800)) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_core();
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // first reset after a random start state
  task automatic power_on();
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    forget_core();
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(2);
    armed = 1'b1;
    wait_cycles(8);
  endtask

  // layouts

  function automatic void zorder8(int x0, int y0, int n, output int x, output int y);
    x = x0 + 8 * ((n & 1) | ((n >> 1) & 2) | ((n >> 2) & 4));
    y = y0 + 8 * (((n >> 1) & 1) | ((n >> 2) & 2) | ((n >> 3) & 4));
  endfunction

  // a 64x64 block of 8x8 merge CUs in z-order
  function automatic void block8(int x0, int y0, names_e names, pick_e pick, bit chain);
    int x;
    int y;
    for (int n = 0; n < 64; n++) begin
      zorder8(x0, y0, n, x, y);
      stim.place_merge(x, y, 3, 3, names, pick, chain);
    end
  endfunction

  function automatic void random_region(int x, int y, int log2_size);
    shape_t shapes[$];
    stim.partition(x, y, log2_size, shapes);
    foreach (shapes[s]) begin
      stim.place(shapes[s]);
    end
  endfunction

  function automatic real mean(longint sum, int count);
    return (count > 0) ? real'(sum) / real'(count) : -1.0;
  endfunction

  `include "amc_tb_tests.svh"
  `include "amc_tb_clips.svh"
  `include "amc_tb_pairs.svh"
  `include "amc_tb_resets.svh"
  `include "amc_tb_named.svh"
  `include "amc_tb_apb.svh"
  `include "amc_tb_f14.svh"

  // run control

  // port drivers and monitors, in one fixed order
  // The drivers share counters and queues with each other and with the test
  // thread. Separate processes on one edge would run in an order that each
  // simulator picks for itself, so the stimulus and its cycles would differ
  // between simulators. The test thread waits for clk_done instead of the
  // edge, so it always runs after the drivers.
  event clk_done;
  real last_clk_edge_ns = 0.0;

  always @(posedge clk) begin
    last_clk_edge_ns = $realtime;
    command_step();
    index_step();
    collocated_step();
    mv_step();
    writeback_step();
    reset_monitor_step();
    -> clk_done;
  end

  initial begin
    int watchdog_us;
    model = new();
    stim = new(model);
    shadow_reset();
    void'($value$plusargs("test=%s", test_name));
    rng_start();
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run %s did not end within %0d us", test_name, watchdog_us));
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "depchain": test_depchain();
      "clips": test_clips();
      "ctu": test_ctu();
      "fallback": test_fallback();
      "wbstall": test_wbstall();
      "tiles": test_tiles();
      "apbreset": test_apbreset();
      "resets": test_resets();
      "edges": test_edges();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (latency_count > 0) begin
      $display("FIGURE index_to_mv_cycles %0d", latency_max);
    end
    $display("run %s: %0d clk cycles, %0d CUs with the latency measured", test_name, cycle, latency_count);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
