module amc_cmd_in
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic enable,
  input  logic pin_take,
  input  logic [1:0] pin_opcode,
  output logic port_open,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  output logic ctu_valid,
  input  logic ctu_ready,
  output cmd_ctu_t ctu_cmd,
  input  col_stamp_t cur_col_stamp,

  output logic rec_wr_valid,
  input  logic rec_wr_ready,
  output logic rec_wr_bank,
  output logic [7:0] rec_wr_addr,
  output record_t rec_wr_l0,
  output record_t rec_wr_l1,
  input  logic front_idle,

  output logic raw_valid,
  input  logic raw_ready,
  output cmd_merge_t raw_cmd,
  output logic raw_cpmv_bank,
  output col_stamp_t raw_col_stamp,
  output logic raw_ctu_first,

  output logic cu_enter,
  output logic bank_pass,
  output logic bank_pass_bank,

  output logic cu_accept,
  output logic cu_accept_bank,
  output logic cu_stamp,
  output logic err_cmd,
  output logic idle
);

  localparam int DEPTH = 2;
  localparam int ENTRY_W = 890;

  // queue of assembled commands
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][ENTRY_W-1:0] entry_data;
  /* verilator lint_on MULTIDRIVEN */
  logic wr_ptr;
  logic rd_ptr;
  logic [1:0] count;

  // assembly of the command at the tail
  logic asm_active;
  logic [1:0] asm_beat;
  opcode_e asm_opcode;

  opcode_e beat_opcode;
  logic [1:0] beat_index;
  logic [1:0] beat_last;
  logic beat_take;
  logic beat_store;
  logic beat_done;

  assign beat_opcode = asm_active ? asm_opcode : opcode_e'(cmd_data[1:0]);
  assign beat_index = asm_active ? asm_beat : 2'd0;

  always_comb begin
    case (beat_opcode)
      OP_MERGE_CU: beat_last = 2'(BEATS_MERGE_CU - 1);
      OP_AFFINE_REC: beat_last = 2'(BEATS_AFFINE_REC - 1);
      default: beat_last = 2'd0;
    endcase
  end

  assign cmd_ready = rst_n & (asm_active | (count != 2'(DEPTH)));

  // beats still due at the pins, so that a command started before enable falls is finished
  logic [1:0] pin_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_left <= 2'd0;
    end else if (pin_take) begin
      if (pin_left != 2'd0) begin
        pin_left <= pin_left - 2'd1;
      end else if (opcode_e'(pin_opcode) == OP_MERGE_CU) begin
        pin_left <= 2'(BEATS_MERGE_CU - 1);
      end else if (opcode_e'(pin_opcode) == OP_AFFINE_REC) begin
        pin_left <= 2'(BEATS_AFFINE_REC - 1);
      end
    end
  end

  assign port_open = enable | (pin_left != 2'd0);
  assign beat_take = cmd_valid & cmd_ready;
  assign beat_store = beat_take & (beat_opcode != OP_NOP);
  assign beat_done = beat_store & (beat_index == beat_last);

  // field clamps
  // The beat is copied into every beat position of a whole command, so each field of the
  // current beat can be fixed through the packed layout. Only the slice of the current beat is kept.
  cmd_merge_t merge_view;
  cmd_merge_t merge_fixed;
  logic [1023:0] merge_flat;
  logic [255:0] beat_fixed;
  logic beat_bad;

  always_comb begin
    merge_view = cmd_merge_t'({4{cmd_data}});
    merge_fixed = merge_view;
    if (merge_view.log2_w < 3'd3) begin
      merge_fixed.log2_w = 3'd3;
    end
    if (merge_view.log2_h < 3'd3) begin
      merge_fixed.log2_h = 3'd3;
    end
    if (merge_view.slice.max_cand == 3'd0) begin
      merge_fixed.slice.max_cand = 3'd1;
    end
    if (merge_view.slice.max_cand > 3'(NCAND)) begin
      merge_fixed.slice.max_cand = 3'(NCAND);
    end
    for (int p = 0; p < NNB; p++) begin
      if (merge_view.nb[p].state == nb_state_e'(2'd3)) begin
        merge_fixed.nb[p].state = NB_NONE;
      end
    end
    for (int k = 0; k < NIH; k++) begin
      if (merge_view.ih[k].kind > IH_TAGGED) begin
        merge_fixed.ih[k].kind = IH_NONE;
      end
    end
  end

  assign merge_flat = merge_fixed;

  always_comb begin
    beat_fixed = cmd_data;
    if (beat_opcode == OP_MERGE_CU) begin
      case (beat_index)
        2'd0: beat_fixed = merge_flat[255:0];
        2'd1: beat_fixed = merge_flat[511:256];
        2'd2: beat_fixed = merge_flat[767:512];
        default: beat_fixed = merge_flat[1023:768];
      endcase
    end
  end

  assign beat_bad = (beat_opcode == OP_NOP) | (beat_fixed != cmd_data);

  // beat capture, one gate per entry and beat
  logic [DEPTH-1:0][BEATS_MERGE_CU-1:0] beat_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar beat = 0; beat < BEATS_MERGE_CU; beat++) begin : g_beat
      localparam int LOW = 256 * beat;
      localparam int HIGH = (beat == BEATS_MERGE_CU - 1) ? ENTRY_W - 1 : LOW + 255;

      amc_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (beat_store & (wr_ptr == 1'(entry)) & (beat_index == 2'(beat))),
        .test_en (test_en),
        .gclk    (beat_clk[entry][beat])
      );

      always_ff @(posedge beat_clk[entry][beat]) begin
        entry_data[entry][HIGH:LOW] <= beat_fixed[HIGH-LOW:0];
      end
    end
  end

  // head of the queue
  logic [ENTRY_W-1:0] head_data;
  opcode_e head_opcode;
  logic head_present;
  /* verilator lint_off UNUSEDSIGNAL */
  cmd_record_t head_record;
  /* verilator lint_on UNUSEDSIGNAL */
  rec_list_t head_rec_l0;
  rec_list_t head_rec_l1;
  cmd_merge_t head_merge;

  assign head_data = entry_data[rd_ptr];
  assign head_opcode = opcode_e'(head_data[1:0]);
  assign head_present = (count != 2'd0);
  assign head_record = cmd_record_t'(head_data[511:0]);
  assign head_rec_l0 = rec_list_t'(head_record.l0);
  assign head_rec_l1 = rec_list_t'(head_record.l1);
  assign head_merge = cmd_merge_t'({{(1024 - ENTRY_W){1'b0}}, head_data});

  // CTU start
  assign ctu_valid = head_present & (head_opcode == OP_CTU_START);
  assign ctu_cmd = cmd_ctu_t'(head_data[255:0]);

  // affine record
  always_comb begin
    rec_wr_l0 = '0;
    rec_wr_l0.y4 = head_record.y[2];
    rec_wr_l0.x4 = head_record.x[2];
    rec_wr_l0.log2_h = head_record.log2_h;
    rec_wr_l0.log2_w = head_record.log2_w;
    rec_wr_l0.six_param = head_record.six_param;
    rec_wr_l1 = rec_wr_l0;
    rec_wr_l0.pred = head_rec_l0.pred;
    rec_wr_l0.ref_idx = head_rec_l0.ref_idx;
    rec_wr_l0.cpmv0 = head_rec_l0.cpmv0;
    rec_wr_l0.cpmv1 = head_rec_l0.cpmv1;
    rec_wr_l0.cpmv2 = head_rec_l0.cpmv2;
    rec_wr_l1.pred = head_rec_l1.pred;
    rec_wr_l1.ref_idx = head_rec_l1.ref_idx;
    rec_wr_l1.cpmv0 = head_rec_l1.cpmv0;
    rec_wr_l1.cpmv1 = head_rec_l1.cpmv1;
    rec_wr_l1.cpmv2 = head_rec_l1.cpmv2;
  end

  logic cpmv_bank;

  assign rec_wr_valid = head_present & (head_opcode == OP_AFFINE_REC) & front_idle;
  assign rec_wr_bank = cpmv_bank;
  assign rec_wr_addr = {head_record.y[6:3], head_record.x[6:3]};

  // merge CU
  // raw_valid rises one cycle after the CU reaches the head, so the stamps of a CTU start
  // that left the queue just before are visible when they are sampled.
  logic raw_valid_q;
  logic ctu_seen;

  assign raw_valid = raw_valid_q;
  assign raw_cmd = head_merge;
  assign raw_ctu_first = ctu_seen;

  logic ctu_take;
  logic rec_take;
  logic raw_take;
  logic head_pop;

  assign ctu_take = ctu_valid & ctu_ready;
  assign rec_take = rec_wr_valid & rec_wr_ready;
  assign raw_take = raw_valid_q & raw_ready;
  assign head_pop = ctu_take | rec_take | raw_take;

  // a merge CU enters the neighbour unit with its bank stamp, and a CTU start
  // passes the bank that the CTU before the current one held to the new CTU
  assign cu_enter = raw_take;
  assign bank_pass = ctu_take;
  assign bank_pass_bank = ~cpmv_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
    end else if (raw_take) begin
      raw_valid_q <= 1'b0;
    end else if (head_present & (head_opcode == OP_MERGE_CU)) begin
      raw_valid_q <= 1'b1;
    end
  end

  // stamps held while the CU waits
  logic stamp_clk;

  amc_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (~raw_valid_q),
    .test_en (test_en),
    .gclk    (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    raw_cpmv_bank <= cpmv_bank;
    raw_col_stamp <= cur_col_stamp;
  end

  // the temporal unit counts a CU against the buffers in the cycle its stamp is taken
  assign cu_stamp = ~raw_valid_q & head_present & (head_opcode == OP_MERGE_CU);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpmv_bank <= 1'b0;
      ctu_seen <= 1'b0;
    end else begin
      if (ctu_take) begin
        cpmv_bank <= ~cpmv_bank;
        ctu_seen <= 1'b1;
      end else if (raw_take) begin
        ctu_seen <= 1'b0;
      end
    end
  end

  // queue pointers and assembly state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 1'b0;
      rd_ptr <= 1'b0;
      count <= 2'd0;
      asm_active <= 1'b0;
      asm_beat <= 2'd0;
      asm_opcode <= OP_NOP;
    end else begin
      if (beat_store) begin
        if (beat_done) begin
          asm_active <= 1'b0;
          asm_beat <= 2'd0;
          wr_ptr <= ~wr_ptr;
        end else begin
          asm_active <= 1'b1;
          asm_beat <= beat_index + 2'd1;
          asm_opcode <= beat_opcode;
        end
      end
      if (head_pop) begin
        rd_ptr <= ~rd_ptr;
      end
      count <= count + {1'b0, beat_done} - {1'b0, head_pop};
    end
  end

  // table bank of the CU being assembled
  logic asm_table_bank;

  always_ff @(posedge clk) begin
    if (beat_store & (beat_index == 2'd0)) begin
      asm_table_bank <= merge_fixed.slice.table_bank;
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_accept <= 1'b0;
      err_cmd <= 1'b0;
    end else begin
      cu_accept <= beat_done & (beat_opcode == OP_MERGE_CU);
      err_cmd <= beat_take & beat_bad;
    end
  end

  assign cu_accept_bank = asm_table_bank;

  assign idle = ~asm_active & (count == 2'd0);

endmodule
