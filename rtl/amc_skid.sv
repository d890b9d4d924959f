module amc_skid #(
  parameter int W = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [W-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [W-1:0] out_data
);

  logic skid_valid;
  logic [W-1:0] skid_data;
  logic take;
  logic load_out;
  logic skid_clk;
  logic out_clk;

  assign take = in_valid & in_ready;
  assign load_out = ~out_valid | out_ready;

  // in_ready is a register of its own so that it stays low through reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= load_out | (~skid_valid & ~take);
      skid_valid <= ~load_out & (skid_valid | take);
      if (load_out) begin
        out_valid <= skid_valid | take;
      end
    end
  end

  // skid entry
  amc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (take & ~load_out),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // output register
  amc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out & (skid_valid | take)),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
