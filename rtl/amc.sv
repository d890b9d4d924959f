module amc
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  input  logic midx_valid,
  output logic midx_ready,
  input  logic [2:0] midx_value,

  output logic colreq_valid,
  input  logic colreq_ready,
  output logic [31:0] colreq_data,

  input  logic colrsp_valid,
  output logic colrsp_ready,
  input  logic [255:0] colrsp_data,

  output logic mv_valid,
  input  logic mv_ready,
  output logic [255:0] mv_data,

  output logic wb_valid,
  input  logic wb_ready,
  output logic [127:0] wb_data,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  amc_reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (scan_en),
    .rst_n     (core_rst_n)
  );

  amc_reset_sync u_rst_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (scan_en),
    .rst_n     (apb_rst_n)
  );

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

  // port registers
  // every handshake output is held low from the asynchronous assertion of the
  // core reset on, so that no port takes or offers a transfer in the cycle in
  // which rst_n falls, before the registers behind it are cleared
  logic cmd_port_ready;
  logic colrsp_port_ready;
  logic colreq_port_valid;
  logic wb_port_valid;
  logic midx_port_ready;
  logic mv_port_valid;

  logic cmd_port_open;

  assign cmd_ready = cmd_port_ready & cmd_port_open & core_rst_n;
  assign colrsp_ready = colrsp_port_ready & core_rst_n;
  assign colreq_valid = colreq_port_valid & core_rst_n;
  assign wb_valid = wb_port_valid & core_rst_n;
  assign midx_ready = midx_port_ready & core_rst_n;
  assign mv_valid = mv_port_valid & core_rst_n;

  logic cmd_q_valid;
  logic cmd_q_ready;
  logic [255:0] cmd_q_data;

  amc_skid #(.W(256)) u_cmd_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .in_valid  (cmd_valid & cmd_port_open),
    .in_ready  (cmd_port_ready),
    .in_data   (cmd_data),
    .out_valid (cmd_q_valid),
    .out_ready (cmd_q_ready),
    .out_data  (cmd_q_data)
  );

  logic colrsp_q_valid;
  logic colrsp_q_ready;
  logic [255:0] colrsp_q_data;

  amc_skid #(.W(256)) u_colrsp_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .in_valid  (colrsp_valid),
    .in_ready  (colrsp_port_ready),
    .in_data   (colrsp_data),
    .out_valid (colrsp_q_valid),
    .out_ready (colrsp_q_ready),
    .out_data  (colrsp_q_data)
  );

  logic colreq_i_valid;
  logic colreq_i_ready;
  logic [31:0] colreq_i_data;

  amc_skid #(.W(32)) u_colreq_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .in_valid  (colreq_i_valid),
    .in_ready  (colreq_i_ready),
    .in_data   (colreq_i_data),
    .out_valid (colreq_port_valid),
    .out_ready (colreq_ready),
    .out_data  (colreq_data)
  );

  logic wb_i_valid;
  logic wb_i_ready;
  logic [127:0] wb_i_data;

  amc_skid #(.W(128)) u_wb_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .in_valid  (wb_i_valid),
    .in_ready  (wb_i_ready),
    .in_data   (wb_i_data),
    .out_valid (wb_port_valid),
    .out_ready (wb_ready),
    .out_data  (wb_data)
  );

  // registers and tables
  logic core_enable;
  logic [POS_W-1:0] pic_width;
  logic [POS_W-1:0] pic_height;
  scale_entry_t [1:0][1:0][NREF-1:0] scale_table;
  logic bank_cu_accept;
  logic bank_cu_accept_bank;
  logic bank_cu_done;
  logic bank_cu_done_bank;
  logic err_cmd;
  logic err_index;
  logic err_tag;
  logic core_idle;

  logic br_req_toggle;
  logic br_ack_toggle;
  logic br_write;
  logic [11:0] br_addr;
  logic [31:0] br_wdata;
  logic [31:0] br_rdata;
  logic br_error;

  amc_apb u_apb (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .core_rst_n_async (core_rst_n),
    .test_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .br_req_toggle    (br_req_toggle),
    .br_write         (br_write),
    .br_addr          (br_addr),
    .br_wdata         (br_wdata),
    .br_ack_toggle    (br_ack_toggle),
    .br_rdata         (br_rdata),
    .br_error         (br_error)
  );

  amc_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .apb_rst_n_async    (apb_rst_n),
    .test_en            (scan_en),
    .br_req_toggle      (br_req_toggle),
    .br_write           (br_write),
    .br_addr            (br_addr),
    .br_wdata           (br_wdata),
    .br_ack_toggle      (br_ack_toggle),
    .br_rdata           (br_rdata),
    .br_error           (br_error),
    .core_enable        (core_enable),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .scale_table        (scale_table),
    .cu_accept          (bank_cu_accept),
    .cu_accept_bank     (bank_cu_accept_bank),
    .cu_done            (bank_cu_done),
    .cu_done_bank       (bank_cu_done_bank),
    .err_cmd            (err_cmd),
    .err_index          (err_index),
    .err_tag            (err_tag),
    .core_idle          (core_idle)
  );

  // command ingress
  logic ctu_valid;
  logic ctu_ready;
  cmd_ctu_t ctu_cmd;
  col_stamp_t cur_col_stamp;

  logic rec_wr_valid;
  logic rec_wr_ready;
  logic rec_wr_bank;
  logic [7:0] rec_wr_addr;
  record_t rec_wr_l0;
  record_t rec_wr_l1;

  logic raw_valid;
  logic raw_ready;
  cmd_merge_t raw_cmd;
  logic raw_cpmv_bank;
  col_stamp_t raw_col_stamp;
  logic raw_ctu_first;
  logic cu_enter;
  logic bank_pass;
  logic bank_pass_bank;
  logic cmd_in_idle;
  logic cu_stamp;
  logic front_idle;
  logic left_idle;
  logic above_idle;

  assign front_idle = left_idle & above_idle;

  amc_cmd_in u_cmd_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .enable         (core_enable),
    .pin_take       (cmd_valid & cmd_ready),
    .pin_opcode     (cmd_data[1:0]),
    .port_open      (cmd_port_open),
    .cmd_valid      (cmd_q_valid),
    .cmd_ready      (cmd_q_ready),
    .cmd_data       (cmd_q_data),
    .ctu_valid      (ctu_valid),
    .ctu_ready      (ctu_ready),
    .ctu_cmd        (ctu_cmd),
    .cur_col_stamp  (cur_col_stamp),
    .rec_wr_valid   (rec_wr_valid),
    .rec_wr_ready   (rec_wr_ready),
    .rec_wr_bank    (rec_wr_bank),
    .rec_wr_addr    (rec_wr_addr),
    .rec_wr_l0      (rec_wr_l0),
    .rec_wr_l1      (rec_wr_l1),
    .front_idle     (front_idle),
    .raw_valid      (raw_valid),
    .raw_ready      (raw_ready),
    .raw_cmd        (raw_cmd),
    .raw_cpmv_bank  (raw_cpmv_bank),
    .raw_col_stamp  (raw_col_stamp),
    .raw_ctu_first  (raw_ctu_first),
    .cu_enter       (cu_enter),
    .bank_pass      (bank_pass),
    .bank_pass_bank (bank_pass_bank),
    .cu_accept      (bank_cu_accept),
    .cu_accept_bank (bank_cu_accept_bank),
    .cu_stamp       (cu_stamp),
    .err_cmd        (err_cmd),
    .idle           (cmd_in_idle)
  );

  // neighbours named by tag
  logic desc_valid;
  logic desc_ready;
  desc_t desc;

  logic sel_valid;
  selection_t sel;
  logic pick_valid;
  cand_t pick_cand;
  cu_info_t pick_info;
  logic head_arrive;
  logic left_tag_busy;
  logic above_tag_busy;
  logic a1_ready;
  logic ih_land_valid;
  logic [2:0] ih_land_field;
  cand_t ih_land_cand;

  logic tev_req_valid;
  logic tev_req_ready;
  selection_t tev_req_sel;
  logic [POS_W-1:0] tev_req_x;
  logic [POS_W-1:0] tev_req_y;
  logic tev_rsp_valid;
  motion_t tev_rsp_motion;

  amc_nbr u_nbr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .raw_valid      (raw_valid),
    .raw_ready      (raw_ready),
    .raw_cmd        (raw_cmd),
    .raw_cpmv_bank  (raw_cpmv_bank),
    .raw_col_stamp  (raw_col_stamp),
    .raw_ctu_first  (raw_ctu_first),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc           (desc),
    .pick_valid     (pick_valid),
    .pick_cand      (pick_cand),
    .pick_info      (pick_info),
    .sel_valid      (sel_valid),
    .sel            (sel),
    .ih_hold        ({above_tag_busy, left_tag_busy}),
    .head_arrive    (head_arrive),
    .a1_ready       (a1_ready),
    .ih_land_valid  (ih_land_valid),
    .ih_land_field  (ih_land_field),
    .ih_land_cand   (ih_land_cand),
    .tev_req_valid  (tev_req_valid),
    .tev_req_ready  (tev_req_ready),
    .tev_req_sel    (tev_req_sel),
    .tev_req_x      (tev_req_x),
    .tev_req_y      (tev_req_y),
    .tev_rsp_valid  (tev_rsp_valid),
    .tev_rsp_motion (tev_rsp_motion),
    .err_tag        (err_tag)
  );

  // builders take a descriptor together
  logic left_desc_ready;
  logic above_desc_ready;
  logic cons_desc_ready;
  logic temp_desc_ready;
  logic list_desc_ready;
  logic desc_take;

  assign desc_ready = left_desc_ready & above_desc_ready & cons_desc_ready & temp_desc_ready & list_desc_ready;
  assign desc_take = desc_valid & desc_ready;

  // CPMV memory read ports of the inherited pipes
  logic left_rd_valid;
  logic left_rd_ready;
  logic left_rd_bank;
  logic [7:0] left_rd_addr;
  logic left_rd_data_valid;
  record_t left_rd_l0;
  record_t left_rd_l1;

  logic above_rd_valid;
  logic above_rd_ready;
  logic above_rd_bank;
  logic [7:0] above_rd_addr;
  logic above_rd_data_valid;
  record_t above_rd_l0;
  record_t above_rd_l1;

  logic left_res_valid;
  logic left_res_ready;
  ih_result_t left_res;
  logic above_res_valid;
  logic above_res_ready;
  ih_result_t above_res;

  amc_inherit #(.ABOVE(0)) u_inherit_left (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .head_arrive   (head_arrive),
    .desc_valid    (desc_take),
    .desc_ready    (left_desc_ready),
    .desc          (desc),
    .land_valid    (ih_land_valid),
    .land_field    (ih_land_field),
    .land_cand     (ih_land_cand),
    .rd_valid      (left_rd_valid),
    .rd_ready      (left_rd_ready),
    .rd_bank       (left_rd_bank),
    .rd_addr       (left_rd_addr),
    .rd_data_valid (left_rd_data_valid),
    .rd_l0         (left_rd_l0),
    .rd_l1         (left_rd_l1),
    .res_valid     (left_res_valid),
    .res_ready     (left_res_ready),
    .res           (left_res),
    .tag_busy      (left_tag_busy),
    .idle          (left_idle)
  );

  amc_inherit #(.ABOVE(1)) u_inherit_above (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_en       (scan_en),
    .head_arrive   (head_arrive),
    .desc_valid    (desc_take),
    .desc_ready    (above_desc_ready),
    .desc          (desc),
    .land_valid    (ih_land_valid),
    .land_field    (ih_land_field),
    .land_cand     (ih_land_cand),
    .rd_valid      (above_rd_valid),
    .rd_ready      (above_rd_ready),
    .rd_bank       (above_rd_bank),
    .rd_addr       (above_rd_addr),
    .rd_data_valid (above_rd_data_valid),
    .rd_l0         (above_rd_l0),
    .rd_l1         (above_rd_l1),
    .res_valid     (above_res_valid),
    .res_ready     (above_res_ready),
    .res           (above_res),
    .tag_busy      (above_tag_busy),
    .idle          (above_idle)
  );

  // constructed candidates
  logic cp4_valid;
  logic cp4_ready;
  motion_t cp4_motion;
  logic cons_res_valid;
  logic cons_res_ready;
  cons_result_t cons_res;

  amc_construct u_construct (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .desc_valid (desc_take),
    .desc_ready (cons_desc_ready),
    .desc       (desc),
    .cp4_valid  (cp4_valid),
    .cp4_ready  (cp4_ready),
    .cp4_motion (cp4_motion),
    .res_valid  (cons_res_valid),
    .res_ready  (cons_res_ready),
    .res        (cons_res)
  );

  // temporal unit and collocated memory
  logic temp_res_valid;
  logic temp_res_ready;
  temp_result_t temp_res;

  col_stamp_t head_col_stamp;
  logic head_col_wide;
  logic head_col_ready;

  logic exp_rd_valid;
  logic exp_rd_ready;
  col_stamp_t exp_rd_stamp;
  logic [POS_W-1:0] exp_rd_x;
  logic [POS_W-1:0] exp_rd_y;
  mv_t exp_rd_shift;
  logic exp_col_avail;
  logic exp_col_pop;
  col_word_t exp_col_l0;
  col_word_t exp_col_l1;

  logic cu_done;
  cu_info_t cu_done_info;

  logic [3:0] col_ce;
  logic [3:0] col_we;
  logic [3:0][7:0] col_addr;
  logic [3:0][63:0] col_wdata;
  logic [3:0][63:0] col_rdata;
  logic temporal_idle;

  amc_temporal u_temporal (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .pic_width         (pic_width),
    .pic_height        (pic_height),
    .scale_table       (scale_table),
    .ctu_valid         (ctu_valid),
    .ctu_ready         (ctu_ready),
    .ctu_cmd           (ctu_cmd),
    .cur_col_stamp     (cur_col_stamp),
    .cu_accept         (cu_stamp),
    .colreq_valid      (colreq_i_valid),
    .colreq_ready      (colreq_i_ready),
    .colreq_data       (colreq_i_data),
    .colrsp_valid      (colrsp_q_valid),
    .colrsp_ready      (colrsp_q_ready),
    .colrsp_data       (colrsp_q_data),
    .head_valid        (raw_valid),
    .a1_ready          (a1_ready),
    .desc_valid        (desc_take),
    .desc_ready        (temp_desc_ready),
    .desc              (desc),
    .cp4_valid         (cp4_valid),
    .cp4_ready         (cp4_ready),
    .cp4_motion        (cp4_motion),
    .res_valid         (temp_res_valid),
    .res_ready         (temp_res_ready),
    .res               (temp_res),
    .tev_req_valid     (tev_req_valid),
    .tev_req_ready     (tev_req_ready),
    .tev_req_sel       (tev_req_sel),
    .tev_req_x         (tev_req_x),
    .tev_req_y         (tev_req_y),
    .tev_rsp_valid     (tev_rsp_valid),
    .tev_rsp_motion    (tev_rsp_motion),
    .head_col_stamp    (head_col_stamp),
    .head_col_wide     (head_col_wide),
    .head_col_ready    (head_col_ready),
    .exp_rd_valid      (exp_rd_valid),
    .exp_rd_ready      (exp_rd_ready),
    .exp_rd_stamp      (exp_rd_stamp),
    .exp_rd_x          (exp_rd_x),
    .exp_rd_y          (exp_rd_y),
    .exp_rd_shift      (exp_rd_shift),
    .exp_col_avail     (exp_col_avail),
    .exp_col_pop       (exp_col_pop),
    .exp_col_l0        (exp_col_l0),
    .exp_col_l1        (exp_col_l1),
    .cu_done           (cu_done),
    .cu_done_info      (cu_done_info),
    .mem_ce            (col_ce),
    .mem_we            (col_we),
    .mem_addr          (col_addr),
    .mem_wdata         (col_wdata),
    .mem_rdata         (col_rdata),
    .idle              (temporal_idle)
  );

  amc_sram_256x64 u_col_buf0_l0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (col_ce[0]),
    .we      (col_we[0]),
    .addr    (col_addr[0]),
    .wdata   (col_wdata[0]),
    .rdata   (col_rdata[0])
  );

  amc_sram_256x64 u_col_buf0_l1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (col_ce[1]),
    .we      (col_we[1]),
    .addr    (col_addr[1]),
    .wdata   (col_wdata[1]),
    .rdata   (col_rdata[1])
  );

  amc_sram_256x64 u_col_buf1_l0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (col_ce[2]),
    .we      (col_we[2]),
    .addr    (col_addr[2]),
    .wdata   (col_wdata[2]),
    .rdata   (col_rdata[2])
  );

  amc_sram_256x64 u_col_buf1_l1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (col_ce[3]),
    .we      (col_we[3]),
    .addr    (col_addr[3]),
    .wdata   (col_wdata[3]),
    .rdata   (col_rdata[3])
  );

  // list slots
  logic [1:0] slot_valid;
  logic slot_head;
  cu_info_t [1:0] slot_info;
  cand_t [1:0][NCAND-1:0] slot_cand;
  logic slot_release;
  logic list_idle;
  logic next_valid;
  logic next_temporal;
  cu_info_t next_info;

  amc_list u_list (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .desc_valid      (desc_take),
    .desc_ready      (list_desc_ready),
    .desc            (desc),
    .left_res_valid  (left_res_valid),
    .left_res_ready  (left_res_ready),
    .left_res        (left_res),
    .above_res_valid (above_res_valid),
    .above_res_ready (above_res_ready),
    .above_res       (above_res),
    .cons_res_valid  (cons_res_valid),
    .cons_res_ready  (cons_res_ready),
    .cons_res        (cons_res),
    .temp_res_valid  (temp_res_valid),
    .temp_res_ready  (temp_res_ready),
    .temp_res        (temp_res),
    .slot_valid      (slot_valid),
    .slot_head       (slot_head),
    .slot_info       (slot_info),
    .slot_cand       (slot_cand),
    .slot_release    (slot_release),
    .next_valid      (next_valid),
    .next_temporal   (next_temporal),
    .next_info       (next_info),
    .idle            (list_idle)
  );

  // merge index, crossbar and expansion
  logic midx_ready_next;
  logic midx_taken;
  logic chosen_valid;
  cu_info_t chosen_info;
  cand_t [LANES:0] chosen_cand;

  amc_xbar u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .midx_valid      (midx_valid),
    .midx_ready      (midx_port_ready),
    .midx_value      (midx_value),
    .midx_ready_next (midx_ready_next),
    .midx_taken      (midx_taken),
    .slot_valid      (slot_valid),
    .slot_head       (slot_head),
    .slot_info       (slot_info),
    .slot_cand       (slot_cand),
    .slot_release    (slot_release),
    .chosen_valid    (chosen_valid),
    .chosen_info     (chosen_info),
    .chosen_cand     (chosen_cand),
    .pick_valid      (pick_valid),
    .pick_cand       (pick_cand),
    .pick_info       (pick_info),
    .err_index       (err_index)
  );

  logic pipe_en;
  logic wb_can_take;
  logic [LANES-1:0] lane_issue;
  logic lane_start;
  logic lane_temporal;
  logic lane_list;
  logic [LANES-1:0][4:0] lane_sub_x;
  logic [LANES-1:0][4:0] lane_sub_y;
  logic beat_valid;
  mv_beat_t beat_header;
  logic seq_idle;

  amc_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .pipe_en           (pipe_en),
    .slot_valid        (slot_valid),
    .slot_head         (slot_head),
    .slot_info         (slot_info),
    .slot_cand         (slot_cand),
    .wb_can_take       (wb_can_take),
    .next_valid        (next_valid),
    .next_temporal     (next_temporal),
    .next_info         (next_info),
    .next_shift        (temp_res.sbcol.l0.cpmv1),
    .head_col_stamp    (head_col_stamp),
    .head_col_wide     (head_col_wide),
    .head_col_ready    (head_col_ready),
    .midx_taken        (midx_taken),
    .midx_ready_next   (midx_ready_next),
    .chosen_valid      (chosen_valid),
    .chosen_info       (chosen_info),
    .chosen_cand       (chosen_cand[LANES]),
    .exp_rd_valid      (exp_rd_valid),
    .exp_rd_ready      (exp_rd_ready),
    .exp_rd_stamp      (exp_rd_stamp),
    .exp_rd_x          (exp_rd_x),
    .exp_rd_y          (exp_rd_y),
    .exp_rd_shift      (exp_rd_shift),
    .exp_col_avail     (exp_col_avail),
    .exp_col_pop       (exp_col_pop),
    .lane_start        (lane_start),
    .lane_issue        (lane_issue),
    .lane_temporal     (lane_temporal),
    .lane_list         (lane_list),
    .lane_sub_x        (lane_sub_x),
    .lane_sub_y        (lane_sub_y),
    .beat_valid        (beat_valid),
    .beat_header       (beat_header),
    .cu_done           (cu_done),
    .cu_done_info      (cu_done_info),
    .idle              (seq_idle)
  );

  assign bank_cu_done = cu_done;
  assign bank_cu_done_bank = cu_done_info.slice.table_bank;

  // lanes
  logic [LANES-1:0] lane_out_valid;
  mv_slot_t [LANES-1:0] lane_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    amc_lane #(.INDEX(lane)) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_en           (scan_en),
      .pipe_en           (pipe_en),
      .start             (lane_start),
      .chosen_info       (chosen_info),
      .chosen_cand       (chosen_cand[lane]),
      .scale_table       (scale_table),
      .issue             (lane_issue[lane]),
      .temporal          (lane_temporal),
      .list              (lane_list),
      .sub_x             (lane_sub_x[lane]),
      .sub_y             (lane_sub_y[lane]),
      .col_l0            (exp_col_l0),
      .col_l1            (exp_col_l1),
      .out_valid         (lane_out_valid[lane]),
      .out_slot          (lane_out[lane])
    );
  end

  // output packer
  logic mv_out_idle;

  amc_mv_out u_mv_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .lane_valid     (lane_out_valid),
    .lane_slot      (lane_out),
    .beat_valid     (beat_valid),
    .beat_header    (beat_header),
    .pipe_en        (pipe_en),
    .mv_valid       (mv_port_valid),
    .mv_ready       (mv_ready),
    .mv_data        (mv_data),
    .idle           (mv_out_idle)
  );

  // writeback and CPMV memory
  logic [3:0] cpmv_ce;
  logic [3:0] cpmv_we;
  logic [3:0][7:0] cpmv_addr;
  logic [3:0][127:0] cpmv_wdata;
  logic [3:0][127:0] cpmv_rdata;
  logic wb_idle;

  amc_wb u_wb (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .chosen_valid        (chosen_valid),
    .chosen_info         (chosen_info),
    .chosen_cand         (chosen_cand[LANES]),
    .wb_can_take         (wb_can_take),
    .cu_enter            (cu_enter),
    .cu_enter_bank       (raw_cpmv_bank),
    .bank_pass           (bank_pass),
    .bank_pass_bank      (bank_pass_bank),
    .wb_valid            (wb_i_valid),
    .wb_ready            (wb_i_ready),
    .wb_data             (wb_i_data),
    .rec_wr_valid        (rec_wr_valid),
    .rec_wr_ready        (rec_wr_ready),
    .rec_wr_bank         (rec_wr_bank),
    .rec_wr_addr         (rec_wr_addr),
    .rec_wr_l0           (rec_wr_l0),
    .rec_wr_l1           (rec_wr_l1),
    .left_rd_valid       (left_rd_valid),
    .left_rd_ready       (left_rd_ready),
    .left_rd_bank        (left_rd_bank),
    .left_rd_addr        (left_rd_addr),
    .left_rd_data_valid  (left_rd_data_valid),
    .left_rd_l0          (left_rd_l0),
    .left_rd_l1          (left_rd_l1),
    .above_rd_valid      (above_rd_valid),
    .above_rd_ready      (above_rd_ready),
    .above_rd_bank       (above_rd_bank),
    .above_rd_addr       (above_rd_addr),
    .above_rd_data_valid (above_rd_data_valid),
    .above_rd_l0         (above_rd_l0),
    .above_rd_l1         (above_rd_l1),
    .mem_ce              (cpmv_ce),
    .mem_we              (cpmv_we),
    .mem_addr            (cpmv_addr),
    .mem_wdata           (cpmv_wdata),
    .mem_rdata           (cpmv_rdata),
    .idle                (wb_idle)
  );

  amc_sram_256x128 u_cpmv_bank0_l0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cpmv_ce[0]),
    .we      (cpmv_we[0]),
    .addr    (cpmv_addr[0]),
    .wdata   (cpmv_wdata[0]),
    .rdata   (cpmv_rdata[0])
  );

  amc_sram_256x128 u_cpmv_bank0_l1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cpmv_ce[1]),
    .we      (cpmv_we[1]),
    .addr    (cpmv_addr[1]),
    .wdata   (cpmv_wdata[1]),
    .rdata   (cpmv_rdata[1])
  );

  amc_sram_256x128 u_cpmv_bank1_l0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cpmv_ce[2]),
    .we      (cpmv_we[2]),
    .addr    (cpmv_addr[2]),
    .wdata   (cpmv_wdata[2]),
    .rdata   (cpmv_rdata[2])
  );

  amc_sram_256x128 u_cpmv_bank1_l1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (cpmv_ce[3]),
    .we      (cpmv_we[3]),
    .addr    (cpmv_addr[3]),
    .wdata   (cpmv_wdata[3]),
    .rdata   (cpmv_rdata[3])
  );

  // the port registers count as part of the block: a command beat waits in its
  // register for a cycle, and writeback beats, tile requests and responses
  // can wait in theirs for as long as their handshake takes
  assign core_idle = cmd_in_idle & temporal_idle & seq_idle & mv_out_idle & wb_idle & ~raw_valid & ~desc_valid & list_idle &
                     ~cmd_q_valid & ~wb_port_valid & ~colreq_port_valid & ~colrsp_q_valid;

endmodule
