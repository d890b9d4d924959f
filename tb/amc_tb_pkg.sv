package amc_tb_pkg;

  import amc_pkg::*;
  import amc_model_pkg::*;

  typedef enum int {
    ROLE_OTHER,
    ROLE_RECORD,
    ROLE_MERGE
  } role_e;

  typedef enum int {
    PICK_RANDOM,
    PICK_LISTED,
    PICK_TEMPORAL,
    PICK_AFFINE,
    PICK_SIX,
    PICK_FIXED,
    PICK_BAD,
    PICK_INHERITED,
    PICK_CONSTRUCTED,
    PICK_ZERO
  } pick_e;

  typedef enum int {
    NAMES_FINAL,
    NAMES_TAGGED
  } names_e;

  typedef struct {
    int x;
    int y;
    int log2_w;
    int log2_h;
    role_e role;
  } shape_t;

  // one command on its way to the command port
  class cmd_item;
    logic [255:0] beats[$];
    int serial = -1;
    int after_index = -1;
    int after_writeback = -1;
    int gap = 0;
    bit free8 = 1'b0;
    bit chain = 1'b0;
  endclass

  // one merge index on its way to the index port
  class index_item;
    int value = 0;
    int serial = 0;
    int delay = 0;
    bit free8 = 1'b0;
    bit chain = 1'b0;
  endclass

  class tile_item;
    int tile_x;
    int tile_y;
    int picture;
    int group;
  endclass

  // a CU placed in the picture
  class cu_record;
    int x;
    int y;
    int w;
    int h;
    role_e role;
    int ctu;
    int slice_id;
    int tag;
    int serial;
    bit affine;
    bit six_param;
  endclass

  // collocated picture settings, kept by picture number
  class col_style;
    int mv_x;
    int mv_y;
    int intra_pct;
    bit extreme;
    bit halves;
    bit dense;
  endclass

  // picture and slice settings for the generator
  class pic_config;
    int width = 512;
    int height = 256;
    int tile_columns[$];
    slice_t slice;
    bit extreme = 1'b0;
    bit halves = 1'b0;
    bit dense = 1'b0;
    int merge_pct = 60;
    int record_pct = 15;
    int split_pct[8] = '{0, 0, 0, 0, 70, 60, 60, 70};
    int rect_pct = 15;
    names_e names = NAMES_TAGGED;
    pick_e pick = PICK_LISTED;
    int gap_max = 0;
    int index_delay_max = 0;
    int intra_pct = 8;

    function new();
      slice = '0;
      slice.max_cand = 3'd5;
      slice.b_slice = 1'b1;
      slice.tmvp_en = 1'b1;
      slice.sbtmvp_en = 1'b1;
      slice.six_param_en = 1'b1;
    endfunction
  endclass

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = (a * 32'h9e3779b1) ^ (b * 32'h85ebca77) ^ (c * 32'hc2b2ae3d) ^ (d * 32'h27d4eb2f);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // the testbench's own random streams
  // Every draw of stimulus comes from these, never from the simulator's
  // $urandom, so that every simulator gives the same stimulus and the same
  // cycle figures from one +seed. Each process that draws has a stream of
  // its own, so the order in which a simulator schedules processes within a
  // time step does not change any stream. A stream is a 64-bit xorshift*
  // generator whose start comes from +seed (0 without it) and the stream's
  // number, and is set up at its first draw, whichever process comes first.
  typedef enum int {
    RNG_TEST,      // the test thread: pictures, commands, tables, directed cases
    RNG_CMD,       // command driver: gaps between beats, data while idle
    RNG_INDEX,     // index driver: value while idle
    RNG_COLREQ,    // collocated request sink: colreq_ready
    RNG_COLRSP,    // collocated responder: gaps between beats
    RNG_MV,        // MV sink: mv_ready
    RNG_WB,        // writeback sink: wb_ready
    RNG_APB,       // APB master: write data of reads
    RNG_CLOCK,     // clock phases at time 0
    RNG_RESET,     // points within a cycle at which resets are asserted
    RNG_STREAMS
  } rng_stream_e;

  longint unsigned rng_state[RNG_STREAMS];
  bit rng_ready = 1'b0;
  int rng_seed = 0;

  function automatic void rng_start();
    longint unsigned z;
    if (rng_ready) begin
      return;
    end
    if (!$value$plusargs("seed=%d", rng_seed)) begin
      rng_seed = 0;
    end
    for (int s = 0; s < RNG_STREAMS; s++) begin
      // splitmix64 of the seed and the stream, never zero
      z = 64'h9e3779b97f4a7c15 * (64'(unsigned'(rng_seed)) * 64'd64 + 64'(s) + 64'd1);
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      z = z ^ (z >> 31);
      rng_state[s] = (z == 64'd0) ? 64'h2545f4914f6cdd1d : z;
    end
    rng_ready = 1'b1;
  endfunction

  // the next 32 bits of a stream
  function automatic int unsigned rng_next(rng_stream_e s);
    longint unsigned x;
    rng_start();
    x = rng_state[s];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[s] = x;
    x = x * 64'h2545f4914f6cdd1d;
    return x[63:32];
  endfunction

  // eight draws, the first in the low word
  function automatic logic [255:0] rng_wide(rng_stream_e s);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[w * 32 +: 32] = rng_next(s);
    end
    return value;
  endfunction

  // a value from low to high, both included, like $urandom_range(high, low)
  function automatic int range_on(rng_stream_e s, int low, int high);
    longint unsigned span;
    span = 64'(unsigned'(32'(high - low))) + 64'd1;
    return low + int'(64'(rng_next(s)) % span);
  endfunction

  function automatic bit chance_on(rng_stream_e s, int pct);
    return range_on(s, 0, 99) < pct;
  endfunction

  // draws of the test thread
  function automatic int range(int low, int high);
    return range_on(RNG_TEST, low, high);
  endfunction

  function automatic bit chance(int pct);
    return chance_on(RNG_TEST, pct);
  endfunction

  function automatic int clamp18(int value);
    if (value < -131072) begin
      return -131072;
    end
    if (value > 131071) begin
      return 131071;
    end
    return value;
  endfunction

  function automatic mv_t mv_of(int x, int y);
    mv_t mv;
    mv.x = MV_W'(clamp18(x));
    mv.y = MV_W'(clamp18(y));
    return mv;
  endfunction

  class amc_stim;

    amc_model model;

    // queues read by the port drivers
    cmd_item cmds[$];
    index_item indices[$];
    tile_item tiles[$];
    int writeback_serials[$];

    // state since the last core reset
    int serial;
    int col_picture;
    int tile_group;
    int held_tiles[$];
    int ctu_count;
    bit bank;

    // current picture
    pic_config cfg;
    int pic_width;
    int pic_height;
    int units_w;
    int units_h;
    int owner[];
    motion_t unit_motion[];
    cu_record cus[$];
    int tag_owner[NTAGS];
    int ctu_x;
    int ctu_y;
    int ctu_id;
    int slice_id;
    int motion_x;
    int motion_y;
    int last_cu;

    col_style styles[int];

    // collocated words set by a test, by picture, position and list
    col_word_t col_fixed[longint];

    // pending controls for the next placed CU
    int next_after_index;
    int next_gap;
    int next_index_delay;
    int next_fixed_index;

    function new(amc_model model_handle);
      model = model_handle;
      col_picture = -1;
      cfg = new();
      core_reset();
    endfunction

    // everything the block forgets at rst_n
    function void core_reset();
      cmds.delete();
      indices.delete();
      tiles.delete();
      writeback_serials.delete();
      serial = 0;
      tile_group = 0;
      held_tiles.delete();
      ctu_count = 0;
      bank = 1'b0;
      ctu_id = -1;
      foreach (tag_owner[t]) begin
        tag_owner[t] = -1;
      end
      next_after_index = -1;
      next_gap = -1;
      next_index_delay = -1;
      next_fixed_index = 0;
      cus.delete();
      owner.delete();
      unit_motion.delete();
      pic_width = 0;
      pic_height = 0;
      last_cu = -1;
      slice_id = 0;
    endfunction

    // collocated picture

    function longint fixed_key(int picture, int x8, int y8, bit list);
      return (((longint'(picture) * 2 + longint'(list)) * 4096 + longint'(x8)) * 4096) + longint'(y8);
    endfunction

    function void fix_col_word(int picture, int x8, int y8, bit list, col_word_t word);
      col_fixed[fixed_key(picture, x8, y8, list)] = word;
      model.set_col_word(picture, x8, y8, list, word);
    endfunction

    function col_word_t col_word(int picture, int x8, int y8, bit list);
      col_word_t word;
      col_style style;
      int unsigned h;
      int unsigned region;
      int x;
      int y;
      word = '0;
      if (col_fixed.exists(fixed_key(picture, x8, y8, list))) begin
        return col_fixed[fixed_key(picture, x8, y8, list)];
      end
      if (!styles.exists(picture)) begin
        return word;
      end
      style = styles[picture];
      region = mix(32'(picture), 32'(x8 >> 1), 32'(y8 >> 1), 32'd77);
      if (!style.dense && int'(region % 100) < style.intra_pct) begin
        return word;
      end
      h = mix(32'(picture), 32'(x8), 32'(y8), 32'(list));
      word.pred = (list == 1'b0) ? (style.dense || h % 100 < 85) : (h % 100 < 65);
      word.ref_id = ((h >> 8) % 8 == 0) ? 5'((h >> 11) % 32) : 5'((h >> 11) % 4);
      if (style.halves) begin
        // odd negative components put factor 128 products half-way between integers
        x = -1 - 2 * int'((h >> 16) % 20);
        y = ((h >> 23) % 2 == 0) ? -1 - 2 * int'((h >> 24) % 20) : 1 + 2 * int'((h >> 24) % 20);
      end else if (style.extreme) begin
        x = ((h >> 16) % 2 == 0) ? 131071 - int'((h >> 17) % 64) : -131072 + int'((h >> 17) % 64);
        y = ((h >> 23) % 2 == 0) ? 131071 - int'((h >> 24) % 64) : -131072 + int'((h >> 24) % 64);
      end else begin
        x = style.mv_x + ((x8 * 3) % 41) - 20 + int'((h >> 16) % 65) - 32;
        y = style.mv_y + ((y8 * 5) % 37) - 18 + int'((h >> 23) % 65) - 32;
        if (list) begin
          x = -x;
          y = -y;
        end
      end
      word.mv = mv_of(x, y);
      return word;
    endfunction

    // picture and CTU structure

    function void begin_picture(pic_config config_in);
      col_style style;
      int picture;
      cfg = config_in;
      pic_width = cfg.width;
      pic_height = cfg.height;
      units_w = (pic_width + 3) / 4;
      units_h = (pic_height + 3) / 4;
      owner = new[units_w * units_h];
      unit_motion = new[units_w * units_h];
      foreach (owner[u]) begin
        owner[u] = -1;
        unit_motion[u] = '0;
      end
      cus.delete();
      if (cfg.tile_columns.size() == 0) begin
        cfg.tile_columns.push_back(0);
      end
      motion_x = cfg.extreme ? 120000 : range(-600, 600);
      motion_y = cfg.extreme ? -120000 : range(-300, 300);

      // the next pic_start makes a new collocated picture
      picture = col_picture + 1;
      style = new();
      style.mv_x = cfg.extreme ? 0 : range(-800, 800);
      style.mv_y = cfg.extreme ? 0 : range(-400, 400);
      style.intra_pct = cfg.intra_pct;
      style.extreme = cfg.extreme;
      style.halves = cfg.halves;
      style.dense = cfg.dense;
      styles[picture] = style;
      for (int y8 = 0; y8 < (pic_height + 7) / 8; y8++) begin
        for (int x8 = 0; x8 < (pic_width + 7) / 8; x8++) begin
          model.set_col_word(picture, x8, y8, 1'b0, col_word(picture, x8, y8, 1'b0));
          model.set_col_word(picture, x8, y8, 1'b1, col_word(picture, x8, y8, 1'b1));
        end
      end
    endfunction

    function int ctu_columns();
      return (pic_width + 127) / 128;
    endfunction

    function int ctu_rows();
      return (pic_height + 127) / 128;
    endfunction

    function int tile_of_column(int column);
      int tile;
      tile = 0;
      foreach (cfg.tile_columns[t]) begin
        if (column >= cfg.tile_columns[t]) begin
          tile = t;
        end
      end
      return tile;
    endfunction

    // CTU order: raster in each tile column
    function void ctu_order(output int xs[$], output int ys[$]);
      int first;
      int last;
      xs.delete();
      ys.delete();
      for (int t = 0; t < cfg.tile_columns.size(); t++) begin
        first = cfg.tile_columns[t];
        last = (t + 1 < cfg.tile_columns.size()) ? cfg.tile_columns[t + 1] : ctu_columns();
        for (int row = 0; row < ctu_rows(); row++) begin
          for (int column = first; column < last; column++) begin
            xs.push_back(column);
            ys.push_back(row);
          end
        end
      end
    endfunction

    function void push_cmd(logic [1023:0] data, int beat_count, int cu_serial, bit free8, bit chain,
                           int after_writeback);
      cmd_item item;
      item = new();
      for (int b = 0; b < beat_count; b++) begin
        item.beats.push_back(data[256*b+:256]);
      end
      item.serial = cu_serial;
      item.after_index = next_after_index;
      item.after_writeback = after_writeback;
      item.gap = (next_gap >= 0) ? next_gap : ((cfg.gap_max > 0) ? range(0, cfg.gap_max) : 0);
      item.free8 = free8;
      item.chain = chain;
      next_after_index = -1;
      next_gap = -1;
      cmds.push_back(item);
    endfunction

    function void ctu_start(int column, int row, bit pic_start);
      cmd_ctu_t cmd;
      int named[$];
      int keep[$];
      tile_item tile;
      cmd = '0;
      cmd.opcode = OP_CTU_START;
      cmd.pic_start = pic_start;
      cmd.own_x = 6'(column);
      cmd.own_y = 6'(row);
      cmd.right_valid = (column + 1) < ctu_columns();
      cmd.right_x = 6'(column + 1);
      cmd.right_y = 6'(row);
      push_cmd(1024'(cmd), BEATS_CTU_START, -1, 1'b0, 1'b0, -1);
      model.command(1024'(cmd));
      if (pic_start) begin
        col_picture = col_picture + 1;
        held_tiles.delete();
      end

      // expected tile requests
      named.push_back(row * 64 + column);
      if (cmd.right_valid) begin
        named.push_back(row * 64 + column + 1);
      end
      tile_group = tile_group + 1;
      foreach (named[n]) begin
        bit held;
        held = 1'b0;
        foreach (held_tiles[h]) begin
          held = held || held_tiles[h] == named[n];
        end
        if (!held) begin
          tile = new();
          tile.tile_x = named[n] % 64;
          tile.tile_y = named[n] / 64;
          tile.picture = col_picture;
          tile.group = tile_group;
          tiles.push_back(tile);
        end
      end
      keep = named;
      foreach (held_tiles[h]) begin
        bit named_now;
        named_now = 1'b0;
        foreach (named[n]) begin
          named_now = named_now || held_tiles[h] == named[n];
        end
        if (!named_now && keep.size() < 2) begin
          keep.push_back(held_tiles[h]);
        end
      end
      held_tiles = keep;

      ctu_x = column;
      ctu_y = row;
      ctu_id = ctu_id + 1;
      ctu_count = ctu_count + 1;
      bank = ~bank;
      foreach (tag_owner[t]) begin
        tag_owner[t] = -1;
      end
    endfunction

    // neighbourhood

    function int unit_index(int px, int py);
      return (py >> 2) * units_w + (px >> 2);
    endfunction

    function bit decoded(int px, int py, int x, int y);
      if (px < 0 || py < 0 || px >= pic_width || py >= pic_height) begin
        return 1'b0;
      end
      if (tile_of_column(px >> 7) != tile_of_column(x >> 7)) begin
        return 1'b0;
      end
      if (owner[unit_index(px, py)] < 0) begin
        return 1'b0;
      end
      return cus[owner[unit_index(px, py)]].slice_id == slice_id;
    endfunction

    function void nb_point(int position, int x, int y, int w, int h, output int px, output int py);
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

    function int nb_of_ih(int k);
      case (k)
        IH_A0: return NB_A0;
        IH_A1: return NB_A1;
        IH_B0: return NB_B0;
        IH_B1: return NB_B1;
        default: return NB_B2;
      endcase
    endfunction

    function int record_addr(int x, int y);
      return (((y & 127) >> 3) << 4) + ((x & 127) >> 3);
    endfunction

    function bit tag_current(int id);
      return cus[id].role == ROLE_MERGE && cus[id].ctu == ctu_id && tag_owner[cus[id].tag] == id;
    endfunction

    function list_motion_t random_list(int px, int py, bit predicted);
      list_motion_t motion;
      int mv_x;
      int mv_y;
      motion = '0;
      if (!predicted) begin
        return motion;
      end
      motion.pred = 1'b1;
      motion.ref_idx = chance(75) ? 4'd0 : 4'(range(1, 3));
      if (cfg.extreme) begin
        mv_x = chance(50) ? 131071 - range(0, 40) : -131072 + range(0, 40);
        mv_y = chance(50) ? 131071 - range(0, 40) : -131072 + range(0, 40);
      end else begin
        mv_x = motion_x + (px >> 3) + range(-48, 48);
        mv_y = motion_y - (py >> 4) + range(-48, 48);
      end
      motion.mv = mv_of(mv_x, mv_y);
      return motion;
    endfunction

    function motion_t random_motion(int px, int py);
      motion_t motion;
      int kind;
      kind = cfg.slice.b_slice ? range(0, 9) : 0;
      motion.l0 = random_list(px, py, kind != 9 && kind != 8);
      motion.l1 = random_list(px, py, kind >= 5);
      if (!cfg.slice.b_slice) begin
        motion.l1 = '0;
      end
      return motion;
    endfunction

    function void mark(int id, int x, int y, int w, int h);
      for (int uy = y >> 2; uy < (y + h) >> 2; uy++) begin
        for (int ux = x >> 2; ux < (x + w) >> 2; ux++) begin
          if (ux < units_w && uy < units_h) begin
            owner[uy * units_w + ux] = id;
          end
        end
      end
    endfunction

    function cu_record new_cu(int x, int y, int w, int h, role_e role);
      cu_record cu;
      cu = new();
      cu.x = x;
      cu.y = y;
      cu.w = w;
      cu.h = h;
      cu.role = role;
      cu.ctu = ctu_id;
      cu.slice_id = slice_id;
      cu.tag = 0;
      cu.serial = -1;
      cu.affine = 1'b0;
      cu.six_param = 1'b0;
      return cu;
    endfunction

    // CU placement

    function void place_other(int x, int y, int w, int h);
      cu_record cu;
      motion_t motion;
      cu = new_cu(x, y, w, h, ROLE_OTHER);
      cus.push_back(cu);
      motion = random_motion(x, y);
      mark(cus.size() - 1, x, y, w, h);
      for (int uy = y >> 2; uy < (y + h) >> 2; uy++) begin
        for (int ux = x >> 2; ux < (x + w) >> 2; ux++) begin
          if (ux < units_w && uy < units_h) begin
            unit_motion[uy * units_w + ux] = motion;
          end
        end
      end
    endfunction

    function rec_list_t random_cpmvs(int x, int y, int log2_w, int log2_h, bit predicted, bit six_param,
                                     int spread);
      rec_list_t entry;
      list_motion_t base;
      int mv_x;
      int mv_y;
      entry = '0;
      if (!predicted) begin
        return entry;
      end
      base = random_list(x, y, 1'b1);
      entry.pred = 1'b1;
      entry.ref_idx = base.ref_idx;
      entry.cpmv0 = base.mv;
      mv_x = int'(base.mv.x) + range(-spread, spread);
      mv_y = int'(base.mv.y) + range(-spread, spread);
      entry.cpmv1 = mv_of(mv_x, mv_y);
      if (six_param) begin
        mv_x = int'(base.mv.x) + range(-spread, spread);
        mv_y = int'(base.mv.y) + range(-spread, spread);
        entry.cpmv2 = mv_of(mv_x, mv_y);
      end
      return entry;
    endfunction

    function void place_record(int x, int y, int log2_w, int log2_h, rec_list_t l0, rec_list_t l1,
                               bit six_param);
      cmd_record_t cmd;
      cu_record cu;
      affine_model_t models[2];
      rec_list_t lists[2];
      int w;
      int h;
      motion_t motion;
      w = 1 << log2_w;
      h = 1 << log2_h;
      cmd = '0;
      cmd.opcode = OP_AFFINE_REC;
      cmd.x = POS_W'(x);
      cmd.y = POS_W'(y);
      cmd.log2_w = 3'(log2_w);
      cmd.log2_h = 3'(log2_h);
      cmd.six_param = six_param;
      cmd.l0 = 113'(l0);
      cmd.l1 = 113'(l1);
      push_cmd(1024'(cmd), BEATS_AFFINE_REC, -1, 1'b0, 1'b0, -1);
      model.command(1024'(cmd));

      cu = new_cu(x, y, w, h, ROLE_RECORD);
      cu.affine = 1'b1;
      cu.six_param = six_param;
      cus.push_back(cu);
      mark(cus.size() - 1, x, y, w, h);
      lists[0] = l0;
      lists[1] = l1;
      for (int list = 0; list < 2; list++) begin
        models[list] = cpmv_model(lists[list].cpmv0, lists[list].cpmv1, lists[list].cpmv2, log2_w, log2_h,
                                  six_param);
      end
      for (int j = 0; j < h / 4; j++) begin
        for (int i = 0; i < w / 4; i++) begin
          motion = '0;
          if (l0.pred) begin
            motion.l0.pred = 1'b1;
            motion.l0.ref_idx = l0.ref_idx;
            motion.l0.mv = affine_mv(models[0], 2 + 4 * i, 2 + 4 * j);
          end
          if (l1.pred) begin
            motion.l1.pred = 1'b1;
            motion.l1.ref_idx = l1.ref_idx;
            motion.l1.mv = affine_mv(models[1], 2 + 4 * i, 2 + 4 * j);
          end
          if (((x >> 2) + i) < units_w && ((y >> 2) + j) < units_h) begin
            unit_motion[((y >> 2) + j) * units_w + (x >> 2) + i] = motion;
          end
        end
      end
    endfunction

    function void place_random_record(int x, int y, int log2_w, int log2_h);
      bit six_param;
      int kind;
      rec_list_t l0;
      rec_list_t l1;
      six_param = chance(40);
      kind = cfg.slice.b_slice ? range(0, 2) : 0;
      l0 = random_cpmvs(x, y, log2_w, log2_h, kind != 1, six_param, 24 << (log2_w - 3));
      l1 = random_cpmvs(x, y, log2_w, log2_h, kind != 0, six_param, 24 << (log2_w - 3));
      place_record(x, y, log2_w, log2_h, l0, l1, six_param);
    endfunction

    // builds the command of a merge CU from the map; returns the CU to wait for, if any
    function cmd_merge_t merge_command(int x, int y, int log2_w, int log2_h, int tag, names_e names,
                                       output int wait_serial, output bit named_any);
      cmd_merge_t cmd;
      int w;
      int h;
      int px;
      int py;
      int id;
      int p;
      int y_ctb;
      int x_ctb;
      bit above_set;
      cu_record o;
      int u_bl;
      int u_br;
      w = 1 << log2_w;
      h = 1 << log2_h;
      x_ctb = x & ~127;
      y_ctb = y & ~127;
      cmd = '0;
      cmd.opcode = OP_MERGE_CU;
      cmd.tag = TAG_W'(tag);
      cmd.x = POS_W'(x);
      cmd.y = POS_W'(y);
      cmd.log2_w = 3'(log2_w);
      cmd.log2_h = 3'(log2_h);
      cmd.slice = cfg.slice;
      wait_serial = -1;
      named_any = 1'b0;

      for (p = 0; p < NNB; p++) begin
        nb_point(p, x, y, w, h, px, py);
        if (!decoded(px, py, x, y)) begin
          continue;
        end
        id = owner[unit_index(px, py)];
        if (names == NAMES_TAGGED && tag_current(id)) begin
          cmd.nb[p].state = NB_TAGGED;
          cmd.nb[p].tag = TAG_W'(cus[id].tag);
          named_any = 1'b1;
        end else begin
          cmd.nb[p].state = NB_FINAL;
          cmd.nb[p].motion = unit_motion[unit_index(px, py)];
        end
      end

      above_set = 1'b0;
      for (int k = 0; k < NIH; k++) begin
        p = nb_of_ih(k);
        nb_point(p, x, y, w, h, px, py);
        if (!decoded(px, py, x, y)) begin
          continue;
        end
        id = owner[unit_index(px, py)];
        o = cus[id];
        if (cmd.nb[p].state == NB_TAGGED) begin
          cmd.ih[k].kind = IH_TAGGED;
        end else if (!o.affine) begin
          cmd.ih[k].kind = IH_NONE;
        end else if (py < y_ctb) begin
          // only the first affine CU of the row above can be described
          if (!above_set) begin
            above_set = 1'b1;
            cmd.ih[k].kind = IH_ABOVE_ROW;
            u_bl = unit_index(o.x, o.y + o.h - 4);
            u_br = unit_index(o.x + o.w - 4, o.y + o.h - 4);
            cmd.above.x = POS_W'(o.x);
            cmd.above.log2_w = 3'($clog2(o.w));
            cmd.above.six_param = o.six_param;
            cmd.above.l0.pred = unit_motion[u_bl].l0.pred;
            cmd.above.l0.ref_idx = unit_motion[u_bl].l0.ref_idx;
            cmd.above.l0.mv_bl = unit_motion[u_bl].l0.mv;
            cmd.above.l0.mv_br = unit_motion[u_br].l0.mv;
            cmd.above.l1.pred = unit_motion[u_bl].l1.pred;
            cmd.above.l1.ref_idx = unit_motion[u_bl].l1.ref_idx;
            cmd.above.l1.mv_bl = unit_motion[u_bl].l1.mv;
            cmd.above.l1.mv_br = unit_motion[u_br].l1.mv;
          end
        end else if (px < x_ctb) begin
          cmd.ih[k].kind = IH_MEM_LEFT;
          cmd.ih[k].addr = 8'(record_addr(o.x, o.y));
          if (o.role == ROLE_MERGE && o.serial > wait_serial) begin
            wait_serial = o.serial;
          end
        end else if (o.role == ROLE_RECORD) begin
          cmd.ih[k].kind = IH_MEM_CUR;
          cmd.ih[k].addr = 8'(record_addr(o.x, o.y));
        end else if (names == NAMES_TAGGED) begin
          cmd.ih[k].kind = IH_MEM_CUR;
          cmd.ih[k].addr = 8'(record_addr(o.x, o.y));
          if (o.serial > wait_serial) begin
            wait_serial = o.serial;
          end
        end
      end
      return cmd;
    endfunction

    function int pick_raw(pick_e pick, int max_cand);
      cand_t list[NCAND];
      cu_info_t info;
      origin_e origin[NCAND];
      origin_e wanted;
      int real_count;
      void'(model.head_list(list, info));
      void'(model.head_origin(origin));
      wanted = (pick == PICK_INHERITED) ? ORIGIN_INHERITED : ((pick == PICK_CONSTRUCTED) ? ORIGIN_CONSTRUCTED : ORIGIN_ZERO);
      case (pick)
        PICK_INHERITED, PICK_CONSTRUCTED, PICK_ZERO: begin
          for (int k = 0; k < max_cand; k++) begin
            if (origin[k] == wanted) begin
              return k;
            end
          end
        end
        PICK_FIXED: return next_fixed_index;
        PICK_BAD: return range(max_cand, 7);
        PICK_TEMPORAL: begin
          for (int k = 0; k < max_cand; k++) begin
            if (list[k].kind == CAND_TEMPORAL) begin
              return k;
            end
          end
        end
        PICK_AFFINE: begin
          for (int k = 0; k < max_cand; k++) begin
            if (list[k].kind != CAND_TEMPORAL) begin
              return k;
            end
          end
        end
        PICK_SIX: begin
          for (int k = 0; k < max_cand; k++) begin
            if (list[k].kind == CAND_AFFINE6) begin
              return k;
            end
          end
        end
        PICK_LISTED: begin
          real_count = 0;
          for (int k = 0; k < max_cand; k++) begin
            if (list[k].kind == CAND_TEMPORAL || list[k].l0.cpmv0 != '0 || list[k].l0.cpmv1 != '0 ||
                list[k].l1.cpmv0 != '0 || list[k].l1.cpmv1 != '0) begin
              real_count = k + 1;
            end
          end
          if (real_count > 0) begin
            if (chance(85)) begin
              return range(0, real_count - 1);
            end
          end
        end
        default: begin
        end
      endcase
      return range(0, max_cand - 1);
    endfunction

    // the builder that gave the entry of the last pick
    origin_e picked_origin;

    function int pick_index(pick_e pick, int max_cand);
      origin_e origin[NCAND];
      int index;
      index = pick_raw(pick, max_cand);
      picked_origin = ORIGIN_ZERO;
      if (model.head_origin(origin) && index >= 0 && index < NCAND) begin
        picked_origin = origin[index];
      end
      return index;
    endfunction

    // sends a merge CU command and its index, and records the motion that results
    function void place_merge(int x, int y, int log2_w, int log2_h, names_e names, pick_e pick, bit chain);
      cmd_merge_t cmd;
      cu_record cu;
      index_item item;
      int wait_serial;
      bit named_any;
      int value;
      int chosen;
      int w;
      int h;
      int max_cand;
      w = 1 << log2_w;
      h = 1 << log2_h;
      cmd = merge_command(x, y, log2_w, log2_h, serial % NTAGS, names, wait_serial, named_any);
      push_cmd(1024'(cmd), BEATS_MERGE_CU, serial, log2_w == 3 && log2_h == 3 && !named_any && wait_serial < 0,
               chain, wait_serial);
      model.command(1024'(cmd));

      cu = new_cu(x, y, w, h, ROLE_MERGE);
      cu.tag = serial % NTAGS;
      cu.serial = serial;
      cus.push_back(cu);
      tag_owner[cu.tag] = cus.size() - 1;
      last_cu = cus.size() - 1;

      max_cand = (cfg.slice.max_cand == 0) ? 1 : ((cfg.slice.max_cand > 5) ? 5 : int'(cfg.slice.max_cand));
      value = pick_index(pick, max_cand);
      chosen = model.select(value);
      item = new();
      item.value = value;
      item.serial = serial;
      item.delay = (next_index_delay >= 0) ? next_index_delay
                 : ((cfg.index_delay_max > 0) ? range(0, cfg.index_delay_max) : 0);
      item.free8 = log2_w == 3 && log2_h == 3 && !named_any && wait_serial < 0;
      item.chain = chain;
      next_index_delay = -1;
      indices.push_back(item);
      foreach (model.last_wb[n]) begin
        writeback_serials.push_back(serial);
      end

      // motion left in the map
      cu.affine = !model.last_mv[0].temporal;
      cu.six_param = model.last_list[chosen].kind == CAND_AFFINE6;
      decode_output(cus.size() - 1, x, y, w, h);
      serial = serial + 1;
    endfunction

    // a merge CU whose command the caller wrote; sizes are clamped as the block clamps them
    function int place_merge_command(cmd_merge_t cmd, pick_e pick);
      cu_record cu;
      index_item item;
      int value;
      int chosen;
      int log2_w;
      int log2_h;
      int max_cand;
      cmd.opcode = OP_MERGE_CU;
      cmd.tag = TAG_W'(serial % NTAGS);
      push_cmd(1024'(cmd), BEATS_MERGE_CU, serial, 1'b0, 1'b0, -1);
      model.command(1024'(cmd));
      log2_w = (cmd.log2_w < 3) ? 3 : int'(cmd.log2_w);
      log2_h = (cmd.log2_h < 3) ? 3 : int'(cmd.log2_h);
      cu = new_cu(int'(cmd.x), int'(cmd.y), 1 << log2_w, 1 << log2_h, ROLE_MERGE);
      cu.tag = serial % NTAGS;
      cu.serial = serial;
      cus.push_back(cu);
      tag_owner[cu.tag] = cus.size() - 1;
      last_cu = cus.size() - 1;
      max_cand = (cmd.slice.max_cand == 0) ? 1 : ((cmd.slice.max_cand > 5) ? 5 : int'(cmd.slice.max_cand));
      value = pick_index(pick, max_cand);
      chosen = model.select(value);
      item = new();
      item.value = value;
      item.serial = serial;
      item.delay = (next_index_delay >= 0) ? next_index_delay : 0;
      next_index_delay = -1;
      indices.push_back(item);
      foreach (model.last_wb[n]) begin
        writeback_serials.push_back(serial);
      end
      cu.affine = !model.last_mv[0].temporal;
      cu.six_param = model.last_list[chosen].kind == CAND_AFFINE6;
      decode_output(cus.size() - 1, cu.x, cu.y, cu.w, cu.h);
      serial = serial + 1;
      return chosen;
    endfunction

    function void place_other_motion(int x, int y, int w, int h, motion_t motion);
      cu_record cu;
      cu = new_cu(x, y, w, h, ROLE_OTHER);
      cus.push_back(cu);
      mark(cus.size() - 1, x, y, w, h);
      for (int uy = y >> 2; uy < (y + h) >> 2; uy++) begin
        for (int ux = x >> 2; ux < (x + w) >> 2; ux++) begin
          if (ux < units_w && uy < units_h) begin
            unit_motion[uy * units_w + ux] = motion;
          end
        end
      end
    endfunction

    function void decode_output(int id, int x, int y, int w, int h);
      mv_beat_t beat;
      int n;
      int ux;
      int uy;
      mark(id, x, y, w, h);
      for (int uy2 = y >> 2; uy2 < (y + h) >> 2; uy2++) begin
        for (int ux2 = x >> 2; ux2 < (x + w) >> 2; ux2++) begin
          if (ux2 < units_w && uy2 < units_h) begin
            unit_motion[uy2 * units_w + ux2] = '0;
          end
        end
      end
      foreach (model.last_mv[b]) begin
        beat = model.last_mv[b];
        for (int s = 0; s < int'(beat.count); s++) begin
          n = int'(beat.base) + s;
          if (beat.temporal) begin
            if (s != 0) begin
              continue;
            end
            for (int q = 0; q < 4; q++) begin
              ux = (x >> 2) + 2 * (n % (w / 8)) + (q % 2);
              uy = (y >> 2) + 2 * (n / (w / 8)) + (q / 2);
              if (ux < units_w && uy < units_h) begin
                unit_motion[uy * units_w + ux].l0.pred = beat.slot[0].pred;
                unit_motion[uy * units_w + ux].l0.mv = beat.slot[0].mv;
                unit_motion[uy * units_w + ux].l1.pred = beat.slot[1].pred;
                unit_motion[uy * units_w + ux].l1.mv = beat.slot[1].mv;
              end
            end
          end else begin
            ux = (x >> 2) + n % (w / 4);
            uy = (y >> 2) + n / (w / 4);
            if (ux < units_w && uy < units_h) begin
              if (beat.list) begin
                unit_motion[uy * units_w + ux].l1.pred = 1'b1;
                unit_motion[uy * units_w + ux].l1.ref_idx = beat.ref_idx;
                unit_motion[uy * units_w + ux].l1.mv = beat.slot[s].mv;
              end else begin
                unit_motion[uy * units_w + ux].l0.pred = 1'b1;
                unit_motion[uy * units_w + ux].l0.ref_idx = beat.ref_idx;
                unit_motion[uy * units_w + ux].l0.mv = beat.slot[s].mv;
              end
            end
          end
        end
      end
    endfunction

    function void place(shape_t shape);
      int w;
      int h;
      w = 1 << shape.log2_w;
      h = 1 << shape.log2_h;
      case (shape.role)
        ROLE_MERGE: place_merge(shape.x, shape.y, shape.log2_w, shape.log2_h, cfg.names, cfg.pick, 1'b0);
        ROLE_RECORD: place_random_record(shape.x, shape.y, shape.log2_w, shape.log2_h);
        default: place_other(shape.x, shape.y, w, h);
      endcase
    endfunction

    // random partition of a square region in z-order
    function void partition(int x, int y, int log2_size, ref shape_t shapes[$]);
      int size;
      int half;
      int quarter;
      bit fits;
      bit split;
      bit rectangle;
      shape_t shape;
      size = 1 << log2_size;
      if (x >= pic_width || y >= pic_height) begin
        return;
      end
      fits = x + size <= pic_width && y + size <= pic_height;
      split = log2_size > 3 && !fits;
      if (log2_size > 3 && fits) begin
        split = chance(cfg.split_pct[log2_size]);
      end
      if (split) begin
        half = size / 2;
        partition(x, y, log2_size - 1, shapes);
        partition(x + half, y, log2_size - 1, shapes);
        partition(x, y + half, log2_size - 1, shapes);
        partition(x + half, y + half, log2_size - 1, shapes);
        return;
      end
      if (!fits) begin
        return;
      end
      rectangle = 1'b0;
      if (log2_size > 3) begin
        rectangle = chance(cfg.rect_pct);
      end
      if (rectangle) begin
        half = size / 2;
        quarter = size / 4;
        case (range(0, 2))
          0: begin
            add_shape(shapes, x, y, log2_size, log2_size - 1);
            add_shape(shapes, x, y + half, log2_size, log2_size - 1);
          end
          1: begin
            add_shape(shapes, x, y, log2_size - 1, log2_size);
            add_shape(shapes, x + half, y, log2_size - 1, log2_size);
          end
          default: begin
            // ternary split; narrow parts below 8 samples are never affine
            add_shape(shapes, x, y, log2_size - 2, log2_size);
            add_shape(shapes, x + quarter, y, log2_size - 1, log2_size);
            add_shape(shapes, x + quarter + half, y, log2_size - 2, log2_size);
          end
        endcase
        return;
      end
      add_shape(shapes, x, y, log2_size, log2_size);
    endfunction

    function void add_shape(ref shape_t shapes[$], input int x, input int y, input int log2_w, input int log2_h);
      shape_t shape;
      int pct;
      shape.x = x;
      shape.y = y;
      shape.log2_w = log2_w;
      shape.log2_h = log2_h;
      pct = range(0, 99);
      if (log2_w < 3 || log2_h < 3) begin
        shape.role = ROLE_OTHER;
      end else if (pct < cfg.merge_pct) begin
        shape.role = ROLE_MERGE;
      end else if (pct < cfg.merge_pct + cfg.record_pct) begin
        shape.role = ROLE_RECORD;
      end else begin
        shape.role = ROLE_OTHER;
      end
      shapes.push_back(shape);
    endfunction

    // one CTU with a random partition
    function void random_ctu(int column, int row, bit pic_start);
      shape_t shapes[$];
      ctu_start(column, row, pic_start);
      partition(column * 128, row * 128, 7, shapes);
      foreach (shapes[s]) begin
        place(shapes[s]);
      end
    endfunction

    // a whole picture of random CTUs
    function void random_picture(pic_config config_in, int max_ctus);
      int xs[$];
      int ys[$];
      begin_picture(config_in);
      ctu_order(xs, ys);
      foreach (xs[n]) begin
        if (n >= max_ctus) begin
          break;
        end
        random_ctu(xs[n], ys[n], n == 0);
      end
    endfunction

  endclass

endpackage
