  // STORE BACKDOOR
  // White-box only: the sign-off testbench reaches the design through its ports alone
`ifdef ECC_BACKDOOR
  // Requests served by the copies of the backdoor bound into the store macros
  int          bd_seq = 0;
  int          bd_hits = 0;
  int          bd_store = 0;                // 0 context bank, 1 next-pointer file
  bit          bd_dump = 1'b0;
  int          bd_engine = 0;
  int          bd_index = 0;                // bank or file
  int          bd_word = 0;
  logic [63:0] bd_mask = '0;
  logic [63:0] bd_ctx_dump [4][4][256];
  logic [63:0] bd_ptr_dump [4][2][128];

  task automatic bd_request(int store, bit dump, int engine, int index, int word, logic [63:0] mask, int hits,
                            string what);
    @(posedge clk);
    bd_store  = store;
    bd_dump   = dump;
    bd_engine = engine;
    bd_index  = index;
    bd_word   = word;
    bd_mask   = mask;
    bd_hits   = 0;
    bd_seq++;
    @(negedge clk);
    #0.05;
    if (bd_hits != hits)
      fail($sformatf("backdoor %s reached %0d macros, expected %0d", what, bd_hits, hits));
  endtask

  // Context word of a QP: bank = QP bits [1:0], word = bits [9:2]
  task automatic ctx_flip(int qp, logic [63:0] mask);
    bd_request(0, 1'b0, qp >> 10, qp & 3, (qp >> 2) & 255, mask, 1, $sformatf("context flip of QP %0d", qp));
  endtask

  // Pointer entry of a QP: file = QP bit [9], word = bits [8:2], entry = bits [1:0]
  task automatic ptr_flip(int qp, logic [15:0] mask);
    bd_request(1, 1'b0, qp >> 10, (qp >> 9) & 1, (qp >> 2) & 127, 64'(mask) << (16 * (qp & 3)), 1,
               $sformatf("pointer flip of QP %0d", qp));
  endtask

  function automatic logic [15:0] ptr_entry(int qp);
    return bd_ptr_dump[qp >> 10][(qp >> 9) & 1][(qp >> 2) & 127][16 * (qp & 3) +: 16];
  endfunction

  // SWEPT STORES
  // Every context word is all zero. Every pointer entry is pointer 0 with its index parity, so the entries
  // fall into two words by index parity. Both are held until normal operation writes pointer 0 at each
  // parity, which must give the same words.
  logic [15:0] swept_word [2];

  task automatic check_swept_stores(string what);
    int bad;
    bit learned [2];
    bd_request(0, 1'b1, 0, 0, 0, '0, 16, "dump of every context bank");
    bd_request(1, 1'b1, 0, 0, 0, '0, 8, "dump of every pointer file");
    bad = 0;
    for (int e = 0; e < 4; e++)
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 256; w++)
          if (bd_ctx_dump[e][b][w] !== '0) begin
            bad++;
            if (bad <= 4)
              fail($sformatf("%s: engine %0d context bank %0d word %0d holds %h after the sweep", what, e, b, w,
                             bd_ctx_dump[e][b][w]));
          end
    learned[0] = 1'b0;
    learned[1] = 1'b0;
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < 1024; i++) begin
        logic [15:0] entry;
        int          parity;
        entry  = ptr_entry((e << 10) | i);
        parity = int'(^i[9:0]);
        if (!learned[parity]) begin
          swept_word[parity] = entry;
          learned[parity]    = 1'b1;
        end
        if ($isunknown(entry) || entry !== swept_word[parity]) begin
          bad++;
          if (bad <= 8)
            fail($sformatf("%s: engine %0d pointer entry %0d holds %h after the sweep, %h at other entries of its index parity",
                           what, e, i, entry, swept_word[parity]));
        end
      end
    if (swept_word[0] === swept_word[1])
      fail($sformatf("%s: swept pointer entries hold %h at both index parities", what, swept_word[0]));
  endtask
`endif

  task automatic ecc_wait_posted(int timeout);
    int unsigned start;
    start = cycle;
    while ((db_queue.size() > 0 || db_valid) && cycle - start < timeout)
      @(posedge clk);
    if (db_queue.size() > 0 || db_valid)
      fail($sformatf("ECC sweep: %0d doorbells not taken after %0d cycles", db_queue.size(), timeout));
  endtask

  // EXACT LANE MODEL
  // The test QPs' lanes are filled while SCHED_EN is 0, so the order of their QPs and every visit follow
  // from the DRR rule alone, with credits always ahead.
  typedef struct {
    int qp;
    int len;
    int blocks;
    bit last;
  } ecc_pkt_t;

  bit          ecc_on = 1'b0;
  bit          ecc_member [4096];
  int          ecc_weight [4096];
  int          ecc_mtu    [4096];
  int          ecc_hdr    [4096];
  int          ecc_rem    [4096];
  int          ecc_def    [4096];
  int          ecc_frozen [4096];           // length of a head offer made before later doorbells, else 0
  bit          ecc_drop   [4096];
  int          ecc_order  [4][8][$];        // QPs of each lane in posting order
  ecc_pkt_t    ecc_expect [4][8][$];
  int unsigned ecc_seen = 0;

  function automatic void ecc_visits(int e, int v);
    int fifo[$];
    fifo = ecc_order[e][v];
    while (fifo.size() > 0) begin
      int q;
      int d;
      q = fifo.pop_front();
      if (ecc_drop[q])
        continue;
      d = ecc_def[q];
      forever begin
        ecc_pkt_t p;
        p.qp     = q;
        p.len    = (ecc_frozen[q] != 0) ? ecc_frozen[q] : ((ecc_rem[q] < ecc_mtu[q]) ? ecc_rem[q] : ecc_mtu[q]);
        p.last   = (ecc_frozen[q] != 0) ? (ecc_frozen[q] < ecc_mtu[q]) : (p.len == ecc_rem[q]);
        p.blocks = blocks_of(p.len, ecc_hdr[q]);
        ecc_frozen[q] = 0;
        if (d < p.blocks) begin
          d = d + 64 * ecc_weight[q];
          if (d < p.blocks)
            d = p.blocks;
        end
        ecc_expect[e][v].push_back(p);
        ecc_rem[q] -= p.len;
        d -= p.blocks;
        if (ecc_rem[q] == 0) begin
          d = 0;
          break;
        end
        if (d < blocks_of((ecc_rem[q] < ecc_mtu[q]) ? ecc_rem[q] : ecc_mtu[q], ecc_hdr[q])) begin
          fifo.push_back(q);
          break;
        end
      end
      ecc_def[q] = d;
    end
  endfunction

  function automatic void ecc_desc(logic [63:0] d);
    int       qp;
    int       e;
    int       v;
    ecc_pkt_t p;
    qp = int'(d[11:0]);
    if (!ecc_member[qp] || d[35:32] > 7)
      return;
    e = qp >> 10;
    v = int'(d[35:32]);
    ecc_seen++;
    if (ecc_expect[e][v].size() == 0) begin
      fail($sformatf("ECC sweep: descriptor %h for QP %0d on engine %0d VL %0d, none expected", d, qp, e, v));
      return;
    end
    p = ecc_expect[e][v].pop_front();
    if (qp != p.qp || int'(d[24:12]) != p.len || int'(d[31:25]) != p.blocks || d[36] != p.last)
      fail($sformatf("ECC sweep: engine %0d VL %0d gave QP %0d %0d bytes %0d blocks last %0d, expected QP %0d %0d bytes %0d blocks last %0d",
                     e, v, qp, d[24:12], d[31:25], d[36], p.qp, p.len, p.blocks, p.last));
  endfunction

  always @(posedge clk)
    if (ecc_on && judging && rst_n && desc_valid && desc_ready)
      ecc_desc(desc_data);

  function automatic int ecc_pending();
    int n;
    n = 0;
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++)
        n += ecc_expect[e][v].size();
    return n;
  endfunction

  // LANES UNDER TEST
  // Five lanes on every engine, each with four QPs in one context bank per engine:
  // slot 0 is the head when the lane is held, with a short offer and more bytes posted under it,
  // slot 1 the waiting entry, updated by a second doorbell at a weight of 64,
  // slots 2 and 3 wait in the store, where their words and links are flipped.
  // Lane 3 has four QPs of one packet a visit, so write-backs are refilled while still buffered.
  int ecc_lanes [5] = '{1, 2, 5, 6, 3};
  int ecc_qp [4][5][4];

  function automatic int ecc_pick(int e, int v, int slot, int want_parity);
    for (int k = 4 * slot + 12; k < 4 * slot + 16; k++) begin
      int q;
      q = qp_on(e, v, k, e);
      if (want_parity < 0 || (^q[9:0]) == want_parity[0])
        return q;
    end
    return qp_on(e, v, 4 * slot + 12, e);
  endfunction

  task automatic ecc_setup();
    for (int e = 0; e < 4; e++)
      for (int l = 0; l < 5; l++) begin
        int v;
        v = ecc_lanes[l];
        for (int s = 0; s < 4; s++) begin
          int q;
          int weight;
          int code;
          int hdr;
          // Engines 1 to 3 link the QP of index 0 behind slot 2 on lane 5, at both index parities
          if (l == 2 && s == 2 && e > 0)
            q = ecc_pick(e, v, s, (e == 2) ? 0 : 1);
          else if (l == 2 && s == 3 && e > 0)
            q = e << 10;
          else
            q = qp_on(e, v, 4 * s + 12, e);
          ecc_qp[e][l][s] = q;
          if (l == 4) begin
            weight = 1;
            code   = 5;
            hdr    = 64;
          end else begin
            case (s)
              0:       begin weight = 2;  code = 1; hdr = 10; end
              1:       begin weight = 64; code = 5; hdr = 0;  end
              2:       begin weight = 2;  code = 1; hdr = 64; end
              default: begin weight = 1;  code = 5; hdr = 64; end
            endcase
          end
          setup_qp(q, v, weight, code, hdr);
          ecc_member[q] = 1'b1;
          ecc_weight[q] = weight;
          ecc_mtu[q]    = mtu_bytes(code);
          ecc_hdr[q]    = hdr;
          ecc_drop[q]   = 1'b0;
        end
      end
  endtask

  // One round: the lanes are held, filled and flipped, then released and checked packet by packet
  task automatic ecc_round(int round, int lanes[$], int ctx_single, int ptr_single, int ctx_double, int ptr_double);
    logic [31:0] data;
    int          singles;
    int          fatals;
    int          n;
    int unsigned start;

    wr(REG_CTRL, 32'h1);
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        ecc_order[e][v].delete();
        ecc_expect[e][v].delete();
      end

    // Fill: slot by slot, so each lane takes its QPs in slot order
    for (int s = 0; s < 4; s++)
      foreach (lanes[i])
        for (int e = 0; e < 4; e++) begin
          int q;
          int bytes;
          q = ecc_qp[e][lanes[i]][s];
          if (ecc_drop[q])
            continue;
          if (lanes[i] == 4)
            bytes = 4096 * 6;
          else
            case (s)
              0:       bytes = 150;
              1:       bytes = 4096 * 2;
              2:       bytes = 256 * 14;
              default: bytes = 4096 * 6;
            endcase
          ecc_rem[q]    = bytes;
          ecc_def[q]    = 0;
          ecc_frozen[q] = 0;
          ecc_order[e][ecc_lanes[lanes[i]]].push_back(q);
          post(q, bytes);
        end
    ecc_wait_posted(3000);
    cycles(120);

    // Doorbells to the held head and waiting entry of the test lanes
    foreach (lanes[i])
      if (lanes[i] != 4)
        for (int e = 0; e < 4; e++) begin
          int q0;
          int q1;
          q0 = ecc_qp[e][lanes[i]][0];
          q1 = ecc_qp[e][lanes[i]][1];
          ecc_frozen[q0] = ecc_rem[q0];
          ecc_rem[q0] += 256 * 30;
          ecc_rem[q1] += 4096 * 2;
          post(q0, 256 * 30);
          post(q1, 4096 * 2);
        end
    ecc_wait_posted(3000);
    cycles(60);

    singles = 0;
    fatals  = 0;
    n       = 0;

`ifdef ECC_BACKDOOR
    // Links written by normal operation
    bd_request(1, 1'b1, 0, 0, 0, '0, 8, "dump of every pointer file");
    foreach (lanes[i])
      for (int e = 0; e < 4; e++) begin
        int q2;
        int q3;
        q2 = ecc_qp[e][lanes[i]][2];
        q3 = ecc_qp[e][lanes[i]][3];
        if (ecc_drop[q2] || ecc_drop[q3])
          continue;
        if ((q3 & 1023) == 0 && ptr_entry(q2) !== swept_word[^q2[9:0]])
          fail($sformatf("pointer 0 written behind QP %0d is %h, the sweep's word for its index parity is %h", q2,
                         ptr_entry(q2), swept_word[^q2[9:0]]));
      end

    // Flips: single context errors on slots 2 and 3 and single pointer errors on the link of slot 2, each
    // at the next bit of the round's range, or double errors where the round asks for them
    foreach (lanes[i])
      for (int e = 0; e < 4; e++) begin
        int q2;
        int q3;
        if (lanes[i] == 4)
          continue;
        q2 = ecc_qp[e][lanes[i]][2];
        q3 = ecc_qp[e][lanes[i]][3];
        if (ctx_single >= 0) begin
          ctx_flip(q2, 64'd1 << ((ctx_single + 2 * n) % 64));
          ctx_flip(q3, 64'd1 << ((ctx_single + 2 * n + 1) % 64));
          singles += 2;
        end
        if (ctx_double >= 0) begin
          int a;
          int b;
          a = (ctx_double + 4 * n + (n & 3)) % 64;
          b = (a + 29 + 2 * n) % 64;
          ctx_flip(q2, (64'd1 << a) | (64'd1 << b));
          ecc_drop[q2] = 1'b1;
          tainted[q2]  = 1'b1;
          fatals++;
        end
        if (ptr_single >= 0) begin
          ptr_flip(q2, 16'd1 << ((ptr_single + n) % 16));
          singles++;
        end
        if (ptr_double >= 0) begin
          int a;
          a = (ptr_double + 5 * e) % 16;
          ptr_flip(q2, (16'd1 << a) | (16'd1 << ((a + 7 + 2 * e) % 16)));
        end
        n++;
      end
`endif

    // Release and follow every lane to its end
    for (int e = 0; e < 4; e++)
      foreach (lanes[i])
        ecc_visits(e, ecc_lanes[lanes[i]]);
    if (ptr_double >= 0) begin
      for (int q = 0; q < 4096; q++)
        if (ecc_member[q])
          tainted[q] = 1'b1;
      ecc_on = 1'b0;
    end else begin
      ecc_on = 1'b1;
    end
    wr(REG_CTRL, 32'h3);
    start = cycle;
    if (ptr_double >= 0) begin
      cycles(600);
    end else begin
      while (ecc_pending() > 0 && cycle - start < 8000)
        @(posedge clk);
      if (ecc_pending() > 0)
        fail($sformatf("ECC round %0d: %0d packets not described after %0d cycles", round, ecc_pending(),
                       cycle - start));
      cycles(40);
    end

    // Counters, the held error, and a doorbell to each QP whose word stays uncorrectable
    if (ctx_double >= 0) begin
      for (int e = 0; e < 4; e++) begin
        int q;
        q = ecc_qp[e][lanes[e % lanes.size()]][2];
        post(q, 512);
        fatals++;
      end
      cycles(150);
    end
    rd(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), data);
    if (data !== 32'(singles))
      fail($sformatf("ECC round %0d: CNT_ECC_CORRECTED %0d after %0d single errors", round, data, singles));
    rd(REG_CNT_BASE + 12'(4 * CNT_FATAL), data);
    if (data !== 32'(fatals))
      fail($sformatf("ECC round %0d: CNT_ECC_FATAL %0d after %0d reads of double context errors", round, data,
                     fatals));
    rd(REG_STATUS, data);
    if (data !== ((ptr_double >= 0) ? 32'hf1 : 32'h1))
      fail($sformatf("ECC round %0d: STATUS %h", round, data));
    wr(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), 32'h0);
    wr(REG_CNT_BASE + 12'(4 * CNT_FATAL), 32'h0);
    ecc_on = 1'b0;
    note($sformatf("ECC round %0d: %0d single and %0d uncorrectable errors, %0d packets followed", round, singles,
                   fatals, ecc_seen));
  endtask

  task automatic run_ecc_sweep();
    int all_lanes[$];
    int one_lane[$];

    // A fresh core reset, the swept stores, and the lanes under test
    pins_low(1'b1, 1'b0);
    #(reset_min_ns + 0.29);
    release_core();
    wait_sweep();
`ifdef ECC_BACKDOOR
    check_swept_stores("sweep");
`endif
    merge_window = 20000;
    cr_auto = 8'hff;
    desc_ready_pct = 100;
    for (int q = 0; q < 4096; q++)
      ecc_member[q] = 1'b0;
    ecc_setup();
    all_lanes = '{0, 1, 2, 3, 4};

`ifdef ECC_BACKDOOR
    ecc_round(1, all_lanes, 0, 0, -1, -1);
    ecc_round(2, all_lanes, 32, 2, -1, -1);

    // Double context errors on slot 2 of three lanes, with single errors on their links
    one_lane = '{0, 1, 2};
    ecc_round(3, one_lane, -1, 3, 0, -1);

    // A double pointer error on every engine is held until the core reset
    one_lane = '{3};
    ecc_round(4, one_lane, -1, -1, -1, 0);
    stop_refill();
    drain(4000, "after the pointer errors");
`else
    // Lane cases alone, without flips
    ecc_round(1, all_lanes, -1, -1, -1, -1);
`endif
    pins_low(1'b1, 1'b0);
    #(reset_min_ns + 0.41);
    release_core();
    wait_sweep();
    rd_check(REG_STATUS, 32'h1, "STATUS after the core reset that ends the ECC sweep");
    rd_check(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), 32'h0, "CNT_ECC_CORRECTED after the core reset");
    merge_window = 400;
  endtask
