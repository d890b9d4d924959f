module amc_list_tb;

  import amc_pkg::*;
  import amc_model_pkg::*;

  localparam int CUS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int failures = 0;
  int checks = 0;

  always #1 clk = ~clk;

  // ports
  logic desc_valid = 1'b0;
  logic desc_ready;
  desc_t desc = '0;
  logic left_res_valid = 1'b0;
  logic left_res_ready;
  ih_result_t left_res = '0;
  logic above_res_valid = 1'b0;
  logic above_res_ready;
  ih_result_t above_res = '0;
  logic cons_res_valid = 1'b0;
  logic cons_res_ready;
  cons_result_t cons_res = '0;
  logic temp_res_valid = 1'b0;
  logic temp_res_ready;
  temp_result_t temp_res = '0;
  logic [1:0] slot_valid;
  logic slot_head;
  cu_info_t [1:0] slot_info;
  cand_t [1:0][NCAND-1:0] slot_cand;
  logic slot_release = 1'b0;
  logic idle;

  amc_list dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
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
    .idle            (idle)
  );

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // stimulus

  // CPMV differences from a few ranges, so that flags of both values and the limits themselves are reached
  function automatic longint draw_diff();
    case ($urandom_range(0, 4))
      0: return longint'($urandom_range(0, 128)) - 64;
      1: return longint'($urandom_range(0, 1024)) - 512;
      2: return longint'($urandom_range(0, 8192)) - 4096;
      3: return longint'($urandom_range(0, 131072)) - 65536;
      default: return longint'($urandom_range(0, 262143)) - 131072;
    endcase
  endfunction

  function automatic mv_t near(mv_t base);
    return make_mv(clip18(to_long(base.x) + draw_diff()), clip18(to_long(base.y) + draw_diff()));
  endfunction

  function automatic cand_t draw_affine(bit six);
    cand_t cand;
    cand = '0;
    cand.kind = six ? CAND_AFFINE6 : CAND_AFFINE4;
    cand.l0.pred = $urandom_range(0, 1);
    cand.l1.pred = ~cand.l0.pred | 1'($urandom_range(0, 1));
    cand.l0.ref_idx = 4'($urandom_range(0, 15));
    cand.l1.ref_idx = 4'($urandom_range(0, 15));
    cand.l0.cpmv0 = make_mv(longint'($urandom_range(0, 262143)) - 131072, longint'($urandom_range(0, 262143)) - 131072);
    cand.l0.cpmv1 = near(cand.l0.cpmv0);
    cand.l0.cpmv2 = six ? near(cand.l0.cpmv0) : '0;
    cand.l1.cpmv0 = make_mv(longint'($urandom_range(0, 2047)) - 1024, longint'($urandom_range(0, 2047)) - 1024);
    cand.l1.cpmv1 = near(cand.l1.cpmv0);
    cand.l1.cpmv2 = six ? near(cand.l1.cpmv0) : '0;
    return cand;
  endfunction

  typedef struct {
    cu_info_t info;
    temp_result_t temp;
    ih_result_t left;
    ih_result_t above;
    cons_result_t cons;
    cand_t list[NCAND];
  } cu_t;

  cu_t cus[CUS];

  // the list as the reference model orders it, with its fallback flags
  function automatic void expect_list(ref cu_t cu);
    cand_t found[$];
    cand_t zero;
    affine_model_t model;
    bit bi;
    if (cu.temp.sbcol_valid && cu.info.slice.tmvp_en && cu.info.slice.sbtmvp_en) begin
      found.push_back(cu.temp.sbcol);
    end
    if (cu.left.valid) begin
      found.push_back(cu.left.cand);
    end
    if (cu.above.valid) begin
      found.push_back(cu.above.cand);
    end
    for (int m = 0; m < 6; m++) begin
      if (cu.cons.valid[m]) begin
        found.push_back(cu.cons.cand[m]);
      end
    end
    zero = '0;
    zero.kind = CAND_AFFINE4;
    zero.l0.pred = 1'b1;
    zero.l1.pred = cu.info.slice.b_slice;
    for (int k = 0; k < NCAND; k++) begin
      cu.list[k] = (k < found.size() && k < int'(cu.info.slice.max_cand)) ? found[k] : zero;
      cu.list[k].l0.fallback = 1'b0;
      cu.list[k].l1.fallback = 1'b0;
      if (cu.list[k].kind != CAND_TEMPORAL) begin
        bi = cu.list[k].l0.pred && cu.list[k].l1.pred;
        if (cu.list[k].l0.pred) begin
          model = cpmv_model(cu.list[k].l0.cpmv0, cu.list[k].l0.cpmv1, cu.list[k].l0.cpmv2, int'(cu.info.log2_w),
                             int'(cu.info.log2_h), cu.list[k].kind == CAND_AFFINE6);
          cu.list[k].l0.fallback = affine_fallback(model, bi);
        end
        if (cu.list[k].l1.pred) begin
          model = cpmv_model(cu.list[k].l1.cpmv0, cu.list[k].l1.cpmv1, cu.list[k].l1.cpmv2, int'(cu.info.log2_w),
                             int'(cu.info.log2_h), cu.list[k].kind == CAND_AFFINE6);
          cu.list[k].l1.fallback = affine_fallback(model, bi);
        end
      end
    end
  endfunction

  function automatic void draw_cu(int n);
    cu_t cu;
    cu.info = '0;
    cu.info.tag = TAG_W'(n);
    cu.info.x = POS_W'($urandom_range(0, 1023));
    cu.info.y = POS_W'($urandom_range(0, 1023));
    cu.info.log2_w = 3'($urandom_range(3, 7));
    cu.info.log2_h = 3'($urandom_range(3, 7));
    cu.info.slice.max_cand = 3'($urandom_range(1, 5));
    cu.info.slice.b_slice = $urandom_range(0, 1);
    cu.info.slice.tmvp_en = $urandom_range(0, 3) != 0;
    cu.info.slice.sbtmvp_en = $urandom_range(0, 3) != 0;
    cu.temp = '0;
    cu.temp.sbcol_valid = $urandom_range(0, 1);
    cu.temp.sbcol = draw_affine(1'b1);
    cu.temp.sbcol.kind = CAND_TEMPORAL;
    cu.left.valid = $urandom_range(0, 1);
    cu.left.cand = draw_affine(1'($urandom_range(0, 1)));
    cu.above.valid = $urandom_range(0, 1);
    cu.above.cand = draw_affine(1'($urandom_range(0, 1)));
    for (int m = 0; m < 6; m++) begin
      cu.cons.valid[m] = $urandom_range(0, 2) == 0;
      cu.cons.cand[m] = draw_affine(m < 4);
    end
    expect_list(cu);
    cus[n] = cu;
  endfunction

  // descriptors and builder results, each result offered only after its descriptor
  int desc_sent = 0;
  int res_sent[4] = '{0, 0, 0, 0};
  int res_wait[4] = '{0, 0, 0, 0};
  int res_drawn[4] = '{-1, -1, -1, -1};

  function automatic logic valid_now(int b);
    return (b == 0) ? temp_res_valid : (b == 1) ? left_res_valid : (b == 2) ? above_res_valid : cons_res_valid;
  endfunction

  function automatic logic ready_now(int b);
    return (b == 0) ? temp_res_ready : (b == 1) ? left_res_ready : (b == 2) ? above_res_ready : cons_res_ready;
  endfunction

  // one process counts the transfers and drives the next ones, so that no other process races it
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      temp_res_valid <= 1'b0;
      left_res_valid <= 1'b0;
      above_res_valid <= 1'b0;
      cons_res_valid <= 1'b0;
    end else begin
      // every builder is released in the placement cycle, and only when all four results are there
      check(temp_res_ready == left_res_ready && left_res_ready == above_res_ready && above_res_ready == cons_res_ready,
            "builders released in different cycles");
      check(!temp_res_ready || (temp_res_valid && left_res_valid && above_res_valid && cons_res_valid),
            "a builder released before every result is there");

      if (desc_valid && desc_ready) begin
        desc_sent++;
      end
      for (int b = 0; b < 4; b++) begin
        if (valid_now(b) && ready_now(b)) begin
          res_sent[b]++;
        end
      end

      if (!(desc_valid && !desc_ready)) begin
        desc_valid <= (desc_sent < CUS) && ($urandom_range(0, 3) != 0);
        desc.info <= cus[(desc_sent < CUS) ? desc_sent : 0].info;
      end

      // a result waits a drawn number of cycles after its descriptor, mostly none, and then stays offered
      // until it is taken
      for (int b = 0; b < 4; b++) begin
        logic offer;
        offer = 1'b0;
        if (valid_now(b) && !ready_now(b)) begin
          continue;
        end
        if (res_sent[b] < desc_sent) begin
          if (res_drawn[b] != res_sent[b]) begin
            res_drawn[b] = res_sent[b];
            res_wait[b] = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0;
          end
          if (res_wait[b] > 0) begin
            res_wait[b] = res_wait[b] - 1;
          end else begin
            offer = 1'b1;
          end
        end
        case (b)
          0: begin
            temp_res_valid <= offer;
            temp_res <= cus[res_sent[b] % CUS].temp;
          end
          1: begin
            left_res_valid <= offer;
            left_res <= cus[res_sent[b] % CUS].left;
          end
          2: begin
            above_res_valid <= offer;
            above_res <= cus[res_sent[b] % CUS].above;
          end
          default: begin
            cons_res_valid <= offer;
            cons_res <= cus[res_sent[b] % CUS].cons;
          end
        endcase
      end
    end
  end

  // the crossbar's view: a handshake at least one cycle after slot_valid is seen, the entry read in cycle 2
  // after it together with the release
  int head_cu = 0;
  longint complete_cycle[2] = '{-1, -1};
  longint place_cycle[2] = '{-1, -1};
  int handshake_in = -1;
  int read_in = -1;
  int lists_read = 0;
  int fallback_seen = 0;
  int tight_reads = 0;
  int close_places = 0;
  logic write_slot = 1'b0;

  function automatic void check_slot(int s, int n, string when);
    check(slot_info[s] == cus[n].info, $sformatf("CU %0d %s: slot %0d holds the CU fields of another CU", n, when, s));
    for (int k = 0; k < NCAND; k++) begin
      check(slot_cand[s][k] == cus[n].list[k],
            $sformatf("CU %0d %s: entry %0d is %h, expected %h", n, when, k, slot_cand[s][k], cus[n].list[k]));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      handshake_in = -1;
      read_in = -1;
    end else begin
      slot_release <= 1'b0;

      // placement and the cycle in which the slot turns complete
      if (temp_res_ready) begin
        close_places += int'(place_cycle[~write_slot] == cycle - 1);
        place_cycle[write_slot] = cycle;
        write_slot = ~write_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[s] && complete_cycle[s] < 0) begin
          complete_cycle[s] = cycle;
          check(place_cycle[s] == cycle - 1, $sformatf("slot %0d complete %0d cycles after its placement", s,
                                                       cycle - place_cycle[s]));
        end
      end

      if (read_in == 0) begin
        check(slot_valid[slot_head], "head slot not complete when it is read");
        check_slot(slot_head, head_cu, "read by the crossbar");
        if (cycle - complete_cycle[slot_head] == 3) begin
          tight_reads++;
        end
        for (int k = 0; k < NCAND; k++) begin
          fallback_seen += int'(cus[head_cu].list[k].l0.fallback) + int'(cus[head_cu].list[k].l1.fallback);
        end
        complete_cycle[slot_head] = -1;
        head_cu++;
        lists_read++;
        read_in = -1;
      end else if (read_in > 0) begin
        read_in--;
        slot_release <= (read_in == 0);
      end

      if (handshake_in == 0) begin
        read_in = 1;
        handshake_in = -1;
      end else if (handshake_in > 0) begin
        handshake_in--;
      end else if (read_in < 0 && !slot_release && slot_valid[slot_head] && head_cu < CUS) begin
        handshake_in = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 6);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    process::self().srandom(1);
    for (int n = 0; n < CUS; n++) begin
      draw_cu(n);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (lists_read == CUS);
    repeat (8) @(posedge clk);
    check(idle, "not idle after the last list");
    $display("list-test: %0d lists read, %0d placed in the cycle after the one before, %0d read 3 cycles after the slot turned complete, %0d fallback flags set, %0d checks",
             lists_read, close_places, tight_reads, fallback_seen, checks);
    check(close_places > 0 && tight_reads > 0 && fallback_seen > 0,
          "no placements in consecutive cycles, no list read at the earliest cycle, or no flag set");
    if (failures == 0) begin
      $display("list-test: PASS");
    end else begin
      $display("list-test: FAIL, %0d of %0d checks", failures, checks);
      $error("list-test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("list-test: FAIL, time-out after %0d lists", lists_read);
    $error("list-test timed out");
    $finish;
  end

endmodule
