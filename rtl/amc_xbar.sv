module amc_xbar
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic midx_valid,
  output logic midx_ready,
  input  logic [2:0] midx_value,
  input  logic midx_ready_next,
  output logic midx_taken,

  // the sequencer raises midx_ready only for a complete head list
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] slot_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic slot_head,
  input  cu_info_t [1:0] slot_info,
  input  cand_t [1:0][NCAND-1:0] slot_cand,
  output logic slot_release,

  output logic chosen_valid,
  output cu_info_t chosen_info,
  output cand_t [LANES:0] chosen_cand,
  output logic pick_valid,
  output cand_t pick_cand,
  output cu_info_t pick_info,
  output logic err_index
);

  localparam int CAND_W = $bits(cand_t);
  localparam int INFO_W = $bits(cu_info_t);
  localparam int NSEL = 2 * NCAND;
  localparam int MAX_SINKS = 32;

  // select and load registers are cloned so that each drives at most MAX_SINKS pins
  localparam int CAND_CLONES = (CAND_W + MAX_SINKS - 1) / MAX_SINKS;
  localparam int CAND_SPAN = (CAND_W + CAND_CLONES - 1) / CAND_CLONES;
  localparam int INFO_CLONES = (INFO_W + MAX_SINKS - 1) / MAX_SINKS;
  localparam int INFO_SPAN = (INFO_W + INFO_CLONES - 1) / INFO_CLONES;
  localparam int LOADS = (LANES + 1) * CAND_CLONES + INFO_CLONES;
  localparam int TAKEN_CLONES = (LOADS + 3 + MAX_SINKS - 1) / MAX_SINKS;
  localparam int TAKEN_SPAN = (LOADS + 3 + TAKEN_CLONES - 1) / TAKEN_CLONES;

  // index port register
  logic ready_q;
  logic [TAKEN_CLONES-1:0] index_valid_q;
  logic [2:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      index_valid_q <= '0;
    end else begin
      ready_q <= midx_ready_next;
      index_valid_q <= {TAKEN_CLONES{midx_valid & ready_q}};
    end
  end

  always_ff @(posedge clk) begin
    index_q <= midx_value;
  end

  assign midx_ready = ready_q;
  assign midx_taken = index_valid_q[0];

  // index decode
  logic [2:0] max_cand;
  logic out_of_range;
  logic [2:0] entry;
  logic [NSEL-1:0] onehot;

  assign max_cand = slot_info[slot_head].slice.max_cand;
  assign out_of_range = index_q >= max_cand;
  assign entry = out_of_range ? 3'd0 : index_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int cand = 0; cand < NCAND; cand++) begin
        onehot[slot * NCAND + cand] = (slot_head == 1'(slot)) & (entry == 3'(cand));
      end
    end
  end

  // cloned select, load and head registers
  logic [CAND_CLONES-1:0][NSEL-1:0] select_q;
  logic [INFO_CLONES-1:0] head_q;
  logic [LOADS-1:0] load_q;
  logic release_q;
  logic valid_q;
  logic error_q;

  always_ff @(posedge clk) begin
    for (int clone = 0; clone < CAND_CLONES; clone++) begin
      select_q[clone] <= onehot;
    end
    for (int clone = 0; clone < INFO_CLONES; clone++) begin
      head_q[clone] <= slot_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
      release_q <= 1'b0;
      valid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      for (int load = 0; load < LOADS; load++) begin
        load_q[load] <= index_valid_q[(load + 3) / TAKEN_SPAN];
      end
      release_q <= index_valid_q[0];
      valid_q <= release_q;
      error_q <= index_valid_q[0] & out_of_range;
    end
  end

  assign slot_release = release_q;
  assign chosen_valid = valid_q;
  assign err_index = error_q;

  // crossbar
  logic [NSEL-1:0][CAND_W-1:0] entries;
  logic [CAND_W-1:0] picked;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int cand = 0; cand < NCAND; cand++) begin
        entries[slot * NCAND + cand] = slot_cand[slot][cand];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < CAND_W; bit_index++) begin
      picked[bit_index] = 1'b0;
      for (int sel = 0; sel < NSEL; sel++) begin
        picked[bit_index] = picked[bit_index] | (select_q[bit_index / CAND_SPAN][sel] & entries[sel][bit_index]);
      end
    end
  end

  // chosen entry copies and CU fields, one gate per load register
  logic [LANES:0][CAND_W-1:0] copy_q;
  logic [INFO_W-1:0] info_q;

  for (genvar copy = 0; copy <= LANES; copy++) begin : g_copy
    for (genvar clone = 0; clone < CAND_CLONES; clone++) begin : g_clone
      localparam int LOW = clone * CAND_SPAN;
      localparam int HIGH = (LOW + CAND_SPAN < CAND_W) ? LOW + CAND_SPAN : CAND_W;
      logic copy_clk;
      logic [HIGH-LOW-1:0] copy_part;

      amc_clock_gate u_copy_gate (
        .clk     (clk),
        .en      (load_q[copy * CAND_CLONES + clone]),
        .test_en (test_en),
        .gclk    (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_part <= picked[HIGH-1:LOW];
      end

      assign copy_q[copy][HIGH-1:LOW] = copy_part;
    end
  end

  for (genvar clone = 0; clone < INFO_CLONES; clone++) begin : g_info
    localparam int LOW = clone * INFO_SPAN;
    localparam int HIGH = (LOW + INFO_SPAN < INFO_W) ? LOW + INFO_SPAN : INFO_W;
    logic info_clk;
    logic [HIGH-LOW-1:0] info_part;

    // open in reset, so that copies of these bits made in layout start equal
    amc_clock_gate u_info_gate (
      .clk     (clk),
      .en      (load_q[(LANES + 1) * CAND_CLONES + clone] | ~rst_n),
      .test_en (test_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_part <= head_q[clone] ? slot_info[1][HIGH-1:LOW] : slot_info[0][HIGH-1:LOW];
    end

    assign info_q[HIGH-1:LOW] = info_part;
  end

  always_comb begin
    for (int copy = 0; copy <= LANES; copy++) begin
      chosen_cand[copy] = cand_t'(copy_q[copy]);
    end
  end

  assign chosen_info = cu_info_t'(info_q);

  // the entry as it is loaded, for the selection register at the neighbour unit
  assign pick_valid = release_q;
  assign pick_cand = cand_t'(picked);
  assign pick_info = head_q[0] ? slot_info[1] : slot_info[0];

endmodule
