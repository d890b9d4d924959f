module amc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // the reset acts on the second stage only, so nothing but the
  // foreign signal reaches the first
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= meta;
    end
  end

endmodule
