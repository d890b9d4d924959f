module amc_list
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic desc_valid,
  output logic desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t desc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic left_res_valid,
  output logic left_res_ready,
  input  ih_result_t left_res,
  input  logic above_res_valid,
  output logic above_res_ready,
  input  ih_result_t above_res,
  input  logic cons_res_valid,
  output logic cons_res_ready,
  input  cons_result_t cons_res,
  input  logic temp_res_valid,
  output logic temp_res_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  temp_result_t temp_res,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0] slot_valid,
  output logic slot_head,
  output cu_info_t [1:0] slot_info,
  output cand_t [1:0][NCAND-1:0] slot_cand,
  input  logic slot_release,
  output logic next_valid,
  output logic next_temporal,
  output cu_info_t next_info,
  output logic idle
);

  localparam int INFO_DEPTH = 4;
  localparam int NSRC = 9;

  // entry as the slots hold it; fallback flags are kept apart
  typedef struct packed {
    mv_t cpmv2;
    mv_t cpmv1;
    mv_t cpmv0;
    logic [3:0] ref_idx;
    logic pred;
  } slot_list_t;

  typedef struct packed {
    slot_list_t l1;
    slot_list_t l0;
    cand_kind_e kind;
  } slot_entry_t;

  function automatic slot_entry_t strip(cand_t cand);
    slot_entry_t entry;
    entry.kind = cand.kind;
    entry.l0 = {cand.l0.cpmv2, cand.l0.cpmv1, cand.l0.cpmv0, cand.l0.ref_idx, cand.l0.pred};
    entry.l1 = {cand.l1.cpmv2, cand.l1.cpmv1, cand.l1.cpmv0, cand.l1.ref_idx, cand.l1.pred};
    return entry;
  endfunction

  // CU information in arrival order
  cu_info_t [INFO_DEPTH-1:0] info_queue;
  logic [$clog2(INFO_DEPTH)-1:0] info_wr;
  logic [$clog2(INFO_DEPTH)-1:0] info_rd;
  logic [$clog2(INFO_DEPTH):0] info_count;
  cu_info_t info_head;
  logic info_pop;

  assign desc_ready = (info_count != ($clog2(INFO_DEPTH) + 1)'(INFO_DEPTH));
  assign info_head = info_queue[info_rd];

  // one gate per queue entry
  for (genvar entry = 0; entry < INFO_DEPTH; entry++) begin : g_info
    logic info_clk;
    cu_info_t info_entry;

    amc_clock_gate u_info_gate (
      .clk     (clk),
      .en      (desc_valid & desc_ready & (info_wr == $clog2(INFO_DEPTH)'(entry))),
      .test_en (test_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_entry <= desc.info;
    end

    assign info_queue[entry] = info_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_wr <= '0;
      info_rd <= '0;
      info_count <= '0;
    end else begin
      if (desc_valid & desc_ready) begin
        info_wr <= info_wr + 1'b1;
      end
      if (info_pop) begin
        info_rd <= info_rd + 1'b1;
      end
      info_count <= info_count + {{$clog2(INFO_DEPTH){1'b0}}, desc_valid & desc_ready}
                  - {{$clog2(INFO_DEPTH){1'b0}}, info_pop};
    end
  end

  // slot states
  typedef enum logic {
    SLOT_FREE,
    SLOT_COMPLETE
  } slot_state_e;

  slot_state_e [1:0] slot_state;
  logic write_slot;
  logic head_slot;

  // list order: SbCol, left, above, Const1 to Const6
  cand_t [NSRC-1:0] source_cand;
  logic [NSRC-1:0] source_avail;

  always_comb begin
    source_cand[0] = temp_res.sbcol;
    source_cand[1] = left_res.cand;
    source_cand[2] = above_res.cand;
    for (int m = 0; m < 6; m++) begin
      source_cand[3 + m] = cons_res.cand[m];
    end
    source_avail[0] = temp_res.sbcol_valid & info_head.slice.tmvp_en & info_head.slice.sbtmvp_en;
    source_avail[1] = left_res.valid;
    source_avail[2] = above_res.valid;
    source_avail[NSRC-1:3] = cons_res.valid;
  end

  // placement of all five entries, which releases every builder
  // ready depends on valids and state alone, because the builders use it in their load enables
  logic place;

  assign place = temp_res_valid & left_res_valid & above_res_valid & cons_res_valid
               & (info_count != '0) & (slot_state[write_slot] == SLOT_FREE);

  assign temp_res_ready = place;
  assign left_res_ready = place;
  assign above_res_ready = place;
  assign cons_res_ready = place;
  assign info_pop = place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else if (place) begin
      write_slot <= ~write_slot;
    end
  end

  // one-hot selects: entry k takes the k-th available source
  logic [NSRC-1:0][3:0] ones_below;
  logic [3:0] ones;
  logic [NCAND-1:0] allowed;
  logic [NCAND-1:0][NSRC-1:0] select;
  logic [NCAND-1:0] filled;

  always_comb begin
    ones = 4'($countones(source_avail));
    for (int j = 0; j < NSRC; j++) begin
      ones_below[j] = 4'($countones(source_avail & ((NSRC'(1) << j) - NSRC'(1))));
    end
    for (int k = 0; k < NCAND; k++) begin
      allowed[k] = 3'(k) < info_head.slice.max_cand;
      filled[k] = allowed[k] & (ones > 4'(k));
      select[k] = '0;
      for (int j = k; j < NSRC; j++) begin
        select[k][j] = allowed[k] & source_avail[j] & (ones_below[j] == 4'(k));
      end
    end
  end

  // entries, zero candidates where no source is selected
  slot_entry_t [NCAND-1:0] placed;

  always_comb begin
    for (int k = 0; k < NCAND; k++) begin
      cand_t picked;
      picked = '0;
      for (int j = k; j < NSRC; j++) begin
        picked = picked | (select[k][j] ? source_cand[j] : '0);
      end
      picked.kind = filled[k] ? picked.kind : CAND_AFFINE4;
      picked.l0.pred = filled[k] ? picked.l0.pred : 1'b1;
      picked.l1.pred = filled[k] ? picked.l1.pred : info_head.slice.b_slice;
      placed[k] = strip(picked);
    end
  end

  // slot storage on gated clocks
  slot_entry_t [1:0][NCAND-1:0] slot_data;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    slot_entry_t [NCAND-1:0] data;
    cu_info_t info;

    amc_clock_gate u_gate (
      .clk     (clk),
      .en      (place & (write_slot == s[0])),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= placed;
      info <= info_head;
    end

    assign slot_data[s] = data;
    assign slot_info[s] = info;
  end

  // fallback flags of the five entries, one unit each
  function automatic logic signed [18:0] mv_diff(logic [MV_W-1:0] a, logic [MV_W-1:0] b);
    return $signed({a[MV_W-1], a}) - $signed({b[MV_W-1], b});
  endfunction

  // magnitudes, held at 14 bits because anything from 2^14 up gives a block of at least 41, which
  // fails both limits. |(d << s) + 2048| is taken as |d + (2048 >> s)| << s, which holds because log2
  // sizes are 3 to 7 and s is at most 4
  function automatic logic [13:0] magnitude(logic signed [18:0] diff, logic [2:0] shift, logic offset);
    logic signed [19:0] value;
    logic [19:0] absolute;
    logic [24:0] scaled;
    value = 20'(diff) + (offset ? (20'sd2048 >>> shift) : 20'sd0);
    absolute = value[19] ? 20'(-value) : value;
    scaled = 25'(absolute) << shift;
    return (scaled[24:14] != '0) ? 14'h3fff : scaled[13:0];
  endfunction

  // block sizes in units of 4 samples, held at 5 bits because a block from 26 up fails both
  // limits against the smallest block of 9
  function automatic logic [4:0] block_size(logic [5:0] blocks);
    return (blocks > 6'd22) ? 5'd31 : 5'(blocks + 6'd9);
  endfunction

  // stage valids and slots, and the CU's shifts
  logic f0_valid;
  logic f1_valid;
  logic f2_valid;
  logic [NCAND-1:0] f0_slot;
  logic f1_slot;
  logic f2_slot;
  logic [2:0] f1_shift_w;
  logic [2:0] f1_shift_h;
  logic f0_clk;
  logic f1_clk;
  logic f2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      f0_valid <= place;
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
    end
  end

  amc_clock_gate u_f0_gate (
    .clk     (clk),
    .en      (place),
    .test_en (test_en),
    .gclk    (f0_clk)
  );

  amc_clock_gate u_f1_gate (
    .clk     (clk),
    .en      (f0_valid),
    .test_en (test_en),
    .gclk    (f1_clk)
  );

  amc_clock_gate u_f2_gate (
    .clk     (clk),
    .en      (f1_valid),
    .test_en (test_en),
    .gclk    (f2_clk)
  );

  // one copy of the slot select for each unit, because each one steers 216 bits
  always_ff @(posedge f0_clk) begin
    f0_slot <= {NCAND{write_slot}};
  end

  always_ff @(posedge f1_clk) begin
    f1_slot <= f0_slot[0];
    f1_shift_w <= 3'd7 - slot_info[f0_slot[0]].log2_w;
    f1_shift_h <= 3'd7 - slot_info[f0_slot[0]].log2_h;
  end

  always_ff @(posedge f2_clk) begin
    f2_slot <= f1_slot;
  end

  logic [NCAND-1:0][1:0] flags;

  for (genvar k = 0; k < NCAND; k++) begin : g_flag
    /* verilator lint_off UNUSEDSIGNAL */
    slot_list_t [1:0] f0_list;
    /* verilator lint_on UNUSEDSIGNAL */
    logic six;
    logic affine;
    logic [1:0] pred;
    logic bi;

    // every stage reads its entry from the slot, which holds it until it is released,
    // after the flags are written
    assign f0_list[0] = slot_data[f0_slot[k]][k].l0;
    assign f0_list[1] = slot_data[f0_slot[k]][k].l1;
    assign six = (slot_data[f1_slot][k].kind == CAND_AFFINE6);
    assign affine = (slot_data[f2_slot][k].kind != CAND_TEMPORAL);
    assign pred = {slot_data[f2_slot][k].l1.pred, slot_data[f2_slot][k].l0.pred};
    assign bi = pred[0] & pred[1];

    // differences
    logic signed [18:0] f1_dhx [2];
    logic signed [18:0] f1_dvx [2];
    logic signed [18:0] f1_dhy [2];
    logic signed [18:0] f1_dvy [2];

    always_ff @(posedge f1_clk) begin
      for (int list = 0; list < 2; list++) begin
        f1_dhx[list] <= mv_diff(f0_list[list].cpmv1.x, f0_list[list].cpmv0.x);
        f1_dvx[list] <= mv_diff(f0_list[list].cpmv1.y, f0_list[list].cpmv0.y);
        f1_dhy[list] <= mv_diff(f0_list[list].cpmv2.x, f0_list[list].cpmv0.x);
        f1_dvy[list] <= mv_diff(f0_list[list].cpmv2.y, f0_list[list].cpmv0.y);
      end
    end

    // magnitudes, kept as their upper bits and the carry out of the lower ones into the spans
    // a four-parameter model has dhy = -dvx and dvy = dhx, so its wy is h and its hy is w
    logic [1:0][4:0] f2_w;
    logic [1:0][4:0] f2_h;
    logic [1:0][4:0] f2_wy;
    logic [1:0][4:0] f2_hy;
    logic [1:0] f2_carry_w;
    logic [1:0] f2_carry_h;

    always_ff @(posedge f2_clk) begin
      for (int list = 0; list < 2; list++) begin
        logic [13:0] w;
        logic [13:0] h;
        logic [13:0] wy;
        logic [13:0] hy;
        w = magnitude(f1_dhx[list], f1_shift_w, 1'b1);
        h = magnitude(f1_dvx[list], f1_shift_w, 1'b0);
        wy = six ? magnitude(f1_dhy[list], f1_shift_h, 1'b0) : h;
        hy = six ? magnitude(f1_dvy[list], f1_shift_h, 1'b1) : w;
        f2_w[list] <= w[13:9];
        f2_h[list] <= h[13:9];
        f2_wy[list] <= wy[13:9];
        f2_hy[list] <= hy[13:9];
        f2_carry_w[list] <= (10'(w[8:0]) + 10'(wy[8:0])) > 10'd511;
        f2_carry_h[list] <= (10'(h[8:0]) + 10'(hy[8:0])) > 10'd511;
      end
    end

    // block sizes and their products against the limits
    always_comb begin
      for (int list = 0; list < 2; list++) begin
        logic [5:0] span_w;
        logic [5:0] span_h;
        logic whole_fits;
        logic parts_fit;
        span_w = 6'(f2_w[list]) + 6'(f2_wy[list]) + 6'(f2_carry_w[list]);
        span_h = 6'(f2_h[list]) + 6'(f2_hy[list]) + 6'(f2_carry_h[list]);
        whole_fits = (10'(block_size(span_w)) * 10'(block_size(span_h))) <= 10'd225;
        parts_fit = ((10'(block_size({1'b0, f2_w[list]})) * 10'(block_size({1'b0, f2_h[list]}))) <= 10'd165)
                  & ((10'(block_size({1'b0, f2_wy[list]})) * 10'(block_size({1'b0, f2_hy[list]}))) <= 10'd165);
        flags[k][list] = affine & pred[list] & ~(bi ? whole_fits : parts_fit);
      end
    end
  end

  // flags of one slot on one gate
  logic [1:0][NCAND-1:0][1:0] fallback;

  for (genvar s = 0; s < 2; s++) begin : g_flags
    logic flag_clk;
    logic [NCAND-1:0][1:0] flag_bits;

    amc_clock_gate u_gate (
      .clk     (clk),
      .en      (f2_valid & (f2_slot == s[0])),
      .test_en (test_en),
      .gclk    (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      flag_bits <= flags;
    end

    assign fallback[s] = flag_bits;
  end

  // a slot turns complete in the cycle after placement and its flags are written three cycles later.
  // the crossbar first reads them in cycle 2 after the index handshake, and that handshake comes at
  // least one cycle after slot_valid rises because midx_ready is registered, so the flags are in time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      head_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (place & (write_slot == s[0])) begin
          slot_state[s] <= SLOT_COMPLETE;
        end else if (slot_release & (head_slot == s[0])) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
      if (slot_release) begin
        head_slot <= ~head_slot;
      end
    end
  end

  // outputs
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_valid[s] = (slot_state[s] == SLOT_COMPLETE);
      for (int e = 0; e < NCAND; e++) begin
        slot_cand[s][e].kind = slot_data[s][e].kind;
        slot_cand[s][e].l0 = {fallback[s][e][0], slot_data[s][e].l0};
        slot_cand[s][e].l1 = {fallback[s][e][1], slot_data[s][e].l1};
      end
    end
  end

  assign slot_head = head_slot;

  // the CU that is placed next, while no other list waits in a slot
  assign next_valid = (info_count != '0) & temp_res_valid & (slot_state[0] == SLOT_FREE) & (slot_state[1] == SLOT_FREE);
  assign next_temporal = source_avail[0];
  assign next_info = info_head;
  assign idle = (info_count == '0) & (slot_state[0] == SLOT_FREE) & (slot_state[1] == SLOT_FREE);

endmodule
