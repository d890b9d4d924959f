module amc_mv_out
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic [LANES-1:0] lane_valid,
  input  mv_slot_t [LANES-1:0] lane_slot,
  input  logic beat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mv_beat_t beat_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic pipe_en,

  output logic mv_valid,
  input  logic mv_ready,
  output logic [255:0] mv_data,
  output logic idle
);

  // header bits from tag to ref_idx, then one slot per lane
  localparam int HEADER_W = 23;
  localparam int SLOT_W = $bits(mv_slot_t);
  localparam int BEAT_W = HEADER_W + LANES * SLOT_W;

  // packing
  logic [BEAT_W-1:0] packed_beat;

  always_comb begin
    packed_beat[HEADER_W-1:0] = beat_header[HEADER_W-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      packed_beat[HEADER_W + lane * SLOT_W +: SLOT_W] = lane_valid[lane] ? lane_slot[lane] : '0;
    end
  end

  // port register and one skid entry
  logic skid_valid;
  logic [BEAT_W-1:0] skid_q;
  logic [BEAT_W-1:0] port_q;
  logic accept;
  logic depart;
  logic port_free;
  logic [1:0] held_next;
  logic port_clk;
  logic skid_clk;

  assign accept = beat_valid & pipe_en;
  assign depart = mv_valid & mv_ready;
  assign port_free = depart | ~mv_valid;
  assign held_next = 2'(mv_valid) + 2'(skid_valid) + 2'(accept) - 2'(depart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_valid <= 1'b0;
      skid_valid <= 1'b0;
      pipe_en <= 1'b1;
    end else begin
      if (port_free) begin
        mv_valid <= skid_valid | accept;
        skid_valid <= skid_valid & accept;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      pipe_en <= held_next < 2'd2;
    end
  end

  // port register
  amc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (port_free & (skid_valid | accept)),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_q <= skid_valid ? skid_q : packed_beat;
  end

  // skid entry
  amc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (accept & ~(port_free & ~skid_valid)),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= packed_beat;
  end

  always_comb begin
    mv_beat_t beat;
    beat = '0;
    beat[HEADER_W-1:0] = port_q[HEADER_W-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      beat.slot[lane] = port_q[HEADER_W + lane * SLOT_W +: SLOT_W];
    end
    mv_data = beat;
  end

  assign idle = ~mv_valid & ~skid_valid;

endmodule
