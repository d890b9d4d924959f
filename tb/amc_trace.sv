// cycle-by-cycle trace of the dependent-CU loop, printed with +trace, and the
// checks of tag resolution that the ports cannot show
module amc_trace;
  import amc_pkg::*;

  bit enabled;

  initial begin
    enabled = $test$plusargs("trace");
  end

  logic [1:0] slots_before;
  logic ready_before;

  always @(posedge amc_tb.dut.clk) begin
    slots_before <= amc_tb.dut.slot_valid;
    ready_before <= amc_tb.dut.midx_ready;
    if (enabled && amc_tb.dut.core_rst_n) begin
      if (amc_tb.dut.slot_valid != slots_before) begin
        $display("TRACE %0d slots=%b head=%0d", amc_tb.cycle, amc_tb.dut.slot_valid, amc_tb.dut.slot_head);
      end
      if (amc_tb.dut.midx_ready && !ready_before) begin
        $display("TRACE %0d midx_ready", amc_tb.cycle);
      end
    end
    if (enabled && amc_tb.dut.core_rst_n) begin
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
    if (!amc_tb.dut.core_rst_n) begin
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
      if (amc_tb.dut.u_nbr.temporal_busy && amc_tb.dut.tev_rsp_valid) begin
        written[3] = 1'b1;
      end
      if ((written[0] && written[2] && amc_tb.dut.u_nbr.clear_position == amc_tb.dut.u_nbr.d_position) ||
          (written[0] && written[3] && amc_tb.dut.u_nbr.clear_position == amc_tb.dut.u_nbr.held_position) ||
          (written[1] && written[2] && amc_tb.dut.u_nbr.temporal_clear_position == amc_tb.dut.u_nbr.d_position) ||
          (written[2] && written[3] && amc_tb.dut.u_nbr.d_position == amc_tb.dut.u_nbr.held_position) ||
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

endmodule

bind amc_tb amc_trace u_trace ();
