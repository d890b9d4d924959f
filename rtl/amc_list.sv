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
  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_PENDING,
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

  // build: one entry per cycle, shifted into the slot from the top
  logic building;
  logic [2:0] build_step;
  logic [NSRC-1:0] passed;
  logic [3:0] released;
  logic start;
  logic active;
  logic [2:0] step_now;
  logic [NSRC-1:0] passed_now;
  logic [3:0] released_now;
  logic [NSRC-1:0] remaining;
  logic pick;
  logic [NSRC-1:0] pick_onehot;
  logic [NSRC-1:0] passed_next;
  logic [3:0] release_now;
  slot_entry_t shift_in;
  logic build_clk;

  assign start = ~building & (info_count != '0) & temp_res_valid & left_res_valid & above_res_valid
               & cons_res_valid & (slot_state[write_slot] == SLOT_FREE);
  assign active = start | building;
  assign step_now = building ? build_step : 3'd0;
  assign passed_now = building ? passed : '0;
  assign released_now = building ? released : 4'd0;
  assign remaining = source_avail & ~passed_now;
  assign pick = (remaining != '0) & (step_now < info_head.slice.max_cand);

  always_comb begin
    pick_onehot = '0;
    passed_next = '1;
    for (int j = NSRC - 1; j >= 0; j--) begin
      if (remaining[j]) begin
        pick_onehot = NSRC'(1) << j;
        passed_next = passed_now | ((NSRC'(2) << j) - NSRC'(1));
      end
    end
    if (!pick) begin
      pick_onehot = '0;
      passed_next = '1;
    end
  end

  // a builder is released once its entries are passed, or at the last step
  localparam logic [3:0][NSRC-1:0] SOURCE_MASK = {9'h1f8, 9'h004, 9'h002, 9'h001};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      release_now[b] = active & ~released_now[b]
                     & ((step_now == 3'(NCAND - 1)) | ((passed_next & SOURCE_MASK[b]) == SOURCE_MASK[b]));
    end
  end

  assign temp_res_ready = release_now[0];
  assign left_res_ready = release_now[1];
  assign above_res_ready = release_now[2];
  assign cons_res_ready = release_now[3];

  cand_t chosen;

  always_comb begin
    chosen = '0;
    for (int j = 0; j < NSRC; j++) begin
      if (pick_onehot[j]) begin
        chosen = chosen | source_cand[j];
      end
    end
    if (!pick) begin
      chosen.kind = CAND_AFFINE4;
      chosen.l0.pred = 1'b1;
      chosen.l1.pred = info_head.slice.b_slice;
    end
    shift_in = strip(chosen);
  end

  assign info_pop = active & (step_now == 3'(NCAND - 1));

  // build state, clocked in reset so that it clears
  amc_clock_gate u_build_gate (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (test_en),
    .gclk    (build_clk)
  );

  always_ff @(posedge build_clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      build_step <= 3'd0;
      passed <= '0;
      released <= 4'd0;
      write_slot <= 1'b0;
    end else begin
      passed <= passed_next;
      released <= released_now | release_now;
      if (step_now == 3'(NCAND - 1)) begin
        building <= 1'b0;
        build_step <= 3'd0;
        write_slot <= ~write_slot;
      end else begin
        building <= 1'b1;
        build_step <= step_now + 3'd1;
      end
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
      .en      (active & (write_slot == s[0])),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data[NCAND-1] <= shift_in;
      for (int e = 0; e < NCAND - 1; e++) begin
        data[e] <= data[e + 1];
      end
      info <= info_head;
    end

    assign slot_data[s] = data;
    assign slot_info[s] = info;
  end

  // fallback flags, from the entry just shifted in
  logic f0_valid;
  logic f0_slot;
  logic [2:0] f0_entry;
  slot_entry_t f0_cand;
  logic [2:0] f0_log2_w;
  logic [2:0] f0_log2_h;
  logic f0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= active;
    end
  end

  amc_clock_gate u_f0_gate (
    .clk     (clk),
    .en      (active),
    .test_en (test_en),
    .gclk    (f0_clk)
  );

  always_ff @(posedge f0_clk) begin
    f0_slot <= write_slot;
    f0_entry <= step_now;
  end

  assign f0_cand = slot_data[f0_slot][NCAND-1];
  assign f0_log2_w = slot_info[f0_slot].log2_w;
  assign f0_log2_h = slot_info[f0_slot].log2_h;

  // gradients
  function automatic logic signed [18:0] mv_diff(logic [MV_W-1:0] a, logic [MV_W-1:0] b);
    return $signed({a[MV_W-1], a}) - $signed({b[MV_W-1], b});
  endfunction

  slot_list_t [1:0] f0_list;
  logic [2:0] f0_shift_w;
  logic [2:0] f0_shift_h;
  logic f0_six;
  logic f0_affine;

  assign f0_list[0] = f0_cand.l0;
  assign f0_list[1] = f0_cand.l1;
  assign f0_shift_w = 3'd7 - f0_log2_w;
  assign f0_shift_h = 3'd7 - f0_log2_h;
  assign f0_six = (f0_cand.kind == CAND_AFFINE6);
  assign f0_affine = (f0_cand.kind != CAND_TEMPORAL);

  logic f1_valid;
  logic f1_slot;
  logic [2:0] f1_entry;
  logic [1:0] f1_active;
  logic f1_bi;
  logic signed [23:0] f1_dhx [2];
  logic signed [23:0] f1_dvx [2];
  logic signed [23:0] f1_dhy [2];
  logic signed [23:0] f1_dvy [2];
  logic f1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  amc_clock_gate u_f1_gate (
    .clk     (clk),
    .en      (f0_valid),
    .test_en (test_en),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_slot <= f0_slot;
    f1_entry <= f0_entry;
    f1_bi <= f0_affine & f0_list[0].pred & f0_list[1].pred;
    for (int list = 0; list < 2; list++) begin
      f1_active[list] <= f0_affine & f0_list[list].pred;
      f1_dhx[list] <= 24'(mv_diff(f0_list[list].cpmv1.x, f0_list[list].cpmv0.x)) <<< f0_shift_w;
      f1_dvx[list] <= 24'(mv_diff(f0_list[list].cpmv1.y, f0_list[list].cpmv0.y)) <<< f0_shift_w;
      if (f0_six) begin
        f1_dhy[list] <= 24'(mv_diff(f0_list[list].cpmv2.x, f0_list[list].cpmv0.x)) <<< f0_shift_h;
        f1_dvy[list] <= 24'(mv_diff(f0_list[list].cpmv2.y, f0_list[list].cpmv0.y)) <<< f0_shift_h;
      end else begin
        f1_dhy[list] <= 24'(mv_diff(f0_list[list].cpmv0.y, f0_list[list].cpmv1.y)) <<< f0_shift_w;
        f1_dvy[list] <= 24'(mv_diff(f0_list[list].cpmv1.x, f0_list[list].cpmv0.x)) <<< f0_shift_w;
      end
    end
  end

  // magnitudes, held at 17 bits because anything from 2^16 up fails both limits
  function automatic logic [16:0] magnitude(logic signed [24:0] value);
    logic [24:0] absolute;
    absolute = value[24] ? 25'(-value) : value;
    return (absolute[24:16] != '0) ? 17'h1ffff : absolute[16:0];
  endfunction

  logic f2_valid;
  logic f2_slot;
  logic [2:0] f2_entry;
  logic [1:0] f2_active;
  logic f2_bi;
  logic [1:0][16:0] f2_w;
  logic [1:0][16:0] f2_h;
  logic [1:0][16:0] f2_wy;
  logic [1:0][16:0] f2_hy;
  logic f2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  amc_clock_gate u_f2_gate (
    .clk     (clk),
    .en      (f1_valid),
    .test_en (test_en),
    .gclk    (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_slot <= f1_slot;
    f2_entry <= f1_entry;
    f2_active <= f1_active;
    f2_bi <= f1_bi;
    for (int list = 0; list < 2; list++) begin
      f2_w[list] <= magnitude(25'(f1_dhx[list]) + 25'sd2048);
      f2_h[list] <= magnitude(25'(f1_dvx[list]));
      f2_wy[list] <= magnitude(25'(f1_dhy[list]));
      f2_hy[list] <= magnitude(25'(f1_dvy[list]) + 25'sd2048);
    end
  end

  // block sizes in units of 4 samples, held at 7 bits
  function automatic logic [6:0] block_size(logic [8:0] blocks);
    return (blocks > 9'd118) ? 7'd127 : 7'(blocks + 9'd9);
  endfunction

  logic [1:0][17:0] f2_span_w;
  logic [1:0][17:0] f2_span_h;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      f2_span_w[list] = {1'b0, f2_w[list]} + {1'b0, f2_wy[list]};
      f2_span_h[list] = {1'b0, f2_h[list]} + {1'b0, f2_hy[list]};
    end
  end

  logic f3_valid;
  logic f3_slot;
  logic [2:0] f3_entry;
  logic [1:0] f3_active;
  logic f3_bi;
  logic [1:0][6:0] f3_w4;
  logic [1:0][6:0] f3_h4;
  logic [1:0][6:0] f3_wh;
  logic [1:0][6:0] f3_hh;
  logic [1:0][6:0] f3_wv;
  logic [1:0][6:0] f3_hv;
  logic f3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  amc_clock_gate u_f3_gate (
    .clk     (clk),
    .en      (f2_valid),
    .test_en (test_en),
    .gclk    (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_slot <= f2_slot;
    f3_entry <= f2_entry;
    f3_active <= f2_active;
    f3_bi <= f2_bi;
    for (int list = 0; list < 2; list++) begin
      f3_w4[list] <= block_size(f2_span_w[list][17:9]);
      f3_h4[list] <= block_size(f2_span_h[list][17:9]);
      f3_wh[list] <= block_size({1'b0, f2_w[list][16:9]});
      f3_hh[list] <= block_size({1'b0, f2_h[list][16:9]});
      f3_wv[list] <= block_size({1'b0, f2_wy[list][16:9]});
      f3_hv[list] <= block_size({1'b0, f2_hy[list][16:9]});
    end
  end

  // products against the limits
  logic [1:0] f3_fallback;
  logic [1:0] whole_fits;
  logic [1:0] parts_fit;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      whole_fits[list] = (14'(f3_w4[list]) * 14'(f3_h4[list])) <= 14'd225;
      parts_fit[list] = ((14'(f3_wh[list]) * 14'(f3_hh[list])) <= 14'd165)
                      & ((14'(f3_wv[list]) * 14'(f3_hv[list])) <= 14'd165);
      f3_fallback[list] = f3_active[list] & ~(f3_bi ? whole_fits[list] : parts_fit[list]);
    end
  end

  logic [1:0][NCAND-1:0][1:0] fallback;

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      fallback[f3_slot][f3_entry] <= f3_fallback;
    end
  end

  // slot states: pending after the last shift, complete one cycle later
  // a slot turns complete three cycles before the flag of its last entry is written, which is
  // safe because the crossbar reads flags no earlier than three cycles after that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
      head_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (info_pop & (write_slot == s[0])) begin
          slot_state[s] <= SLOT_PENDING;
        end else if (f0_valid & (f0_slot == s[0]) & (f0_entry == 3'(NCAND - 1))) begin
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
  assign idle = (info_count == '0) & (slot_state[0] == SLOT_FREE) & (slot_state[1] == SLOT_FREE);

endmodule
