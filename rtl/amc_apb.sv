module amc_apb
  import amc_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic core_rst_n_async,
  input  logic test_en,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic br_req_toggle,
  output logic br_write,
  output logic [11:0] br_addr,
  output logic [31:0] br_wdata,
  input  logic br_ack_toggle,
  input  logic [31:0] br_rdata,
  input  logic br_error
);

  logic core_running;
  logic ack_sync;
  logic bridge_clear;
  logic waiting;
  logic request;
  logic start;
  logic refuse;
  logic acknowledged;
  logic request_clk;

  // no reset here, because the core's reset state must be current in the first
  // cycle after presetn
  amc_sync u_core_rst_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n_async),
    .q     (core_running)
  );

  amc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (br_ack_toggle),
    .q     (ack_sync)
  );

  // the request toggle clears one cycle after either reset is seen, so presetn
  // reaches the core's synchronizer a whole pclk period before the toggle moves
  // and the core never takes the clear for a request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      bridge_clear <= 1'b1;
    end else begin
      bridge_clear <= ~core_running;
    end
  end

  // start on the access phase, so that a transfer whose setup phase fell inside
  // this domain's reset is still taken
  assign request = apb_psel & apb_penable & ~apb_pready & ~waiting;
  assign start = request & core_running & ~bridge_clear;
  assign refuse = request & ~core_running;
  assign acknowledged = ack_sync == br_req_toggle;

  always_ff @(posedge pclk) begin
    if (bridge_clear) begin
      br_req_toggle <= 1'b0;
    end else if (start) begin
      br_req_toggle <= ~br_req_toggle;
    end
  end

  // held while the request crosses
  amc_clock_gate u_request_gate (
    .clk     (pclk),
    .en      (start),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    br_write <= apb_pwrite;
    br_addr <= apb_paddr;
    br_wdata <= apb_pwdata;
  end

  // completion, decided from the two synchronized bits in one cycle
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (waiting) begin
        if (!core_running) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledged) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= br_error;
          if (!br_write && !br_error) begin
            apb_prdata <= br_rdata;
          end
        end
      end else if (refuse) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        waiting <= 1'b1;
      end
    end
  end

endmodule
