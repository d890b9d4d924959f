// cycle-by-cycle trace of the dependent-CU loop, printed with +trace, and the
// checks of tag resolution that the ports cannot show
module amc_trace;
  import amc_pkg::*;

  bit enabled;

  initial begin
    enabled = $test$plusargs("trace");
    amc_tb.trace_bound = 1'b1;
  end

  // The monitors stay clear until rst_n has fallen once, because a random start state can hold any value in
  // the core before the first reset. Every reset clears them while core_rst_n is low, and the first cycle
  // with core_rst_n high after it is judged.
  bit reset_seen;
  logic live;

  always @(negedge amc_tb.dut.rst_n) begin
    reset_seen = 1'b1;
  end

  assign live = reset_seen && amc_tb.dut.core_rst_n === 1'b1;

  logic [1:0] slots_before;
  logic ready_before;
  string pass_kinds[4] = '{"centre", "corner", "evaluation", "none"};

  always @(posedge amc_tb.dut.clk) begin
    slots_before <= amc_tb.dut.slot_valid;
    ready_before <= amc_tb.dut.midx_ready;
    if (enabled && live) begin
      if (amc_tb.dut.slot_valid != slots_before) begin
        $display("TRACE %0d slots=%b head=%0d", amc_tb.cycle, amc_tb.dut.slot_valid, amc_tb.dut.slot_head);
      end
      if (amc_tb.dut.midx_ready && !ready_before) begin
        $display("TRACE %0d midx_ready", amc_tb.cycle);
      end
    end
    if (enabled && live) begin
      if (amc_tb.dut.midx_valid && amc_tb.dut.midx_ready) begin
        $display("TRACE %0d index", amc_tb.cycle);
      end
      if (amc_tb.dut.u_nbr.arrive) begin
        $display("TRACE %0d nbr_arrive x=%0d y=%0d tagged=%b", amc_tb.cycle, amc_tb.dut.u_nbr.raw_cmd.x,
                 amc_tb.dut.u_nbr.raw_cmd.y, amc_tb.dut.u_nbr.tagged_mask);
      end
      if (amc_tb.dut.sel_valid) begin
        $display("TRACE %0d sel_valid tag=%0d kind=%0d", amc_tb.cycle, amc_tb.dut.sel.info.tag,
                 amc_tb.dut.sel.cand.kind);
      end
      if (amc_tb.dut.u_nbr.do_eval) begin
        $display("TRACE %0d nbr_eval field=%0d", amc_tb.cycle, amc_tb.dut.u_nbr.affine_field);
      end
      if (amc_tb.dut.u_nbr.do_ih) begin
        $display("TRACE %0d nbr_ih field=%0d", amc_tb.cycle, amc_tb.dut.u_nbr.affine_field);
      end
      if (amc_tb.dut.u_nbr.do_tev) begin
        $display("TRACE %0d nbr_tev field=%0d", amc_tb.cycle, amc_tb.dut.u_nbr.temporal_field);
      end
      if (amc_tb.dut.u_nbr.do_error || amc_tb.dut.u_nbr.temporal_error) begin
        $display("TRACE %0d nbr_broken", amc_tb.cycle);
      end
      if (amc_tb.dut.u_nbr.d_valid) begin
        $display("TRACE %0d nbr_eval_done position=%0d", amc_tb.cycle, amc_tb.dut.u_nbr.d_position);
      end
      if (amc_tb.dut.desc_take) begin
        $display("TRACE %0d desc_take", amc_tb.cycle);
      end
      if (amc_tb.dut.left_rd_valid && amc_tb.dut.left_rd_ready) begin
        $display("TRACE %0d left_read", amc_tb.cycle);
      end
      if (amc_tb.dut.above_rd_valid && amc_tb.dut.above_rd_ready) begin
        $display("TRACE %0d above_read", amc_tb.cycle);
      end
      if (amc_tb.dut.rec_wr_valid && amc_tb.dut.rec_wr_ready) begin
        $display("TRACE %0d record_write", amc_tb.cycle);
      end
      if (amc_tb.dut.left_res_valid && amc_tb.dut.left_res_ready) begin
        $display("TRACE %0d left_result", amc_tb.cycle);
      end
      if (amc_tb.dut.above_res_valid && amc_tb.dut.above_res_ready) begin
        $display("TRACE %0d above_result", amc_tb.cycle);
      end
      if (amc_tb.dut.cons_res_valid && amc_tb.dut.cons_res_ready) begin
        $display("TRACE %0d constructed_result", amc_tb.cycle);
      end
      if (amc_tb.dut.cp4_valid && amc_tb.dut.cp4_ready) begin
        $display("TRACE %0d cp4", amc_tb.cycle);
      end
      if (amc_tb.dut.temp_res_valid && amc_tb.dut.temp_res_ready) begin
        $display("TRACE %0d temporal_result", amc_tb.cycle);
      end
      if (amc_tb.dut.chosen_valid) begin
        $display("TRACE %0d chosen", amc_tb.cycle);
      end
      if (amc_tb.dut.mv_valid && amc_tb.dut.mv_ready) begin
        $display("TRACE %0d mv_beat", amc_tb.cycle);
      end

      // the temporal unit's job and evaluation passes, which share one pass register
      if (amc_tb.dut.u_temporal.job_load) begin
        $display("TRACE %0d job_load", amc_tb.cycle);
      end
      // tev_state 0 is the idle state, which takes the request
      if (amc_tb.dut.u_temporal.tev_req_valid && amc_tb.dut.u_temporal.tev_state == 3'd0) begin
        $display("TRACE %0d tev_request", amc_tb.cycle);
      end
      if (amc_tb.dut.u_temporal.pass_go) begin
        $display("TRACE %0d pass %s list=%0d", amc_tb.cycle, pass_kinds[amc_tb.dut.u_temporal.pass_ctrl.kind],
                 amc_tb.dut.u_temporal.pass_ctrl.list);
      end else if (amc_tb.dut.u_temporal.pass_valid) begin
        $display("TRACE %0d pass_wait %s", amc_tb.cycle, pass_kinds[amc_tb.dut.u_temporal.pass_ctrl.kind]);
      end
    end
  end

  // checks of tag resolution
  int check_fails = 0;
  longint index_history[$];
  longint write_cycle[2][256];
  longint select_cycle[8];
  logic held_valid;
  logic [2:0] held_tag;
  logic [POS_W-1:0] held_x;
  logic [POS_W-1:0] held_y;
  logic [3:0] written;

  task automatic miss(string what);
    check_fails = check_fails + 1;
    amc_tb.fail($sformatf("tag resolution: %s", what));
  endtask

  initial begin
    foreach (write_cycle[b, a]) begin
      write_cycle[b][a] = -1;
    end
    foreach (select_cycle[t]) begin
      select_cycle[t] = -1;
    end
  end

  always @(posedge amc_tb.dut.clk) begin
    if (!live) begin
      index_history.delete();
      held_valid <= 1'b0;
    end else begin
      // the selection reaches tag resolution three cycles after its index, whatever mv_ready does
      if (amc_tb.dut.midx_valid && amc_tb.dut.midx_ready) begin
        index_history.push_back(amc_tb.cycle);
      end
      if (amc_tb.dut.sel_valid) begin
        if (index_history.size() == 0 || index_history[0] != amc_tb.cycle - 3) begin
          miss("a selection came other than three cycles after its index");
        end else begin
          void'(index_history.pop_front());
        end
        // no selection arrives for a tag that the CU at the head may already read
        if (amc_tb.dut.u_nbr.pending[amc_tb.dut.sel.info.tag] == 3'd0) begin
          miss($sformatf("a selection of tag %0d arrived with none pending", amc_tb.dut.sel.info.tag));
        end
        select_cycle[amc_tb.dut.sel.info.tag] = amc_tb.cycle;
      end
      if (index_history.size() > 0 && index_history[0] < amc_tb.cycle - 3) begin
        miss("an index was taken without its selection three cycles later");
        void'(index_history.pop_front());
      end
      foreach (amc_tb.dut.u_nbr.pending[t]) begin
        if (amc_tb.dut.u_nbr.pending[t] == 3'd7) begin
          miss($sformatf("tag %0d has seven selections pending", t));
        end
      end

      // a temporal request holds still until it is taken
      if (held_valid && !(amc_tb.dut.tev_req_valid && amc_tb.dut.tev_req_sel.info.tag == held_tag &&
                          amc_tb.dut.tev_req_x == held_x && amc_tb.dut.tev_req_y == held_y)) begin
        miss("a temporal evaluation request changed before it was taken");
      end
      held_valid <= amc_tb.dut.tev_req_valid && !amc_tb.dut.tev_req_ready;
      held_tag <= amc_tb.dut.tev_req_sel.info.tag;
      held_x <= amc_tb.dut.tev_req_x;
      held_y <= amc_tb.dut.tev_req_y;

      // results written in one cycle go to different positions
      written = '0;
      if (amc_tb.dut.u_nbr.clear_valid) begin
        written[0] = 1'b1;
      end
      if (amc_tb.dut.u_nbr.temporal_clear_valid) begin
        written[1] = 1'b1;
      end
      if (amc_tb.dut.u_nbr.d_valid) begin
        written[2] = 1'b1;
      end
      if (amc_tb.dut.u_nbr.tev_answer) begin
        written[3] = 1'b1;
      end
      if ((written[0] && written[2] && amc_tb.dut.u_nbr.clear_position == amc_tb.dut.u_nbr.d_position) ||
          (written[0] && written[3] && amc_tb.dut.u_nbr.clear_position == amc_tb.dut.u_nbr.answer_position) ||
          (written[1] && written[2] && amc_tb.dut.u_nbr.temporal_clear_position == amc_tb.dut.u_nbr.d_position) ||
          (written[2] && written[3] && amc_tb.dut.u_nbr.d_position == amc_tb.dut.u_nbr.answer_position) ||
          (written[0] && written[1] &&
           amc_tb.dut.u_nbr.clear_position == amc_tb.dut.u_nbr.temporal_clear_position)) begin
        miss("two results were written to one neighbour position in one cycle");
      end

      // a record named by tag is written by the time its name resolves, so every later read finds it
      for (int memory = 0; memory < 4; memory += 2) begin
        if (amc_tb.dut.cpmv_ce[memory] && amc_tb.dut.cpmv_we[memory]) begin
          write_cycle[memory / 2][amc_tb.dut.cpmv_addr[memory]] = amc_tb.cycle;
        end
      end
      if (amc_tb.dut.u_nbr.do_ih && !amc_tb.dut.u_nbr.temporal) begin
        if (write_cycle[amc_tb.dut.raw_cpmv_bank][{amc_tb.dut.u_nbr.cur_entry.y[6:3], amc_tb.dut.u_nbr.cur_entry.x[6:3]}]
            < select_cycle[amc_tb.dut.u_nbr.cur_tag] || select_cycle[amc_tb.dut.u_nbr.cur_tag] < 0) begin
          miss($sformatf("an inherited field named tag %0d before that selection's record was written",
                         amc_tb.dut.u_nbr.cur_tag));
        end
      end
    end
  end

  // Descriptor pass cycle. A CU with names passes in the cycle in which its last result lands: an evaluated
  // neighbour 4 cycles after its field, a temporal one with its response, an inherited field or a broken
  // inherited name one cycle after it, and a broken neighbour name two cycles after it, because its clear is
  // registered once more.
  int unselected[NTAGS];
  bit land_open;
  int land_fields;
  int land_count;
  longint land_cycle;
  longint valid_cycle;
  bit expected_valid;

  // the naming CU that a named-CU segment asked to follow
  bit watch_open;
  int watch_named;
  int watch_other;
  string watch_mode;
  string watch_what;
  int watch_waiting;
  longint watch_arrive;
  longint watch_select;
  longint watch_named_first;
  longint watch_other_first;
  int watch_named_evals;

  int descriptors_checked = 0;
  int resolutions_checked = 0;

  final begin
    $display("TRACE-CHECK %0d descriptors with names passed on their last result, %0d resolutions checked against earlier CUs of their tag",
             descriptors_checked, resolutions_checked);
  end

  function automatic void land(longint at);
    land_count = land_count + 1;
    if (at > land_cycle) begin
      land_cycle = at;
    end
  endfunction

  // a field naming the tag resolves this cycle, so once a CU with the tag has passed since the CTU start,
  // every earlier CU with the tag must be selected by now
  task automatic resolve(int tag);
    int left;
    resolutions_checked = resolutions_checked + 1;
    left = unselected[tag];
    if (amc_tb.dut.sel_valid && amc_tb.dut.sel.info.tag == TAG_W'(tag)) begin
      left = left - 1;
    end
    if (amc_tb.dut.u_nbr.member[tag] && left != 0) begin
      miss($sformatf("a field named tag %0d resolved with %0d earlier CUs of the tag unselected", tag, left));
    end
    if (watch_open && tag == watch_named && watch_named_first < 0) begin
      watch_named_first = amc_tb.cycle;
    end
    if (watch_open && tag == watch_other && watch_other_first < 0) begin
      watch_other_first = amc_tb.cycle;
    end
  endtask

  task automatic watch_pass();
    longint offset;
    offset = valid_cycle - watch_select;
    if (watch_mode == "broken") begin
      if (watch_named_first != watch_arrive + 1) begin
        miss($sformatf("%s: the broken name resolved %0d cycles after arrival, not 1", watch_what,
                       watch_named_first - watch_arrive));
      end
      $display("NAMED %s: arrived in cycle %0d with %0d CU of the tag unselected, name broken in cycle %0d, descriptor in cycle %0d",
               watch_what, watch_arrive, watch_waiting, watch_named_first, valid_cycle);
      return;
    end
    if (watch_select < 0 || watch_named_first != watch_select) begin
      miss($sformatf("%s: the name resolved in cycle %0d, not in cycle %0d of the last selection of its tag",
                     watch_what, watch_named_first, watch_select));
    end
    // each evaluation of the named CU takes one issue cycle, and the last lands four cycles after its issue
    if (watch_mode == "affine" && offset != 3 + watch_named_evals) begin
      miss($sformatf("%s: descriptor %0d cycles after the selection, not %0d", watch_what, offset,
                     3 + watch_named_evals));
    end
    if (watch_mode == "reused") begin
      if (watch_waiting != 2) begin
        miss($sformatf("%s: %0d CUs of the tag unselected on arrival, not 2", watch_what, watch_waiting));
      end
      if (watch_other_first < 0 || watch_other_first >= watch_named_first) begin
        miss($sformatf("%s: the field naming the selected CU resolved in cycle %0d, not before cycle %0d",
                       watch_what, watch_other_first, watch_named_first));
      end
    end
    $display("NAMED %s: %0d CUs of the tag unselected on arrival, selection in cycle %0d, descriptor %0d cycles later",
             watch_what, watch_waiting, watch_select, offset);
  endtask

  always @(posedge amc_tb.dut.clk) begin
    if (!live) begin
      foreach (unselected[t]) begin
        unselected[t] = 0;
      end
      land_open = 1'b0;
      watch_open = 1'b0;
    end else begin
      if (amc_tb.dut.u_nbr.arrive && amc_tb.dut.u_nbr.tagged_mask != '0) begin
        land_open = 1'b1;
        land_fields = $countones(amc_tb.dut.u_nbr.tagged_mask);
        land_count = 0;
        land_cycle = amc_tb.cycle + 1;
        valid_cycle = -1;
        if (amc_tb.named_watches.size() > 0 && int'(amc_tb.dut.u_nbr.raw_cmd.x) == amc_tb.named_watches[0].x &&
            int'(amc_tb.dut.u_nbr.raw_cmd.y) == amc_tb.named_watches[0].y) begin
          watch_open = 1'b1;
          watch_named = amc_tb.named_watches[0].named_tag;
          watch_other = amc_tb.named_watches[0].other_tag;
          watch_mode = amc_tb.named_watches[0].mode;
          watch_what = amc_tb.named_watches[0].what;
          void'(amc_tb.named_watches.pop_front());
          watch_waiting = unselected[watch_named];
          watch_arrive = amc_tb.cycle;
          watch_select = -1;
          watch_named_first = -1;
          watch_other_first = -1;
          watch_named_evals = 0;
          if (watch_mode != "broken" && watch_waiting == 0) begin
            miss($sformatf("%s: the named CU was selected before the naming CU arrived", watch_what));
          end
        end
      end else if (land_open) begin
        if (amc_tb.dut.u_nbr.affine_any) begin
          resolve(int'(amc_tb.dut.u_nbr.cur_tag));
          if (amc_tb.dut.u_nbr.do_eval) begin
            land(amc_tb.cycle + 4);
            if (watch_open && int'(amc_tb.dut.u_nbr.cur_tag) == watch_named) begin
              watch_named_evals = watch_named_evals + 1;
            end
          end else if (amc_tb.dut.u_nbr.cur_is_ih) begin
            land(amc_tb.cycle + 1);
          end else begin
            land(amc_tb.cycle + 2);
          end
        end
        if (amc_tb.dut.u_nbr.temporal_start || amc_tb.dut.u_nbr.temporal_error) begin
          resolve(int'(amc_tb.dut.u_nbr.temporal_tag));
        end
        if (amc_tb.dut.u_nbr.temporal_error) begin
          land(amc_tb.cycle + 2);
        end
        if (amc_tb.dut.u_nbr.tev_answer) begin
          land(amc_tb.cycle);
        end
        expected_valid = land_count == land_fields && amc_tb.cycle >= land_cycle;
        if (amc_tb.dut.desc_valid !== expected_valid) begin
          miss($sformatf("descriptor valid %b, expected %b: %0d of %0d results, the last landing in cycle %0d",
                         amc_tb.dut.desc_valid, expected_valid, land_count, land_fields, land_cycle));
        end
        if (amc_tb.dut.desc_valid && valid_cycle < 0) begin
          valid_cycle = amc_tb.cycle;
        end
        if (amc_tb.dut.desc_take) begin
          land_open = 1'b0;
          descriptors_checked = descriptors_checked + 1;
          if (watch_open) begin
            watch_pass();
            watch_open = 1'b0;
          end
        end
      end

      // own count of the CUs of each tag that passed and wait for their selection
      if (amc_tb.dut.sel_valid && unselected[amc_tb.dut.sel.info.tag] > 0) begin
        unselected[amc_tb.dut.sel.info.tag] = unselected[amc_tb.dut.sel.info.tag] - 1;
        if (watch_open && int'(amc_tb.dut.sel.info.tag) == watch_named && unselected[watch_named] == 0) begin
          watch_select = amc_tb.cycle;
        end
      end
      if (amc_tb.dut.desc_take) begin
        unselected[amc_tb.dut.desc.info.tag] = unselected[amc_tb.dut.desc.info.tag] + 1;
      end
    end
  end

endmodule

bind amc_tb amc_trace u_trace ();
