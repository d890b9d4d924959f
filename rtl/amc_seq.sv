module amc_seq
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic pipe_en,

  input  logic [1:0] slot_valid,
  input  logic slot_head,
  input  cu_info_t [1:0] slot_info,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cand_t [1:0][NCAND-1:0] slot_cand,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic wb_can_take,
  input  logic next_valid,
  input  logic next_temporal,
  input  cu_info_t next_info,
  input  mv_t next_shift,
  output col_stamp_t head_col_stamp,
  output logic head_col_wide,
  input  logic head_col_ready,
  input  logic midx_taken,
  output logic midx_ready_next,

  input  logic chosen_valid,
  input  cu_info_t chosen_info,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cand_t chosen_cand,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic exp_rd_valid,
  input  logic exp_rd_ready,
  output col_stamp_t exp_rd_stamp,
  output logic [POS_W-1:0] exp_rd_x,
  output logic [POS_W-1:0] exp_rd_y,
  output mv_t exp_rd_shift,
  input  logic exp_col_avail,
  output logic exp_col_pop,

  output logic lane_start,
  output logic [LANES-1:0] lane_issue,
  output logic lane_temporal,
  output logic lane_list,
  output logic [LANES-1:0][4:0] lane_sub_x,
  output logic [LANES-1:0][4:0] lane_sub_y,

  output logic beat_valid,
  output mv_beat_t beat_header,

  output logic cu_done,
  output cu_info_t cu_done_info,
  output logic idle
);

  // collocated reads issued for the head CU before its index arrives
  localparam int PREFETCH = 4;
  localparam int HEADER_W = 23;

  // beats per list, ceil(2^k / LANES) for 2^k subblocks of 4x4
  function automatic logic [10:0] list_beats(input logic [3:0] log2_count);
    logic [10:0] beats;
    beats = 11'd1;
    for (int k = 2; k <= 10; k++) begin
      if (log2_count == 4'(k)) begin
        beats = 11'(((1 << k) + LANES - 1) / LANES);
      end
    end
    return beats;
  endfunction

  // selection in flight
  logic ready_q;
  logic taken_q;

  // the chosen CU
  logic chosen_temporal;
  logic chosen_two;
  logic chosen_first;
  logic [3:0] chosen_log2_sub;
  logic [10:0] chosen_beats;

  assign chosen_temporal = chosen_cand.kind == CAND_TEMPORAL;
  assign chosen_two = ~chosen_temporal & chosen_cand.l0.pred & chosen_cand.l1.pred;
  assign chosen_first = ~chosen_cand.l0.pred & chosen_cand.l1.pred;
  assign chosen_log2_sub = 4'(chosen_info.log2_w) + 4'(chosen_info.log2_h) - 4'd4;

  always_comb begin
    if (chosen_temporal) begin
      chosen_beats = 11'd1 << (chosen_log2_sub - 4'd2);
    end else if (chosen_two) begin
      chosen_beats = list_beats(chosen_log2_sub) << 1;
    end else begin
      chosen_beats = list_beats(chosen_log2_sub);
    end
  end

  // active CU
  logic active;
  logic pending;
  cu_info_t active_info;
  logic active_temporal;
  logic active_two;
  logic active_list;
  logic [1:0][3:0] active_ref;
  logic [9:0] base;
  logic [10:0] beats_left;

  // the CU being issued: the active one, else the chosen one that starts now
  /* verilator lint_off UNUSEDSIGNAL */
  cu_info_t issue_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic issue_temporal;
  logic issue_list;
  logic [3:0] issue_ref;
  logic [10:0] issue_left;

  assign issue_info = active ? active_info : chosen_info;
  assign issue_temporal = active ? active_temporal : chosen_temporal;
  assign issue_list = active ? active_list : chosen_first;
  assign issue_left = active ? beats_left : chosen_beats;

  always_comb begin
    if (active) begin
      issue_ref = active_ref[active_list];
    end else if (chosen_first) begin
      issue_ref = chosen_cand.l1.ref_idx;
    end else begin
      issue_ref = chosen_cand.l0.ref_idx;
    end
  end

  // issue condition
  logic [3:0] discard;
  logic columns_ready;
  logic issue;
  logic starting;
  logic last_beat;
  logic list_switch;

  assign columns_ready = exp_col_avail & (discard == 4'd0);
  assign issue = (active | pending | chosen_valid) & pipe_en & (~issue_temporal | columns_ready);
  assign starting = issue & ~active;
  assign last_beat = issue_left == 11'd1;
  assign list_switch = issue & active & active_two & active_list & (base == 10'd0);

  // subblock positions in the current list
  logic [3:0] log2_sub;
  logic [10:0] subblocks;
  logic [10:0] remaining;
  logic list_end;
  logic [2:0] count;
  logic [2:0] column_bits;
  logic [4:0] column_mask;

  assign log2_sub = 4'(issue_info.log2_w) + 4'(issue_info.log2_h) - 4'd4;
  assign subblocks = 11'd1 << log2_sub;
  assign remaining = subblocks - 11'(base);
  assign list_end = remaining <= 11'(LANES);
  assign count = list_end ? remaining[2:0] : 3'(LANES);
  assign column_bits = issue_info.log2_w - 3'd2;
  assign column_mask = 5'((6'd1 << column_bits) - 6'd1);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] index;
      index = 11'(base) + 11'(lane);
      lane_sub_x[lane] = index[4:0] & column_mask;
      lane_sub_y[lane] = 5'(index >> column_bits);
      if (issue_temporal) begin
        lane_issue[lane] = issue & (lane < 2);
      end else begin
        lane_issue[lane] = issue & (3'(lane) < count);
      end
    end
  end

  assign lane_start = starting | list_switch;
  assign lane_temporal = issue_temporal;
  assign lane_list = issue_list;

  // issue state
  logic next_list;
  logic cu_done_q;
  logic list1_loaded;
  logic state_clk;
  logic start_clk;

  assign next_list = (~issue_temporal & list_end & ~last_beat) | issue_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cu_done_q <= 1'b0;
      list1_loaded <= 1'b0;
    end else begin
      pending <= (pending | chosen_valid) & ~starting;
      cu_done_q <= issue & last_beat;
      list1_loaded <= list_switch | (list1_loaded & ~starting);
    end
  end

  // issue position, clocked in reset so that it clears
  amc_clock_gate u_state_gate (
    .clk     (clk),
    .en      (issue | ~rst_n),
    .test_en (test_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= '0;
      beats_left <= '0;
    end else begin
      active <= ~last_beat;
      beats_left <= issue_left - 11'd1;
      if (last_beat) begin
        base <= '0;
      end else if (issue_temporal) begin
        base <= base + 10'd1;
      end else if (list_end) begin
        base <= '0;
      end else begin
        base <= base + 10'(LANES);
      end
    end
  end

  // CU fields taken at the start
  amc_clock_gate u_start_gate (
    .clk     (clk),
    .en      (starting),
    .test_en (test_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    active_info <= chosen_info;
    active_temporal <= chosen_temporal;
    active_two <= chosen_two;
    active_ref[0] <= chosen_cand.l0.ref_idx;
    active_ref[1] <= chosen_cand.l1.ref_idx;
  end

  assign cu_done = cu_done_q;
  assign cu_done_info = active_info;

  // beat headers, delayed to meet the lane outputs
  logic [HEADER_W-1:0] header;
  logic [3:0] header_valid;
  logic [3:0][HEADER_W-1:0] header_q;
  logic [3:0][HEADER_W-1:0] header_in;
  logic [3:0] header_load;
  logic [3:0] header_clk;
  logic valid_clk;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    mv_beat_t beat;
    /* verilator lint_on UNUSEDSIGNAL */
    beat = '0;
    beat.tag = issue_info.tag;
    beat.temporal = issue_temporal;
    beat.list = ~issue_temporal & issue_list;
    beat.base = base;
    beat.count = issue_temporal ? 3'd2 : count;
    beat.last = last_beat;
    beat.ref_idx = issue_temporal ? 4'd0 : issue_ref;
    header = beat[HEADER_W-1:0];
  end

  // header valids, clocked in reset so that they clear
  amc_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (pipe_en | ~rst_n),
    .test_en (test_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      header_valid <= '0;
    end else begin
      header_valid <= {header_valid[2:0], issue};
    end
  end

  // header stages
  assign header_load = {{3{pipe_en}} & header_valid[2:0], issue};
  assign header_in = {header_q[2:0], header};

  for (genvar stage = 0; stage < 4; stage++) begin : g_header
    logic [HEADER_W-1:0] stage_q;

    amc_clock_gate u_header_gate (
      .clk     (clk),
      .en      (header_load[stage]),
      .test_en (test_en),
      .gclk    (header_clk[stage])
    );

    always_ff @(posedge header_clk[stage]) begin
      stage_q <= header_in[stage];
    end

    assign header_q[stage] = stage_q;
  end

  // the list select loads on issue, like the first header stage
  always_ff @(posedge header_clk[0]) begin
    active_list <= next_list;
  end

  assign beat_valid = header_valid[3];

  always_comb begin
    beat_header = '0;
    beat_header[HEADER_W-1:0] = header_q[3];
  end

  // head CU
  /* verilator lint_off UNUSEDSIGNAL */
  cu_info_t head_info;
  cand_t head_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic head_valid;
  logic head_temporal;

  assign head_info = slot_info[slot_head];
  assign head_entry = slot_cand[slot_head][0];
  assign head_valid = slot_valid[slot_head];
  assign head_temporal = head_entry.kind == CAND_TEMPORAL;

  // Until its list is placed, the next head CU is the one whose temporal result waits at the list, so its
  // prefetch starts from that result. No index may be in flight, because the read state follows the head.
  logic early;
  logic early_start;
  cu_info_t read_info;
  mv_t read_entry_shift;

  assign early = ~head_valid & next_valid & ~midx_taken & ~taken_q & ~chosen_valid;
  assign read_info = head_valid ? head_info : next_info;
  assign read_entry_shift = head_valid ? head_entry.l0.cpmv1 : next_shift;
  assign head_col_stamp = read_info.col;

  // the prefetch reaches every column of a CU up to 32 samples wide
  assign head_col_wide = read_info.log2_w > 3'd5;

  // collocated reads ahead of the lanes
  typedef enum logic [1:0] {
    READ_IDLE = 2'd0,
    READ_AHEAD = 2'd1,
    READ_OWN = 2'd2
  } read_state_e;

  read_state_e read_state;
  logic [8:0] read_index;
  logic [8:0] read_total;
  logic [8:0] prefetch_total;
  logic [POS_W-1:0] read_x;
  logic [POS_W-1:0] read_y;
  logic [2:0] read_log2_w;
  mv_t read_shift;
  col_stamp_t read_stamp;
  logic read_start;
  logic read_take;
  logic read_own_done;
  logic [8:0] read_count;
  logic [2:0] read_column_bits;
  logic [8:0] read_column;
  logic [8:0] read_row;
  logic read_clk;

  assign prefetch_total = (read_total < 9'(PREFETCH)) ? read_total : 9'(PREFETCH);
  assign early_start = early & next_temporal;
  assign read_start = (read_state == READ_IDLE) & ((head_valid & head_temporal) | early_start) & head_col_ready;

  // reads go on past the prefetch in the cycle that selects the temporal entry
  always_comb begin
    case (read_state)
      READ_AHEAD: exp_rd_valid = read_index < ((chosen_valid & chosen_temporal) ? read_total : prefetch_total);
      READ_OWN: exp_rd_valid = read_index < read_total;
      default: exp_rd_valid = 1'b0;
    endcase
  end

  assign read_take = exp_rd_valid & exp_rd_ready;
  assign read_count = read_index + 9'(read_take);
  assign read_own_done = read_count == read_total;

  assign read_column_bits = read_log2_w - 3'd3;
  assign read_column = read_index & 9'((10'd1 << read_column_bits) - 10'd1);
  assign read_row = read_index >> read_column_bits;
  assign exp_rd_x = read_x + POS_W'({read_column, 3'd4});
  assign exp_rd_y = read_y + POS_W'({read_row, 3'd4});
  assign exp_rd_shift = read_shift;
  assign exp_rd_stamp = read_stamp;

  // words read ahead for a head CU that took an affine entry are popped and dropped
  // its index waited for every read ahead, so no read is still being offered
  logic discard_pop;
  logic [3:0] discard_add;

  assign discard_pop = (discard != 4'd0) & exp_col_avail;
  assign exp_col_pop = discard_pop | (issue & issue_temporal);
  assign discard_add = ((read_state == READ_AHEAD) & chosen_valid & ~chosen_temporal) ? 4'(read_index) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_index <= '0;
      discard <= '0;
    end else begin
      discard <= discard - 4'(discard_pop) + discard_add;
      read_index <= read_count;
      case (read_state)
        READ_IDLE: begin
          if (read_start) begin
            read_state <= READ_AHEAD;
            read_index <= '0;
          end
        end
        READ_AHEAD: begin
          if (chosen_valid & chosen_temporal) begin
            read_state <= read_own_done ? READ_IDLE : READ_OWN;
          end else if (chosen_valid) begin
            read_state <= READ_IDLE;
          end
        end
        default: begin
          if (read_own_done) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // read parameters of the head CU
  amc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_start),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_x <= read_info.x;
    read_y <= read_info.y;
    read_log2_w <= read_info.log2_w;
    read_total <= 9'd1 << (4'(read_info.log2_w) + 4'(read_info.log2_h) - 4'd6);
    read_shift <= read_entry_shift;
    read_stamp <= read_info.col;
  end

  // index-ready lookahead: a handshake next cycle must be able to start its lanes in cycle 3
  logic active_next;
  logic pending_next;
  logic [10:0] left_next;
  logic two_next;
  logic list1_waits;
  logic lanes_ok;
  logic temporal_next;
  logic prefetch_ok;
  logic head_ok;

  assign active_next = (active | issue) & ~(issue & last_beat);
  assign pending_next = (pending | chosen_valid) & ~starting;
  assign left_next = issue ? issue_left - 11'd1 : beats_left;
  assign two_next = starting ? chosen_two : active_two;

  // the lanes load list 1 from the chosen entry, so it must not change before that.
  // two beats left, not three, leave room for the one stall that a low mv_ready just
  // before the handshake can still cause, so the first beat keeps its cycle
  assign list1_waits = two_next & ~list_switch & (starting | ~list1_loaded);
  assign lanes_ok = ~pending_next & (~active_next | (~list1_waits & (left_next <= 11'd2)));

  assign temporal_next = active_next & (starting ? chosen_temporal : active_temporal);

  // a temporal head waits until no temporal CU still pops words, so that any words it
  // leaves behind after an affine selection are the oldest ones in the queue
  assign prefetch_ok = (read_state == READ_AHEAD) & ~chosen_valid & (read_index >= prefetch_total) & head_col_ready & (discard == 4'd0) & ~temporal_next;
  assign head_ok = head_valid & (~head_temporal | prefetch_ok);

  assign midx_ready_next = ~ready_q & ~midx_taken & ~taken_q & head_ok & wb_can_take & lanes_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= midx_ready_next;
      taken_q <= midx_taken;
    end
  end

  assign idle = ~active & ~pending & ~chosen_valid & ~midx_taken & ~taken_q & (read_state == READ_IDLE) & (discard == 4'd0) & ~(|header_valid) & ~cu_done_q;

endmodule
