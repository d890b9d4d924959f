`timescale 1ns / 1ps

module amc_scan_tb;

  localparam int Chains = 8;
  localparam int Cycles = 6000;
  localparam int MaxLength = 4000;
  localparam int Window = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  bit stimulus [Chains][Cycles];
  logic response [Chains][Cycles];
  int expected_length [Chains];

  amc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_penable(1'b0),
    .apb_psel(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .cmd_valid(1'b0),
    .cmd_data('0),
    .cmd_ready(),
    .colreq_ready(1'b0),
    .colreq_valid(),
    .colreq_data(),
    .colrsp_valid(1'b0),
    .colrsp_data('0),
    .colrsp_ready(),
    .midx_valid(1'b0),
    .midx_value('0),
    .midx_ready(),
    .mv_ready(1'b0),
    .mv_valid(),
    .mv_data(),
    .wb_ready(1'b0),
    .wb_valid(),
    .wb_data()
  );

  // both clocks tick together in shift
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // expected lengths from the stitch report
  task automatic read_chains(input string path);
    int file;
    int chain;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d", chain) != 1 || chain < 0 || chain >= Chains)
        $fatal(1, "scan: unparsed line in %s: %s", path, line);
      expected_length[chain]++;
    end
    $fclose(file);
  endtask

  // a different pseudo-random stream for each chain, so a short between two
  // chains is seen as well as a break
  task automatic make_stimulus();
    for (int chain = 0; chain < Chains; chain++) begin
      logic [31:0] state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[0];
      end
    end
  endtask

  // the smallest length whose first window matches in either polarity
  function automatic int measure(int chain);
    for (int length = 1; length + Window <= Cycles && length <= MaxLength; length++) begin
      bit straight = 1'b1;
      bit inverted = 1'b1;
      for (int bit_index = 0; bit_index < Window; bit_index++) begin
        logic observed = response[chain][length - 1 + bit_index];
        straight &= (observed === stimulus[chain][bit_index]);
        inverted &= (observed === ~stimulus[chain][bit_index]);
      end
      if (straight || inverted) return length;
    end
    return 0;
  endfunction

  // every bit that left the chain after its length has passed through it
  function automatic bit check(int chain);
    int length = expected_length[chain];
    int measured = measure(chain);
    int mismatches = 0;
    int unknown = 0;
    int first_bad = -1;
    for (int cycle = length - 1; cycle < Cycles; cycle++) begin
      logic expected = stimulus[chain][cycle - length + 1] ^ length[0];
      logic observed = response[chain][cycle];
      if ($isunknown(observed)) unknown++;
      else if (observed !== expected) mismatches++;
      if (observed !== expected && first_bad < 0) first_bad = cycle;
    end
    $display("scan: chain %0d expected length %0d, measured %0d, %0d bits checked, %0d mismatches, %0d unknown",
             chain, length, measured, Cycles - length + 1, mismatches, unknown);
    if (length == 0 || measured != length || mismatches != 0 || unknown != 0) begin
      $error("scan: chain %0d does not carry the pattern (first bad cycle %0d)", chain, first_bad);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chains_path;
    int errors;

    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "scan: no +chains=FILE given");
    read_chains(chains_path);
    make_stimulus();

    // shift
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < Chains; chain++) scan_in[chain] = stimulus[chain][cycle];
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) response[chain][cycle] = scan_out[chain];
    end

    // compare
    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!check(chain)) errors++;
    end

    if (errors == 0) $display("scan: PASS, %0d chains", Chains);
    else $display("scan: FAIL, %0d of %0d chains", errors, Chains);
    $finish;
  end

endmodule
