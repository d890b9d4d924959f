`timescale 1ns / 1ps

module amc_reset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic cmd_ready;
  logic midx_ready;
  logic colreq_valid;
  logic [31:0] colreq_data;
  logic colrsp_ready;
  logic mv_valid;
  logic [255:0] mv_data;
  logic wb_valid;
  logic [127:0] wb_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  int errors = 0;

  always #0.4545 clk = ~clk;
  always #2.5 pclk = ~pclk;

  amc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (256'd0),
    .midx_valid   (1'b0),
    .midx_ready   (midx_ready),
    .midx_value   (3'd0),
    .colreq_valid (colreq_valid),
    .colreq_ready (1'b1),
    .colreq_data  (colreq_data),
    .colrsp_valid (1'b0),
    .colrsp_ready (colrsp_ready),
    .colrsp_data  (256'd0),
    .mv_valid     (mv_valid),
    .mv_ready     (1'b1),
    .mv_data      (mv_data),
    .wb_valid     (wb_valid),
    .wb_ready     (1'b1),
    .wb_data      (wb_data),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // control outputs after both resets of the minimum length, 8 pclk cycles,
  // from an unknown start; no_reset skips the reset to show the check failing
  task automatic check_controls(string when);
    logic [8:0] controls;
    controls = {cmd_ready, midx_ready, colreq_valid, colrsp_ready, mv_valid, wb_valid, apb_pready, apb_pslverr, |scan_out};
    if ($isunknown(controls)) begin
      $error("%s: a control output is unknown (cmd_ready midx_ready colreq_valid colrsp_ready mv_valid wb_valid apb_pready apb_pslverr scan_out = %b)", when, controls);
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    #1.3;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      #40.0;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #0.1;
      check_controls($sformatf("clk cycle %0d after reset", cycle));
    end
    if (errors == 0) begin
      $display("reset: every control output known in the 200 clk cycles after reset");
      $display("reset: PASS");
    end else begin
      $display("reset: FAIL, %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
