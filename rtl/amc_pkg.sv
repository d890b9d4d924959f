package amc_pkg;

  // sizing
  parameter int LANES = 2;
  parameter int NCAND = 5;
  parameter int TAG_W = 3;
  parameter int NTAGS = 1 << TAG_W;
  parameter int POS_W = 13;
  parameter int MV_W = 18;
  parameter int CTU_LOG2 = 7;
  parameter int NREF = 32;

  // command opcodes, bits [1:0] of the first beat
  typedef enum logic [1:0] {
    OP_NOP = 2'd0,
    OP_CTU_START = 2'd1,
    OP_MERGE_CU = 2'd2,
    OP_AFFINE_REC = 2'd3
  } opcode_e;

  parameter int BEATS_CTU_START = 1;
  parameter int BEATS_MERGE_CU = 4;
  parameter int BEATS_AFFINE_REC = 2;

  // neighbour positions
  parameter int NB_A0 = 0;
  parameter int NB_A1 = 1;
  parameter int NB_A2 = 2;
  parameter int NB_B0 = 3;
  parameter int NB_B1 = 4;
  parameter int NB_B2 = 5;
  parameter int NB_B3 = 6;
  parameter int NNB = 7;

  // inherited positions, in scan order: A0 A1 (left pipe), B0 B1 B2 (above pipe)
  parameter int IH_A0 = 0;
  parameter int IH_A1 = 1;
  parameter int IH_B0 = 2;
  parameter int IH_B1 = 3;
  parameter int IH_B2 = 4;
  parameter int NIH = 5;

  // motion
  typedef struct packed {
    logic signed [MV_W-1:0] y;
    logic signed [MV_W-1:0] x;
  } mv_t;

  typedef struct packed {
    logic [3:0] ref_idx;
    logic pred;
    mv_t mv;
  } list_motion_t;

  typedef struct packed {
    list_motion_t l1;
    list_motion_t l0;
  } motion_t;

  // neighbour field of a merge CU command
  typedef enum logic [1:0] {
    NB_NONE = 2'd0,
    NB_FINAL = 2'd1,
    NB_TAGGED = 2'd2
  } nb_state_e;

  typedef struct packed {
    motion_t motion;
    logic [TAG_W-1:0] tag;
    nb_state_e state;
  } nb_field_t;

  // inherited source of a merge CU command
  typedef enum logic [2:0] {
    IH_NONE = 3'd0,
    IH_MEM_CUR = 3'd1,
    IH_MEM_LEFT = 3'd2,
    IH_ABOVE_ROW = 3'd3,
    IH_TAGGED = 3'd4
  } ih_kind_e;

  typedef struct packed {
    logic [7:0] addr;
    ih_kind_e kind;
  } ih_field_t;

  // model of the first affine neighbour in the CTU row above
  typedef struct packed {
    mv_t mv_br;
    mv_t mv_bl;
    logic [3:0] ref_idx;
    logic pred;
  } above_list_t;

  typedef struct packed {
    above_list_t l1;
    above_list_t l0;
    logic six_param;
    logic [2:0] log2_w;
    logic [POS_W-1:0] x;
  } above_model_t;

  // slice fields carried by every merge CU
  typedef struct packed {
    logic [3:0] col_ref_idx_l1;
    logic [3:0] col_ref_idx_l0;
    logic table_bank;
    logic col_from_l0;
    logic no_backward_pred;
    logic six_param_en;
    logic sbtmvp_en;
    logic tmvp_en;
    logic b_slice;
    logic [2:0] max_cand;
  } slice_t;

  // merge CU command, four beats, first field at bit 0 of the first beat
  typedef struct packed {
    logic [1023-890:0] pad;
    above_model_t above;
    ih_field_t [NIH-1:0] ih;
    nb_field_t [NNB-1:0] nb;
    slice_t slice;
    logic [2:0] log2_h;
    logic [2:0] log2_w;
    logic [POS_W-1:0] y;
    logic [POS_W-1:0] x;
    logic [TAG_W-1:0] tag;
    opcode_e opcode;
  } cmd_merge_t;

  // CTU start command, one beat
  typedef struct packed {
    logic [255:30] pad;
    logic [5:0] right_y;
    logic [5:0] right_x;
    logic right_valid;
    logic [5:0] own_y;
    logic [5:0] own_x;
    logic pic_start;
    logic [1:0] reserved;
    opcode_e opcode;
  } cmd_ctu_t;

  // CPMV record, one memory word per list
  typedef struct packed {
    logic [5:0] pad;
    logic y4;
    logic x4;
    logic [2:0] log2_h;
    logic [2:0] log2_w;
    logic six_param;
    logic pred;
    logic [3:0] ref_idx;
    mv_t cpmv2;
    mv_t cpmv1;
    mv_t cpmv0;
  } record_t;

  // affine record command, two beats
  typedef struct packed {
    logic [511:261] pad;
    logic [112:0] l1;
    logic [112:0] l0;
    logic six_param;
    logic [2:0] log2_h;
    logic [2:0] log2_w;
    logic [POS_W-1:0] y;
    logic [POS_W-1:0] x;
    opcode_e opcode;
  } cmd_record_t;

  // per-list part of an affine record command: {ref_idx, pred, cpmv2, cpmv1, cpmv0}
  typedef struct packed {
    logic [3:0] ref_idx;
    logic pred;
    mv_t cpmv2;
    mv_t cpmv1;
    mv_t cpmv0;
  } rec_list_t;

  // collocated memory word, one per 8x8 position and list
  typedef struct packed {
    logic [63:42] pad;
    logic [4:0] ref_id;
    logic pred;
    mv_t mv;
  } col_word_t;

  // scale table entry, one per table bank, target list and collocated reference
  typedef enum logic [1:0] {
    SCALE_NONE = 2'd0,
    SCALE_COPY = 2'd1,
    SCALE_MUL = 2'd2
  } scale_mode_e;

  typedef struct packed {
    logic pad;
    scale_mode_e mode;
    logic signed [12:0] factor;
  } scale_entry_t;

  // collocated request
  typedef struct packed {
    logic [31:13] pad;
    logic buffer;
    logic [5:0] tile_y;
    logic [5:0] tile_x;
  } colreq_t;

  // stamps taken when a CU is accepted
  typedef struct packed {
    logic [3:0] right_gen;
    logic right_buf;
    logic right_valid;
    logic [3:0] own_gen;
    logic own_buf;
    logic own_valid;
  } col_stamp_t;

  // merge list entry, about 230 bits
  typedef enum logic [1:0] {
    CAND_AFFINE4 = 2'd0,
    CAND_AFFINE6 = 2'd1,
    CAND_TEMPORAL = 2'd2
  } cand_kind_e;

  typedef struct packed {
    logic fallback;
    mv_t cpmv2;
    mv_t cpmv1;
    mv_t cpmv0;
    logic [3:0] ref_idx;
    logic pred;
  } cand_list_t;

  // a temporal entry keeps its centre motion in cpmv0 and its motion shift,
  // in whole luma samples, in l0.cpmv1
  typedef struct packed {
    cand_list_t l1;
    cand_list_t l0;
    cand_kind_e kind;
  } cand_t;

  // CU fields that expansion and writeback need after the list is built
  typedef struct packed {
    col_stamp_t col;
    logic cpmv_bank;
    slice_t slice;
    logic [2:0] log2_h;
    logic [2:0] log2_w;
    logic [POS_W-1:0] y;
    logic [POS_W-1:0] x;
    logic [TAG_W-1:0] tag;
  } cu_info_t;

  // inherited source in the descriptor, a tagged one resolved by the neighbour unit
  typedef enum logic [1:0] {
    RS_NONE = 2'd0,
    RS_MEM = 2'd1,
    RS_ABOVE_ROW = 2'd2,
    RS_TAGGED = 2'd3
  } rs_kind_e;

  typedef struct packed {
    logic [7:0] addr;
    logic bank;
    rs_kind_e kind;
  } rs_field_t;

  // resolved descriptor, the input of every builder
  typedef struct packed {
    above_model_t above;
    rs_field_t [NIH-1:0] ih;
    motion_t [NNB-1:0] nb_motion;
    logic [NNB-1:0] nb_avail;
    cu_info_t info;
  } desc_t;

  // inherited result
  typedef struct packed {
    cand_t cand;
    logic valid;
  } ih_result_t;

  // constructed results, Const1 to Const6
  typedef struct packed {
    cand_t [5:0] cand;
    logic [5:0] valid;
  } cons_result_t;

  // temporal results: subblock temporal candidate and bottom-right corner motion
  typedef struct packed {
    motion_t cp4;
    logic cp4_valid;
    cand_t sbcol;
    logic sbcol_valid;
  } temp_result_t;

  // selection result kept per tag for later neighbours
  typedef struct packed {
    cand_t cand;
    cu_info_t info;
  } selection_t;

  // MV output beat
  typedef struct packed {
    logic pred;
    mv_t mv;
  } mv_slot_t;

  typedef struct packed {
    logic [255:32+37*6] pad;
    mv_slot_t [5:0] slot;
    logic [8:0] reserved;
    logic [3:0] ref_idx;
    logic last;
    logic [2:0] count;
    logic [9:0] base;
    logic list;
    logic temporal;
    logic [TAG_W-1:0] tag;
  } mv_beat_t;

  // writeback beat
  typedef struct packed {
    logic [127:120] pad;
    mv_t cpmv2;
    mv_t cpmv1;
    mv_t cpmv0;
    logic [1:0] reserved;
    logic [3:0] ref_idx;
    logic six_param;
    logic last;
    logic list;
    logic [TAG_W-1:0] tag;
  } wb_beat_t;

  // APB register map, byte addresses
  parameter logic [11:0] REG_CTRL = 12'h000;
  parameter logic [11:0] REG_STATUS = 12'h004;
  parameter logic [11:0] REG_PIC_SIZE = 12'h008;
  parameter logic [11:0] REG_ERROR = 12'h00c;
  parameter logic [11:0] REG_TABLE_BASE = 12'h100;

endpackage
