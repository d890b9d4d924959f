module amc_wb
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic chosen_valid,
  input  cu_info_t chosen_info,
  input  cand_t chosen_cand,
  output logic wb_can_take,

  input  logic cu_enter,
  input  logic cu_enter_bank,
  input  logic bank_pass,
  input  logic bank_pass_bank,

  output logic wb_valid,
  input  logic wb_ready,
  output logic [127:0] wb_data,


  input  logic rec_wr_valid,
  output logic rec_wr_ready,
  input  logic rec_wr_bank,
  input  logic [7:0] rec_wr_addr,
  input  record_t rec_wr_l0,
  input  record_t rec_wr_l1,

  input  logic left_rd_valid,
  output logic left_rd_ready,
  input  logic left_rd_bank,
  input  logic [7:0] left_rd_addr,
  output logic left_rd_data_valid,
  output record_t left_rd_l0,
  output record_t left_rd_l1,

  input  logic above_rd_valid,
  output logic above_rd_ready,
  input  logic above_rd_bank,
  input  logic [7:0] above_rd_addr,
  output logic above_rd_data_valid,
  output record_t above_rd_l0,
  output record_t above_rd_l1,

  output logic [3:0] mem_ce,
  output logic [3:0] mem_we,
  output logic [3:0][7:0] mem_addr,
  output logic [3:0][127:0] mem_wdata,
  input  logic [3:0][127:0] mem_rdata,
  output logic idle
);

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic record_t make_record(input cand_list_t motion, input cu_info_t info, input logic six_param);
    record_t record;
    record = '0;
    record.y4 = info.y[2];
    record.x4 = info.x[2];
    record.log2_h = info.log2_h;
    record.log2_w = info.log2_w;
    record.six_param = six_param;
    record.pred = motion.pred;
    record.ref_idx = motion.ref_idx;
    record.cpmv2 = motion.cpmv2;
    record.cpmv1 = motion.cpmv1;
    record.cpmv0 = motion.cpmv0;
    return record;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // CUs of each CPMV bank that have entered the neighbour unit and are not yet
  // selected, and of these the ones whose bank a later CTU start has passed to
  // a newer CTU. CUs are selected in the order in which they entered, so the
  // oldest open CUs of a bank are its stale ones, and the record of a stale
  // CU is not written: it would overwrite the newer CTU's records, and no
  // later CU can name it in the memory. At most seven CUs are open (four in
  // the list's information queue, two in list slots, one between its slot's
  // release and its selection), so four bits do not wrap.
  logic [1:0][3:0] open_count;
  logic [1:0][3:0] stale_count;
  logic select_stale;

  assign select_stale = stale_count[chosen_info.cpmv_bank] != 4'd0;

  logic [1:0] bank_enter;
  logic [1:0] bank_leave;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enter[bank] = cu_enter & (cu_enter_bank == 1'(bank));
      bank_leave[bank] = chosen_valid & (chosen_info.cpmv_bank == 1'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      stale_count <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        open_count[bank] <= open_count[bank] + {3'd0, bank_enter[bank]} - {3'd0, bank_leave[bank]};
        if (bank_pass & (bank_pass_bank == 1'(bank))) begin
          stale_count[bank] <= open_count[bank] - {3'd0, bank_leave[bank]};
        end else if (bank_leave[bank] & (stale_count[bank] != 4'd0)) begin
          stale_count[bank] <= stale_count[bank] - 4'd1;
        end
      end
    end
  end

  // CPMV memory arbitration: selection records, record commands, left reads, above reads
  logic six_param;
  logic select_cu;
  logic select_write;
  logic record_take;
  logic left_take;
  logic above_take;
  logic access;
  logic write;
  logic access_bank;
  logic [7:0] access_addr;
  record_t write_l0;
  record_t write_l1;

  assign six_param = chosen_cand.kind == CAND_AFFINE6;
  assign select_cu = chosen_valid & (chosen_cand.kind != CAND_TEMPORAL);
  assign select_write = select_cu & ~select_stale;
  assign rec_wr_ready = ~select_write;
  assign left_rd_ready = ~select_write & ~rec_wr_valid;
  assign above_rd_ready = ~select_write & ~rec_wr_valid & ~left_rd_valid;
  assign record_take = rec_wr_valid & rec_wr_ready;
  assign left_take = left_rd_valid & left_rd_ready;
  assign above_take = above_rd_valid & above_rd_ready;
  assign write = select_write | record_take;
  assign access = write | left_take | above_take;

  always_comb begin
    if (select_write) begin
      access_bank = chosen_info.cpmv_bank;
      access_addr = {chosen_info.y[6:3], chosen_info.x[6:3]};
    end else if (record_take) begin
      access_bank = rec_wr_bank;
      access_addr = rec_wr_addr;
    end else if (left_take) begin
      access_bank = left_rd_bank;
      access_addr = left_rd_addr;
    end else begin
      access_bank = above_rd_bank;
      access_addr = above_rd_addr;
    end
  end

  assign write_l0 = select_write ? make_record(chosen_cand.l0, chosen_info, six_param) : rec_wr_l0;
  assign write_l1 = select_write ? make_record(chosen_cand.l1, chosen_info, six_param) : rec_wr_l1;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      mem_ce[memory] = access & (access_bank == 1'(memory >> 1));
      mem_we[memory] = mem_ce[memory] & write;
      mem_addr[memory] = access_addr;
      mem_wdata[memory] = memory[0] ? write_l1 : write_l0;
    end
  end

  // read return: the memory answers two cycles after the request, one register at this end
  logic [2:0] left_read_q;
  logic [2:0] above_read_q;
  logic [1:0] read_bank_q;
  record_t data_l0_q;
  record_t data_l1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_read_q <= '0;
      above_read_q <= '0;
    end else begin
      left_read_q <= {left_read_q[1:0], left_take};
      above_read_q <= {above_read_q[1:0], above_take};
    end
  end

  always_ff @(posedge clk) begin
    if (left_take | above_take) begin
      read_bank_q[0] <= access_bank;
    end
    if (left_read_q[0] | above_read_q[0]) begin
      read_bank_q[1] <= read_bank_q[0];
    end
    data_l0_q <= mem_rdata[{read_bank_q[1], 1'b0}];
    data_l1_q <= mem_rdata[{read_bank_q[1], 1'b1}];
  end

  assign left_rd_data_valid = left_read_q[2];
  assign above_rd_data_valid = above_read_q[2];
  assign left_rd_l0 = data_l0_q;
  assign left_rd_l1 = data_l1_q;
  assign above_rd_l0 = data_l0_q;
  assign above_rd_l1 = data_l1_q;

  // writeback beats come from the chosen entry, which holds until wb_can_take lets a new index in
  logic pending_l0;
  logic pending_l1;
  logic beat_list;
  logic push;
  logic arriving;
  logic pending_after;

  assign beat_list = ~pending_l0;
  assign wb_valid = pending_l0 | pending_l1;
  assign push = wb_valid & wb_ready;
  assign arriving = select_cu & (chosen_cand.l0.pred | chosen_cand.l1.pred);
  assign pending_after = (pending_l0 & pending_l1) | (wb_valid & ~push);
  assign wb_can_take = ~arriving & ~pending_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_l0 <= 1'b0;
      pending_l1 <= 1'b0;
    end else if (select_cu) begin
      pending_l0 <= chosen_cand.l0.pred;
      pending_l1 <= chosen_cand.l1.pred;
    end else if (push) begin
      pending_l0 <= 1'b0;
      pending_l1 <= pending_l1 & ~beat_list;
    end
  end

  always_comb begin
    wb_beat_t beat;
    /* verilator lint_off UNUSEDSIGNAL */
    cand_list_t motion;
    /* verilator lint_on UNUSEDSIGNAL */
    motion = beat_list ? chosen_cand.l1 : chosen_cand.l0;
    beat = '0;
    beat.cpmv2 = motion.cpmv2;
    beat.cpmv1 = motion.cpmv1;
    beat.cpmv0 = motion.cpmv0;
    beat.ref_idx = motion.ref_idx;
    beat.six_param = six_param;
    beat.last = beat_list | ~pending_l1;
    beat.list = beat_list;
    beat.tag = chosen_info.tag;
    wb_data = beat;
  end


  assign idle = ~wb_valid & ~(|left_read_q) & ~(|above_read_q) & ~chosen_valid;

endmodule
