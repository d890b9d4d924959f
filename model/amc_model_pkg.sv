package amc_model_pkg;

  import amc_pkg::*;

  typedef struct {
    longint sh;
    longint sv;
    longint dhx;
    longint dvx;
    longint dhy;
    longint dvy;
  } affine_model_t;

  // arithmetic

  function automatic longint mv_round(longint value, int shift);
    longint offset;
    if (shift <= 0) begin
      return value;
    end
    offset = longint'(1) <<< (shift - 1);
    return (value + offset - ((value >= 0) ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint clip18(longint value);
    if (value < -131072) begin
      return -131072;
    end
    if (value > 131071) begin
      return 131071;
    end
    return value;
  endfunction

  function automatic longint to_long(logic signed [MV_W-1:0] value);
    return longint'(value);
  endfunction

  function automatic longint factor_long(logic signed [12:0] value);
    return longint'(value);
  endfunction

  function automatic mv_t make_mv(longint x, longint y);
    mv_t mv;
    mv.x = MV_W'(x);
    mv.y = MV_W'(y);
    return mv;
  endfunction

  function automatic mv_t mv_sum_clip(mv_t a, mv_t b, mv_t c);
    return make_mv(clip18(to_long(a.x) + to_long(b.x) - to_long(c.x)),
                   clip18(to_long(a.y) + to_long(b.y) - to_long(c.y)));
  endfunction

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint clip3(longint low, longint high, longint value);
    return min_of(max_of(value, low), high);
  endfunction

  // affine model

  function automatic affine_model_t cpmv_model(mv_t cpmv0, mv_t cpmv1, mv_t cpmv2, int log2_w, int log2_h,
                                               bit six_param);
    affine_model_t model;
    model.sh = to_long(cpmv0.x) <<< 7;
    model.sv = to_long(cpmv0.y) <<< 7;
    model.dhx = (to_long(cpmv1.x) - to_long(cpmv0.x)) <<< (7 - log2_w);
    model.dvx = (to_long(cpmv1.y) - to_long(cpmv0.y)) <<< (7 - log2_w);
    if (six_param) begin
      model.dhy = (to_long(cpmv2.x) - to_long(cpmv0.x)) <<< (7 - log2_h);
      model.dvy = (to_long(cpmv2.y) - to_long(cpmv0.y)) <<< (7 - log2_h);
    end else begin
      model.dhy = -model.dvx;
      model.dvy = model.dhx;
    end
    return model;
  endfunction

  function automatic mv_t affine_mv(affine_model_t model, longint px, longint py);
    longint x;
    longint y;
    x = clip18(mv_round(model.sh + model.dhx * px + model.dhy * py, 7));
    y = clip18(mv_round(model.sv + model.dvx * px + model.dvy * py, 7));
    return make_mv(x, y);
  endfunction

  function automatic longint box_size(longint a, longint b);
    longint high;
    longint low;
    high = max_of(max_of(0, a), max_of(b, a + b));
    low = min_of(min_of(0, a), min_of(b, a + b));
    return ((high - low) >>> 11) + 9;
  endfunction

  function automatic longint span_size(longint a);
    return ((max_of(0, a) - min_of(0, a)) >>> 11) + 9;
  endfunction

  function automatic bit affine_fallback(affine_model_t model, bit bi);
    longint w4;
    longint h4v;
    longint wy;
    longint hy;
    w4 = 4 * (2048 + model.dhx);
    h4v = 4 * model.dvx;
    wy = 4 * model.dhy;
    hy = 4 * (2048 + model.dvy);
    if (bi) begin
      return box_size(w4, wy) * box_size(h4v, hy) > 225;
    end
    if (span_size(w4) * span_size(h4v) <= 165 && span_size(wy) * span_size(hy) <= 165) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // temporal scaling

  function automatic longint scale_component(longint mv, longint factor);
    longint product;
    product = factor * mv;
    return clip18(mv_round(product, 8));
  endfunction

  // subblock derivations take list X when it predicts, and the other list only without backward prediction
  function automatic list_motion_t temporal_motion(col_word_t word0, col_word_t word1, int list, slice_t slice,
                                                   scale_entry_t table_entries[2][NREF], bit subblock);
    list_motion_t result;
    col_word_t word;
    scale_entry_t entry;
    result = '0;
    if (!word0.pred && !word1.pred) begin
      return result;
    end
    if (subblock) begin
      if ((list == 1) ? word1.pred : word0.pred) begin
        word = (list == 1) ? word1 : word0;
      end else if (slice.no_backward_pred) begin
        word = (list == 1) ? word0 : word1;
      end else begin
        return result;
      end
    end else if (!word0.pred) begin
      word = word1;
    end else if (!word1.pred) begin
      word = word0;
    end else if (slice.no_backward_pred) begin
      word = (list == 1) ? word1 : word0;
    end else begin
      word = slice.col_from_l0 ? word1 : word0;
    end
    entry = table_entries[list][word.ref_id];
    case (entry.mode)
      SCALE_COPY: begin
        result.pred = 1'b1;
        result.mv = word.mv;
      end
      SCALE_MUL: begin
        result.pred = 1'b1;
        result.mv = make_mv(scale_component(to_long(word.mv.x), factor_long(entry.factor)),
                            scale_component(to_long(word.mv.y), factor_long(entry.factor)));
      end
      default: begin
        result = '0;
      end
    endcase
    return result;
  endfunction

  // one merge CU as the model tracks it

  // which builder gave a list entry
  typedef enum int {
    ORIGIN_ZERO,
    ORIGIN_TEMPORAL,
    ORIGIN_INHERITED,
    ORIGIN_CONSTRUCTED
  } origin_e;

  class amc_cu;
    cmd_merge_t cmd;
    cu_info_t info;
    int serial;
    int col_picture;
    scale_entry_t table_entries[2][NREF];
    amc_cu nb_named[NNB];
    amc_cu ih_named[NIH];
    bit built;
    bit selected;
    cand_t list[NCAND];
    origin_e origin[NCAND];
    cand_t chosen;
    int chosen_index;

    function longint width();
      return longint'(1) << info.log2_w;
    endfunction

    function longint height();
      return longint'(1) << info.log2_h;
    endfunction

    function longint xpos();
      return longint'(info.x);
    endfunction

    function longint ypos();
      return longint'(info.y);
    endfunction

    function bit holds(longint px, longint py);
      return px >= xpos() && px < xpos() + width() && py >= ypos() && py < ypos() + height();
    endfunction

    function int record_addr();
      return int'((((ypos() & 127) >> 3) << 4) + ((xpos() & 127) >> 3));
    endfunction
  endclass

  class amc_front_op;
    amc_cu cu;
    bit bank;
    int addr;
    record_t record[2];
  endclass

  class amc_model;

    longint pic_width;
    longint pic_height;
    scale_entry_t scale_table[2][2][NREF];
    record_t cpmv_mem[2][2][256];
    bit cpmv_bank;
    int col_picture;
    col_word_t col_store[longint];

    bit err_cmd;
    bit err_index;
    bit err_tag;

    mv_beat_t expected_mv[$];
    wb_beat_t expected_wb[$];

    mv_beat_t last_mv[$];
    // kind, lists, fallback and size of each selected CU that expands, in index order
    string selected_kind[$];
    wb_beat_t last_wb[$];
    cand_t last_list[NCAND];
    cu_info_t last_info;
    int last_index;

    protected amc_cu tag_cu[NTAGS];
    protected amc_cu waiting_cus[$];
    protected amc_front_op front[$];
    protected int serial_count;

    function new();
      col_picture = -1;
      reset();
    endfunction

    // state after rst_n, keeping the collocated pictures because they are testbench data
    function void reset();
      pic_width = 0;
      pic_height = 0;
      foreach (scale_table[bank, list, ref_id]) begin
        scale_table[bank][list][ref_id] = '0;
      end
      foreach (cpmv_mem[bank, list, addr]) begin
        cpmv_mem[bank][list][addr] = '0;
      end
      cpmv_bank = 1'b0;
      err_cmd = 1'b0;
      err_index = 1'b0;
      err_tag = 1'b0;
      expected_mv.delete();
      selected_kind.delete();
      expected_wb.delete();
      last_mv.delete();
      last_wb.delete();
      foreach (last_list[k]) begin
        last_list[k] = '0;
      end
      last_info = '0;
      last_index = 0;
      foreach (tag_cu[t]) begin
        tag_cu[t] = null;
      end
      waiting_cus.delete();
      front.delete();
      serial_count = 0;
    endfunction

    // configuration

    function void set_pic_size(int width, int height);
      pic_width = longint'(width);
      pic_height = longint'(height);
    endfunction

    function void set_table_entry(bit bank, bit list, int ref_id, scale_entry_t entry);
      scale_table[bank][list][ref_id] = entry;
    endfunction

    protected function longint col_key(int picture, int x8, int y8, bit list);
      return (((longint'(picture) * 2 + longint'(list)) * 4096 + longint'(x8)) * 4096) + longint'(y8);
    endfunction

    function void set_col_word(int picture, int x8, int y8, bit list, col_word_t word);
      col_store[col_key(picture, x8, y8, list)] = word;
    endfunction

    function col_word_t get_col_word(int picture, int x8, int y8, bit list);
      longint key;
      key = col_key(picture, x8, y8, list);
      if (col_store.exists(key)) begin
        return col_store[key];
      end
      return '0;
    endfunction

    function void set_col_picture(int picture);
      col_picture = picture;
    endfunction

    // commands

    function void command(logic [1023:0] data);
      case (opcode_e'(data[1:0]))
        OP_CTU_START: ctu_start(cmd_ctu_t'(data[255:0]));
        OP_MERGE_CU: merge_cu(cmd_merge_t'(data));
        OP_AFFINE_REC: affine_record(cmd_record_t'(data[511:0]));
        default: nop();
      endcase
    endfunction

    function void nop();
      err_cmd = 1'b1;
    endfunction

    function void ctu_start(cmd_ctu_t cmd);
      cpmv_bank = ~cpmv_bank;
      if (cmd.pic_start) begin
        col_picture = col_picture + 1;
      end
      foreach (tag_cu[t]) begin
        tag_cu[t] = null;
      end
    endfunction

    function void merge_cu(cmd_merge_t cmd);
      amc_cu cu;
      amc_front_op op;
      bit bad;
      longint px;
      longint py;
      int position;

      // clamp malformed fields
      bad = 1'b0;
      if (cmd.log2_w < 3) begin
        cmd.log2_w = 3'd3;
        bad = 1'b1;
      end
      if (cmd.log2_h < 3) begin
        cmd.log2_h = 3'd3;
        bad = 1'b1;
      end
      if (cmd.slice.max_cand == 0) begin
        cmd.slice.max_cand = 3'd1;
        bad = 1'b1;
      end
      if (int'(cmd.slice.max_cand) > NCAND) begin
        cmd.slice.max_cand = 3'(NCAND);
        bad = 1'b1;
      end
      for (int p = 0; p < NNB; p++) begin
        if (cmd.nb[p].state == nb_state_e'(2'd3)) begin
          cmd.nb[p].state = NB_NONE;
          bad = 1'b1;
        end
      end
      for (int k = 0; k < NIH; k++) begin
        if (cmd.ih[k].kind > IH_TAGGED) begin
          cmd.ih[k].kind = IH_NONE;
          bad = 1'b1;
        end
      end
      if (bad) begin
        err_cmd = 1'b1;
      end

      // stamps
      cu = new();
      cu.cmd = cmd;
      cu.serial = serial_count;
      serial_count = serial_count + 1;
      cu.info = '0;
      cu.info.tag = cmd.tag;
      cu.info.x = cmd.x;
      cu.info.y = cmd.y;
      cu.info.log2_w = cmd.log2_w;
      cu.info.log2_h = cmd.log2_h;
      cu.info.slice = cmd.slice;
      cu.info.cpmv_bank = cpmv_bank;
      cu.col_picture = (col_picture < 0) ? 0 : col_picture;
      for (int list = 0; list < 2; list++) begin
        for (int ref_id = 0; ref_id < NREF; ref_id++) begin
          cu.table_entries[list][ref_id] = scale_table[cmd.slice.table_bank][list][ref_id];
        end
      end

      // tag names
      for (int p = 0; p < NNB; p++) begin
        cu.nb_named[p] = null;
        if (cmd.nb[p].state == NB_TAGGED) begin
          nb_point(cu, p, px, py);
          cu.nb_named[p] = tag_lookup(cmd.nb[p].tag, px, py);
        end
      end
      for (int k = 0; k < NIH; k++) begin
        cu.ih_named[k] = null;
        if (cmd.ih[k].kind == IH_TAGGED) begin
          position = ih_position(k);
          nb_point(cu, position, px, py);
          cu.ih_named[k] = tag_lookup(cmd.nb[position].tag, px, py);
        end
      end
      tag_cu[cmd.tag] = cu;

      waiting_cus.push_back(cu);
      op = new();
      op.cu = cu;
      front.push_back(op);
      process_front();
    endfunction

    function void affine_record(cmd_record_t cmd);
      amc_front_op op;
      rec_list_t lists[2];
      op = new();
      op.cu = null;
      op.bank = cpmv_bank;
      op.addr = (((int'(cmd.y) & 127) >> 3) << 4) + ((int'(cmd.x) & 127) >> 3);
      lists[0] = rec_list_t'(cmd.l0);
      lists[1] = rec_list_t'(cmd.l1);
      for (int list = 0; list < 2; list++) begin
        op.record[list] = '0;
        op.record[list].y4 = cmd.y[2];
        op.record[list].x4 = cmd.x[2];
        op.record[list].log2_h = cmd.log2_h;
        op.record[list].log2_w = cmd.log2_w;
        op.record[list].six_param = cmd.six_param;
        op.record[list].pred = lists[list].pred;
        op.record[list].ref_idx = lists[list].ref_idx;
        op.record[list].cpmv0 = lists[list].cpmv0;
        op.record[list].cpmv1 = lists[list].cpmv1;
        op.record[list].cpmv2 = lists[list].cpmv2;
      end
      front.push_back(op);
      process_front();
    endfunction

    // selection and expansion

    protected function string kind_of(amc_cu cu);
      string kind;
      string lists;
      if (cu.origin[cu.chosen_index] == ORIGIN_ZERO) begin
        kind = "zero";
      end else if (cu.chosen.kind == CAND_TEMPORAL) begin
        kind = "temporal";
      end else if (cu.chosen.kind == CAND_AFFINE6) begin
        kind = "affine6";
      end else begin
        kind = "affine4";
      end
      if (cu.chosen.l0.pred && cu.chosen.l1.pred) begin
        lists = "bi";
      end else begin
        lists = "uni";
      end
      return $sformatf("kind=%s lists=%s fallback=%0d size=%0dx%0d", kind, lists,
                       cu.chosen.l0.fallback || cu.chosen.l1.fallback, 1 << cu.info.log2_w, 1 << cu.info.log2_h);
    endfunction

    function int select(int index);
      amc_cu cu;
      int chosen;
      last_mv.delete();
      last_wb.delete();
      if (waiting_cus.size() == 0) begin
        $error("amc_model: index with no CU waiting");
        return -1;
      end
      cu = waiting_cus.pop_front();
      if (!cu.built) begin
        $error("amc_model: CU %0d selected before its list was built", cu.serial);
        return -1;
      end
      chosen = index;
      if (index < 0 || index >= int'(cu.info.slice.max_cand)) begin
        chosen = 0;
        err_index = 1'b1;
      end
      cu.chosen_index = chosen;
      cu.chosen = cu.list[chosen];

      if (cu.chosen.kind == CAND_TEMPORAL) begin
        expand_temporal(cu);
      end else begin
        write_selection_record(cu);
        expand_affine(cu);
      end
      cu.selected = 1'b1;
      if (last_mv.size() > 0) begin
        selected_kind.push_back(kind_of(cu));
      end

      foreach (cu.list[k]) begin
        last_list[k] = cu.list[k];
      end
      last_info = cu.info;
      last_index = chosen;
      foreach (last_mv[n]) begin
        expected_mv.push_back(last_mv[n]);
      end
      foreach (last_wb[n]) begin
        expected_wb.push_back(last_wb[n]);
      end

      process_front();
      return chosen;
    endfunction

    // inspection

    function int waiting();
      return waiting_cus.size();
    endfunction

    function bit head_list(output cand_t list[NCAND], output cu_info_t info);
      info = '0;
      foreach (list[k]) begin
        list[k] = '0;
      end
      if (waiting_cus.size() == 0 || !waiting_cus[0].built) begin
        return 1'b0;
      end
      foreach (list[k]) begin
        list[k] = waiting_cus[0].list[k];
      end
      info = waiting_cus[0].info;
      return 1'b1;
    endfunction

    // builder of each entry of the head list
    function bit head_origin(output origin_e origin[NCAND]);
      foreach (origin[k]) begin
        origin[k] = ORIGIN_ZERO;
      end
      if (waiting_cus.size() == 0 || !waiting_cus[0].built) begin
        return 1'b0;
      end
      foreach (origin[k]) begin
        origin[k] = waiting_cus[0].origin[k];
      end
      return 1'b1;
    endfunction

    function int table_users(bit bank);
      int count;
      count = 0;
      foreach (waiting_cus[n]) begin
        if (waiting_cus[n].info.slice.table_bank == bank) begin
          count = count + 1;
        end
      end
      return count;
    endfunction

    function record_t read_record(bit bank, bit list, int addr);
      return cpmv_mem[bank][list][addr];
    endfunction

    function logic [2:0] errors();
      return {err_tag, err_index, err_cmd};
    endfunction

    function void clear_errors(logic [2:0] mask);
      if (mask[0]) begin
        err_cmd = 1'b0;
      end
      if (mask[1]) begin
        err_index = 1'b0;
      end
      if (mask[2]) begin
        err_tag = 1'b0;
      end
    endfunction

    // tags

    protected function void nb_point(amc_cu cu, int position, output longint px, output longint py);
      longint x;
      longint y;
      longint w;
      longint h;
      x = cu.xpos();
      y = cu.ypos();
      w = cu.width();
      h = cu.height();
      case (position)
        NB_A0: begin
          px = x - 1;
          py = y + h;
        end
        NB_A1: begin
          px = x - 1;
          py = y + h - 1;
        end
        NB_A2: begin
          px = x - 1;
          py = y;
        end
        NB_B0: begin
          px = x + w;
          py = y - 1;
        end
        NB_B1: begin
          px = x + w - 1;
          py = y - 1;
        end
        NB_B2: begin
          px = x - 1;
          py = y - 1;
        end
        default: begin
          px = x;
          py = y - 1;
        end
      endcase
    endfunction

    protected function int ih_position(int k);
      case (k)
        IH_A0: return NB_A0;
        IH_A1: return NB_A1;
        IH_B0: return NB_B0;
        IH_B1: return NB_B1;
        default: return NB_B2;
      endcase
    endfunction

    // a name is kept only when its CU is in the current CTU and holds the neighbour position
    protected function amc_cu tag_lookup(logic [TAG_W-1:0] tag, longint px, longint py);
      amc_cu named;
      named = tag_cu[tag];
      if (named == null || !named.holds(px, py)) begin
        err_tag = 1'b1;
        return null;
      end
      return named;
    endfunction

    protected function bit names_ready(amc_cu cu);
      for (int p = 0; p < NNB; p++) begin
        if (cu.nb_named[p] != null && !cu.nb_named[p].selected) begin
          return 1'b0;
        end
      end
      for (int k = 0; k < NIH; k++) begin
        if (cu.ih_named[k] != null && !cu.ih_named[k].selected) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // A build waits until every CU that it names is selected. Record writes queue behind it, because the block
    // holds them until the earlier CUs are built.
    protected function void process_front();
      amc_front_op op;
      while (front.size() > 0) begin
        op = front[0];
        if (op.cu != null) begin
          if (!names_ready(op.cu)) begin
            break;
          end
          build(op.cu);
        end else begin
          cpmv_mem[op.bank][0][op.addr] = op.record[0];
          cpmv_mem[op.bank][1][op.addr] = op.record[1];
        end
        void'(front.pop_front());
      end
    endfunction

    // motion of a selected CU at a point
    protected function motion_t selection_motion(amc_cu named, amc_cu naming, longint px, longint py);
      motion_t motion;
      affine_model_t model;
      cand_list_t entry;
      longint i;
      longint j;
      motion = '0;
      if (named.chosen.kind == CAND_TEMPORAL) begin
        i = (px - named.xpos()) >>> 3;
        j = (py - named.ypos()) >>> 3;
        return temporal_subblock(named, i, j, naming.info.slice, naming.table_entries);
      end
      i = (px - named.xpos()) >>> 2;
      j = (py - named.ypos()) >>> 2;
      for (int list = 0; list < 2; list++) begin
        entry = (list == 0) ? named.chosen.l0 : named.chosen.l1;
        if (entry.pred) begin
          model = cpmv_model(entry.cpmv0, entry.cpmv1, entry.cpmv2, int'(named.info.log2_w),
                             int'(named.info.log2_h), named.chosen.kind == CAND_AFFINE6);
          if (list == 0) begin
            motion.l0.pred = 1'b1;
            motion.l0.ref_idx = entry.ref_idx;
            motion.l0.mv = subblock_mv(model, entry.fallback, named, i, j);
          end else begin
            motion.l1.pred = 1'b1;
            motion.l1.ref_idx = entry.ref_idx;
            motion.l1.mv = subblock_mv(model, entry.fallback, named, i, j);
          end
        end
      end
      return motion;
    endfunction

    protected function mv_t subblock_mv(affine_model_t model, bit fallback, amc_cu cu, longint i, longint j);
      if (fallback) begin
        return affine_mv(model, cu.width() >> 1, cu.height() >> 1);
      end
      return affine_mv(model, 2 + 4 * i, 2 + 4 * j);
    endfunction

    // collocated reads

    protected function void col_pair(amc_cu cu, longint cx, longint cy, output col_word_t word0, output col_word_t word1);
      word0 = get_col_word(cu.col_picture, int'(cx >>> 3), int'(cy >>> 3), 1'b0);
      word1 = get_col_word(cu.col_picture, int'(cx >>> 3), int'(cy >>> 3), 1'b1);
    endfunction

    protected function void sbcol_pair(amc_cu cu, longint x, longint y, longint sx, longint sy, output col_word_t word0,
                                       output col_word_t word1);
      longint x_ctb;
      longint y_ctb;
      longint cx;
      longint cy;
      x_ctb = cu.xpos() & ~longint'(127);
      y_ctb = cu.ypos() & ~longint'(127);
      cx = clip3(x_ctb, min_of(pic_width - 1, x_ctb + 131), x + sx);
      cy = clip3(y_ctb, min_of(pic_height - 1, y_ctb + 127), y + sy);
      col_pair(cu, cx, cy, word0, word1);
    endfunction

    // temporal subblock of a CU whose chosen entry is its SbCol candidate
    protected function motion_t temporal_subblock(amc_cu cu, longint i, longint j, slice_t slice,
                                                  scale_entry_t table_entries[2][NREF]);
      motion_t motion;
      motion_t centre;
      col_word_t word0;
      col_word_t word1;
      longint sx;
      longint sy;
      centre = '0;
      centre.l0.pred = cu.chosen.l0.pred;
      centre.l0.mv = cu.chosen.l0.cpmv0;
      centre.l1.pred = cu.chosen.l1.pred;
      centre.l1.mv = cu.chosen.l1.cpmv0;
      sx = to_long(cu.chosen.l0.cpmv1.x);
      sy = to_long(cu.chosen.l0.cpmv1.y);
      sbcol_pair(cu, cu.xpos() + 8 * i + 4, cu.ypos() + 8 * j + 4, sx, sy, word0, word1);
      motion = '0;
      motion.l0 = temporal_motion(word0, word1, 0, slice, table_entries, 1'b1);
      if (slice.b_slice) begin
        motion.l1 = temporal_motion(word0, word1, 1, slice, table_entries, 1'b1);
      end
      // an intra pair gives no list either, so it takes the centre motion here too
      if (!motion.l0.pred && !motion.l1.pred) begin
        return centre;
      end
      return motion;
    endfunction

    // list building

    protected function void build(amc_cu cu);
      motion_t nb_motion[NNB];
      bit nb_avail[NNB];
      rs_field_t rs[NIH];
      cand_t sbcol;
      bit sbcol_valid;
      motion_t cp4;
      bit cp4_valid;
      cand_t left;
      bit left_valid;
      cand_t above;
      bit above_valid;
      cand_t cons[6];
      bit cons_valid[6];
      cand_t zero;
      int count;
      longint px;
      longint py;

      // resolved neighbours
      for (int p = 0; p < NNB; p++) begin
        nb_motion[p] = '0;
        nb_avail[p] = 1'b0;
        case (cu.cmd.nb[p].state)
          NB_FINAL: begin
            nb_avail[p] = 1'b1;
            nb_motion[p] = cu.cmd.nb[p].motion;
          end
          NB_TAGGED: begin
            if (cu.nb_named[p] != null) begin
              nb_point(cu, p, px, py);
              nb_avail[p] = 1'b1;
              nb_motion[p] = selection_motion(cu.nb_named[p], cu, px, py);
            end
          end
          default: begin
          end
        endcase
      end
      for (int k = 0; k < NIH; k++) begin
        rs[k] = '0;
        rs[k].addr = cu.cmd.ih[k].addr;
        case (cu.cmd.ih[k].kind)
          IH_MEM_CUR: begin
            rs[k].kind = RS_MEM;
            rs[k].bank = cu.info.cpmv_bank;
          end
          IH_MEM_LEFT: begin
            rs[k].kind = RS_MEM;
            rs[k].bank = ~cu.info.cpmv_bank;
          end
          IH_ABOVE_ROW: begin
            rs[k].kind = RS_ABOVE_ROW;
          end
          IH_TAGGED: begin
            if (cu.ih_named[k] != null && cu.ih_named[k].chosen.kind != CAND_TEMPORAL) begin
              rs[k].kind = RS_MEM;
              rs[k].bank = cu.ih_named[k].info.cpmv_bank;
              rs[k].addr = 8'(cu.ih_named[k].record_addr());
            end else begin
              rs[k] = '0;
            end
          end
          default: begin
            rs[k] = '0;
          end
        endcase
      end

      // builders
      build_sbcol(cu, nb_avail[NB_A1], nb_motion[NB_A1], sbcol, sbcol_valid);
      build_cp4(cu, cp4, cp4_valid);
      left_valid = 1'b0;
      left = '0;
      for (int k = IH_A0; k <= IH_A1 && !left_valid; k++) begin
        if (rs[k].kind != RS_NONE) begin
          left = inherited(cu, rs[k]);
          left_valid = 1'b1;
        end
      end
      above_valid = 1'b0;
      above = '0;
      for (int k = IH_B0; k <= IH_B2 && !above_valid; k++) begin
        if (rs[k].kind != RS_NONE) begin
          above = inherited(cu, rs[k]);
          above_valid = 1'b1;
        end
      end
      constructed(cu, nb_avail, nb_motion, cp4, cp4_valid, cons, cons_valid);

      // list order and zero fill
      zero = '0;
      zero.kind = CAND_AFFINE4;
      zero.l0.pred = 1'b1;
      zero.l1.pred = cu.info.slice.b_slice;
      count = 0;
      if (sbcol_valid) begin
        cu.list[count] = sbcol;
        cu.origin[count] = ORIGIN_TEMPORAL;
        count = count + 1;
      end
      if (left_valid) begin
        cu.list[count] = left;
        cu.origin[count] = ORIGIN_INHERITED;
        count = count + 1;
      end
      if (above_valid) begin
        cu.list[count] = above;
        cu.origin[count] = ORIGIN_INHERITED;
        count = count + 1;
      end
      for (int c = 0; c < 6 && count < NCAND; c++) begin
        if (cons_valid[c]) begin
          cu.list[count] = cons[c];
          cu.origin[count] = ORIGIN_CONSTRUCTED;
          count = count + 1;
        end
      end
      for (int k = 0; k < NCAND; k++) begin
        if (k >= count || k >= int'(cu.info.slice.max_cand)) begin
          cu.list[k] = zero;
          cu.origin[k] = ORIGIN_ZERO;
        end
        cu.list[k] = with_fallback(cu, cu.list[k]);
      end
      cu.built = 1'b1;
    endfunction

    protected function cand_t with_fallback(amc_cu cu, cand_t cand);
      affine_model_t model;
      bit bi;
      cand.l0.fallback = 1'b0;
      cand.l1.fallback = 1'b0;
      if (cand.kind == CAND_TEMPORAL) begin
        return cand;
      end
      bi = cand.l0.pred && cand.l1.pred;
      if (cand.l0.pred) begin
        model = cpmv_model(cand.l0.cpmv0, cand.l0.cpmv1, cand.l0.cpmv2, int'(cu.info.log2_w),
                           int'(cu.info.log2_h), cand.kind == CAND_AFFINE6);
        cand.l0.fallback = affine_fallback(model, bi);
      end
      if (cand.l1.pred) begin
        model = cpmv_model(cand.l1.cpmv0, cand.l1.cpmv1, cand.l1.cpmv2, int'(cu.info.log2_w),
                           int'(cu.info.log2_h), cand.kind == CAND_AFFINE6);
        cand.l1.fallback = affine_fallback(model, bi);
      end
      return cand;
    endfunction

    protected function void build_sbcol(amc_cu cu, bit a1_avail, motion_t a1, output cand_t cand, output bit valid);
      slice_t slice;
      longint shift_x;
      longint shift_y;
      longint sx;
      longint sy;
      col_word_t word0;
      col_word_t word1;
      list_motion_t centre0;
      list_motion_t centre1;
      cand = '0;
      valid = 1'b0;
      slice = cu.info.slice;
      if (!(slice.tmvp_en && slice.sbtmvp_en)) begin
        return;
      end

      // motion shift from A1
      shift_x = 0;
      shift_y = 0;
      if (a1_avail) begin
        if (a1.l0.pred && a1.l0.ref_idx == slice.col_ref_idx_l0) begin
          shift_x = to_long(a1.l0.mv.x);
          shift_y = to_long(a1.l0.mv.y);
        end else if (slice.b_slice && a1.l1.pred && a1.l1.ref_idx == slice.col_ref_idx_l1) begin
          shift_x = to_long(a1.l1.mv.x);
          shift_y = to_long(a1.l1.mv.y);
        end
      end
      sx = shift_x >>> 4;
      sy = shift_y >>> 4;

      // centre motion
      sbcol_pair(cu, cu.xpos() + (cu.width() >> 1), cu.ypos() + (cu.height() >> 1), sx, sy, word0, word1);
      if (!word0.pred && !word1.pred) begin
        return;
      end
      centre0 = temporal_motion(word0, word1, 0, slice, cu.table_entries, 1'b1);
      centre1 = '0;
      if (slice.b_slice) begin
        centre1 = temporal_motion(word0, word1, 1, slice, cu.table_entries, 1'b1);
      end
      if (!centre0.pred && !centre1.pred) begin
        return;
      end
      cand.kind = CAND_TEMPORAL;
      cand.l0.pred = centre0.pred;
      cand.l0.cpmv0 = centre0.mv;
      cand.l0.cpmv1 = make_mv(sx, sy);
      cand.l1.pred = centre1.pred;
      cand.l1.cpmv0 = centre1.mv;
      valid = 1'b1;
    endfunction

    protected function void build_cp4(amc_cu cu, output motion_t motion, output bit valid);
      slice_t slice;
      longint bx;
      longint by;
      col_word_t word0;
      col_word_t word1;
      motion = '0;
      valid = 1'b0;
      slice = cu.info.slice;
      bx = cu.xpos() + cu.width();
      by = cu.ypos() + cu.height();
      if (!slice.tmvp_en || (cu.ypos() >> 7) != (by >> 7) || bx >= pic_width || by >= pic_height) begin
        return;
      end
      col_pair(cu, bx, by, word0, word1);
      motion.l0 = temporal_motion(word0, word1, 0, slice, cu.table_entries, 1'b0);
      if (slice.b_slice) begin
        motion.l1 = temporal_motion(word0, word1, 1, slice, cu.table_entries, 1'b0);
      end
      valid = motion.l0.pred || motion.l1.pred;
    endfunction

    protected function cand_t inherited(amc_cu cu, rs_field_t rs);
      cand_t cand;
      record_t records[2];
      affine_model_t model;
      cand_list_t entry;
      above_list_t row;
      bit six_param;
      longint x_nb;
      longint y_nb;
      longint x_ctb;
      longint y_ctb;
      int log2_w;
      int log2_h;
      longint x;
      longint y;
      x = cu.xpos();
      y = cu.ypos();
      x_ctb = x & ~longint'(127);
      y_ctb = y & ~longint'(127);
      cand = '0;

      if (rs.kind == RS_MEM) begin
        records[0] = cpmv_mem[rs.bank][0][rs.addr];
        records[1] = cpmv_mem[rs.bank][1][rs.addr];
        if (rs.bank != cu.info.cpmv_bank) begin
          x_ctb = x_ctb - 128;
        end
        x_nb = x_ctb + (longint'(rs.addr[3:0]) << 3) + (longint'(records[0].x4) << 2);
        y_nb = y_ctb + (longint'(rs.addr[7:4]) << 3) + (longint'(records[0].y4) << 2);
        log2_w = int'(records[0].log2_w);
        log2_h = int'(records[0].log2_h);
        six_param = records[0].six_param;
      end else begin
        x_nb = longint'(cu.cmd.above.x);
        y_nb = y;
        log2_w = int'(cu.cmd.above.log2_w);
        log2_h = 0;
        six_param = cu.cmd.above.six_param;
      end
      cand.kind = six_param ? CAND_AFFINE6 : CAND_AFFINE4;

      for (int list = 0; list < 2; list++) begin
        entry = '0;
        if (rs.kind == RS_MEM) begin
          entry.pred = records[list].pred;
          entry.ref_idx = records[list].ref_idx;
          model = cpmv_model(records[list].cpmv0, records[list].cpmv1, records[list].cpmv2, log2_w, log2_h,
                             six_param);
        end else begin
          row = (list == 0) ? cu.cmd.above.l0 : cu.cmd.above.l1;
          entry.pred = row.pred;
          entry.ref_idx = row.ref_idx;
          model = cpmv_model(row.mv_bl, row.mv_br, '0, log2_w, 0, 1'b0);
        end
        if (entry.pred) begin
          entry.cpmv0 = affine_mv(model, x - x_nb, y - y_nb);
          entry.cpmv1 = affine_mv(model, x + cu.width() - x_nb, y - y_nb);
          if (six_param) begin
            entry.cpmv2 = affine_mv(model, x - x_nb, y + cu.height() - y_nb);
          end
        end else begin
          entry.ref_idx = '0;
        end
        if (list == 0) begin
          cand.l0 = entry;
        end else begin
          cand.l1 = entry;
        end
      end
      return cand;
    endfunction

    protected function void constructed(amc_cu cu, bit nb_avail[NNB], motion_t nb_motion[NNB], motion_t cp4,
                                        bit cp4_valid, output cand_t cands[6], output bit valid[6]);
      motion_t corner[4];
      bit corner_avail[4];
      int corners[6][3];
      int corner_count[6];
      bit six[6];
      list_motion_t lm[4];
      cand_list_t entry;
      mv_t c[4];
      bit used;
      bit all_avail;
      int shift;
      int first;
      int log2_w;
      int log2_h;

      // corners
      corner_avail[0] = 1'b0;
      corner[0] = '0;
      if (nb_avail[NB_B2]) begin
        corner_avail[0] = 1'b1;
        corner[0] = nb_motion[NB_B2];
      end else if (nb_avail[NB_B3]) begin
        corner_avail[0] = 1'b1;
        corner[0] = nb_motion[NB_B3];
      end else if (nb_avail[NB_A2]) begin
        corner_avail[0] = 1'b1;
        corner[0] = nb_motion[NB_A2];
      end
      corner_avail[1] = 1'b0;
      corner[1] = '0;
      if (nb_avail[NB_B1]) begin
        corner_avail[1] = 1'b1;
        corner[1] = nb_motion[NB_B1];
      end else if (nb_avail[NB_B0]) begin
        corner_avail[1] = 1'b1;
        corner[1] = nb_motion[NB_B0];
      end
      corner_avail[2] = 1'b0;
      corner[2] = '0;
      if (nb_avail[NB_A1]) begin
        corner_avail[2] = 1'b1;
        corner[2] = nb_motion[NB_A1];
      end else if (nb_avail[NB_A0]) begin
        corner_avail[2] = 1'b1;
        corner[2] = nb_motion[NB_A0];
      end
      corner_avail[3] = cp4_valid;
      corner[3] = cp4;

      // combinations, corners numbered from 0
      corners = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}, '{0, 1, 0}, '{0, 2, 0}};
      corner_count = '{3, 3, 3, 3, 2, 2};
      six = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
      log2_w = int'(cu.info.log2_w);
      log2_h = int'(cu.info.log2_h);
      shift = 7 + log2_w - log2_h;

      for (int k = 0; k < 6; k++) begin
        cands[k] = '0;
        cands[k].kind = six[k] ? CAND_AFFINE6 : CAND_AFFINE4;
        valid[k] = 1'b0;
        if (six[k] && !cu.info.slice.six_param_en) begin
          continue;
        end
        all_avail = 1'b1;
        for (int n = 0; n < corner_count[k]; n++) begin
          all_avail = all_avail && corner_avail[corners[k][n]];
        end
        if (!all_avail) begin
          continue;
        end
        for (int list = 0; list < 2; list++) begin
          for (int n = 0; n < 4; n++) begin
            lm[n] = (list == 0) ? corner[n].l0 : corner[n].l1;
            c[n] = lm[n].mv;
          end
          first = corners[k][0];
          used = 1'b1;
          for (int n = 0; n < corner_count[k]; n++) begin
            used = used && lm[corners[k][n]].pred && lm[corners[k][n]].ref_idx == lm[first].ref_idx;
          end
          entry = '0;
          if (used) begin
            entry.pred = 1'b1;
            entry.ref_idx = lm[first].ref_idx;
            case (k)
              0: begin
                entry.cpmv0 = c[0];
                entry.cpmv1 = c[1];
                entry.cpmv2 = c[2];
              end
              1: begin
                entry.cpmv0 = c[0];
                entry.cpmv1 = c[1];
                entry.cpmv2 = mv_sum_clip(c[3], c[0], c[1]);
              end
              2: begin
                entry.cpmv0 = c[0];
                entry.cpmv1 = mv_sum_clip(c[3], c[0], c[2]);
                entry.cpmv2 = c[2];
              end
              3: begin
                entry.cpmv0 = mv_sum_clip(c[1], c[2], c[3]);
                entry.cpmv1 = c[1];
                entry.cpmv2 = c[2];
              end
              4: begin
                entry.cpmv0 = c[0];
                entry.cpmv1 = c[1];
              end
              default: begin
                entry.cpmv0 = c[0];
                entry.cpmv1 = make_mv(
                    clip18(mv_round((to_long(c[0].x) <<< 7) + ((to_long(c[2].y) - to_long(c[0].y)) <<< shift), 7)),
                    clip18(mv_round((to_long(c[0].y) <<< 7) + ((to_long(c[0].x) - to_long(c[2].x)) <<< shift), 7)));
              end
            endcase
            valid[k] = 1'b1;
          end
          if (list == 0) begin
            cands[k].l0 = entry;
          end else begin
            cands[k].l1 = entry;
          end
        end
      end
    endfunction

    // outputs of a selection

    protected function void write_selection_record(amc_cu cu);
      record_t record;
      cand_list_t entry;
      int addr;
      addr = cu.record_addr();
      for (int list = 0; list < 2; list++) begin
        entry = (list == 0) ? cu.chosen.l0 : cu.chosen.l1;
        record = '0;
        record.y4 = cu.info.y[2];
        record.x4 = cu.info.x[2];
        record.log2_h = cu.info.log2_h;
        record.log2_w = cu.info.log2_w;
        record.six_param = cu.chosen.kind == CAND_AFFINE6;
        record.pred = entry.pred;
        record.ref_idx = entry.ref_idx;
        record.cpmv0 = entry.cpmv0;
        record.cpmv1 = entry.cpmv1;
        record.cpmv2 = entry.cpmv2;
        cpmv_mem[cu.info.cpmv_bank][list][addr] = record;
      end
    endfunction

    protected function void expand_affine(amc_cu cu);
      cand_list_t entry;
      affine_model_t model;
      mv_beat_t beat;
      wb_beat_t wb;
      longint columns;
      longint total;
      int slot;
      int final_list;

      // writeback, one beat per predicted list
      final_list = cu.chosen.l1.pred ? 1 : 0;
      for (int list = 0; list < 2; list++) begin
        entry = (list == 0) ? cu.chosen.l0 : cu.chosen.l1;
        if (!entry.pred) begin
          continue;
        end
        wb = '0;
        wb.tag = cu.info.tag;
        wb.list = list[0];
        wb.last = list == final_list;
        wb.six_param = cu.chosen.kind == CAND_AFFINE6;
        wb.ref_idx = entry.ref_idx;
        wb.cpmv0 = entry.cpmv0;
        wb.cpmv1 = entry.cpmv1;
        wb.cpmv2 = entry.cpmv2;
        last_wb.push_back(wb);
      end

      // subblock MVs, raster order, each list from a new beat
      columns = cu.width() >> 2;
      total = columns * (cu.height() >> 2);
      for (int list = 0; list < 2; list++) begin
        entry = (list == 0) ? cu.chosen.l0 : cu.chosen.l1;
        if (!entry.pred) begin
          continue;
        end
        model = cpmv_model(entry.cpmv0, entry.cpmv1, entry.cpmv2, int'(cu.info.log2_w), int'(cu.info.log2_h),
                           cu.chosen.kind == CAND_AFFINE6);
        for (longint base = 0; base < total; base += longint'(LANES)) begin
          beat = '0;
          beat.tag = cu.info.tag;
          beat.temporal = 1'b0;
          beat.list = list[0];
          beat.base = 10'(base);
          beat.ref_idx = entry.ref_idx;
          slot = 0;
          for (longint n = base; n < base + longint'(LANES) && n < total; n++) begin
            beat.slot[slot].pred = 1'b1;
            beat.slot[slot].mv = subblock_mv(model, entry.fallback, cu, n % columns, n / columns);
            slot = slot + 1;
          end
          beat.count = 3'(slot);
          beat.last = list == final_list && base + longint'(LANES) >= total;
          last_mv.push_back(beat);
        end
      end
    endfunction

    protected function void expand_temporal(amc_cu cu);
      mv_beat_t beat;
      motion_t motion;
      longint columns;
      longint total;
      columns = cu.width() >> 3;
      total = columns * (cu.height() >> 3);
      for (longint n = 0; n < total; n++) begin
        motion = temporal_subblock(cu, n % columns, n / columns, cu.info.slice, cu.table_entries);
        beat = '0;
        beat.tag = cu.info.tag;
        beat.temporal = 1'b1;
        beat.list = 1'b0;
        beat.base = 10'(n);
        beat.count = 3'd2;
        beat.ref_idx = '0;
        beat.last = n == total - 1;
        beat.slot[0].pred = motion.l0.pred;
        beat.slot[0].mv = motion.l0.pred ? motion.l0.mv : '0;
        beat.slot[1].pred = motion.l1.pred;
        beat.slot[1].mv = motion.l1.pred ? motion.l1.mv : '0;
        last_mv.push_back(beat);
      end
    endfunction

  endclass

endpackage
