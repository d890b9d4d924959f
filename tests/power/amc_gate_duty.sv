module amc_gate_duty (
  input logic clk,
  input logic en
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (en === 1'b1) begin
      open <= open + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", cycles, open);
  end

endmodule

bind amc_clock_gate amc_gate_duty u_duty (
  .clk (clk),
  .en  (en)
);
