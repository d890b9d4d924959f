module amc_sram_256x64 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic read_clk;
  logic read_pending;
  logic [63:0] macro_rdata;

  // the macro view charges clock energy on every edge, so its clock runs only on an access
  amc_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // read capture beside the macro
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  amc_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
