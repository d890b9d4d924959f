module amc_regs
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_rst_n_async,
  input  logic test_en,

  input  logic br_req_toggle,
  input  logic br_write,
  input  logic [11:0] br_addr,
  input  logic [31:0] br_wdata,
  output logic br_ack_toggle,
  output logic [31:0] br_rdata,
  output logic br_error,

  output logic core_enable,
  output logic [POS_W-1:0] pic_width,
  output logic [POS_W-1:0] pic_height,
  output scale_entry_t [1:0][1:0][NREF-1:0] scale_table,

  input  logic cu_accept,
  input  logic cu_accept_bank,
  input  logic cu_done,
  input  logic cu_done_bank,

  input  logic err_cmd,
  input  logic err_index,
  input  logic err_tag,
  input  logic core_idle
);

  localparam int BUSY_W = 6;

  logic req_sync;
  logic apb_running;
  logic bridge_clear;
  logic access;

  logic reg_hit;
  logic table_hit;
  logic [1:0] reg_index;
  logic table_bank;
  logic table_list;
  logic [4:0] table_ref;
  logic pic_refused;
  logic table_refused;
  logic error;
  logic [31:0] read_data;
  logic reg_write;
  logic pic_clk;
  logic response_clk;

  logic [2:0] error_flags;
  logic [2:0] error_clear;
  logic [1:0][BUSY_W-1:0] busy_count;
  logic [1:0] busy;
  logic [1:0] table_write;
  logic [1:0][1:0][NREF-1:0][14:0] table_q;

  // bridge, core end
  amc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (br_req_toggle),
    .q     (req_sync)
  );

  // no reset here, because the apb domain's reset state must be current in the
  // first cycle after rst_n
  amc_sync u_apb_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n_async),
    .q     (apb_running)
  );

  // the acknowledge toggle clears one cycle after either reset is seen, so the
  // apb side never sees the cleared toggle before the core's reset state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_clear <= 1'b1;
    end else begin
      bridge_clear <= ~apb_running;
    end
  end

  assign access = (req_sync ^ br_ack_toggle) & ~bridge_clear;

  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      br_ack_toggle <= 1'b0;
    end else if (access) begin
      br_ack_toggle <= ~br_ack_toggle;
    end
  end

  // address decode
  assign reg_hit = (br_addr[11:4] == 8'h00) & (br_addr[1:0] == 2'b00);
  assign reg_index = br_addr[3:2];
  assign table_hit = (br_addr[11:10] == 2'b00) & (br_addr[9] ^ br_addr[8]) & (br_addr[1:0] == 2'b00);
  assign table_bank = br_addr[9];
  assign table_list = br_addr[7];
  assign table_ref = br_addr[6:2];

  // refused writes
  assign pic_refused = br_write & reg_hit & (reg_index == REG_PIC_SIZE[3:2]) & ~core_idle;
  assign table_refused = br_write & table_hit & busy[table_bank];
  assign error = ~(reg_hit | table_hit) | pic_refused | table_refused;

  // control registers
  assign reg_write = access & br_write & reg_hit & ~pic_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
    end else if (reg_write & (reg_index == REG_CTRL[3:2])) begin
      core_enable <= br_wdata[0];
    end
  end

  // open in reset, which clears the picture size
  amc_clock_gate u_pic_gate (
    .clk     (clk),
    .en      ((reg_write & (reg_index == REG_PIC_SIZE[3:2])) | ~rst_n),
    .test_en (test_en),
    .gclk    (pic_clk)
  );

  always_ff @(posedge pic_clk) begin
    if (!rst_n) begin
      pic_width <= '0;
      pic_height <= '0;
    end else begin
      pic_width <= br_wdata[POS_W-1:0];
      pic_height <= br_wdata[16+POS_W-1:16];
    end
  end

  // error flags, a new event wins over a clear in the same cycle
  assign error_clear = (access & br_write & reg_hit & (reg_index == REG_ERROR[3:2])) ? br_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {err_tag, err_index, err_cmd};
    end
  end

  // table bank busy counts
  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    logic increment;
    logic decrement;
    logic count_clk;
    logic [BUSY_W-1:0] count;

    assign increment = cu_accept & (cu_accept_bank == 1'(bank));
    assign decrement = cu_done & (cu_done_bank == 1'(bank));

    amc_clock_gate u_count_gate (
      .clk     (clk),
      .en      ((increment & ~decrement) | (decrement & ~increment) | ~rst_n),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (increment) begin
        count <= count + 1'b1;
      end else begin
        count <= count - 1'b1;
      end
    end

    assign busy_count[bank] = count;
    assign busy[bank] = |busy_count[bank];
  end

  // scale tables, one clock gate per entry
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign table_write[bank] = access & br_write & table_hit & (table_bank == 1'(bank)) & ~busy[bank];

    for (genvar list = 0; list < 2; list++) begin : g_list
      for (genvar ref_index = 0; ref_index < NREF; ref_index++) begin : g_entry
        logic [14:0] entry;
        logic entry_write;
        logic entry_clk;

        assign entry_write = table_write[bank] & (table_list == 1'(list)) & (table_ref == 5'(ref_index));

        // the gate also opens during reset, which clears the tables
        amc_clock_gate u_entry_gate (
          .clk     (clk),
          .en      (entry_write | ~rst_n),
          .test_en (test_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          if (!rst_n) begin
            entry <= '0;
          end else begin
            entry <= br_wdata[14:0];
          end
        end

        assign table_q[bank][list][ref_index] = entry;
        assign scale_table[bank][list][ref_index] = {1'b0, entry};
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (table_hit) begin
      read_data[14:0] = table_q[table_bank][table_list][table_ref];
    end else if (reg_hit) begin
      case (reg_index)
        REG_CTRL[3:2]: read_data[0] = core_enable;
        REG_STATUS[3:2]: read_data[2:0] = {busy, core_idle};
        REG_PIC_SIZE[3:2]: read_data = {{(16-POS_W){1'b0}}, pic_height, {(16-POS_W){1'b0}}, pic_width};
        default: read_data[2:0] = error_flags;
      endcase
    end
  end

  // returned with the acknowledge
  amc_clock_gate u_response_gate (
    .clk     (clk),
    .en      (access),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    br_rdata <= read_data;
    br_error <= error;
  end

endmodule
