module amc_temporal
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic [POS_W-1:0] pic_width,
  input  logic [POS_W-1:0] pic_height,
  input  scale_entry_t [1:0][1:0][NREF-1:0] scale_table,

  input  logic ctu_valid,
  output logic ctu_ready,
  input  cmd_ctu_t ctu_cmd,
  output col_stamp_t cur_col_stamp,
  input  logic cu_accept,

  output logic colreq_valid,
  input  logic colreq_ready,
  output logic [31:0] colreq_data,

  input  logic colrsp_valid,
  output logic colrsp_ready,
  input  logic [255:0] colrsp_data,

  input  logic head_valid,
  input  logic a1_ready,
  input  logic desc_valid,
  output logic desc_ready,
  input  desc_t desc,

  output logic cp4_valid,
  input  logic cp4_ready,
  output motion_t cp4_motion,

  output logic res_valid,
  input  logic res_ready,
  output temp_result_t res,

  input  logic tev_req_valid,
  output logic tev_req_ready,
  input  selection_t tev_req_sel,
  input  logic [POS_W-1:0] tev_req_x,
  input  logic [POS_W-1:0] tev_req_y,
  output logic tev_rsp_valid,
  output motion_t tev_rsp_motion,

  input  col_stamp_t head_col_stamp,
  input  logic head_col_wide,
  output logic head_col_ready,

  input  logic exp_rd_valid,
  output logic exp_rd_ready,
  input  col_stamp_t exp_rd_stamp,
  input  logic [POS_W-1:0] exp_rd_x,
  input  logic [POS_W-1:0] exp_rd_y,
  input  mv_t exp_rd_shift,
  output logic exp_col_avail,
  input  logic exp_col_pop,
  output col_word_t exp_col_l0,
  output col_word_t exp_col_l1,

  input  logic cu_done,
  input  cu_info_t cu_done_info,

  output logic [3:0] mem_ce,
  output logic [3:0] mem_we,
  output logic [3:0][7:0] mem_addr,
  output logic [3:0][63:0] mem_wdata,
  input  logic [3:0][63:0] mem_rdata,

  output logic idle
);

  localparam int EXP_DEPTH = 4;

  // collocated word without its pad bits
  typedef struct packed {
    logic [4:0] ref_id;
    logic pred;
    mv_t mv;
  } word_t;

  typedef struct packed {
    word_t l1;
    word_t l0;
  } pair_t;

  typedef struct packed {
    logic pred;
    mv_t mv;
  } result_t;

  // where a collocated position is held
  typedef struct packed {
    logic absent;
    logic buffer;
    logic [3:0] gen;
    logic [3:0] column;
    logic [3:0] row;
  } place_t;

  typedef enum logic [1:0] {
    PASS_CENTRE = 2'd0,
    PASS_CORNER = 2'd1,
    PASS_TEV = 2'd2
  } pass_kind_e;

  typedef struct packed {
    pass_kind_e kind;
    logic list;
    logic last;
    logic bank;
    logic no_backward;
    logic from_l0;
  } pass_ctrl_t;

  typedef enum logic [1:0] {
    TEV_IDLE = 2'd0,
    TEV_PLACE = 2'd1,
    TEV_ISSUE = 2'd2
  } tev_state_e;

  // position relative to the CTU, moved by a shift and clipped to [0, bound]
  function automatic logic [7:0] clip_offset(input logic [7:0] base, input logic [MV_W-1:0] shift,
                                             input logic [7:0] bound);
    logic [MV_W:0] sum;
    sum = {{(MV_W-7){1'b0}}, base} + {shift[MV_W-1], shift};
    if (sum[MV_W]) begin
      return 8'd0;
    end
    if (sum[MV_W-1:8] != '0 || sum[7:0] > bound) begin
      return bound;
    end
    return sum[7:0];
  endfunction

  // A shift beyond 256 either way takes every 8-bit base out of [0, 255], so ten bits keep the clipped result.
  function automatic logic [9:0] shift_limit(input logic [MV_W-1:0] shift);
    if (!shift[MV_W-1] && shift[MV_W-2:8] != '0) begin
      return 10'h100;
    end
    if (shift[MV_W-1] && shift[MV_W-2:8] != '1) begin
      return 10'h300;
    end
    return shift[9:0];
  endfunction

  // last position inside both the picture and the reach of the CTU
  function automatic logic [7:0] edge_bound(input logic [POS_W-1:0] size, input logic [POS_W-1:0] pos,
                                            input logic [7:0] reach);
    logic [POS_W:0] span;
    span = {1'b0, size} - {1'b0, pos[POS_W-1:CTU_LOG2], {CTU_LOG2{1'b0}}} - {{POS_W{1'b0}}, 1'b1};
    if (span[POS_W]) begin
      return 8'd0;
    end
    if (span > {{(POS_W-7){1'b0}}, reach}) begin
      return reach;
    end
    return span[7:0];
  endfunction

  function automatic place_t locate(input logic [7:0] cx, input logic [7:0] cy, input col_stamp_t stamp);
    place_t place;
    place.column = cx[6:3];
    place.row = cy[6:3];
    if (cx[7]) begin
      place.absent = !stamp.right_valid;
      place.buffer = stamp.right_buf;
      place.gen = stamp.right_gen;
    end else begin
      place.absent = !stamp.own_valid;
      place.buffer = stamp.own_buf;
      place.gen = stamp.own_gen;
    end
    return place;
  endfunction

  // (p + 127) >>> 8 equals the sign-magnitude rounding of the scaling rule for both signs
  function automatic logic [MV_W-1:0] scale_round(input logic [30:0] product);
    logic [31:0] sum;
    logic [23:0] quotient;
    sum = {product[30], product} + 32'd127 + {31'd0, product[30]};
    quotient = sum[31:8];
    if (!quotient[23] && quotient[22:17] != '0) begin
      return 18'h1ffff;
    end
    if (quotient[23] && quotient[22:17] != '1) begin
      return 18'h20000;
    end
    return quotient[17:0];
  endfunction

  function automatic word_t word_of(input logic [63:0] data);
    return data[41:0];
  endfunction

  function automatic col_word_t col_word_of(input word_t word);
    return {22'd0, word};
  endfunction

  // tile state per buffer
  logic [1:0] tile_held;
  logic [1:0][5:0] tile_x;
  logic [1:0][5:0] tile_y;
  logic [1:0][3:0] tile_gen;
  logic [1:0][3:0] data_gen;
  logic [1:0][4:0] column_count;
  logic [1:0] fill_busy;
  logic [1:0][1:0][7:0] user_count;
  logic [1:0][1:0][7:0] user_count_next;

  // memory port use in this cycle
  logic [1:0] read_exp;
  logic [1:0] read_pass;
  logic [1:0] read_any;
  logic [1:0] write_any;

  // CTU start decision, registered while the command waits
  logic [1:0] own_hit;
  logic [1:0] right_hit;
  logic own_new;
  logic right_new;
  logic own_buf;
  logic right_buf;
  logic ctu_ok;
  logic decide_valid;
  logic decide_ok;
  logic decide_own_new;
  logic decide_own_buf;
  logic decide_right_new;
  logic decide_right_buf;
  logic ctu_take;
  logic [3:0] own_gen_next;
  logic [3:0] right_gen_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      own_hit[b] = tile_held[b] && !ctu_cmd.pic_start && tile_x[b] == ctu_cmd.own_x && tile_y[b] == ctu_cmd.own_y;
      right_hit[b] = tile_held[b] && !ctu_cmd.pic_start && ctu_cmd.right_valid && tile_x[b] == ctu_cmd.right_x &&
                     tile_y[b] == ctu_cmd.right_y;
    end
    own_new = !(|own_hit);
    right_new = ctu_cmd.right_valid && !(|right_hit);
    if (|own_hit) begin
      own_buf = own_hit[1];
    end else if (|right_hit) begin
      own_buf = !right_hit[1];
    end else begin
      own_buf = cur_col_stamp.own_valid && !cur_col_stamp.own_buf;
    end
    if (|right_hit) begin
      right_buf = right_hit[1];
    end else begin
      right_buf = !own_buf;
    end
    ctu_ok = !(own_new && fill_busy[own_buf]) && !(right_new && fill_busy[right_buf]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= ctu_valid && !ctu_take;
    end
  end

  always_ff @(posedge clk) begin
    decide_ok <= ctu_ok;
    decide_own_new <= own_new;
    decide_own_buf <= own_buf;
    decide_right_new <= right_new;
    decide_right_buf <= right_buf;
  end

  assign ctu_ready = decide_valid && decide_ok;
  assign ctu_take = ctu_valid && ctu_ready;
  assign own_gen_next = tile_gen[decide_own_buf] + {3'd0, decide_own_new};
  assign right_gen_next = tile_gen[decide_right_buf] + {3'd0, decide_right_new};

  logic stamp_clk;

  // open in reset, which clears the stamp
  amc_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (ctu_take | ~rst_n),
    .test_en (test_en),
    .gclk    (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      cur_col_stamp <= '0;
    end else begin
      cur_col_stamp.own_valid <= 1'b1;
      cur_col_stamp.own_buf <= decide_own_buf;
      cur_col_stamp.own_gen <= own_gen_next;
      cur_col_stamp.right_valid <= ctu_cmd.right_valid;
      cur_col_stamp.right_buf <= ctu_cmd.right_valid && decide_right_buf;
      cur_col_stamp.right_gen <= ctu_cmd.right_valid ? right_gen_next : 4'd0;
    end
  end

  // CUs in flight per buffer and generation parity
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        user_count_next[b][p] = user_count[b][p];
        if (cu_accept && cur_col_stamp.own_valid && cur_col_stamp.own_buf == b[0] && cur_col_stamp.own_gen[0] == p[0]) begin
          user_count_next[b][p] = user_count_next[b][p] + 8'd1;
        end
        if (cu_accept && cur_col_stamp.right_valid && cur_col_stamp.right_buf == b[0] &&
            cur_col_stamp.right_gen[0] == p[0]) begin
          user_count_next[b][p] = user_count_next[b][p] + 8'd1;
        end
        if (cu_done && cu_done_info.col.own_valid && cu_done_info.col.own_buf == b[0] &&
            cu_done_info.col.own_gen[0] == p[0]) begin
          user_count_next[b][p] = user_count_next[b][p] - 8'd1;
        end
        if (cu_done && cu_done_info.col.right_valid && cu_done_info.col.right_buf == b[0] &&
            cu_done_info.col.right_gen[0] == p[0]) begin
          user_count_next[b][p] = user_count_next[b][p] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_count <= '0;
    end else begin
      user_count <= user_count_next;
    end
  end

  // fills in request order, entry 0 is the one being written
  logic [1:0] fill_buf;
  logic [1:0] fill_count;
  logic [1:0] fill_sent;
  logic [1:0] fill_buf_next;
  logic [1:0] fill_count_next;
  logic [1:0] fill_sent_next;
  logic fill_head;
  logic fill_on;
  logic fill_start;
  logic fill_done;
  logic colreq_take;
  logic colreq_buf;

  assign fill_head = fill_buf[0];
  assign colreq_valid = fill_sent != fill_count;
  assign colreq_buf = fill_buf[fill_sent[0]];
  assign colreq_data = {19'd0, colreq_buf, tile_y[colreq_buf], tile_x[colreq_buf]};
  assign colreq_take = colreq_valid && colreq_ready;

  always_comb begin
    fill_buf_next = fill_buf;
    fill_count_next = fill_count;
    fill_sent_next = fill_sent;
    if (colreq_take) begin
      fill_sent_next = fill_sent_next + 2'd1;
    end
    if (fill_done) begin
      fill_buf_next[0] = fill_buf[1];
      fill_count_next = fill_count_next - 2'd1;
      fill_sent_next = fill_sent_next - 2'd1;
    end
    if (ctu_take && decide_own_new) begin
      fill_buf_next[fill_count_next[0]] = decide_own_buf;
      fill_count_next = fill_count_next + 2'd1;
    end
    if (ctu_take && decide_right_new) begin
      fill_buf_next[fill_count_next[0]] = decide_right_buf;
      fill_count_next = fill_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 2'd0;
      fill_sent <= 2'd0;
    end else begin
      fill_count <= fill_count_next;
      fill_sent <= fill_sent_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_buf <= fill_buf_next;
  end

  // a refill starts once every CU of the generation it replaces is done
  assign fill_start = fill_count != 2'd0 && !fill_on && user_count[fill_head][data_gen[fill_head][0]] == 8'd0;

  // response beats, two rows each, one row per cycle
  logic beat_take;
  logic [6:0] beat_index;
  logic half_valid;
  logic half_go;
  word_t half_l0;
  word_t half_l1;
  logic [7:0] half_addr;
  logic half_column_end;
  logic half_tile_end;

  assign colrsp_ready = fill_on && !half_valid && !read_any[fill_head];
  assign beat_take = colrsp_valid && colrsp_ready;
  assign half_go = half_valid && !read_any[fill_head];
  assign fill_done = half_go && half_tile_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_on <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_on <= 1'b1;
      end else if (fill_done) begin
        fill_on <= 1'b0;
      end
      if (beat_take) begin
        half_valid <= 1'b1;
      end else if (half_go) begin
        half_valid <= 1'b0;
      end
    end
  end

  logic beat_clk;
  logic half_clk;

  amc_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (fill_start | beat_take),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (fill_start) begin
      beat_index <= 7'd0;
    end else begin
      beat_index <= beat_index + 7'd1;
    end
  end

  // second half of each beat
  amc_clock_gate u_half_gate (
    .clk     (clk),
    .en      (beat_take),
    .test_en (test_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_l0 <= word_of(colrsp_data[191:128]);
    half_l1 <= word_of(colrsp_data[255:192]);
    half_addr <= {beat_index[6:3], beat_index[2:0], 1'b1};
    half_column_end <= beat_index[2:0] == 3'd7;
    half_tile_end <= beat_index == 7'd127;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_held <= '0;
      fill_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ctu_take && ((decide_own_new && decide_own_buf == b[0]) ||
                         (decide_right_new && decide_right_buf == b[0]))) begin
          tile_held[b] <= 1'b1;
          fill_busy[b] <= 1'b1;
        end else if (ctu_take && ctu_cmd.pic_start) begin
          tile_held[b] <= 1'b0;
        end
        if (fill_done && fill_head == b[0]) begin
          fill_busy[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_tile
    logic own_load;
    logic right_load;
    logic tile_load;
    logic fill_first;
    logic column_step;
    logic position_clk;
    logic generation_clk;
    logic data_clk;
    logic column_clk;
    logic [5:0] position_x;
    logic [5:0] position_y;
    logic [3:0] generation;
    logic [3:0] filled_generation;
    logic [4:0] columns;

    assign own_load = ctu_take && decide_own_new && decide_own_buf == 1'(b);
    assign right_load = ctu_take && decide_right_new && decide_right_buf == 1'(b);
    assign tile_load = own_load || right_load;
    assign fill_first = fill_start && fill_head == 1'(b);
    assign column_step = half_go && half_column_end && fill_head == 1'(b);

    // tile position
    amc_clock_gate u_position_gate (
      .clk     (clk),
      .en      (tile_load),
      .test_en (test_en),
      .gclk    (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (right_load) begin
        position_x <= ctu_cmd.right_x;
        position_y <= ctu_cmd.right_y;
      end else begin
        position_x <= ctu_cmd.own_x;
        position_y <= ctu_cmd.own_y;
      end
    end

    // generations and column count, open in reset
    amc_clock_gate u_generation_gate (
      .clk     (clk),
      .en      (tile_load | ~rst_n),
      .test_en (test_en),
      .gclk    (generation_clk)
    );

    always_ff @(posedge generation_clk) begin
      if (!rst_n) begin
        generation <= '0;
      end else begin
        generation <= generation + 4'd1;
      end
    end

    amc_clock_gate u_data_gate (
      .clk     (clk),
      .en      (fill_first | ~rst_n),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        filled_generation <= '0;
      end else begin
        filled_generation <= generation;
      end
    end

    amc_clock_gate u_column_gate (
      .clk     (clk),
      .en      (fill_first | column_step | ~rst_n),
      .test_en (test_en),
      .gclk    (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (!rst_n) begin
        columns <= '0;
      end else if (fill_first) begin
        columns <= 5'd0;
      end else begin
        columns <= columns + 5'd1;
      end
    end

    assign tile_x[b] = position_x;
    assign tile_y[b] = position_y;
    assign tile_gen[b] = generation;
    assign data_gen[b] = filled_generation;
    assign column_count[b] = columns;
  end

  // expansion reads: place, memory, return FIFO
  logic exp_take;
  logic exp_pop;
  logic [2:0] exp_used;
  logic [2:0] exp_stored;
  logic [1:0] exp_write_ptr;
  logic [1:0] exp_read_ptr;
  pair_t exp_fifo [EXP_DEPTH];
  place_t exp_place;
  logic exp_b_valid;
  logic exp_b_go;
  logic exp_b_absent;
  logic exp_b_buf;
  logic [3:0] exp_b_gen;
  logic [7:0] exp_b_addr;
  logic [1:0] exp_q_valid;
  logic [1:0] exp_q_absent;
  logic [1:0] exp_q_buf;
  pair_t exp_pair;

  assign exp_pop = exp_col_pop && exp_col_avail;
  assign exp_rd_ready = (exp_used != 3'(EXP_DEPTH) || exp_pop) && (!exp_b_valid || exp_b_go);
  assign exp_take = exp_rd_valid && exp_rd_ready;
  assign exp_place = locate(clip_offset({1'b0, exp_rd_x[6:0]}, exp_rd_shift.x, edge_bound(pic_width, exp_rd_x, 8'd131)),
                            clip_offset({1'b0, exp_rd_y[6:0]}, exp_rd_shift.y, edge_bound(pic_height, exp_rd_y, 8'd127)),
                            exp_rd_stamp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_b_valid <= 1'b0;
      exp_q_valid <= '0;
    end else begin
      exp_b_valid <= exp_take || (exp_b_valid && !exp_b_go);
      exp_q_valid <= {exp_q_valid[0], exp_b_go};
    end
  end

  // a read waits here for its column, without holding up tile writes
  assign exp_b_go = exp_b_valid && (exp_b_absent || (data_gen[exp_b_buf] == exp_b_gen &&
                                                     column_count[exp_b_buf] > {1'b0, exp_b_addr[7:4]}));

  logic exp_b_clk;

  amc_clock_gate u_exp_b_gate (
    .clk     (clk),
    .en      (exp_take),
    .test_en (test_en),
    .gclk    (exp_b_clk)
  );

  always_ff @(posedge exp_b_clk) begin
    exp_b_absent <= exp_place.absent;
    exp_b_buf <= exp_place.buffer;
    exp_b_gen <= exp_place.gen;
    exp_b_addr <= {exp_place.column, exp_place.row};
  end

  always_ff @(posedge clk) begin
    exp_q_absent <= {exp_q_absent[0], exp_b_absent};
    exp_q_buf <= {exp_q_buf[0], exp_b_buf};
  end

  // head CU of the sequencer
  // the prefetch reads of a CU up to 32 samples wide visit all of its columns, so once none of them
  // waits, no later read of that CU waits either. A wider CU waits for its whole tile, because a read
  // that waits in mid-CU would delay the first beat of the next CU.
  always_comb begin
    head_col_ready = !(exp_b_valid && !exp_b_go);
    if (head_col_stamp.own_valid) begin
      if (data_gen[head_col_stamp.own_buf] != head_col_stamp.own_gen ||
          (head_col_wide && column_count[head_col_stamp.own_buf] != 5'd16)) begin
        head_col_ready = 1'b0;
      end
    end
    if (head_col_stamp.right_valid && head_col_wide) begin
      if (data_gen[head_col_stamp.right_buf] != head_col_stamp.right_gen ||
          column_count[head_col_stamp.right_buf] == 5'd0) begin
        head_col_ready = 1'b0;
      end
    end
  end

  // a read of an absent tile returns no motion
  always_comb begin
    exp_pair.l0 = word_of(mem_rdata[{exp_q_buf[1], 1'b0}]);
    exp_pair.l1 = word_of(mem_rdata[{exp_q_buf[1], 1'b1}]);
    if (exp_q_absent[1]) begin
      exp_pair.l0.pred = 1'b0;
      exp_pair.l1.pred = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_used <= 3'd0;
      exp_stored <= 3'd0;
      exp_write_ptr <= 2'd0;
      exp_read_ptr <= 2'd0;
    end else begin
      exp_used <= exp_used + {2'd0, exp_take} - {2'd0, exp_pop};
      exp_stored <= exp_stored + {2'd0, exp_q_valid[1]} - {2'd0, exp_pop};
      if (exp_q_valid[1]) begin
        exp_write_ptr <= exp_write_ptr + 2'd1;
      end
      if (exp_pop) begin
        exp_read_ptr <= exp_read_ptr + 2'd1;
      end
    end
  end

  // return FIFO, one gate per entry
  for (genvar e = 0; e < EXP_DEPTH; e++) begin : g_exp_entry
    logic entry_clk;
    pair_t entry;

    amc_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (exp_q_valid[1] & (exp_write_ptr == 2'(e))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= exp_pair;
    end

    assign exp_fifo[e] = entry;
  end

  assign exp_col_avail = exp_stored != 3'd0;
  assign exp_col_l0 = col_word_of(exp_fifo[exp_read_ptr].l0);
  assign exp_col_l1 = col_word_of(exp_fifo[exp_read_ptr].l1);

  // capture of the CU at the head of the command queue
  // CP4 needs only the stamp and the CU's place, so its passes start from the capture. The centre passes of
  // the subblock temporal candidate wait for A1's final motion, which the neighbour unit may still resolve.
  logic head_captured;
  logic head_in_job;
  logic head_shift_ok;
  logic capture;
  logic shift_now;
  logic head_pass;

  logic desc_held;
  logic desc_is_head;
  logic desc_shift_ok;
  logic desc_sbcol_en;
  logic desc_b_slice;
  logic desc_bank;
  logic desc_no_backward;
  logic desc_from_l0;
  logic [MV_W-5:0] desc_shift_x;
  logic [MV_W-5:0] desc_shift_y;
  logic [7:0] desc_centre_x;
  logic [7:0] desc_centre_y;
  logic [7:0] desc_bound_x;
  logic [7:0] desc_bound_y;
  logic desc_corner_ok;
  logic [7:0] desc_corner_x;
  logic [7:0] desc_corner_y;
  col_stamp_t desc_stamp;

  slice_t take_slice;
  list_motion_t take_a1_l0;
  list_motion_t take_a1_l1;
  logic take_use_l0;
  logic take_use_l1;
  mv_t take_shift;
  logic [7:0] take_width;
  logic [7:0] take_height;
  logic [POS_W:0] take_right;
  logic [POS_W:0] take_bottom;

  always_comb begin
    take_slice = desc.info.slice;
    take_a1_l0 = desc.nb_motion[NB_A1].l0;
    take_a1_l1 = desc.nb_motion[NB_A1].l1;
    take_use_l0 = desc.nb_avail[NB_A1] && take_a1_l0.pred && take_a1_l0.ref_idx == take_slice.col_ref_idx_l0;
    take_use_l1 = desc.nb_avail[NB_A1] && take_slice.b_slice && take_a1_l1.pred &&
                  take_a1_l1.ref_idx == take_slice.col_ref_idx_l1;
    take_shift = '0;
    if (take_use_l0) begin
      take_shift = take_a1_l0.mv;
    end else if (take_use_l1) begin
      take_shift = take_a1_l1.mv;
    end
    take_width = 8'd1 << desc.info.log2_w;
    take_height = 8'd1 << desc.info.log2_h;
    take_right = {1'b0, desc.info.x} + {6'd0, take_width};
    take_bottom = {1'b0, desc.info.y} + {6'd0, take_height};
  end

  logic job_load;

  assign capture = head_valid && !head_captured && !desc_held;
  assign shift_now = head_valid && a1_ready && (capture || (head_captured && !head_shift_ok));
  assign head_pass = desc_valid && desc_ready;
  assign desc_ready = head_captured || capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_held <= 1'b0;
      desc_is_head <= 1'b0;
      head_captured <= 1'b0;
      head_in_job <= 1'b0;
      head_shift_ok <= 1'b0;
    end else begin
      if (capture) begin
        desc_held <= 1'b1;
      end else if (job_load) begin
        desc_held <= 1'b0;
      end
      desc_is_head <= (capture || (desc_is_head && !job_load)) && !head_pass;
      head_captured <= (head_captured || capture) && !head_pass;
      head_in_job <= (head_in_job || (job_load && desc_is_head)) && !head_pass;
      head_shift_ok <= (head_shift_ok || shift_now) && !head_pass;
    end
  end

  logic desc_clk;

  amc_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (test_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_sbcol_en <= take_slice.tmvp_en && take_slice.sbtmvp_en;
    desc_b_slice <= take_slice.b_slice;
    desc_bank <= take_slice.table_bank;
    desc_no_backward <= take_slice.no_backward_pred;
    desc_from_l0 <= take_slice.col_from_l0;
    desc_centre_x <= {1'b0, desc.info.x[6:0]} + {1'b0, take_width[7:1]};
    desc_centre_y <= {1'b0, desc.info.y[6:0]} + {1'b0, take_height[7:1]};
    desc_bound_x <= edge_bound(pic_width, desc.info.x, 8'd131);
    desc_bound_y <= edge_bound(pic_height, desc.info.y, 8'd127);
    desc_corner_ok <= take_slice.tmvp_en && take_right < {1'b0, pic_width} && take_bottom < {1'b0, pic_height} &&
                      take_bottom[POS_W:7] == {1'b0, desc.info.y[POS_W-1:7]};
    desc_corner_x <= {1'b0, desc.info.x[6:0]} + take_width;
    desc_corner_y <= {1'b0, desc.info.y[6:0]} + take_height;
    desc_stamp <= desc.info.col;
  end

  // A1's shift of the captured head CU, in whole luma samples
  logic desc_shift_clk;

  amc_clock_gate u_desc_shift_gate (
    .clk     (clk),
    .en      (shift_now && !head_in_job),
    .test_en (test_en),
    .gclk    (desc_shift_clk)
  );

  always_ff @(posedge desc_shift_clk) begin
    desc_shift_x <= take_shift.x[MV_W-1:4];
    desc_shift_y <= take_shift.y[MV_W-1:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_shift_ok <= 1'b0;
    end else if (capture) begin
      desc_shift_ok <= shift_now;
    end else if (shift_now && !head_in_job) begin
      desc_shift_ok <= 1'b1;
    end
  end

  // builder job: corner and centre passes per list
  logic job_valid;
  logic job_issued;
  logic job_first_landed;
  logic job_release;
  logic [1:0] job_index;
  logic job_b_slice;
  logic job_bank;
  logic job_no_backward;
  logic job_from_l0;
  logic job_sbcol_en;
  logic job_centre_ok;
  logic [MV_W-5:0] job_shift_x;
  logic [MV_W-5:0] job_shift_y;
  logic [7:0] job_centre_x;
  logic [7:0] job_centre_y;
  logic [7:0] job_bound_x;
  logic [7:0] job_bound_y;
  col_stamp_t job_stamp;
  place_t job_centre;
  place_t job_corner;
  logic [1:0] build_count;
  logic build_consumed;
  place_t load_corner;
  logic [MV_W-5:0] centre_shift_x;
  logic [MV_W-5:0] centre_shift_y;
  place_t centre_place;
  logic centre_write;
  logic centre_from_capture;

  // the shift comes from the capture or, when it arrives now, straight from A1
  assign centre_from_capture = job_load && !(desc_is_head && shift_now);
  assign centre_shift_x = centre_from_capture ? desc_shift_x : take_shift.x[MV_W-1:4];
  assign centre_shift_y = centre_from_capture ? desc_shift_y : take_shift.y[MV_W-1:4];
  assign centre_write = (job_load && (desc_shift_ok || (desc_is_head && shift_now))) ||
                        (shift_now && head_in_job);

  always_comb begin
    if (job_load) begin
      centre_place = locate(clip_offset(desc_centre_x, {{4{centre_shift_x[MV_W-5]}}, centre_shift_x}, desc_bound_x),
                            clip_offset(desc_centre_y, {{4{centre_shift_y[MV_W-5]}}, centre_shift_y}, desc_bound_y),
                            desc_stamp);
      centre_place.absent = centre_place.absent || !desc_sbcol_en;
    end else begin
      centre_place = locate(clip_offset(job_centre_x, {{4{centre_shift_x[MV_W-5]}}, centre_shift_x}, job_bound_x),
                            clip_offset(job_centre_y, {{4{centre_shift_y[MV_W-5]}}, centre_shift_y}, job_bound_y),
                            job_stamp);
      centre_place.absent = centre_place.absent || !job_sbcol_en;
    end
    load_corner = locate(desc_corner_x, desc_corner_y, desc_stamp);
    load_corner.absent = load_corner.absent || !desc_corner_ok;
  end

  // pass register and engine pipeline
  logic pass_valid;
  place_t pass_place;
  pass_ctrl_t pass_ctrl;
  logic pass_ready;
  logic pass_conflict;
  logic pass_go;
  logic pass_free;
  logic tev_offer;
  logic tev_first;
  logic job_offer;
  logic job_last;

  logic [1:0] stage_valid;
  logic [1:0] stage_absent;
  logic [1:0] stage_buf;
  pass_ctrl_t [1:0] stage_ctrl;

  logic land_valid;
  pass_ctrl_t land_ctrl;
  result_t land_result;
  logic centre_land;

  tev_state_e tev_state;
  logic tev_index;
  place_t tev_place;
  logic tev_room;
  logic tev_take;

  logic first_land;

  assign job_release = job_valid && job_issued && (job_first_landed || first_land);
  assign job_load = desc_held && (!job_valid || job_release) && build_count != 2'd2 && cp4_count != 2'd2;
  assign job_last = job_index == 2'd3 || (job_index == 2'd2 && !job_b_slice);
  assign first_land = land_valid && land_ctrl.kind == PASS_CORNER && !land_ctrl.list;
  assign centre_land = land_valid && land_ctrl.kind == PASS_CENTRE && !land_ctrl.list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_release) begin
      job_valid <= 1'b0;
    end
  end

  logic job_clk;

  amc_clock_gate u_job_gate (
    .clk     (clk),
    .en      (job_load),
    .test_en (test_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_b_slice <= desc_b_slice;
    job_bank <= desc_bank;
    job_no_backward <= desc_no_backward;
    job_from_l0 <= desc_from_l0;
    job_sbcol_en <= desc_sbcol_en;
    job_centre_x <= desc_centre_x;
    job_centre_y <= desc_centre_y;
    job_bound_x <= desc_bound_x;
    job_bound_y <= desc_bound_y;
    job_stamp <= desc_stamp;
    job_corner <= load_corner;
  end

  logic job_centre_clk;

  amc_clock_gate u_job_centre_gate (
    .clk     (clk),
    .en      (centre_write),
    .test_en (test_en),
    .gclk    (job_centre_clk)
  );

  always_ff @(posedge job_centre_clk) begin
    job_shift_x <= centre_shift_x;
    job_shift_y <= centre_shift_y;
    job_centre <= centre_place;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_centre_ok <= 1'b0;
    end else if (job_load) begin
      job_centre_ok <= centre_write;
    end else if (centre_write) begin
      job_centre_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_issued <= 1'b0;
      job_first_landed <= 1'b0;
      job_index <= 2'd0;
    end else begin
      if (first_land) begin
        job_first_landed <= 1'b1;
      end
      if (pass_free && !tev_first && job_offer) begin
        job_index <= job_index + (job_b_slice ? 2'd1 : 2'd2);
        if (job_last) begin
          job_issued <= 1'b1;
        end
      end
    end
  end

  // a list 1 pass reads no memory and takes the words of the list 0 pass just before it,
  // so nothing may enter between the two passes of a job or of a tag evaluation
  assign tev_offer = tev_state == TEV_ISSUE && (tev_index || tev_room);
  assign job_offer = job_valid && !job_issued && (!job_index[1] || job_centre_ok);
  assign tev_first = tev_offer && !(job_offer && job_index[0]);
  assign pass_ready = data_gen[pass_place.buffer] == pass_place.gen &&
                      column_count[pass_place.buffer] > {1'b0, pass_place.column};
  assign pass_conflict = exp_b_valid && !exp_b_absent && exp_b_buf == pass_place.buffer;
  assign pass_go = pass_valid && (pass_ctrl.list || pass_place.absent || (pass_ready && !pass_conflict));
  assign pass_free = !pass_valid || pass_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (pass_free) begin
      pass_valid <= tev_offer || job_offer;
    end
  end

  logic pass_clk;

  amc_clock_gate u_pass_gate (
    .clk     (clk),
    .en      ((pass_free & tev_first) | (pass_free & job_offer)),
    .test_en (test_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (tev_first) begin
      pass_place <= tev_place;
      pass_ctrl.kind <= PASS_TEV;
      pass_ctrl.list <= tev_index;
      pass_ctrl.last <= tev_index || !tev_req_sel.info.slice.b_slice;
      pass_ctrl.bank <= tev_req_sel.info.slice.table_bank;
      pass_ctrl.no_backward <= tev_req_sel.info.slice.no_backward_pred;
      pass_ctrl.from_l0 <= tev_req_sel.info.slice.col_from_l0;
    end else begin
      pass_place <= job_index[1] ? job_centre : job_corner;
      pass_ctrl.kind <= job_index[1] ? PASS_CENTRE : PASS_CORNER;
      pass_ctrl.list <= job_index[0];
      pass_ctrl.last <= job_index[1] ? job_last : (job_index[0] || !job_b_slice);
      pass_ctrl.bank <= job_bank;
      pass_ctrl.no_backward <= job_no_backward;
      pass_ctrl.from_l0 <= job_from_l0;
    end
  end

  // memory ports: expansion read first, then a pass read, then the tile write
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_exp[b] = exp_b_go && !exp_b_absent && exp_b_buf == b[0];
      read_pass[b] = pass_go && !pass_ctrl.list && !pass_place.absent && pass_place.buffer == b[0];
      read_any[b] = read_exp[b] || read_pass[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_any[b] = (beat_take || half_go) && fill_head == b[0];
    end
    for (int s = 0; s < 4; s++) begin
      mem_ce[s] = read_any[s / 2] || write_any[s / 2];
      mem_we[s] = write_any[s / 2];
      if (read_exp[s / 2]) begin
        mem_addr[s] = exp_b_addr;
      end else if (read_pass[s / 2]) begin
        mem_addr[s] = {pass_place.column, pass_place.row};
      end else if (half_valid) begin
        mem_addr[s] = half_addr;
      end else begin
        mem_addr[s] = {beat_index[6:3], beat_index[2:0], 1'b0};
      end
    end
    // a new beat is taken only while no half is waiting
    if (half_valid) begin
      mem_wdata[0] = col_word_of(half_l0);
      mem_wdata[1] = col_word_of(half_l1);
    end else begin
      mem_wdata[0] = col_word_of(word_of(colrsp_data[63:0]));
      mem_wdata[1] = col_word_of(word_of(colrsp_data[127:64]));
    end
    mem_wdata[2] = mem_wdata[0];
    mem_wdata[3] = mem_wdata[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], pass_go};
    end
  end

  always_ff @(posedge clk) begin
    stage_absent <= {stage_absent[0], pass_place.absent};
    stage_buf <= {stage_buf[0], pass_place.buffer};
    stage_ctrl <= {stage_ctrl[0], pass_ctrl};
  end

  // word choice and table lookup
  word_t pick_w0;
  word_t pick_w1;
  word_t hold_w0;
  word_t hold_w1;
  word_t pick_word;
  scale_entry_t pick_entry;
  logic pick_avail;
  logic pick_own;
  pass_ctrl_t pick_ctrl;

  always_comb begin
    pick_ctrl = stage_ctrl[1];
    if (pick_ctrl.list) begin
      pick_w0 = hold_w0;
      pick_w1 = hold_w1;
    end else begin
      pick_w0 = word_of(mem_rdata[{stage_buf[1], 1'b0}]);
      pick_w1 = word_of(mem_rdata[{stage_buf[1], 1'b1}]);
      if (stage_absent[1]) begin
        pick_w0.pred = 1'b0;
        pick_w1.pred = 1'b0;
      end
    end
    // subblock passes take their own list's word, and the other list's only without backward prediction
    pick_own = pick_ctrl.list ? pick_w1.pred : pick_w0.pred;
    if (pick_ctrl.kind != PASS_CORNER) begin
      pick_word = (pick_own ^ pick_ctrl.list) ? pick_w0 : pick_w1;
    end else if (!pick_w0.pred) begin
      pick_word = pick_w1;
    end else if (!pick_w1.pred) begin
      pick_word = pick_w0;
    end else if (pick_ctrl.no_backward) begin
      pick_word = pick_ctrl.list ? pick_w1 : pick_w0;
    end else begin
      pick_word = pick_ctrl.from_l0 ? pick_w1 : pick_w0;
    end
    pick_entry = scale_table[pick_ctrl.bank][pick_ctrl.list][pick_word.ref_id];
    pick_avail = (pick_w0.pred || pick_w1.pred) && (pick_entry.mode == SCALE_COPY || pick_entry.mode == SCALE_MUL)
               && (pick_ctrl.kind == PASS_CORNER || pick_own || pick_ctrl.no_backward);
  end

  logic hold_clk;

  amc_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (stage_valid[1] & ~pick_ctrl.list),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_w0 <= pick_w0;
    hold_w1 <= pick_w1;
  end

  logic mul_valid;
  logic mul_avail;
  mv_t mul_mv;
  logic [12:0] mul_factor;
  pass_ctrl_t mul_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= stage_valid[1];
    end
  end

  // a copy is a multiply by 256, which the rounding leaves unchanged
  always_ff @(posedge clk) begin
    mul_avail <= pick_avail;
    mul_mv <= pick_word.mv;
    mul_factor <= pick_entry.mode == SCALE_COPY ? 13'd256 : pick_entry.factor;
    mul_ctrl <= pick_ctrl;
  end

  // scaling multiply
  logic round_valid;
  logic round_avail;
  logic signed [30:0] round_px;
  logic signed [30:0] round_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_avail <= mul_avail;
    round_px <= $signed(mul_factor) * mul_mv.x;
    round_py <= $signed(mul_factor) * mul_mv.y;
    land_ctrl <= mul_ctrl;
  end

  // round, clip and land
  assign land_valid = round_valid;

  always_comb begin
    land_result.pred = round_avail;
    land_result.mv.x = round_avail ? scale_round(round_px) : '0;
    land_result.mv.y = round_avail ? scale_round(round_py) : '0;
  end

  // assembly and output registers of the builder
  logic assembly_done;
  result_t assembly_l0;
  result_t assembly_l1;
  result_t assembly_corner_l0;
  result_t assembly_corner_l1;
  logic [MV_W-5:0] assembly_shift_x;
  logic [MV_W-5:0] assembly_shift_y;
  logic out_res_valid;
  logic out_cp4_valid;
  result_t out_l0;
  result_t out_l1;
  result_t out_corner_l0;
  result_t out_corner_l1;
  logic [MV_W-5:0] out_shift_x;
  logic [MV_W-5:0] out_shift_y;
  logic out_move;
  logic out_res_left;
  logic out_cp4_left;

  // CP4 leaves as soon as the corner passes have landed, since the constructed candidates wait for it
  logic corners_done;
  logic cp4_move;
  logic assembly_take;
  logic corners_take;

  assign assembly_take = assembly_done && !out_res_valid && res_ready;
  assign corners_take = corners_done && !out_cp4_valid && cp4_ready;
  logic [1:0] cp4_count;

  // a result taken straight from the assembly does not move
  assign out_move = assembly_done && !out_res_valid && !res_ready;
  assign cp4_move = corners_done && !out_cp4_valid && !cp4_ready;
  assign out_res_left = out_res_valid && !res_ready;
  assign out_cp4_left = out_cp4_valid && !cp4_ready;
  assign build_consumed = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_done <= 1'b0;
      corners_done <= 1'b0;
      out_res_valid <= 1'b0;
      out_cp4_valid <= 1'b0;
      build_count <= 2'd0;
      cp4_count <= 2'd0;
    end else begin
      if (land_valid && land_ctrl.kind == PASS_CENTRE && land_ctrl.last) begin
        assembly_done <= 1'b1;
      end else if (out_move || assembly_take) begin
        assembly_done <= 1'b0;
      end
      if (land_valid && land_ctrl.kind == PASS_CORNER && land_ctrl.last) begin
        corners_done <= 1'b1;
      end else if (cp4_move || corners_take) begin
        corners_done <= 1'b0;
      end
      out_res_valid <= out_move || out_res_left;
      out_cp4_valid <= cp4_move || out_cp4_left;
      build_count <= build_count + {1'b0, job_load} - {1'b0, build_consumed};
      cp4_count <= cp4_count + {1'b0, job_load} - {1'b0, cp4_valid && cp4_ready};
    end
  end

  // assembly, one gate per landing pass
  logic centre_l1_land;
  logic corner_l0_land;
  logic corner_l1_land;
  logic assembly_clk;
  logic assembly_l1_clk;
  logic corner_l0_clk;
  logic corner_l1_clk;
  logic out_clk;

  assign centre_l1_land = land_valid && land_ctrl.kind == PASS_CENTRE && land_ctrl.list;
  assign corner_l0_land = land_valid && land_ctrl.kind == PASS_CORNER && !land_ctrl.list;
  assign corner_l1_land = land_valid && land_ctrl.kind == PASS_CORNER && land_ctrl.list;

  // the shift of each centre pass in flight, in issue order
  logic [1:0][MV_W-5:0] flight_shift_x;
  logic [1:0][MV_W-5:0] flight_shift_y;
  logic flight_write;
  logic flight_read;
  logic centre_issue;

  assign centre_issue = pass_free && !tev_first && job_offer && job_index == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write <= 1'b0;
      flight_read <= 1'b0;
    end else begin
      flight_write <= flight_write ^ centre_issue;
      flight_read <= flight_read ^ centre_land;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_flight
    logic flight_clk;

    amc_clock_gate u_flight_gate (
      .clk     (clk),
      .en      (centre_issue && flight_write == 1'(entry)),
      .test_en (test_en),
      .gclk    (flight_clk)
    );

    logic [MV_W-5:0] shift_x;
    logic [MV_W-5:0] shift_y;

    always_ff @(posedge flight_clk) begin
      shift_x <= job_shift_x;
      shift_y <= job_shift_y;
    end

    assign flight_shift_x[entry] = shift_x;
    assign flight_shift_y[entry] = shift_y;
  end

  amc_clock_gate u_assembly_gate (
    .clk     (clk),
    .en      (first_land | centre_land),
    .test_en (test_en),
    .gclk    (assembly_clk)
  );

  // the list 0 corner pass, the first of a job, clears the other three results
  always_ff @(posedge assembly_clk) begin
    assembly_l0 <= centre_land ? land_result : '0;
    assembly_shift_x <= flight_shift_x[flight_read];
    assembly_shift_y <= flight_shift_y[flight_read];
  end

  amc_clock_gate u_assembly_l1_gate (
    .clk     (clk),
    .en      (first_land | centre_l1_land),
    .test_en (test_en),
    .gclk    (assembly_l1_clk)
  );

  always_ff @(posedge assembly_l1_clk) begin
    assembly_l1 <= centre_l1_land ? land_result : '0;
  end

  amc_clock_gate u_corner_l0_gate (
    .clk     (clk),
    .en      (corner_l0_land),
    .test_en (test_en),
    .gclk    (corner_l0_clk)
  );

  always_ff @(posedge corner_l0_clk) begin
    assembly_corner_l0 <= land_result;
  end

  amc_clock_gate u_corner_l1_gate (
    .clk     (clk),
    .en      (first_land | corner_l1_land),
    .test_en (test_en),
    .gclk    (corner_l1_clk)
  );

  always_ff @(posedge corner_l1_clk) begin
    assembly_corner_l1 <= corner_l1_land ? land_result : '0;
  end

  // output registers
  amc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_move),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_l0 <= assembly_l0;
    out_l1 <= assembly_l1;
    out_shift_x <= assembly_shift_x;
    out_shift_y <= assembly_shift_y;
  end

  logic out_cp4_clk;

  amc_clock_gate u_out_cp4_gate (
    .clk     (clk),
    .en      (cp4_move),
    .test_en (test_en),
    .gclk    (out_cp4_clk)
  );

  always_ff @(posedge out_cp4_clk) begin
    out_corner_l0 <= assembly_corner_l0;
    out_corner_l1 <= assembly_corner_l1;
  end

  result_t give_l0;
  result_t give_l1;
  result_t give_corner_l0;
  result_t give_corner_l1;
  logic [MV_W-5:0] give_shift_x;
  logic [MV_W-5:0] give_shift_y;

  always_comb begin
    give_l0 = out_res_valid ? out_l0 : assembly_l0;
    give_l1 = out_res_valid ? out_l1 : assembly_l1;
    give_shift_x = out_res_valid ? out_shift_x : assembly_shift_x;
    give_shift_y = out_res_valid ? out_shift_y : assembly_shift_y;
    give_corner_l0 = out_cp4_valid ? out_corner_l0 : assembly_corner_l0;
    give_corner_l1 = out_cp4_valid ? out_corner_l1 : assembly_corner_l1;
    res = '0;
    res.sbcol_valid = give_l0.pred || give_l1.pred;
    if (res.sbcol_valid) begin
      res.sbcol.kind = CAND_TEMPORAL;
      res.sbcol.l0.pred = give_l0.pred;
      res.sbcol.l0.cpmv0 = give_l0.mv;
      res.sbcol.l0.cpmv1.x = {{4{give_shift_x[MV_W-5]}}, give_shift_x};
      res.sbcol.l0.cpmv1.y = {{4{give_shift_y[MV_W-5]}}, give_shift_y};
      res.sbcol.l1.pred = give_l1.pred;
      res.sbcol.l1.cpmv0 = give_l1.mv;
    end
    res.cp4_valid = give_corner_l0.pred || give_corner_l1.pred;
    res.cp4.l0.pred = give_corner_l0.pred;
    res.cp4.l0.mv = give_corner_l0.mv;
    res.cp4.l1.pred = give_corner_l1.pred;
    res.cp4.l1.mv = give_corner_l1.mv;
  end

  assign res_valid = out_res_valid || assembly_done;
  assign cp4_valid = out_cp4_valid || corners_done;
  assign cp4_motion = res.cp4;

  // motion of a temporal selection at a point
  logic [7:0] tev_point_x;
  logic [7:0] tev_point_y;
  logic [9:0] tev_shift_x;
  logic [9:0] tev_shift_y;
  logic [7:0] tev_bound_x;
  logic [7:0] tev_bound_y;
  logic [6:0] tev_offset_x;
  logic [6:0] tev_offset_y;
  result_t tev_l0;
  result_t tev_l1;

  assign tev_offset_x = tev_req_x[6:0] - tev_req_sel.info.x[6:0];
  assign tev_offset_y = tev_req_y[6:0] - tev_req_sel.info.y[6:0];

  // the request is taken once its last pass is in the pass register
  assign tev_take = tev_first && pass_free && (tev_index || !tev_req_sel.info.slice.b_slice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tev_state <= TEV_IDLE;
    end else begin
      case (tev_state)
        TEV_IDLE: begin
          if (tev_req_valid) begin
            tev_state <= TEV_PLACE;
          end
        end
        TEV_PLACE: begin
          tev_state <= TEV_ISSUE;
        end
        TEV_ISSUE: begin
          if (tev_take) begin
            tev_state <= TEV_IDLE;
          end
        end
        default: begin
          tev_state <= TEV_IDLE;
        end
      endcase
    end
  end

  logic tev_l0_land;
  logic tev_l1_land;
  logic tev_point_clk;
  logic tev_place_clk;
  logic tev_l0_clk;
  logic tev_l1_clk;

  assign tev_l0_land = land_valid && land_ctrl.kind == PASS_TEV && !land_ctrl.list;
  assign tev_l1_land = land_valid && land_ctrl.kind == PASS_TEV && land_ctrl.list;

  amc_clock_gate u_tev_point_gate (
    .clk     (clk),
    .en      (tev_state == TEV_IDLE),
    .test_en (test_en),
    .gclk    (tev_point_clk)
  );

  always_ff @(posedge tev_point_clk) begin
    tev_point_x <= {1'b0, tev_req_sel.info.x[6:0]} + {1'b0, tev_offset_x[6:3], 3'd4};
    tev_point_y <= {1'b0, tev_req_sel.info.y[6:0]} + {1'b0, tev_offset_y[6:3], 3'd4};
    tev_shift_x <= shift_limit(tev_req_sel.cand.l0.cpmv1.x);
    tev_shift_y <= shift_limit(tev_req_sel.cand.l0.cpmv1.y);
    tev_bound_x <= edge_bound(pic_width, tev_req_sel.info.x, 8'd131);
    tev_bound_y <= edge_bound(pic_height, tev_req_sel.info.y, 8'd127);
  end

  amc_clock_gate u_tev_place_gate (
    .clk     (clk),
    .en      (tev_state == TEV_PLACE),
    .test_en (test_en),
    .gclk    (tev_place_clk)
  );

  always_ff @(posedge tev_place_clk) begin
    tev_place <= locate(clip_offset(tev_point_x, {{(MV_W-10){tev_shift_x[9]}}, tev_shift_x}, tev_bound_x),
                        clip_offset(tev_point_y, {{(MV_W-10){tev_shift_y[9]}}, tev_shift_y}, tev_bound_y),
                        tev_req_sel.info.col);
  end

  always_ff @(posedge clk) begin
    if (tev_state == TEV_PLACE) begin
      tev_index <= 1'b0;
    end
    if (tev_state == TEV_ISSUE && pass_free && tev_first) begin
      tev_index <= 1'b1;
    end
  end

  amc_clock_gate u_tev_l0_gate (
    .clk     (clk),
    .en      (tev_l0_land),
    .test_en (test_en),
    .gclk    (tev_l0_clk)
  );

  always_ff @(posedge tev_l0_clk) begin
    tev_l0 <= land_result;
  end

  // the list 0 pass clears the list 1 result
  amc_clock_gate u_tev_l1_gate (
    .clk     (clk),
    .en      (tev_l0_land | tev_l1_land),
    .test_en (test_en),
    .gclk    (tev_l1_clk)
  );

  always_ff @(posedge tev_l1_clk) begin
    tev_l1 <= tev_l1_land ? land_result : '0;
  end

  // evaluations taken and not yet answered, in issue order
  logic [1:0] tev_count;
  logic tev_put;
  logic tev_get;
  logic tev_last_land;
  logic [1:0] tev_centre_clk;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][1:0] tev_centre_pred;
  mv_t [1:0][1:0] tev_centre_mv;
  /* verilator lint_on MULTIDRIVEN */

  assign tev_last_land = land_valid && land_ctrl.kind == PASS_TEV && land_ctrl.last;
  // the first pass waits for a free slot, or for the answer that frees one, so the second never waits
  assign tev_room = tev_count != 2'd2 || tev_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tev_rsp_valid <= 1'b0;
      tev_count <= 2'd0;
      tev_put <= 1'b0;
      tev_get <= 1'b0;
    end else begin
      tev_rsp_valid <= tev_last_land;
      tev_count <= tev_count + {1'b0, tev_take} - {1'b0, tev_rsp_valid};
      if (tev_take) begin
        tev_put <= ~tev_put;
      end
      if (tev_rsp_valid) begin
        tev_get <= ~tev_get;
      end
    end
  end

  // centre motion of each selection taken
  for (genvar e = 0; e < 2; e++) begin : g_tev_centre
    amc_clock_gate u_tev_centre_gate (
      .clk     (clk),
      .en      (tev_take & (tev_put == e[0])),
      .test_en (test_en),
      .gclk    (tev_centre_clk[e])
    );

    always_ff @(posedge tev_centre_clk[e]) begin
      tev_centre_pred[e] <= {tev_req_sel.cand.l1.pred, tev_req_sel.cand.l0.pred};
      tev_centre_mv[e] <= {tev_req_sel.cand.l1.cpmv0, tev_req_sel.cand.l0.cpmv0};
    end
  end

  // with no list found the subblock takes the centre motion
  assign tev_req_ready = tev_take;

  always_comb begin
    tev_rsp_motion = '0;
    if (tev_l0.pred || tev_l1.pred) begin
      tev_rsp_motion.l0.pred = tev_l0.pred;
      tev_rsp_motion.l0.mv = tev_l0.mv;
      tev_rsp_motion.l1.pred = tev_l1.pred;
      tev_rsp_motion.l1.mv = tev_l1.mv;
    end else begin
      tev_rsp_motion.l0.pred = tev_centre_pred[tev_get][0];
      tev_rsp_motion.l0.mv = tev_centre_mv[tev_get][0];
      tev_rsp_motion.l1.pred = tev_centre_pred[tev_get][1];
      tev_rsp_motion.l1.mv = tev_centre_mv[tev_get][1];
    end
  end

  assign idle = fill_count == 2'd0 && !half_valid && !desc_held && !job_valid && !pass_valid && stage_valid == '0 &&
                !mul_valid && !round_valid && !assembly_done && !corners_done && !out_res_valid && !out_cp4_valid &&
                tev_state == TEV_IDLE && tev_count == 2'd0 && !tev_rsp_valid && !exp_b_valid && exp_q_valid == '0 &&
                exp_used == 3'd0;

endmodule
