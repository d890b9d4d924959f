module amc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic clear_n;
  logic [STAGES-1:0] stage;

  // in scan shift the chain is held out of reset and its output forced inactive
  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stage[STAGES-1] | test_mode;

endmodule
