`timescale 1ns/1ps

module wateree_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERR_INJECT  = 12'h00C;
  localparam logic [11:0] REG_ATTR_INDEX  = 12'h010;
  localparam logic [11:0] REG_ATTR_DATA   = 12'h014;
  localparam logic [11:0] REG_SL2VL_LO    = 12'h020;
  localparam logic [11:0] REG_SL2VL_HI    = 12'h024;
  localparam logic [11:0] REG_HIGH_LIMIT  = 12'h030;
  localparam logic [11:0] REG_CNT_BASE    = 12'h040;
  localparam logic [11:0] REG_CREDIT_BASE = 12'h080;
  localparam logic [11:0] REG_HIGH_BASE   = 12'h100;
  localparam logic [11:0] REG_LOW_BASE    = 12'h200;

  localparam int CNT_INVALID   = 0;
  localparam int CNT_VL        = 1;
  localparam int CNT_MALFORMED = 2;
  localparam int CNT_OVERFLOW  = 3;
  localparam int CNT_CORRECTED = 4;
  localparam int CNT_FATAL     = 5;
  localparam int CNT_PARITY    = 6;

  localparam int MAX_BYTES     = 8388607;
  localparam int SWEEP_CYCLES  = 256;
  localparam real APB_PERIOD   = 10.0;

  // PORTS
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [63:0] db_data = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b1;
  logic [63:0] desc_data;
  logic        cr_valid = 1'b0;
  logic [3:0]  cr_vl = '0;
  logic [11:0] cr_fccl = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        scan_apb_in = 1'b0;
  logic        scan_apb_out;

  wateree dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_data      (db_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .cr_valid     (cr_valid),
    .cr_vl        (cr_vl),
    .cr_fccl      (cr_fccl),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_apb_in  (scan_apb_in),
    .scan_apb_out (scan_apb_out)
  );

  // RUN STATE
  string       test = "workload";
  int          seed = 1;
  real         clk_period = 1.176;
  real         reset_min_ns = 40.0;         // 8 clk and 4 apb_pclk cycles for rst_n, 4 of each for apb_presetn
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 150000;
  int          errors = 0;
  bit          finished = 1'b0;
  realtime     pclk_edge_time = -1.0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0t) [%s] %s", cycle, $realtime, test, msg);
    if (errors == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string msg);
    $display("NOTE cycle %0d [%s] %s", cycle, test, msg);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts at an odd phase, and 10 ns against 1.176 ns is a non-integer ratio
  initial begin
    #3.71;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_pclk = ~apb_pclk;
      if (apb_pclk)
        pclk_edge_time = $realtime;
    end
  end

  // ATTRIBUTE AND CONFIGURATION SHADOW
  logic [14:0] attr_rec [4096];
  bit          attr_bad [4096];
  logic [31:0] sl2vl_lo = 32'h7654_3210;
  logic [31:0] sl2vl_hi = 32'h7654_3210;
  int          qp_hdr   [4096];

  function automatic int sl2vl_of(int sl);
    logic [63:0] map;
    map = {sl2vl_hi, sl2vl_lo};
    return int'(map[sl*4 +: 4]);
  endfunction

  function automatic int mtu_bytes(int code);
    return 256 << (code - 1);
  endfunction

  function automatic int blocks_of(int len, int hdr);
    return (len + hdr + 63) / 64;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    int unsigned cyc;
    int unsigned bytes;
  } recent_t;

  typedef struct {
    int unsigned bytes;
    int unsigned hdr;
    int unsigned cyc;
    int unsigned data_at;
  } vl15_t;

  typedef struct {
    int unsigned cyc;
    int          val;
  } cr_hist_t;

  int unsigned outstanding  [4096];
  int          msg_vl       [4096];
  int          msg_mtu      [4096];
  int          msg_hdr      [4096];
  int          msg_weight   [4096];
  int unsigned backlog_since[4096];
  bit          tainted      [4096];
  int unsigned qp_descs     [4096];
  int unsigned qp_blocks    [4096];
  recent_t     recent       [4096][$];
  bit          active       [int];
  int          lane_qps     [4][8][$];
  vl15_t       vl15_q       [$];
  int          exp_cnt      [7];
  int unsigned db_taken_total = 0;
  int unsigned data_out_total = 0;
  int unsigned vl15_out_total = 0;
  int unsigned vl_descs     [16];
  int unsigned vl_blocks    [16];
  int unsigned engine_descs [4];
  int unsigned last_desc_cycle = 0;

  // Descriptor sequence
  bit          seq_locked = 1'b0;
  int unsigned seq_next = 0;

  // Credit model per data VL
  int          fctbs [8];
  int          fccl_last [8];
  cr_hist_t    cr_hist [8][$];
  int unsigned cr_window = 3000;

  // Check controls
  int unsigned merge_window = 400;
  bit          drr_check = 1'b0;
  int          drr_other_min_pkts = 12;
  int unsigned vl15_max_between = 88;
  int unsigned vl15_max_latency = 0;
  bit          refill_on = 1'b0;
  bit          refill_set [4096];
  int          refill_min_pkts = 4;
  int          refill_max_pkts = 40;

  // DRR runs per engine and lane
  int          run_qp  [4][8];
  int          run_len [4][8];
  int          ready_len    [4][8];       // packets of the run while another QP was ready
  int          ready_blocks [4][8];       // their blocks, but for the newest packet
  int          ready_newest [4][8];
  int          ready_longest [4][8];
  int unsigned drr_last_cycle [4][8];      // of the lane's last packet under the DRR check
  int unsigned drr_longest_gap [4][8];

  // Measurement window
  int unsigned win_left = 0;
  bit          win_done = 1'b0;
  int unsigned win_descs = 0;
  int unsigned win_vl_descs  [16];
  int unsigned win_vl_blocks [16];
  int unsigned win_engine_vl [4][16];
  int unsigned win_start_cycle = 0;
  realtime     win_start_time = 0;
  realtime     win_end_time = 0;

  // Reset tracking
  int unsigned core_release_cycle = 0;
  bit          judging = 1'b0;              // nothing is judged mark the first reset
  bit          core_swept = 1'b0;

  // DOORBELL DRIVER
  logic [63:0] db_queue [$];
  bit          db_taken = 1'b0;
  bit          db_hold_in_reset = 1'b0;

  function automatic logic [63:0] doorbell(int qp, longint bytes, int hdr, int reserved = 0);
    logic [63:0] d;
    d[11:0]  = qp[11:0];
    d[18:12] = hdr[6:0];
    d[31:19] = reserved[12:0];
    d[63:32] = bytes[31:0];
    return d;
  endfunction

  function automatic void post_raw(logic [63:0] d);
    db_queue.push_back(d);
  endfunction

  function automatic void post(int qp, longint bytes);
    db_queue.push_back(doorbell(qp, bytes, qp_hdr[qp]));
  endfunction

  always @(negedge clk) begin
    if (db_taken || !db_valid) begin
      db_taken = 1'b0;
      if (db_queue.size() > 0 && (rst_n || db_hold_in_reset)) begin
        db_data  = db_queue.pop_front();
        db_valid = 1'b1;
      end else begin
        db_valid = 1'b0;
      end
    end
  end

  // CREDIT DRIVER
  typedef struct {
    int vl;
    int val;
  } cr_req_t;

  cr_req_t     cr_q [$];
  logic [7:0]  cr_auto = '0;
  int          cr_auto_next = 0;
  int          cr_auto_ahead = 2048;

  function automatic void credit(int vl, int val);
    cr_req_t r;
    r.vl  = vl;
    r.val = val & 4095;
    cr_q.push_back(r);
  endfunction

  always @(negedge clk) begin
    cr_valid = 1'b0;
    if (rst_n) begin
      if (cr_q.size() > 0) begin
        cr_req_t r;
        r = cr_q.pop_front();
        cr_valid = 1'b1;
        cr_vl    = r.vl[3:0];
        cr_fccl  = r.val[11:0];
      end else if (cr_auto != 0) begin
        for (int i = 0; i < 8; i++) begin
          int v;
          v = (cr_auto_next + i) % 8;
          if (cr_auto[v]) begin
            cr_valid = 1'b1;
            cr_vl    = v[3:0];
            cr_fccl  = 12'((fctbs[v] + cr_auto_ahead) & 4095);
            cr_auto_next = v + 1;
            break;
          end
        end
      end
    end
  end

  // PACKET BUILDER
  int desc_ready_pct = 100;

  always @(negedge clk)
    desc_ready = ($urandom_range(99) < desc_ready_pct);

  // SCOREBOARD: CORE RESET
  function automatic void sb_core_reset();
    foreach (active[q]) begin
      outstanding[q] = 0;
      recent[q].delete();
    end
    active.delete();
    for (int q = 0; q < 4096; q++) begin
      attr_rec[q] = '0;
      attr_bad[q] = 1'b0;
      tainted[q] = 1'b0;
      refill_set[q] = 1'b0;
    end
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        lane_qps[e][v].delete();
        run_qp[e][v] = -1;
        run_len[e][v] = 0;
        ready_len[e][v] = 0;
      end
    vl15_q.delete();
    foreach (exp_cnt[i])
      exp_cnt[i] = 0;
    for (int v = 0; v < 8; v++) begin
      cr_hist_t h;
      fctbs[v] = 0;
      fccl_last[v] = 0;
      cr_hist[v].delete();
      h.cyc = 0;
      h.val = 0;
      cr_hist[v].push_back(h);
    end
    sl2vl_lo = 32'h7654_3210;
    sl2vl_hi = 32'h7654_3210;
    seq_locked = 1'b0;
    core_swept = 1'b0;
    refill_on = 1'b0;
    cr_auto = '0;
    cr_q.delete();
  endfunction

  // SCOREBOARD: DOORBELL
  function automatic void sb_doorbell(logic [63:0] d);
    int          qp;
    int          hdr;
    int          reserved;
    longint      bytes;
    logic [14:0] rec;
    int          weight;
    int          code;
    int          vl;
    recent_t     r;
    qp       = int'(d[11:0]);
    hdr      = int'(d[18:12]);
    reserved = int'(d[31:19]);
    bytes    = longint'(d[63:32]);
    db_taken_total++;

    if (reserved != 0 || bytes == 0 || bytes > MAX_BYTES || (qp == 0 && bytes > 256)) begin
      exp_cnt[CNT_MALFORMED]++;
      return;
    end

    if (qp == 0) begin
      vl15_t e;
      e.bytes   = int'(bytes);
      e.hdr     = hdr;
      e.cyc     = cycle;
      e.data_at = data_out_total;
      vl15_q.push_back(e);
      return;
    end

    rec    = attr_rec[qp];
    weight = int'(rec[11:4]);
    code   = int'(rec[14:12]);
    if (attr_bad[qp] || weight == 0 || code < 1 || code > 5) begin
      exp_cnt[CNT_INVALID]++;
      return;
    end
    vl = sl2vl_of(int'(rec[3:0]));
    if (vl > 7) begin
      exp_cnt[CNT_VL]++;
      return;
    end
    if (!tainted[qp] && longint'(outstanding[qp]) + bytes > MAX_BYTES) begin
      exp_cnt[CNT_OVERFLOW]++;
      return;
    end

    if (outstanding[qp] == 0) begin
      int e;
      bit found;
      e = qp >> 10;
      msg_vl[qp]        = vl;
      msg_mtu[qp]       = mtu_bytes(code);
      msg_hdr[qp]       = hdr;
      msg_weight[qp]    = weight;
      backlog_since[qp] = cycle;
      active[qp]        = 1'b1;
      found = 1'b0;
      foreach (lane_qps[e][vl][i])
        if (lane_qps[e][vl][i] == qp)
          found = 1'b1;
      if (!found)
        lane_qps[e][vl].push_back(qp);
    end
    outstanding[qp] += int'(bytes);
    r.cyc   = cycle;
    r.bytes = int'(bytes);
    recent[qp].push_back(r);
  endfunction

  // SCOREBOARD: CREDITS
  function automatic void sb_credit(int vl, int val);
    cr_hist_t h;
    if (vl > 7)
      return;
    h.cyc = cycle;
    h.val = val;
    if (cr_hist[vl].size() > 0 && cr_hist[vl][$].val == val)
      return;
    cr_hist[vl].push_back(h);
    fccl_last[vl] = val;
    while (cr_hist[vl].size() > 2 && cr_hist[vl][1].cyc + 4 + cr_window < cycle)
      void'(cr_hist[vl].pop_front());
  endfunction

  // A packet may go when some limit that was in force while it could have been decided covers it
  function automatic void credit_check(int vl, int blocks, int qp);
    bit ok;
    ok = 1'b0;
    foreach (cr_hist[vl][i]) begin
      if (i == 0 || cr_hist[vl][i].cyc + 4 <= cycle) begin
        if (((cr_hist[vl][i].val - (fctbs[vl] + blocks)) & 4095) <= 2048)
          ok = 1'b1;
      end
    end
    if (!ok)
      fail($sformatf("credit rule broken: VL %0d QP %0d packet of %0d blocks at FCTBS %0d, last FCCL %0d", vl, qp,
                     blocks, fctbs[vl], fccl_last[vl]));
    fctbs[vl] = (fctbs[vl] + blocks) & 4095;
  endfunction

  // SCOREBOARD: DRR
  function automatic bit other_backlogged(int e, int v, int qp);
    foreach (lane_qps[e][v][i]) begin
      int q;
      q = lane_qps[e][v][i];
      if (q != qp && !tainted[q] && outstanding[q] > drr_other_min_pkts * msg_mtu[q] && backlog_since[q] + 300 < cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A QP gains its quantum only below one packet of deficit, so no visit holds more than the quantum plus one
  // packet less a block, and an extension adds exactly one packet. Counted in blocks, the bound also holds for a
  // short packet in mid-visit. With full packets it allows (quantum + packet - 1) / packet + 1 packets in a row.
  function automatic int drr_visit_blocks(int qp);
    return msg_weight[qp] * 64 + blocks_of(msg_mtu[qp], msg_hdr[qp]) - 1;
  endfunction

  function automatic int drr_limit(int qp);
    return drr_visit_blocks(qp) / blocks_of(msg_mtu[qp], msg_hdr[qp]) + 1;
  endfunction

  // The run is counted from its first packet that finds another QP ready, since a QP alone in its lane goes on
  // from visit to visit until the other QP reaches the engine.
  function automatic void drr_step(int qp, int vl, int blocks);
    int e;
    e = qp >> 10;
    if (run_qp[e][vl] == qp) begin
      run_len[e][vl]++;
    end else begin
      run_qp[e][vl]    = qp;
      run_len[e][vl]   = 1;
      ready_len[e][vl] = 0;
    end
    if (drr_check) begin
      if (drr_last_cycle[e][vl] != 0 && cycle - drr_last_cycle[e][vl] > drr_longest_gap[e][vl])
        drr_longest_gap[e][vl] = cycle - drr_last_cycle[e][vl];
      drr_last_cycle[e][vl] = cycle;
    end
    if (!drr_check || !other_backlogged(e, vl, qp)) begin
      ready_len[e][vl] = 0;
      return;
    end
    ready_blocks[e][vl] = (ready_len[e][vl] == 0) ? 0 : ready_blocks[e][vl] + ready_newest[e][vl];
    ready_newest[e][vl] = blocks;
    ready_len[e][vl]++;
    if (ready_len[e][vl] > ready_longest[e][vl])
      ready_longest[e][vl] = ready_len[e][vl];
    if (ready_blocks[e][vl] > drr_visit_blocks(qp)) begin
      fail($sformatf("DRR bound: QP %0d (weight %0d) sent %0d packets in a row on engine %0d VL %0d with another QP ready%s",
                     qp, msg_weight[qp], ready_len[e][vl], e, vl,
                     $sformatf(", %0d blocks before the last, at most %0d (bound %0d full packets)", ready_blocks[e][vl],
                               drr_visit_blocks(qp), drr_limit(qp))));
      ready_len[e][vl] = 0;
    end
  endfunction

  // SCOREBOARD: DESCRIPTOR
  function automatic int new_message_bytes(int qp);
    int m;
    m = mtu_bytes(int'(attr_rec[qp][14:12]));
    return m * $urandom_range(refill_max_pkts, refill_min_pkts) + $urandom_range(m - 1, 0) + 1;
  endfunction

  // Packets of a QP after its marked packet, until the other QP of its lane is described
  int          follow_other [int];
  int          follow_len   [int];
  int          follow_state [int];              // 1 before the marked packet, 2 counting, 3 done
  int          follow_count [int];

  function automatic void follow_step(int qp, int len);
    if (follow_state.exists(qp)) begin
      if (follow_state[qp] == 1 && len == follow_len[qp])
        follow_state[qp] = 2;
      else if (follow_state[qp] == 2)
        follow_count[qp]++;
    end
    foreach (follow_other[x])
      if (follow_other[x] == qp && follow_state[x] == 2)
        follow_state[x] = 3;
  endfunction

  function automatic void sb_desc(logic [63:0] d);
    int qp;
    int len;
    int blocks;
    int vl;
    bit last;
    int seq;
    qp     = int'(d[11:0]);
    len    = int'(d[24:12]);
    blocks = int'(d[31:25]);
    vl     = int'(d[35:32]);
    last   = d[36];
    seq    = int'(d[63:37]);
    last_desc_cycle = cycle;

    // Sequence since the core reset
    if (!seq_locked) begin
      if (seq != 0 && seq != 1)
        fail($sformatf("first descriptor after reset has sequence %0d", seq));
      seq_locked = 1'b1;
    end else if (seq != int'(seq_next)) begin
      fail($sformatf("descriptor sequence %0d, expected %0d", seq, seq_next));
    end
    seq_next = (seq + 1) % (1 << 27);

    if (win_left > 0) begin
      win_descs++;
      win_vl_descs[vl]++;
      win_vl_blocks[vl] += blocks;
      win_engine_vl[qp >> 10][vl]++;
    end
    vl_descs[vl]++;
    vl_blocks[vl] += blocks;

    // VL15
    if (vl == 15) begin
      vl15_t e;
      vl15_out_total++;
      if (qp != 0)
        fail($sformatf("VL15 descriptor for QP %0d", qp));
      if (vl15_q.size() == 0) begin
        fail("VL15 descriptor without a VL15 doorbell");
        return;
      end
      e = vl15_q.pop_front();
      if (len != int'(e.bytes) || !last || blocks != blocks_of(len, e.hdr))
        fail($sformatf("VL15 descriptor %h: length %0d last %0d blocks %0d, expected %0d bytes, last, %0d blocks", d, len,
                       last, blocks, e.bytes, blocks_of(e.bytes, e.hdr)));
      if (data_out_total - e.data_at > vl15_max_between)
        fail($sformatf("VL15 descriptor came after %0d data descriptors", data_out_total - e.data_at));
      if (vl15_max_latency != 0 && cycle - e.cyc > vl15_max_latency)
        fail($sformatf("VL15 descriptor took %0d cycles from its doorbell", cycle - e.cyc));
      return;
    end

    // Data VLs
    data_out_total++;
    if (follow_other.size() > 0)
      follow_step(qp, len);
    engine_descs[qp >> 10]++;
    if (vl > 7) begin
      fail($sformatf("descriptor %h on VL %0d", d, vl));
      return;
    end
    credit_check(vl, blocks, qp);
    if (qp == 0) begin
      fail("QP 0 described on a data VL");
      return;
    end
    if (tainted[qp]) begin
      outstanding[qp] = (outstanding[qp] > len) ? outstanding[qp] - len : 0;
      if (outstanding[qp] == 0 && active.exists(qp)) begin
        active.delete(qp);
        if (refill_on && refill_set[qp])
          post(qp, new_message_bytes(qp));
      end
      return;
    end
    if (outstanding[qp] == 0) begin
      fail($sformatf("descriptor for QP %0d, which has nothing outstanding: %h", qp, d));
      return;
    end
    if (vl != msg_vl[qp])
      fail($sformatf("QP %0d described on VL %0d, its doorbells mapped to VL %0d", qp, vl, msg_vl[qp]));
    if (blocks != blocks_of(len, msg_hdr[qp]))
      fail($sformatf("QP %0d: %0d bytes with %0d header bytes described as %0d blocks", qp, len, msg_hdr[qp], blocks));

    // Length and last flag against the bytes the engine could have held when it made the offer
    begin
      bit      ok;
      longint  r;
      int      k;
      while (recent[qp].size() > 0 && recent[qp][0].cyc + merge_window < cycle)
        void'(recent[qp].pop_front());
      ok = 1'b0;
      r  = outstanding[qp];
      k  = recent[qp].size();
      forever begin
        if (r >= len && len >= 1) begin
          int expect_len;
          expect_len = (r < msg_mtu[qp]) ? int'(r) : msg_mtu[qp];
          if (len == expect_len && last == (r == len))
            ok = 1'b1;
        end
        if (ok || k == 0)
          break;
        k--;
        r -= recent[qp][k].bytes;
        if (r <= 0)
          break;
      end
      if (!ok)
        fail($sformatf("QP %0d: packet of %0d bytes, last %0d, with %0d bytes outstanding at MTU %0d", qp, len, last,
                       outstanding[qp], msg_mtu[qp]));
    end

    outstanding[qp] = (outstanding[qp] > len) ? outstanding[qp] - len : 0;
    qp_descs[qp]++;
    qp_blocks[qp] += blocks;
    drr_step(qp, vl, blocks);
    if (outstanding[qp] == 0) begin
      active.delete(qp);
      recent[qp].delete();
      backlog_since[qp] = '1;
      if (refill_on && refill_set[qp])
        post(qp, new_message_bytes(qp));
    end
  endfunction

  // MONITOR
  bit          desc_hold = 1'b0;
  logic [63:0] desc_prev = '0;

  always @(posedge clk) begin
    cycle++;
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
    if (!judging) begin
      desc_hold = 1'b0;
    end else if (!rst_n) begin
      if (db_valid && db_ready)
        fail("doorbell taken while rst_n is 0");
      if (desc_valid && desc_ready)
        fail("descriptor handed over while rst_n is 0");
      desc_hold = 1'b0;
    end else begin
      if (cycle <= core_release_cycle + SWEEP_CYCLES && (db_ready || desc_valid))
        fail($sformatf("db_ready %0d desc_valid %0d within %0d cycles of the core reset's end", db_ready, desc_valid,
                       cycle - core_release_cycle));
      if (desc_hold && (!desc_valid || desc_data != desc_prev))
        fail($sformatf("descriptor %h withdrawn or changed before desc_ready", desc_prev));
      if (db_valid && db_ready) begin
        sb_doorbell(db_data);
        db_taken = 1'b1;
      end
      if (desc_valid && desc_ready)
        sb_desc(desc_data);
      if (cr_valid)
        sb_credit(int'(cr_vl), int'(cr_fccl));
      desc_hold = desc_valid && !desc_ready;
      desc_prev = desc_data;
    end
    if (win_left > 0) begin
      win_left--;
      if (win_left == 0) begin
        win_done = 1'b1;
        win_end_time = $realtime;
      end
    end
  end

  // The reset pins gate the handshakes within gate delays
  always @(negedge rst_n) begin
    sb_core_reset();
    if (!db_hold_in_reset) begin
      db_queue.delete();
      db_valid = 1'b0;
      db_taken = 1'b0;
    end
    #0.02;
    if (!rst_n && (db_ready || desc_valid))
      fail($sformatf("db_ready %0d desc_valid %0d just after rst_n fell", db_ready, desc_valid));
  end

  always @(posedge rst_n)
    core_release_cycle = cycle;

  always @(negedge apb_presetn) begin
    #0.02;
    if (!apb_presetn && apb_pready)
      fail("apb_pready 1 just after apb_presetn fell");
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready)
      fail("apb_pready 1 while apb_presetn is 0");
    if (!apb_presetn && apb_psel && apb_penable && apb_pready)
      fail("APB transfer completed while apb_presetn is 0");
  end

  // APB REQUESTER
  int          apb_last_cycles = 0;
  int          apb_max_cycles = 0;
  int          apb_limit = 300;

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit done);
    int n;
    done   = 1'b0;
    slverr = 1'b0;
    rdata  = '0;
    if ($realtime == pclk_edge_time)
      #0.3;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : $urandom;
    @(posedge apb_pclk);
    n = 0;
    if (apb_presetn) begin
      #0.3;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        n++;
        if (!apb_presetn)
          break;
        if (apb_pready) begin
          done   = 1'b1;
          rdata  = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (n > apb_limit) begin
          fail($sformatf("APB access to %h still waiting after %0d cycles", addr, n));
          break;
        end
      end
    end
    apb_last_cycles = n;
    if (done && n > apb_max_cycles)
      apb_max_cycles = n;
    #0.3;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    apb_xfer(1'b1, addr, data, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("APB write %h to %h: done %0d pslverr %0d", data, addr, done, slverr));
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_xfer(1'b0, addr, '0, data, slverr, done);
    if (!done || slverr)
      fail($sformatf("APB read of %h: done %0d pslverr %0d", addr, done, slverr));
  endtask

  task automatic rd_check(input logic [11:0] addr, input logic [31:0] expect_data, input string what = "");
    logic [31:0] data;
    rd(addr, data);
    if (data !== expect_data)
      fail($sformatf("register %h %s reads %h, expected %h", addr, what, data, expect_data));
  endtask

  task automatic access_err(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    apb_xfer(write, addr, wdata, rdata, slverr, done);
    if (!done || !slverr)
      fail($sformatf("%s %s %h: done %0d pslverr %0d, expected an error", what, write ? "write to" : "read of", addr,
                     done, slverr));
  endtask

  // CONFIGURATION HELPERS
  task automatic set_attr(int qp, int sl, int weight, int code, bit bad_parity = 1'b0);
    if (bad_parity)
      wr(REG_ERR_INJECT, 32'h100);
    wr(REG_ATTR_INDEX, qp);
    wr(REG_ATTR_DATA, {17'd0, code[2:0], weight[7:0], sl[3:0]});
    attr_rec[qp] = {code[2:0], weight[7:0], sl[3:0]};
    attr_bad[qp] = bad_parity;
  endtask

  // One QP on a data VL: the SL is the VL itself or the VL plus 8, both mapped by the reset map
  task automatic setup_qp(int qp, int vl, int weight, int code, int hdr);
    int sl;
    sl = vl + (($urandom_range(1) == 1) ? 8 : 0);
    if (sl2vl_of(sl) != vl)
      sl = (sl2vl_of(vl) == vl) ? vl : vl + 8;
    qp_hdr[qp] = hdr;
    set_attr(qp, sl, weight, code);
  endtask

  task automatic set_sl2vl(logic [31:0] lo, logic [31:0] hi);
    wr(REG_SL2VL_LO, lo);
    wr(REG_SL2VL_HI, hi);
    sl2vl_lo = lo;
    sl2vl_hi = hi;
  endtask

  task automatic set_table(bit high, int index, int vl, int weight);
    wr((high ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(index * 4), {16'd0, weight[7:0], 4'd0, vl[3:0]});
  endtask

  task automatic clear_tables();
    for (int i = 0; i < 64; i++) begin
      if (i < 8)
        set_table(1'b0, i, 0, 0);
      set_table(1'b1, i, 0, 0);
    end
  endtask

  task automatic low_only_tables();
    for (int i = 0; i < 8; i++)
      set_table(1'b0, i, i, 64);
  endtask

  // A QP number on an engine, with a chosen context bank
  function automatic int qp_on(int engine, int vl, int k, int bank = -1);
    int idx;
    int b;
    b   = (bank >= 0) ? bank : ((k + vl + 1) & 3);
    idx = (vl << 7) | ((k & 31) << 2) | b;
    if (engine == 0 && idx == 0)
      idx = 12'h3fc;
    return (engine << 10) | idx;
  endfunction

  // WAITS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit idle_now();
    foreach (active[q])
      if (!tainted[q])
        return 1'b0;
    return vl15_q.size() == 0 && db_queue.size() == 0 && !db_valid;
  endfunction

  task automatic drain(int timeout, string what);
    int unsigned start;
    start = cycle;
    while (!idle_now()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        int shown;
        shown = 0;
        fail($sformatf("%s: not drained after %0d cycles, %0d VL15 doorbells waiting, %0d doorbells unsent", what,
                       timeout, vl15_q.size(), db_queue.size()));
        foreach (active[q]) begin
          if (!tainted[q] && shown < 6) begin
            note($sformatf("  QP %0d engine %0d VL %0d: %0d bytes outstanding", q, q >> 10, msg_vl[q], outstanding[q]));
            shown++;
          end
        end
        break;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic drain_qp(int qp, int timeout, string what);
    int unsigned start;
    start = cycle;
    while (outstanding[qp] != 0 || db_queue.size() != 0 || db_valid) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: QP %0d still has %0d bytes outstanding after %0d cycles", what, qp, outstanding[qp], timeout));
        break;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic measure(int len, output real rate);
    @(negedge clk);
    win_descs = 0;
    foreach (win_vl_descs[i]) begin
      win_vl_descs[i]  = 0;
      win_vl_blocks[i] = 0;
      for (int e = 0; e < 4; e++)
        win_engine_vl[e][i] = 0;
    end
    win_done        = 1'b0;
    win_start_cycle = cycle + 1;
    win_start_time  = $realtime;
    win_left        = len;
    wait (win_done);
    rate = real'(win_descs) / real'(len);
  endtask

  // RESETS
  task automatic pins_low(bit core, bit apb);
    if (apb) begin
      apb_presetn = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    if (core) begin
      judging = 1'b1;
      rst_n   = 1'b0;
    end
  endtask

  // Release away from both clock edges
  task automatic release_core();
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep(int timeout = 2000);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    int unsigned start;
    start = cycle;
    forever begin
      apb_xfer(1'b0, REG_STATUS, '0, data, slverr, done);
      if (done && !slverr)
        break;
      if (cycle - start > timeout) begin
        fail("STATUS never became readable after the core reset");
        break;
      end
    end
    if (!data[0])
      fail($sformatf("STATUS %h after the sweep, sweep-done bit clear", data));
    if (cycle < core_release_cycle + SWEEP_CYCLES)
      fail($sformatf("registers answered %0d cycles after the core reset, inside the sweep", cycle - core_release_cycle));
    core_swept = 1'b1;
  endtask

  // Both resets from power-up, then the sweep
  task automatic power_up();
    #0.3;
    pins_low(1'b1, 1'b1);
    #(reset_min_ns + 20.0 + $urandom_range(1000) / 100.0);
    apb_presetn = 1'b1;
    #(1.37 + $urandom_range(500) / 100.0);
    release_core();
    wait_sweep();
    $asserton;
  endtask

  // END OF RUN
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
`ifdef LOOP_MONITORS
    loop_report();
`endif
    $display("SUMMARY [%s] cycles %0d, doorbells taken %0d, data descriptors %0d, VL15 descriptors %0d, longest APB access %0d cycles",
             test, cycle, db_taken_total, data_out_total, vl15_out_total, apb_max_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    end
    $finish;
  endtask

  // Counters and credit registers against the model, with no traffic in flight
  task automatic check_counters(string what, bit ecc = 1'b0);
    logic [31:0] data;
    for (int i = 0; i < 7; i++) begin
      int expect_count;
      if (i == CNT_CORRECTED || i == CNT_FATAL)
        continue;
      expect_count = (exp_cnt[i] > 16'hffff) ? 16'hffff : exp_cnt[i];
      rd(REG_CNT_BASE + 12'(4 * i), data);
      if (data !== 32'(expect_count))
        fail($sformatf("%s: counter at %h reads %0d, expected %0d", what, REG_CNT_BASE + 12'(4 * i), data,
                       expect_count));
    end
  endtask

  task automatic check_credit_regs(string what);
    logic [31:0] data;
    for (int v = 0; v < 8; v++) begin
      rd(REG_CREDIT_BASE + 12'(4 * v), data);
      if (data[11:0] !== 12'(fctbs[v]) || data[27:16] !== 12'(fccl_last[v]) || data[31:28] !== 0 || data[15:12] !== 0)
        fail($sformatf("%s: CREDIT_VL%0d reads %h, expected FCTBS %0d FCCL %0d", what, v, data, fctbs[v],
                       fccl_last[v]));
    end
  endtask

  // TRAFFIC HELPERS
  task automatic start_refill(int qps[$]);
    foreach (qps[i]) begin
      refill_set[qps[i]] = 1'b1;
      if (outstanding[qps[i]] == 0)
        post(qps[i], new_message_bytes(qps[i]));
    end
    refill_on = 1'b1;
  endtask

  task automatic stop_refill();
    refill_on = 1'b0;
    for (int q = 0; q < 4096; q++)
      refill_set[q] = 1'b0;
  endtask

  function automatic real ratio(int unsigned a, int unsigned b);
    return (b == 0) ? 1.0e9 : real'(a) / real'(b);
  endfunction

  task automatic wait_taken(int unsigned count, int timeout = 3000);
    int unsigned start;
    start = cycle;
    while (db_taken_total < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("doorbell not taken within %0d cycles", timeout));
        break;
      end
    end
  endtask

  // Every register at its reset value, the access rules, and the field masks
  logic [11:0] unlisted [16] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h034, 12'h03C, 12'h05C, 12'h060, 12'h07C,
                                 12'h0A0, 12'h0FC, 12'h300, 12'h400, 12'h800, 12'hFFC, 12'h006};

  task automatic check_reset_values(bit full);
    logic [31:0] data;
    rd_check(REG_ID, 32'h5741_0100, "ID");
    rd_check(REG_CTRL, 32'h3, "CTRL");
    rd_check(REG_STATUS, 32'h1, "STATUS");
    rd_check(REG_ERR_INJECT, 32'h0, "ERR_INJECT");
    rd_check(REG_ATTR_INDEX, 32'h0, "ATTR_INDEX");
    rd(REG_ATTR_DATA, data);
    if (data[14:0] !== 0 || data[31:16] !== 0)
      fail($sformatf("ATTR_DATA of a swept record reads %h", data));
    rd_check(REG_SL2VL_LO, 32'h7654_3210, "SL2VL_LO");
    rd_check(REG_SL2VL_HI, 32'h7654_3210, "SL2VL_HI");
    rd_check(REG_HIGH_LIMIT, 32'h0, "HIGH_LIMIT");
    for (int i = 0; i < 7; i++)
      rd_check(REG_CNT_BASE + 12'(4 * i), 32'h0, "counter");
    for (int v = 0; v < 8; v++)
      rd_check(REG_CREDIT_BASE + 12'(4 * v), {4'd0, 12'(fccl_last[v]), 4'd0, 12'(fctbs[v])}, "CREDIT_VL");
    for (int i = 0; i < (full ? 64 : 10); i++) begin
      rd_check(REG_HIGH_BASE + 12'(4 * i), 32'h0, "VLARB_HIGH");
      rd_check(REG_LOW_BASE + 12'(4 * i), (i < 8) ? {16'd0, 8'd64, 4'd0, 4'(i)} : 32'h0, "VLARB_LOW");
    end
    if (!full)
      return;

    // Unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      logic [11:0] addr;
      addr = unlisted[i];
      access_err(1'b0, addr, 32'h0, "unlisted address");
      access_err(1'b1, addr, 32'hffff_ffff, "unlisted address");
    end
    access_err(1'b1, REG_ID, 32'h1234_5678, "read-only ID");
    access_err(1'b1, REG_STATUS, 32'hffff_ffff, "read-only STATUS");
    access_err(1'b1, REG_CREDIT_BASE, 32'h0fff_0fff, "read-only CREDIT_VL0");
    access_err(1'b1, REG_CREDIT_BASE + 12'h1c, 32'h0555_0555, "read-only CREDIT_VL7");
    rd_check(REG_ID, 32'h5741_0100, "ID after a refused write");
    rd_check(REG_STATUS, 32'h1, "STATUS after a refused write");
    rd_check(REG_CREDIT_BASE, {4'd0, 12'(fccl_last[0]), 4'd0, 12'(fctbs[0])}, "CREDIT_VL0 after a refused write");
    rd_check(REG_HIGH_LIMIT, 32'h0, "HIGH_LIMIT after writes to unlisted addresses");
    rd_check(REG_SL2VL_LO, 32'h7654_3210, "SL2VL_LO after writes to unlisted addresses");

    // Field masks
    wr(REG_HIGH_LIMIT, 32'hffff_ffff);
    rd_check(REG_HIGH_LIMIT, 32'hff, "HIGH_LIMIT field");
    wr(REG_HIGH_LIMIT, 32'h0);
    wr(REG_ATTR_INDEX, 32'hffff_ffff);
    rd_check(REG_ATTR_INDEX, 32'hfff, "ATTR_INDEX field");
    wr(REG_HIGH_BASE + 12'h0fc, 32'hffff_ffff);
    rd_check(REG_HIGH_BASE + 12'h0fc, 32'h0000_ff0f, "VLARB_HIGH_63 fields");
    wr(REG_HIGH_BASE + 12'h0fc, 32'h0);
    wr(REG_LOW_BASE + 12'h020, 32'hffff_ffff);
    rd_check(REG_LOW_BASE + 12'h020, 32'h0000_ff0f, "VLARB_LOW_8 fields");
    wr(REG_LOW_BASE + 12'h020, 32'h0);
    wr(REG_ERR_INJECT, 32'h0000_000f);
    rd_check(REG_ERR_INJECT, 32'h0000_000f, "ERR_INJECT fields");
    wr(REG_ERR_INJECT, 32'h0);
    wr(REG_SL2VL_HI, 32'hfedc_ba98);
    rd_check(REG_SL2VL_HI, 32'hfedc_ba98, "SL2VL_HI");
    wr(REG_SL2VL_HI, 32'h7654_3210);
    wr(REG_CTRL, 32'hffff_fffc);
    rd_check(REG_CTRL, 32'h0, "CTRL fields");
    wr(REG_CTRL, 32'h3);
    wr(REG_ATTR_INDEX, 32'hfff);
    wr(REG_ATTR_DATA, 32'hffff_ffff);
    rd(REG_ATTR_DATA, data);
    if (data[14:0] !== 15'h7fff || data[16] !== 1'b0 || data[31:17] !== 0)
      fail($sformatf("ATTR_DATA after writing all ones reads %h", data));
    wr(REG_ATTR_DATA, 32'h0);
    wr(REG_ATTR_INDEX, 32'h0);
    for (int i = 0; i < 7; i++) begin
      wr(REG_CNT_BASE + 12'(4 * i), 32'hffff_ffff);
      rd_check(REG_CNT_BASE + 12'(4 * i), 32'h0, "counter after a write");
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int  qd [4][8];
    int  set_b[$];
    int  set_c[$];
    int  set_d[$];
    int  set_e[$];
    real rate;
    real rate_a;
    real rate_b;
    real rate_c;
    real rate_d;
    real rate_e;
    real one_lane;
    real multi_lane;
    int  weights[$];

    power_up();
    for (int i = 0; i < 32; i++)
      weights.push_back(1 + (i * 254) / 31);
    weights.shuffle();

    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        qd[e][v] = qp_on(e, v, 0);
        setup_qp(qd[e][v], v, weights[e * 8 + v], $urandom_range(5, 1), $urandom_range(127));
        set_d.push_back(qd[e][v]);
      end
    for (int e = 0; e < 4; e++) begin
      int q;
      set_b.push_back(qd[e][5]);
      q = qp_on(e, 5, 1);
      setup_qp(q, 5, 1, $urandom_range(5, 1), $urandom_range(127));
      set_b.push_back(q);
      q = qp_on(e, 5, 2);
      setup_qp(q, 5, 255, $urandom_range(5, 1), $urandom_range(127));
      set_b.push_back(q);
      for (int v = 0; v < 2; v++) begin
        set_c.push_back(qd[e][v]);
        q = qp_on(e, v, 1);
        setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
        set_c.push_back(q);
        if ((e >> 1) == v)
          set_e.push_back(qd[e][v]);
        if ((e >> 1) == v)
          set_e.push_back(q);
      end
    end

    cr_auto        = 8'hff;
    desc_ready_pct = 100;
    drr_check      = 1'b1;

    // One lane, one QP per engine, each message long enough for the whole window
    for (int e = 0; e < 4; e++) begin
      int q;
      q = qd[e][3];
      post(q, longint'(mtu_bytes(int'(attr_rec[q][14:12]))) * 1000 - 17);
    end
    cycles(800);
    measure(3072, rate_a);
    note($sformatf("one lane, one QP per engine: %0.4f descriptors a cycle", rate_a));
    drain(6000, "one lane, one QP per engine");

    // One lane, three QPs per engine at weights 1, 255 and one between
    start_refill(set_b);
    cycles(800);
    measure(3072, rate_b);
    note($sformatf("one lane, three QPs per engine: %0.4f descriptors a cycle", rate_b));
    stop_refill();
    drain(6000, "one lane, three QPs per engine");

    // Two lanes, two QPs per engine and lane
    start_refill(set_c);
    cycles(800);
    measure(3072, rate_c);
    note($sformatf("two lanes: %0.4f descriptors a cycle", rate_c));
    stop_refill();
    drain(6000, "two lanes");

    // Eight lanes, one QP per engine and lane
    start_refill(set_d);
    cycles(800);
    $display("FIGURE workload_window_start_ns %0d", int'($realtime));
    measure(3072, rate_d);
    $display("FIGURE workload_window_end_ns %0d", int'($realtime));
    note($sformatf("eight lanes: %0.4f descriptors a cycle", rate_d));
    stop_refill();
    drain(8000, "eight lanes");

    // Two lanes split over engine pairs
    start_refill(set_e);
    cycles(800);
    measure(3072, rate_e);
    stop_refill();
    drain(6000, "split lanes");

    one_lane   = (rate_a < rate_b) ? rate_a : rate_b;
    multi_lane = (rate_c < rate_d) ? rate_c : rate_d;
    $display("FIGURE desc_per_cycle_multi_lane %0.4f", multi_lane);
    $display("FIGURE desc_per_cycle_one_lane %0.4f", one_lane);
    $display("FIGURE desc_per_cycle_split_lanes %0.4f", rate_e);
    if (multi_lane < 1.0)
      fail($sformatf("multi-lane throughput %0.4f below 1.0 descriptor a cycle", multi_lane));
    if (one_lane < 0.6666)
      fail($sformatf("one-lane throughput %0.4f below 0.6666 descriptor a cycle", one_lane));
    check_counters("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ONE LANE
  task automatic run_one_lane();
    int  set[$];
    real rate;
    int  q;

    power_up();
    cr_auto        = 8'hff;
    desc_ready_pct = 100;
    drr_check      = 1'b1;

    // A QP alone in its lane is offered again within the 6-cycle loop
    q = qp_on(2, 6, 0);
    setup_qp(q, 6, 200, 2, 30);
    post(q, 512 * 400);
    cycles(200);
    measure(600, rate);
    note($sformatf("QP alone in its lane: %0.4f descriptors a cycle", rate));
    if (rate < 1.0 / 6.0)
      fail($sformatf("QP alone in its lane sent %0.4f descriptors a cycle, below one in 6 cycles", rate));
    drain(4000, "QP alone");

    // Two QPs in one engine and lane rotate in the prefetch
    set.delete();
    set.push_back(qp_on(1, 2, 0));
    set.push_back(qp_on(1, 2, 1));
    setup_qp(set[0], 2, 1, 5, 127);
    setup_qp(set[1], 2, 3, 1, 0);
    start_refill(set);
    cycles(300);
    measure(600, rate);
    note($sformatf("two QPs in one engine and lane: %0.4f descriptors a cycle", rate));
    if (rate < 1.0 / 6.0)
      fail($sformatf("two QPs in one engine and lane sent %0.4f descriptors a cycle, below one in 6 cycles", rate));
    stop_refill();
    drain(4000, "two QPs in one lane");

    // One QP per engine at weight 1 and 66-block packets: every visit ends after one packet
    set.delete();
    for (int e = 0; e < 4; e++) begin
      q = qp_on(e, 4, 0);
      setup_qp(q, 4, 1, 5, 127);
      post(q, 4096 * 900);
    end
    cycles(600);
    measure(3072, rate);
    note($sformatf("one lane, one QP per engine at weight 1: %0.4f descriptors a cycle", rate));
    if (rate < 0.6666)
      fail($sformatf("one lane with one QP per engine gave %0.4f descriptors a cycle, below 0.6666", rate));
    drain(6000, "one QP per engine");

    // Eight QPs per engine at weight 1 and MTU 4,096, so every packet ends a visit and the next QP comes from the store
    set.delete();
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < 8; k++) begin
        q = qp_on(e, 1, k);
        setup_qp(q, 1, 1, 5, $urandom_range(127));
        set.push_back(q);
      end
    start_refill(set);
    cycles(600);
    measure(3072, rate);
    note($sformatf("one lane, eight QPs per engine at weight 1: %0.4f descriptors a cycle", rate));
    if (rate < 0.6666)
      fail($sformatf("one lane with eight QPs per engine gave %0.4f descriptors a cycle, below 0.6666", rate));
    stop_refill();
    drain(8000, "eight QPs per engine");

    // Four QPs per engine at small weights, a few packets per visit
    set.delete();
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < 4; k++) begin
        q = qp_on(e, 7, k);
        setup_qp(q, 7, 1 + k, 1, 0);
        set.push_back(q);
      end
    start_refill(set);
    cycles(600);
    measure(3072, rate);
    note($sformatf("one lane, four QPs per engine at weights 1 to 4: %0.4f descriptors a cycle", rate));
    if (rate < 0.6666)
      fail($sformatf("one lane with four QPs per engine gave %0.4f descriptors a cycle, below 0.6666", rate));
    stop_refill();
    drain(8000, "four QPs per engine");

    // Three QPs in every lane of one engine, all in one context bank, at weight 1 and 65- or 66-block packets:
    // each packet ends a visit, so the contexts pass through the write-back buffer and come back soon. The
    // doorbells for the whole engine arrive at once, and more bytes follow for the queued QPs.
    for (int e = 0; e < 4; e++) begin
      set.delete();
      for (int v = 0; v < 8; v++)
        for (int k = 0; k < 3; k++) begin
          q = qp_on(e, v, 20 + k, (e + 1) & 3);
          setup_qp(q, v, 1, 5, $urandom_range(127, 1));
          set.push_back(q);
        end
      foreach (set[i])
        post(set[i], 4096 * $urandom_range(12, 6) + $urandom_range(4095, 1));
      cycles(300);
      for (int i = 0; i < 40; i++) begin
        post(set[$urandom_range(23)], $urandom_range(9000, 1));
        cycles($urandom_range(12, 1));
      end
      drain(12000, $sformatf("three QPs in every lane of engine %0d", e));
    end

    // Three QPs in every lane at weights 64, 1 and 1: 65-block packets for the first, 4-block packets for the
    // others. The first is returned for a while at the start of its visit, with its quantum gained. The QPs that
    // land behind it keep their own deficits, so each sends one quantum a visit once credits come.
    cr_auto = '0;
    for (int v = 0; v < 8; v++)
      credit(v, fctbs[v]);
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        q = qp_on(e, v, 24);
        setup_qp(q, v, 64, 5, $urandom_range(64, 1));
        post(q, 4096 * 70);
      end
    cycles(300);
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++)
        for (int k = 1; k < 3; k++) begin
          q = qp_on(e, v, 24 + k);
          setup_qp(q, v, 1, 1, 0);
          post(q, 256 * 60);
        end
    cycles(300);
    cr_auto = 8'hff;
    drain(16000, "weights 64, 1 and 1 in every lane");

    // Two QPs in every lane at weights 1 and 3 with 4-block packets: they share by weight, so neither runs dry
    // while the other still has more than a visit's worth
    begin
      int          pair_a [32];
      int          pair_b [32];
      bit          seen [32];
      int          left;
      int unsigned start;
      for (int e = 0; e < 4; e++)
        for (int v = 0; v < 8; v++) begin
          pair_a[e * 8 + v] = qp_on(e, v, 28);
          pair_b[e * 8 + v] = qp_on(e, v, 29);
          setup_qp(pair_a[e * 8 + v], v, 1, 1, 0);
          setup_qp(pair_b[e * 8 + v], v, 3, 1, 0);
          seen[e * 8 + v] = 1'b0;
        end
      for (int i = 0; i < 32; i++) begin
        post(pair_a[i], 256 * 64);
        post(pair_b[i], 256 * 192);
      end
      while (db_queue.size() != 0 || db_valid)
        @(posedge clk);
      cycles(2);
      left  = 32;
      start = cycle;
      while (left > 0 && cycle - start < 20000) begin
        @(posedge clk);
        for (int i = 0; i < 32; i++) begin
          if (!seen[i] && (outstanding[pair_a[i]] == 0 || outstanding[pair_b[i]] == 0)) begin
            seen[i] = 1'b1;
            left--;
            if (outstanding[pair_a[i]] == 0 && outstanding[pair_b[i]] > 256 * 60)
              fail($sformatf("engine %0d lane %0d: weight 1 QP done with %0d bytes left on the weight 3 QP", i / 8,
                             i % 8, outstanding[pair_b[i]]));
            if (outstanding[pair_b[i]] == 0 && outstanding[pair_a[i]] > 256 * 20)
              fail($sformatf("engine %0d lane %0d: weight 3 QP done with %0d bytes left on the weight 1 QP", i / 8,
                             i % 8, outstanding[pair_a[i]]));
          end
        end
      end
      drain(8000, "pairs at weights 1 and 3");
    end
    loop_burst();
    check_counters("one lane");
  endtask

  // STARVATION
  task automatic run_starvation();
    int          bank_set[$];
    int          late_set[$];
    int          other_set[$];
    int          pair_a;
    int          pair_b;
    int unsigned start_a;
    int unsigned start_b;
    int unsigned data_before;
    int          q;
    real         norm_a;
    real         norm_b;

    power_up();
    desc_ready_pct = 100;

    // Engine 0: every QP in context bank 0 and next-pointer file 0, four on each VL
    for (int v = 0; v < 8; v++)
      for (int k = 0; k < 4; k++) begin
        q = (v * 4 + k + 1) << 2;
        setup_qp(q, v, (k == 0) ? 1 : $urandom_range(255, 1), (k < 2) ? 1 : 5, $urandom_range(127));
        bank_set.push_back(q);
      end
    for (int k = 0; k < 8; k++) begin
      q = (40 + k) << 2;
      setup_qp(q, k, $urandom_range(255, 1), 2, 0);
      late_set.push_back(q);
    end

    // Engines 1 to 3: one QP on each VL, and a pair at weights 1 and 3 on engine 1 VL 2
    for (int e = 1; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        if (e == 1 && v == 2)
          continue;
        q = qp_on(e, v, 0);
        setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
        other_set.push_back(q);
      end
    pair_a = qp_on(1, 2, 0);
    pair_b = qp_on(1, 2, 1);
    setup_qp(pair_a, 2, 1, 1, 0);
    setup_qp(pair_b, 2, 3, 1, 0);

    // Three rounds: credits run out, every offer is returned for a while, then credits come back
    for (int round = 0; round < 3; round++) begin
      foreach (bank_set[i])
        if (outstanding[bank_set[i]] == 0)
          post(bank_set[i], mtu_bytes(int'(attr_rec[bank_set[i]][14:12])) * $urandom_range(30, 10) + 5);
      foreach (other_set[i])
        if (outstanding[other_set[i]] == 0)
          post(other_set[i], mtu_bytes(int'(attr_rec[other_set[i]][14:12])) * $urandom_range(20, 5));
      cr_auto = '0;
      for (int v = 0; v < 8; v++)
        credit(v, fctbs[v]);
      cycles(200);
      data_before = data_out_total;
      cycles(500);
      if (data_out_total != data_before)
        fail($sformatf("round %0d: %0d data descriptors with no credits", round, data_out_total - data_before));

      // New QPs must still be appended, and a VL15 doorbell behind them must pass
      if (round == 1) begin
        vl15_max_latency = 600;
        foreach (late_set[i])
          post(late_set[i], 700);
        post_raw(doorbell(0, 64, 26));
        cycles(600);
        if (vl15_q.size() != 0)
          fail("VL15 doorbell behind enqueues to a starved engine not described within 600 cycles");
        vl15_max_latency = 0;
      end
      cr_auto = 8'hff;
      cycles(300);
    end
    drain(20000, "after the starvation rounds");

    // Deficits stay bounded across returns: the pair shares by weight after a long starvation
    post(pair_a, 256 * 300);
    post(pair_b, 256 * 300);
    cr_auto = '0;
    for (int v = 0; v < 8; v++)
      credit(v, fctbs[v]);
    cycles(1500);
    drr_check          = 1'b1;
    drr_other_min_pkts = 16;
    start_a = qp_descs[pair_a];
    start_b = qp_descs[pair_b];
    cr_auto = 8'hff;
    while (outstanding[pair_a] > 256 * 40 && outstanding[pair_b] > 256 * 40)
      @(posedge clk);
    norm_a = real'(qp_descs[pair_a] - start_a) * 4.0 / 64.0;
    norm_b = real'(qp_descs[pair_b] - start_b) * 4.0 / 192.0;
    note($sformatf("after starvation: weight 1 sent %0d packets, weight 3 sent %0d", qp_descs[pair_a] - start_a,
                   qp_descs[pair_b] - start_b));
    if (norm_a - norm_b > 2.5 || norm_b - norm_a > 2.5)
      fail($sformatf("DRR share after starvation: %0.2f and %0.2f quanta for weights 1 and 3", norm_a, norm_b));
    drain(10000, "DRR pair");
    drr_check = 1'b0;
    landing_deficits();
    landing_after_rotation();
    injection_after_takes();
    refill_under_enqueues();
    refill_against_stream();
    drr_under_bank_pauses();
    check_counters("starvation");
  endtask

  // CREDITS
  int lone_lanes_first [6] = '{7, 0, 1, 2, 3, 6};

  task automatic exact_packets(int vl, int count, int timeout, string what);
    int unsigned mark;
    int unsigned start;
    mark = vl_descs[vl];
    start  = cycle;
    while (vl_descs[vl] < mark + count && cycle - start < timeout)
      @(posedge clk);
    cycles(150);
    if (vl_descs[vl] != mark + count)
      fail($sformatf("%s: %0d packets on VL %0d, expected %0d", what, vl_descs[vl] - mark, vl, count));
  endtask

  // One lane of every engine short of credits while no other lane is: its offer is returned again and again,
  // and the QP queued behind it on that lane is served with the credits that remain
  task automatic lone_return(int lane);
    int          long_qp[4];
    int          short_qp[4];
    int unsigned mark;
    for (int e = 0; e < 4; e++) begin
      long_qp[e]  = qp_on(e, lane, 30, e);
      short_qp[e] = qp_on(e, lane, 31, e);
      setup_qp(long_qp[e], lane, 10, 5, 0);
      setup_qp(short_qp[e], lane, 10, 1, 0);
    end
    credit(lane, fctbs[lane] + 16);
    for (int e = 0; e < 4; e++)
      post(long_qp[e], 4096);
    cycles(120);
    mark = vl_descs[lane];
    for (int e = 0; e < 4; e++)
      post(short_qp[e], 256);
    cycles(300);
    if (vl_descs[lane] != mark + 4)
      fail($sformatf("lane %0d short of credits alone: %0d packets behind the returned offers, expected 4", lane,
                     vl_descs[lane] - mark));
    credit(lane, fctbs[lane] + 256);
    exact_packets(lane, 4, 400, "returned offers once credits came");
    credit(lane, fctbs[lane]);
    cycles(20);
  endtask

  // Every lane of every engine short at once: the lanes are returned in turn, so the QP queued behind the
  // returned offer on the last lane is served with the credits that remain there
  task automatic all_lanes_return();
    int          blocked_qp[4];
    int          behind_qp[4];
    int          lane_set[$];
    int unsigned mark;
    for (int v = 0; v < 8; v++)
      credit(v, fctbs[v]);
    for (int e = 0; e < 4; e++) begin
      for (int v = 0; v < 7; v++)
        for (int k = 24; k < 26; k++) begin
          int q;
          q = qp_on(e, v, k);
          setup_qp(q, v, 8, 2, 0);
          lane_set.push_back(q);
        end
      blocked_qp[e] = qp_on(e, 7, 26);
      behind_qp[e]  = qp_on(e, 7, 27);
      setup_qp(blocked_qp[e], 7, 10, 5, 0);
      setup_qp(behind_qp[e], 7, 10, 1, 0);
    end
    credit(7, fctbs[7] + 16);
    foreach (lane_set[i])
      post(lane_set[i], 2048);
    for (int e = 0; e < 4; e++)
      post(blocked_qp[e], 4096);
    cycles(200);
    mark = vl_descs[7];
    for (int e = 0; e < 4; e++)
      post(behind_qp[e], 256);
    cycles(300);
    if (vl_descs[7] != mark + 4)
      fail($sformatf("every lane short of credits: %0d packets behind the returned offers on lane 7, expected 4",
                     vl_descs[7] - mark));
    cr_auto = 8'hff;
    drain(15000, "every lane short of credits");
    cr_auto = '0;
    cycles(20);
  endtask

  task automatic run_credits();
    int q64;
    int q65;
    int qwrap;
    int packets;

    power_up();
    desc_ready_pct = 100;
    cr_auto = '0;

    // Lone returns, lane 7 first while every engine's return pointer still has its reset value
    foreach (lone_lanes_first[i])
      lone_return(lone_lanes_first[i]);

    // 64 blocks free: a 64-block packet goes, a 65-block packet waits
    q65 = qp_on(1, 4, 0);
    q64 = qp_on(2, 5, 0);
    setup_qp(q65, 4, 10, 5, 26);
    setup_qp(q64, 5, 10, 5, 0);
    credit(4, 64);
    credit(5, 64);
    cycles(10);
    post(q65, 4096);
    post(q64, 4096);
    cycles(400);
    if (vl_descs[4] != 0)
      fail("65-block packet granted with 64 blocks of credit");
    if (vl_descs[5] != 1)
      fail($sformatf("64-block packet with 64 blocks of credit: %0d descriptors", vl_descs[5]));
    credit(4, 65);
    exact_packets(4, 1, 300, "65th block given");

    // Exact limits across the FCTBS wrap at 4,096
    qwrap = qp_on(3, 6, 0);
    setup_qp(qwrap, 6, 255, 5, 26);
    post(qwrap, 4096 * 72);
    packets = 0;
    while (packets < 72) begin
      int k;
      k = $urandom_range(3, 1);
      if (k > 72 - packets)
        k = 72 - packets;
      credit(6, fctbs[6] + k * 65 + $urandom_range(64));
      exact_packets(6, k, 400, "exact credit");
      packets += k;

      // A limit more than half the window ahead counts as behind
      if (packets == 30) begin
        credit(6, fctbs[6] + 2048 + 65 + 1 + $urandom_range(900));
        exact_packets(6, 0, 200, "limit more than 2,048 blocks ahead");
        credit(6, fctbs[6] + 2048);
        exact_packets(6, 31, 600, "limit exactly 2,048 blocks ahead");
        packets += 31;
        credit(6, fctbs[6]);
        cycles(20);
      end
    end
    if (outstanding[qwrap] != 0)
      fail("wrap QP not drained");
    note($sformatf("VL 6 FCTBS after the wrap: %0d", fctbs[6]));
    cycles(50);
    check_credit_regs("after the wrap");

    // Updates for VL 8 to 15 change nothing
    for (int v = 8; v < 16; v++)
      credit(v, $urandom_range(4095));
    cycles(30);
    check_credit_regs("after updates for VL 8 to 15");

    // Starvation of every VL with traffic, then credits return by small steps
    begin
      int set[$];
      for (int e = 0; e < 4; e++)
        for (int v = 0; v < 8; v++) begin
          int q;
          q = qp_on(e, v, 1);
          setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
          set.push_back(q);
        end
      start_refill(set);
      for (int round = 0; round < 3; round++) begin
        for (int v = 0; v < 8; v++)
          credit(v, fctbs[v]);
        cycles(400);
        for (int step = 0; step < 20; step++) begin
          for (int v = 0; v < 8; v++)
            credit(v, fctbs[v] + $urandom_range(200, 1));
          cycles(20);
        end
      end
      stop_refill();
      cr_auto = 8'hff;
      drain(15000, "credit steps");
      cr_auto = '0;
      cycles(20);
    end
    lone_return(4);
    lone_return(5);
    all_lanes_return();
    return_meets_append();
    return_order_window();
    check_credit_regs("end of run");
    check_counters("credits");
  endtask

  // ARBITRATION
  // Within a VL with ready QPs on all four engines, the engines take turns
  task automatic check_engine_turns(string what);
    for (int v = 0; v < 8; v++) begin
      if (win_vl_descs[v] < 200)
        continue;
      for (int e = 0; e < 4; e++) begin
        real share;
        share = ratio(win_engine_vl[e][v] * 4, win_vl_descs[v]);
        if (share < 0.85 || share > 1.15)
          fail($sformatf("%s: engine %0d had %0d of %0d VL%0d packets, the engines do not take turns", what, e,
                         win_engine_vl[e][v], win_vl_descs[v], v));
      end
    end
  endtask

  // TABLE WALKS
  // Every entry outside the pair is a decoy: weight 0, a VL above 7, or a data VL without offers. All decoys
  // name a VL with bit 2 set, so a walk that picks a decoy's VL picks one that the traffic never uses.
  logic [31:0] decoy_entry [2][64];

  function automatic logic [31:0] table_decoy();
    int vl;
    vl = 4 + $urandom_range(3);
    case ($urandom_range(2))
      0:       return {16'd0, 8'd0, 4'd0, 4'(vl)};
      1:       return {16'd0, 8'($urandom_range(255, 1)), 4'd0, 4'(vl + 8)};
      default: return {16'd0, 8'($urandom_range(255, 1)), 4'd0, 4'(vl)};
    endcase
  endfunction

  // Traffic VLs at the given entries, each the only entry of its VL: blocks follow the weights at full rate
  localparam int WALK_WINDOW = 192;
  localparam int LONE_WINDOW = 1536;

  task automatic walk(bit high, int entries[$], int vls[$], int weights[$]);
    logic [11:0] base;
    real         rate;
    int unsigned served;
    int          total_weight;
    string       where;
    base  = high ? REG_HIGH_BASE : REG_LOW_BASE;
    where = $sformatf("%s table entries", high ? "high" : "low");
    total_weight = 0;
    foreach (entries[i]) begin
      wr(base + 12'(entries[i] * 4), {16'd0, 8'(weights[i]), 4'd0, 4'(vls[i])});
      where = $sformatf("%s %0d (VL%0d weight %0d)", where, entries[i], vls[i], weights[i]);
      total_weight += weights[i];
    end
    cycles(48);
    measure(WALK_WINDOW, rate);
    served = 0;
    foreach (entries[i]) begin
      real expect_blocks;
      int unsigned total_blocks;
      total_blocks = 0;
      foreach (vls[j])
        total_blocks += win_vl_blocks[vls[j]];
      expect_blocks = real'(total_blocks) * real'(weights[i]) / real'(total_weight);
      if (real'(win_vl_blocks[vls[i]]) < 0.88 * expect_blocks - 16.0
          || real'(win_vl_blocks[vls[i]]) > 1.12 * expect_blocks + 16.0)
        fail($sformatf("%s: VL%0d sent %0d of %0d blocks", where, vls[i], win_vl_blocks[vls[i]], total_blocks));
      served += win_vl_descs[vls[i]];
    end
    if (served != win_descs)
      fail($sformatf("%s: %0d of %0d packets on other VLs", where, win_descs - served, win_descs));
    if (rate < 0.97)
      fail($sformatf("%s: %0d descriptors in %0d cycles, decoys cost cycles", where, win_descs, WALK_WINDOW));
    foreach (entries[i])
      wr(base + 12'(entries[i] * 4), decoy_entry[high][entries[i]]);
  endtask

  task automatic walk_pair(bit high, int first, int second);
    int vl_a;
    vl_a = $urandom_range(3);
    walk(high, '{first, second}, '{vl_a, (vl_a + $urandom_range(3, 1)) % 4},
         '{4 * $urandom_range(4, 1), 4 * $urandom_range(4, 1)});
  endtask

  // Weights differ across both tables, and each entry's VL differs from that of every entry one index bit away
  function automatic logic [31:0] readback_entry(int high, int index);
    logic [5:0] i;
    logic [3:0] vl;
    i  = 6'(index);
    vl = i[3:0] ^ {i[5:4], i[5:4]} ^ (high == 1 ? 4'h9 : 4'h0);
    return {16'd0, 8'(index * 37 + 11 + (high == 1 ? 0 : 128)), 4'd0, vl};
  endfunction

  task automatic table_walks();
    int pairs [$][3];
    wr(REG_HIGH_LIMIT, 255);
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++)
        wr((t == 1 ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(i * 4), readback_entry(t, i));
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++)
        rd_check((t == 1 ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(i * 4), readback_entry(t, i), "table entry");
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++) begin
        decoy_entry[t][i] = table_decoy();
        wr((t == 1 ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(i * 4), decoy_entry[t][i]);
      end
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++)
        rd_check((t == 1 ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(i * 4), decoy_entry[t][i], "table entry");

    // Pairs across the find-first's halves and its 32-entry span
    pairs = '{'{0, 43, 60}, '{0, 43, 44}, '{0, 24, 57}, '{1, 24, 57}, '{1, 0, 57}, '{1, 20, 58}, '{1, 26, 59},
              '{1, 43, 50}, '{0, 0, 63}, '{1, 31, 32}, '{0, 7, 40}, '{1, 15, 48}};
    foreach (pairs[i])
      walk_pair(pairs[i][0] == 1, pairs[i][1], pairs[i][2]);

    // An odd VL reached only by the wrap from the last entry, with VL0 and VL2 offered but in neither table
    walk(1'b1, '{38, 63}, '{1, 3}, '{16, 8});

    // VLs one bit apart from an offered VL that is in neither table
    walk(1'b1, '{31, 40}, '{2, 1}, '{8, 16});
    walk(1'b0, '{59, 12}, '{2, 0}, '{8, 16});

    // Weights that a 4-block packet overdraws: each VL repays its overdraft at its next turn
    walk(1'b0, '{9, 33}, '{2, 1}, '{5, 4});
    walk(1'b1, '{5, 50}, '{1, 3}, '{5, 8});
  endtask

  // PARITY SWEEPS
  // Traffic on the VLs of one parity and usable decoys on the other, then the two swapped: one wrong bit of a
  // table VL turns a traffic entry into one without offers, or a decoy into an entry that sends. Decoys above 7
  // name a traffic VL plus 8, so a lost bit 3 sends too.
  function automatic int vl_of_parity(bit odd);
    logic [2:0] vl;
    do
      vl = 3'($urandom_range(7));
    while (^vl != odd);
    return int'(vl);
  endfunction

  function automatic logic [31:0] parity_decoy(bit traffic_odd);
    if ($urandom_range(1) == 1)
      return {16'd0, 8'($urandom_range(255, 1)), 4'd0, 4'(vl_of_parity(!traffic_odd))};
    return {16'd0, 8'($urandom_range(255, 1)), 4'd0, 4'(vl_of_parity(traffic_odd) + 8)};
  endfunction

  task automatic drain_through_low(int vls[$], string what);
    stop_refill();
    foreach (vls[i])
      set_table(1'b0, i, vls[i], 64);
    drain(15000, what);
    foreach (vls[i])
      wr(REG_LOW_BASE + 12'(i * 4), decoy_entry[0][i]);
  endtask

  task automatic parity_sweep(bit odd, int qps[$]);
    int traffic_vls[$];
    for (int v = 0; v < 8; v++)
      if (^3'(v) == odd)
        traffic_vls.push_back(v);

    // Weight-0 decoys stay, the others move to the other set
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < 64; i++)
        if (decoy_entry[t][i][15:8] != 8'd0) begin
          decoy_entry[t][i] = parity_decoy(odd);
          wr((t == 1 ? REG_HIGH_BASE : REG_LOW_BASE) + 12'(i * 4), decoy_entry[t][i]);
        end
    start_refill(qps);
    cycles(200);

    // Four VLs a quarter of the table apart, every entry of both tables once over the two sets
    for (int offset = 0; offset < 16; offset++) begin
      int vls[$];
      vls = traffic_vls;
      vls.shuffle();
      walk(offset[0] ^ odd, '{offset, offset + 16, offset + 32, offset + 48}, vls,
           '{4 * $urandom_range(4, 1), 4 * $urandom_range(4, 1), 4 * $urandom_range(4, 1), 4 * $urandom_range(4, 1)});
    end
    drain_through_low(traffic_vls, $sformatf("%s VL sweep", odd ? "odd" : "even"));
  endtask

  task automatic parity_sweeps(int set[$]);
    int qps [2][$];
    for (int v = 4; v < 8; v++)
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < 2; k++) begin
          int q;
          q = qp_on(e, v, k);
          setup_qp(q, v, 255, 1, 0);
          set.push_back(q);
        end
    foreach (set[i])
      qps[^3'(sl2vl_of(int'(attr_rec[set[i]][3:0])))].push_back(set[i]);
    drain_through_low('{0, 1, 2, 3}, "VL 0 to 3 walks");
    cr_auto = 8'hff;
    parity_sweep(1'b0, qps[0]);
    parity_sweep(1'b1, qps[1]);
    cr_auto = 8'h0f;
  endtask

  // VL0 from one engine-lane against VL1 and VL2 on every engine: the VL0 entry is kept while its one offer is
  // in flight, so each new offer is granted as it arrives until the entry's 63 packets are sent
  task automatic one_engine_lane(int set[$], int engine);
    int  subset[$];
    real rate;
    foreach (set[i]) begin
      int vl;
      vl = sl2vl_of(int'(attr_rec[set[i]][3:0]));
      if (vl == 1 || vl == 2 || (vl == 0 && (set[i] >> 10) == engine))
        subset.push_back(set[i]);
    end
    start_refill(subset);
    cycles(200);
    measure(LONE_WINDOW, rate);
    note($sformatf("VL0 from engine %0d alone at weight 252 against VL1 and VL2 at 64: %0d, %0d and %0d packets",
                   engine, win_vl_descs[0], win_vl_descs[1], win_vl_descs[2]));
    if (win_vl_descs[0] < LONE_WINDOW / 6)
      fail($sformatf("VL0 from engine %0d alone sent %0d packets in %0d cycles, expected one at least every 6 cycles",
                     engine, win_vl_descs[0], LONE_WINDOW));
    if (win_engine_vl[engine][0] != win_vl_descs[0])
      fail($sformatf("VL0 served from an engine other than %0d", engine));
    stop_refill();
    drain(15000, "one engine-lane");
  endtask

  task automatic run_arbitration();
    int          set[$];
    real         rate;
    real         r;
    logic [31:0] data;

    power_up();
    desc_ready_pct = 100;
    for (int v = 0; v < 4; v++)
      for (int e = 0; e < 4; e++)
        for (int k = 0; k < 2; k++) begin
          int q;
          q = qp_on(e, v, k);
          setup_qp(q, v, 255, 1, 0);
          set.push_back(q);
        end
    cr_auto = 8'h0f;

    // Low table only, VL0 at 128 blocks against VL1 at 64
    clear_tables();
    set_table(1'b0, 0, 0, 128);
    set_table(1'b0, 1, 1, 64);
    rd_check(REG_LOW_BASE, {16'd0, 8'd128, 8'd0}, "VLARB_LOW_0");
    start_refill(set);
    cycles(600);
    measure(2048, rate);
    r = ratio(win_vl_blocks[0], win_vl_blocks[1]);
    note($sformatf("low table 128:64: VL0 %0d VL1 %0d blocks, ratio %0.3f, %0.4f descriptors a cycle",
                   win_vl_blocks[0], win_vl_blocks[1], r, rate));
    if (r < 1.8 || r > 2.2)
      fail($sformatf("VL0 weight 128 against VL1 weight 64 came out %0.3f:1", r));
    if (win_vl_descs[2] != 0 || win_vl_descs[3] != 0)
      fail("VL2 or VL3 served with no table entry");
    check_engine_turns("low table 128:64");
    if (rate < 1.0)
      fail($sformatf("two VLs on all four engines gave %0.4f descriptors a cycle", rate));

    // High table with no limit: the low table waits while the high table has packets
    set_table(1'b1, 0, 2, 64);
    set_table(1'b1, 1, 3, 192);
    set_table(1'b0, 0, 0, 64);
    set_table(1'b0, 1, 0, 0);
    wr(REG_HIGH_LIMIT, 255);
    cycles(300);
    measure(2048, rate);
    r = ratio(win_vl_blocks[3], win_vl_blocks[2]);
    note($sformatf("high table 64:192, no limit: VL2 %0d VL3 %0d VL0 %0d packets", win_vl_descs[2], win_vl_descs[3],
                   win_vl_descs[0]));
    if (r < 2.7 || r > 3.3)
      fail($sformatf("high table VL3 weight 192 against VL2 weight 64 came out %0.3f:1", r));
    if (win_vl_descs[0] > 8)
      fail($sformatf("low table sent %0d packets with HIGH_LIMIT 255 and the high table busy", win_vl_descs[0]));
    if (win_vl_descs[1] != 0)
      fail("VL1 served with no table entry");
    check_engine_turns("HIGH_LIMIT 255");

    // Limit 0: one high packet between low packets
    wr(REG_HIGH_LIMIT, 0);
    cycles(300);
    measure(2048, rate);
    r = ratio(win_vl_descs[2] + win_vl_descs[3], win_vl_descs[0]);
    note($sformatf("HIGH_LIMIT 0: high %0d low %0d packets", win_vl_descs[2] + win_vl_descs[3], win_vl_descs[0]));
    if (r < 0.8 || r > 1.25)
      fail($sformatf("HIGH_LIMIT 0 gave %0.3f high packets per low packet, expected 1", r));
    check_engine_turns("HIGH_LIMIT 0");

    // Limit 1: 4,096 bytes of high packets, then one low packet
    wr(REG_HIGH_LIMIT, 1);
    rd_check(REG_HIGH_LIMIT, 1, "HIGH_LIMIT");
    cycles(300);
    measure(2048, rate);
    r = ratio(win_vl_descs[2] + win_vl_descs[3], win_vl_descs[0]);
    note($sformatf("HIGH_LIMIT 1: high %0d low %0d packets", win_vl_descs[2] + win_vl_descs[3], win_vl_descs[0]));
    if (r < 12.0 || r > 20.0)
      fail($sformatf("HIGH_LIMIT 1 gave %0.3f high packets of 256 bytes per low packet, expected 16", r));

    // Entries with no offers, a VL above 7 and weight 0 are skipped without a lost cycle
    set_table(1'b1, 0, 0, 0);
    set_table(1'b1, 1, 0, 0);
    wr(REG_HIGH_LIMIT, 0);
    set_table(1'b0, 0, 0, 64);
    set_table(1'b0, 1, 5, 64);
    set_table(1'b0, 2, 9, 64);
    set_table(1'b0, 3, 1, 0);
    set_table(1'b0, 4, 15, 200);
    set_table(1'b0, 5, 1, 32);
    set_table(1'b0, 6, 6, 10);
    set_table(1'b0, 7, 8, 64);
    cycles(300);
    measure(2048, rate);
    r = ratio(win_vl_blocks[0], win_vl_blocks[1]);
    note($sformatf("skipped entries: VL0 %0d VL1 %0d blocks, ratio %0.3f, %0.4f descriptors a cycle", win_vl_blocks[0],
                   win_vl_blocks[1], r, rate));
    if (r < 1.8 || r > 2.2)
      fail($sformatf("VL0 weight 64 against VL1 weight 32 among skipped entries came out %0.3f:1", r));
    check_engine_turns("skipped entries");
    if (rate < 1.0)
      fail($sformatf("skipped table entries cost cycles: %0.4f descriptors a cycle", rate));

    // Two entries of one table among decoys, in both tables, then all eight VLs by parity
    table_walks();
    parity_sweeps(set);
    wr(REG_HIGH_LIMIT, 0);
    for (int i = 0; i < 64; i++) begin
      if (i >= 8)
        set_table(1'b0, i, 0, 0);
      set_table(1'b1, i, 0, 0);
    end

    // VL0 offered by one engine-lane alone against VL1 and VL2 on every engine
    stop_refill();
    set_table(1'b0, 0, 0, 252);
    for (int i = 1; i < 8; i++)
      set_table(1'b0, i, i & 3, (i < 4) ? 64 : 0);
    drain(15000, "arbitration before one engine-lane");
    for (int e = 0; e < 4; e++)
      one_engine_lane(set, e);

    // Every VL back in the low table, then drain
    stop_refill();
    for (int i = 0; i < 8; i++)
      set_table(1'b0, i, i & 3, 64);
    drain(15000, "arbitration");
    rd(REG_LOW_BASE + 12'h004, data);
    if (data !== {16'd0, 8'd64, 8'd1})
      fail($sformatf("VLARB_LOW_1 reads %h", data));
    check_counters("arbitration");
    note($sformatf("arbitration used %0d of its %0d watchdog cycles", cycle, watchdog_cycles));
  endtask

  // CONFIGURATION UNDER TRAFFIC
  // Two neighbouring entries at a time, swept over one table, at VL0 and VL3 by index parity: the walk past the
  // pointer finds the later entry and the wrap finds the earlier one, and only those two VLs are served
  task automatic entry_pair_sweep(bit high, int even_vl);
    logic [11:0] base;
    real         rate;
    int          odd_vl;
    int unsigned others;
    string       where;
    base   = high ? REG_HIGH_BASE : REG_LOW_BASE;
    odd_vl = 3 - even_vl;
    wr(base, {16'd0, 8'd4, 4'd0, 4'(even_vl)});
    cycles(8);
    others = data_out_total - vl_descs[0] - vl_descs[3];
    for (int i = 0; i < 63; i++) begin
      wr(base + 12'((i + 1) * 4), {16'd0, 8'd4, 4'd0, 4'((i % 2 == 1) ? even_vl : odd_vl)});
      if (i > 0)
        wr(base + 12'((i - 1) * 4), 32'h0);
      cycles(8);
      measure(24, rate);
      where = $sformatf("%s entries %0d (VL%0d) and %0d (VL%0d)", high ? "high" : "low", i,
                        (i % 2 == 0) ? even_vl : odd_vl, i + 1, (i % 2 == 1) ? even_vl : odd_vl);
      if (win_vl_descs[0] < 4 || win_vl_descs[3] < 4)
        fail($sformatf("%s: %0d VL0 and %0d VL3 packets in 24 cycles", where, win_vl_descs[0], win_vl_descs[3]));
    end
    wr(base + 12'(62 * 4), 32'h0);
    wr(base + 12'(63 * 4), 32'h0);
    cycles(8);
    if (data_out_total - vl_descs[0] - vl_descs[3] != others)
      fail($sformatf("%s table sweep at VL%0d and VL%0d: %0d packets on other VLs", high ? "high" : "low", even_vl,
                     odd_vl, data_out_total - vl_descs[0] - vl_descs[3] - others));
  endtask

  task automatic run_config();
    int          set[$];
    int          z1;
    int          z2;
    int unsigned mark;
    logic [31:0] data;

    power_up();
    desc_ready_pct = 100;
    for (int v = 0; v < 4; v++)
      for (int e = 0; e < 4; e++) begin
        int q;
        q = qp_on(e, v, 0);
        setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
        set.push_back(q);
      end
    z1 = qp_on(1, 4, 3);
    z2 = qp_on(2, 5, 3);
    qp_hdr[z1] = 12;
    qp_hdr[z2] = 40;
    set_attr(z1, 12, 50, 5);
    set_attr(z2, 5, 50, 5);
    cr_auto = 8'hff;
    start_refill(set);
    cycles(300);

    // Tables and limit rewritten under traffic, every VL kept in the low table
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 8; i++)
        set_table(1'b0, i, i, $urandom_range(255, 1));
      for (int i = 8; i < 12; i++)
        set_table(1'b0, i, $urandom_range(15), $urandom_range(255));
      set_table(1'b1, round, $urandom_range(3), $urandom_range(255));
      wr(REG_HIGH_LIMIT, $urandom_range(255));
      rd(REG_LOW_BASE + 12'h01c, data);
      if (data[3:0] !== 4'd7 || data[15:8] == 0)
        fail($sformatf("VLARB_LOW_7 reads %h", data));
      cycles(200);
    end
    wr(REG_HIGH_LIMIT, 255);
    for (int i = 0; i < 5; i++)
      set_table(1'b1, i, 0, 0);

    // SL 12 moved from VL 4 to VL 6, to VL 9 (dropped), and back
    set_sl2vl(32'h7654_3210, 32'h7656_3210);
    post(z1, 5000);
    drain_qp(z1, 4000, "SL 12 on VL 6");
    if (vl_descs[6] == 0)
      fail("no traffic on VL 6 after SL 12 was mapped to it");
    set_sl2vl(32'h7654_3210, 32'h7659_3210);
    post(z1, 300);
    cycles(40);
    set_sl2vl(32'h7654_3210, 32'h7654_3210);
    mark = vl_descs[4];
    post(z1, 900);
    drain_qp(z1, 4000, "SL 12 back on VL 4");
    if (vl_descs[4] == mark)
      fail("no traffic on VL 4 after SL 12 was mapped back");

    // Attribute record of an idle QP rewritten: MTU 4,096 to 256, then weight 0
    set_attr(z2, 5, 50, 1);
    post(z2, 1000);
    drain_qp(z2, 4000, "MTU 256");
    set_attr(z2, 5, 0, 1);
    post(z2, 1000);
    cycles(40);
    set_attr(z2, 5, 7, 3);
    post(z2, 3000);
    drain_qp(z2, 4000, "MTU 1,024");

    // Intake off holds the next doorbell, intake on takes it
    wr(REG_CTRL, 32'h2);
    cycles(10);
    mark = db_taken_total;
    post(z2, 777);
    cycles(300);
    if (db_taken_total != mark)
      fail("doorbell taken with INTAKE_EN 0");
    wr(REG_CTRL, 32'h3);
    wait_taken(mark + 1, 500);

    // Scheduling off stops data after what was in flight, VL15 goes on
    wr(REG_CTRL, 32'h1);
    mark = data_out_total;
    cycles(100);
    if (data_out_total - mark > 70)
      fail($sformatf("%0d data descriptors after SCHED_EN was cleared", data_out_total - mark));
    mark = data_out_total;
    post_raw(doorbell(0, 200, 10));
    cycles(300);
    if (data_out_total != mark)
      fail($sformatf("%0d data descriptors with SCHED_EN 0", data_out_total - mark));
    if (vl15_q.size() != 0)
      fail("VL15 doorbell not described with SCHED_EN 0");
    rd_check(REG_CTRL, 32'h1, "CTRL");
    wr(REG_CTRL, 32'h3);
    mark = data_out_total;
    cycles(100);
    if (data_out_total == mark)
      fail("data did not resume after SCHED_EN was set");

    // Table sweeps under traffic, then every VL back in the low table
    for (int i = 0; i < 12; i++)
      set_table(1'b0, i, 0, 0);
    for (int t = 0; t < 2; t++)
      for (int even_vl = 0; even_vl < 4; even_vl += 3)
        entry_pair_sweep(t == 1, even_vl);
    for (int i = 0; i < 8; i++)
      set_table(1'b0, i, i, 64);

    // Counters clear on any write
    check_counters("configuration");
    wr(REG_CNT_BASE + 12'h4, 32'h1234);
    exp_cnt[CNT_VL] = 0;
    wr(REG_CNT_BASE + 12'h0, 32'h0);
    exp_cnt[CNT_INVALID] = 0;
    stop_refill();
    drain(15000, "configuration");
    check_counters("configuration end");
  endtask

  // ERRORS
  int parity_polarity = -1;

  task automatic check_attr_readback(int qp, bit bad);
    logic [31:0] data;
    bit          good_bit;
    wr(REG_ATTR_INDEX, qp);
    rd(REG_ATTR_DATA, data);
    if (data[14:0] !== attr_rec[qp] || data[16] !== bad || data[31:17] !== 0)
      fail($sformatf("ATTR_DATA of QP %0d reads %h, record %h, bad parity %0d", qp, data, attr_rec[qp], bad));
    good_bit = data[15] ^ bad;
    if (parity_polarity < 0)
      parity_polarity = int'(good_bit ^ (^attr_rec[qp]));
    else if (good_bit !== ((^attr_rec[qp]) ^ parity_polarity[0]))
      fail($sformatf("ATTR_DATA of QP %0d: stored parity %0d does not follow the rule seen on other records", qp,
                     data[15]));
  endtask

  task automatic wait_arm_clear(int timeout);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    forever begin
      rd(REG_ERR_INJECT, data);
      if (!data[4])
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("ERR_INJECT %h still armed after %0d cycles of traffic", data, timeout));
        break;
      end
    end
  endtask

  task automatic run_errors();
    int          set[$];
    int          ok_qp;
    int          qov;
    int          q;
    logic [31:0] data;

    power_up();
    desc_ready_pct = 100;
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < 6; k++) begin
        q = qp_on(e, 1, k);
        setup_qp(q, 1, $urandom_range(8, 1), (k < 3) ? 1 : 5, $urandom_range(64));
        set.push_back(q);
      end
    ok_qp = qp_on(2, 3, 0);
    setup_qp(ok_qp, 3, 9, 2, 0);
    cr_auto = 8'h7f;
    start_refill(set);
    cycles(200);

    // Malformed doorbells
    post_raw(doorbell(ok_qp, 100, 0, 1));
    post_raw(doorbell(ok_qp, 100, 0, 13'h1000));
    post_raw(doorbell(ok_qp, 0, 0));
    post_raw(doorbell(ok_qp, 8388608, 0));
    post_raw(doorbell(ok_qp, 32'hffff_ffff, 0));
    post_raw(doorbell(0, 257, 0));
    post_raw(doorbell(0, 0, 0));
    post_raw(doorbell(0, 256, 127));

    // Invalid records: unconfigured, weight 0, MTU codes 0, 6 and 7, bad parity
    post_raw(doorbell(qp_on(3, 0, 9), 100, 0));
    q = qp_on(0, 2, 9);
    set_attr(q, 2, 0, 3);
    post(q, 100);
    q = qp_on(1, 2, 9);
    set_attr(q, 2, 10, 0);
    post(q, 100);
    q = qp_on(2, 2, 9);
    set_attr(q, 2, 10, 6);
    post(q, 100);
    q = qp_on(3, 2, 9);
    set_attr(q, 2, 10, 7);
    post(q, 100);
    q = qp_on(0, 2, 10);
    check_attr_readback(ok_qp, 1'b0);
    wr(REG_ERR_INJECT, 32'h100);
    rd_check(REG_ERR_INJECT, 32'h100, "ERR_INJECT attribute parity armed");
    wr(REG_ATTR_INDEX, q);
    wr(REG_ATTR_DATA, {17'd0, 3'd2, 8'd20, 4'd2});
    attr_rec[q] = {3'd2, 8'd20, 4'd2};
    attr_bad[q] = 1'b1;
    rd_check(REG_ERR_INJECT, 32'h0, "ERR_INJECT after the attribute write");
    check_attr_readback(q, 1'b1);
    post(q, 100);
    cycles(40);
    set_attr(q, 2, 20, 2);
    check_attr_readback(q, 1'b0);
    post(q, 600);

    // SL 12 to VL 8 and SL 13 to VL 15 are dropped
    set_sl2vl(32'h7654_3210, 32'h76f8_3210);
    q = qp_on(1, 0, 11);
    set_attr(q, 12, 10, 1);
    post(q, 100);
    q = qp_on(2, 0, 11);
    set_attr(q, 13, 10, 1);
    post(q, 100);
    post(q, 200);
    cycles(60);
    set_sl2vl(32'h7654_3210, 32'h7654_3210);

    // Outstanding bytes up to 8,388,607 on a VL with no credits, then one byte more
    qov = qp_on(1, 7, 0);
    setup_qp(qov, 7, 255, 5, 0);
    post(qov, 8000000);
    post(qov, 388607);
    post(qov, 1);
    post(qov, 100000);

    // Overflowing doorbells to QPs that wait in a lane's list on a VL with no credits, in every context bank:
    // the dropped doorbell leaves the stored context as it was
    for (int k = 0; k < 12; k++) begin
      q = qp_on(0, 7, 12 + k, k & 3);
      setup_qp(q, 7, 3, 1 + (k % 3), $urandom_range(64));
      post(q, 700 + 37 * k);
    end
    cycles(200);
    for (int k = 0; k < 12; k++)
      post(qp_on(0, 7, 12 + k, k & 3), MAX_BYTES - 300);
    cycles(100);
    check_counters("drops");
    cr_auto = 8'hff;
    for (int k = 0; k < 12; k++)
      drain_qp(qp_on(0, 7, 12 + k, k & 3), 2000, "QP behind overflowing doorbells");

    // Single-bit errors are corrected and counted
    wr(REG_ERR_INJECT, 32'h10);
    wait_arm_clear(3000);
    cycles(400);
    rd(REG_CNT_BASE + 12'h10, data);
    if (data == 0 || data > 4)
      fail($sformatf("CNT_ECC_CORRECTED %0d after a single context error on engine 0", data));
    wr(REG_ERR_INJECT, 32'h15);
    wait_arm_clear(3000);
    cycles(400);
    rd(REG_CNT_BASE + 12'h10, data);
    if (data < 2 || data > 8)
      fail($sformatf("CNT_ECC_CORRECTED %0d after a single pointer error on engine 1", data));
    rd_check(REG_CNT_BASE + 12'h14, 32'h0, "CNT_ECC_FATAL after single errors");
    rd_check(REG_STATUS, 32'h1, "STATUS after single errors");
    wr(REG_CNT_BASE + 12'h10, 32'h0);
    rd_check(REG_CNT_BASE + 12'h10, 32'h0, "CNT_ECC_CORRECTED after a write");

    // Double errors: engines 2 and 3 are lost to the scoreboard from here on, with traffic going on until seen
    for (int qq = 2048; qq < 4096; qq++)
      tainted[qq] = 1'b1;
    wr(REG_ERR_INJECT, 32'h1a);
    wait_arm_clear(3000);
    foreach (set[i])
      if ((set[i] >> 10) == 2)
        post(set[i], 300);
    cycles(600);
    rd(REG_CNT_BASE + 12'h14, data);
    if (data == 0)
      fail("CNT_ECC_FATAL still 0 after a double context error on engine 2");
    wr(REG_ERR_INJECT, 32'h1f);
    wait_arm_clear(3000);
    foreach (set[i])
      if ((set[i] >> 10) == 3)
        post(set[i], 300);
    cycles(600);
    foreach (set[i])
      if ((set[i] >> 10) >= 2)
        refill_set[set[i]] = 1'b0;
    rd(REG_STATUS, data);
    if (data[7:4] !== 4'b1000 || data[0] !== 1'b1)
      fail($sformatf("STATUS %h after a double pointer error on engine 3", data));
    cycles(200);
    rd(REG_STATUS, data);
    if (data[7] !== 1'b1)
      fail("pointer fatal error of engine 3 not held");

    stop_refill();
    drain(16000, "errors");
    check_counters("errors");
    rd_check(REG_CNT_BASE + 12'h18, 32'h0, "CNT_ENQ_PARITY");

    // The core reset clears the held error
    pins_low(1'b1, 1'b0);
    #(reset_min_ns + 0.13);
    release_core();
    wait_sweep();
    rd_check(REG_STATUS, 32'h1, "STATUS after the core reset");
    rd_check(REG_CNT_BASE + 12'h14, 32'h0, "CNT_ECC_FATAL after the core reset");
    q = qp_on(3, 2, 1);
    setup_qp(q, 2, 5, 2, 10);
    cr_auto = 8'h04;
    post(q, 5000);
    drain(3000, "engine 3 after the core reset");
  endtask

  // VL15
  task automatic run_vl15();
    int          set[$];
    int unsigned mark;

    power_up();
    desc_ready_pct = 100;
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        int q;
        q = qp_on(e, v, 0);
        setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
        set.push_back(q);
      end
    set_table(1'b1, 0, 0, 255);
    wr(REG_HIGH_LIMIT, 255);
    cr_auto = 8'hff;
    start_refill(set);
    cycles(500);

    // Latency under full data load
    vl15_max_latency = 60;
    for (int i = 0; i < 20; i++) begin
      post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
      cycles($urandom_range(100, 1));
    end
    for (int i = 0; i < 8; i++)
      post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
    cycles(200);

    // Behind a full FIFO the VL15 packet waits only for what is already queued
    vl15_max_latency = 0;
    desc_ready_pct = 0;
    cycles(300);
    post_raw(doorbell(0, 77, 3));
    post_raw(doorbell(0, 256, 127));
    cycles(100);
    desc_ready_pct = 100;
    cycles(300);
    if (vl15_q.size() != 0)
      fail("VL15 doorbells not described after back-pressure");

    // Scheduling off: data stops, VL15 goes on
    wr(REG_CTRL, 32'h1);
    cycles(300);
    vl15_max_latency = 60;
    mark = data_out_total;
    for (int i = 0; i < 4; i++) begin
      post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
      cycles(30);
    end
    cycles(100);
    if (data_out_total != mark)
      fail("data descriptors with SCHED_EN 0");
    wr(REG_CTRL, 32'h3);
    cycles(300);

    // Random back-pressure
    vl15_max_latency = 0;
    desc_ready_pct = 50;
    for (int i = 0; i < 10; i++) begin
      post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
      cycles($urandom_range(80, 1));
    end
    desc_ready_pct = 100;

    // Every data VL without credits and returning
    wr(REG_CTRL, 32'h1);
    cycles(300);
    wr(REG_CTRL, 32'h3);
    cr_auto = '0;
    for (int v = 0; v < 8; v++)
      credit(v, fctbs[v]);
    cycles(500);
    vl15_max_latency = 60;
    for (int i = 0; i < 6; i++) begin
      post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
      cycles($urandom_range(40, 1));
    end
    cycles(100);
    if (vl15_q.size() != 0)
      fail("VL15 doorbell not described while every data VL is starved");
    vl15_max_latency = 0;

    // Malformed QP 0 doorbells
    post_raw(doorbell(0, 257, 0));
    post_raw(doorbell(0, 0, 5));
    post_raw(doorbell(0, 20, 0, 2));
    cr_auto = 8'hff;
    stop_refill();
    drain(15000, "VL15");
    check_counters("VL15");
  endtask

  // RACES ON ONE QP
  task automatic run_races();
    int          qa;
    int          qb;
    int          qc[$];
    int          qd;
    int          mix[$];
    int unsigned mark;

    power_up();
    desc_ready_pct = 100;
    qa = qp_on(0, 2, 0);
    qb = qp_on(1, 3, 0);
    qd = qp_on(3, 5, 0);
    setup_qp(qa, 2, 3, 1, 20);
    setup_qp(qb, 3, 3, 1, 0);
    setup_qp(qd, 5, 2, 1, 7);
    for (int k = 0; k < 3; k++) begin
      int q;
      q = qp_on(2, 4, k, 1);
      setup_qp(q, 4, k + 1, 2, 40);
      qc.push_back(q);
    end
    cr_auto = 8'hf7;

    // A second doorbell in each cycle from the first one's intake to well past its grant
    for (int k = 0; k < 28; k++) begin
      mark = db_taken_total;
      post(qa, 100);
      wait_taken(mark + 1);
      cycles(k);
      post(qa, 300);
      drain(2000, "doorbell to the offered QP");
    end

    // The same on a VL without credits: the second doorbell lands around the grant that the credit update allows
    for (int k = -8; k < 14; k++) begin
      credit(3, fctbs[3]);
      mark = db_taken_total;
      post(qb, 100);
      wait_taken(mark + 1);
      cycles(60);
      if (k < 0) begin
        post(qb, 300);
        cycles(-k);
        credit(3, fctbs[3] + 2048);
      end else begin
        credit(3, fctbs[3] + 2048);
        cycles(k);
        post(qb, 300);
      end
      drain(2000, "doorbell to a returned QP");
    end
    credit(3, fctbs[3] + 2048);

    // The next message follows in the cycle after the last descriptor leaves
    refill_min_pkts = 0;
    refill_max_pkts = 3;
    start_refill(qc);
    cycles(2000);
    stop_refill();
    drain(3000, "next message at once");

    // Doorbells to one QP as it drains
    for (int round = 0; round < 6; round++) begin
      post(qd, 256 * 6 + 11);
      for (int i = 0; i < 8; i++) begin
        cycles($urandom_range(12));
        post(qd, $urandom_range(600, 1));
      end
      drain(3000, "doorbells as the QP drains");
    end

    // Random mix with back-pressure and credit pauses
    refill_min_pkts = 1;
    refill_max_pkts = 12;
    for (int i = 0; i < 24; i++) begin
      int q;
      int v;
      int e;
      v = $urandom_range(7);
      e = $urandom_range(3);
      q = qp_on(e, v, 8 + i, $urandom_range(3));
      setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
      mix.push_back(q);
    end
    cr_auto = 8'hff;
    desc_ready_pct = 70;
    merge_window = 1000;
    start_refill(mix);
    for (int step = 0; step < 20; step++) begin
      cr_auto = 8'($urandom_range(255)) | 8'h01;
      if ($urandom_range(3) == 0)
        post_raw(doorbell(0, $urandom_range(256, 1), $urandom_range(127)));
      if ($urandom_range(4) == 0)
        post_raw(doorbell(mix[$urandom_range(23)], 0, 0));
      cycles(200);
    end
    cr_auto = 8'hff;
    desc_ready_pct = 100;
    stop_refill();
    drain(20000, "random mix");

    // A short last packet whose deficit test meets header bytes 32 to 57: a QP at weight 1 with 5-block packets
    // ends its first visit with 4 blocks, and its short packet of 230 bytes needs 5, so it gains its quantum.
    // The packet is returned and frozen with SCHED_EN 0, more bytes arrive, and once granted the QP goes on
    // with the 63 blocks left before the other QP of its lane is served.
    cr_auto = '0;
    for (int e = 0; e < 4; e++) begin
      int short_qp [8];
      int other_qp [8];
      for (int v = 0; v < 8; v++) begin
        short_qp[v] = qp_on(e, v, 40, v & 3);
        other_qp[v] = qp_on(e, v, 41, v & 3);
        setup_qp(short_qp[v], v, 1, 1, 32 + $urandom_range(25));
        setup_qp(other_qp[v], v, 1, 1, 40);
        credit(v, fctbs[v] + 12 * 5 + 5);
      end
      cycles(10);
      for (int v = 0; v < 8; v++) begin
        post(short_qp[v], 12 * 256 + 230);
        post(other_qp[v], 256);
      end
      cycles(500);
      wr(REG_CTRL, 32'h1);
      cycles(60);
      for (int v = 0; v < 8; v++) begin
        post(other_qp[v], 256 * 8);
        post(short_qp[v], 256 * 30);
        follow_other[short_qp[v]] = other_qp[v];
        follow_len[short_qp[v]]   = 230;
        follow_state[short_qp[v]] = 1;
        follow_count[short_qp[v]] = 0;
      end
      cycles(100);
      for (int v = 0; v < 8; v++)
        credit(v, fctbs[v] + 2048);
      cycles(10);
      wr(REG_CTRL, 32'h3);
      drain(4000, "short packets with header bytes 32 to 57");
      for (int v = 0; v < 8; v++) begin
        if (follow_state[short_qp[v]] != 3 || follow_count[short_qp[v]] < 10)
          fail($sformatf("engine %0d lane %0d: %0d packets after the 230-byte packet before the other QP, expected 12",
                         e, v, follow_count[short_qp[v]]));
        follow_other.delete(short_qp[v]);
      end
    end
    cr_auto = 8'hff;
    refill_behind_enqueue();
    check_counters("races");
  endtask

  // RESETS
  logic [31:0] bg_rdata;
  bit          bg_slverr;
  bit          bg_done;
  bit          bg_busy = 1'b0;
  realtime     bg_end_time;

  task automatic bg_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    bg_busy = 1'b1;
    fork
      begin
        apb_xfer(write, addr, wdata, bg_rdata, bg_slverr, bg_done);
        bg_end_time = $realtime;
        bg_busy = 1'b0;
      end
    join_none
  endtask

  task automatic traffic_set(output int set[$], input int count);
    set.delete();
    for (int i = 0; i < count; i++) begin
      int q;
      int v;
      v = i % 8;
      q = qp_on(i % 4, v, i / 8, i % 4);
      setup_qp(q, v, $urandom_range(255, 1), $urandom_range(5, 1), $urandom_range(127));
      set.push_back(q);
    end
  endtask

  // Core reset in mid-traffic with an access waiting on the core, and every port used in the first cycle after
  task automatic core_reset_mid_traffic(real length_ns, bit with_apb_reset);
    int          set[$];
    logic [31:0] data;
    realtime     fall_time;
    int unsigned taken;

    traffic_set(set, 16);
    cr_auto = 8'hff;
    start_refill(set);
    cycles(400 + $urandom_range(200));
    post_raw(doorbell(0, 100, 0));
    bg_access(1'b0, REG_ID, '0);
    cycles($urandom_range(40));
    #(clk_period * $urandom_range(90, 10) / 100.0);
    fall_time = $realtime;
    pins_low(1'b1, with_apb_reset);
    #(length_ns);

    // Release just after a falling edge, with a credit update, a doorbell and an access waiting for the first edges
    @(negedge clk);
    #(clk_period * 0.1);
    if (with_apb_reset)
      apb_presetn = 1'b1;
    wait (!bg_busy);
    if (!with_apb_reset) begin
      if (!bg_done)
        fail("APB access waiting on the core never completed across the core reset");
      else if (!bg_slverr && bg_end_time > fall_time + 3 * APB_PERIOD)
        fail("APB access that waited across the core reset completed without pslverr");
      else if (!bg_slverr && bg_rdata !== 32'h5741_0100)
        fail($sformatf("APB read of ID across the core reset returned %h", bg_rdata));
    end
    db_hold_in_reset = 1'b1;
    db_queue.push_back(doorbell(0, 33, 7));
    @(negedge clk);
    #(clk_period * 0.1);
    release_core();
    cr_valid = 1'b1;
    cr_vl    = 4'd3;
    cr_fccl  = 12'd777;
    bg_access(1'b0, REG_HIGH_LIMIT, '0);
    @(posedge clk);
    db_hold_in_reset = 1'b0;
    wait (!bg_busy);
    if (!bg_done || !bg_slverr)
      fail($sformatf("access in the first APB cycle after the core reset: done %0d pslverr %0d", bg_done, bg_slverr));
    taken = db_taken_total;
    wait_sweep();
    cycles(100);
    if (db_taken_total != taken + 1)
      fail("doorbell held from the first cycle after the core reset not taken after the sweep");
    if (vl15_q.size() != 0)
      fail("VL15 doorbell held across the core reset not described");
    if (fccl_last[3] != 777)
      fail("bench did not record the credit update in the first cycle after the core reset");
    check_credit_regs("credit update in the first cycle after the core reset");
    check_reset_values(1'b0);
    wr(REG_ATTR_INDEX, set[0]);
    rd(REG_ATTR_DATA, data);
    if (data[14:0] !== 0 || data[16] !== 0)
      fail($sformatf("attribute record of QP %0d reads %h after the core reset, not swept", set[0], data));
  endtask

  task automatic short_traffic(string what);
    int set[$];
    traffic_set(set, 8);
    cr_auto = 8'hff;
    desc_ready_pct = 100;
    start_refill(set);
    cycles(400);
    stop_refill();
    drain(6000, what);
  endtask

  // The time an ID read takes, in core cycles
  task automatic access_length(output int clocks);
    int unsigned start;
    logic [31:0] data;
    @(negedge apb_pclk);
    start = cycle;
    rd(REG_ID, data);
    clocks = cycle - start;
  endtask

  // A core reset at every core cycle of an APB access
  task automatic core_reset_sweep(bit with_apb_reset, int step);
    int clocks;
    access_length(clocks);
    note($sformatf("an APB access takes %0d core cycles", clocks));
    for (int offset = 0; offset < clocks + 8; offset += step) begin
      realtime     fall_time;
      logic [31:0] data;
      bit          write;
      write = offset[0];
      @(negedge apb_pclk);
      #1.0;
      if (write)
        bg_access(1'b1, REG_HIGH_LIMIT, 32'h5a);
      else
        bg_access(1'b0, REG_ID, '0);
      cycles(offset);
      #(clk_period * 0.4);
      fall_time = $realtime;
      pins_low(1'b1, with_apb_reset);
      #(reset_min_ns + 0.1);
      if (with_apb_reset)
        apb_presetn = 1'b1;
      #(clk_period * 0.37);
      release_core();
      wait (!bg_busy);
      if (!with_apb_reset) begin
        if (!bg_done)
          fail($sformatf("offset %0d: APB access never completed across the core reset", offset));
        else if (!bg_slverr && bg_end_time > fall_time + 3 * APB_PERIOD)
          fail($sformatf("offset %0d: access waiting across the core reset completed without pslverr", offset));
        else if (!bg_slverr && !write && bg_rdata !== 32'h5741_0100)
          fail($sformatf("offset %0d: ID read across the core reset returned %h", offset, bg_rdata));
      end
      wait_sweep();
      rd(REG_HIGH_LIMIT, data);
      if (data !== 0 && data !== 32'h5a)
        fail($sformatf("offset %0d: HIGH_LIMIT reads %h after a write cut by the core reset", offset, data));
      if (data != 0)
        wr(REG_HIGH_LIMIT, 0);
      rd_check(REG_ID, 32'h5741_0100, "ID after the reset");
    end
  endtask

  task automatic run_reset_core();
    power_up();
    check_reset_values(1'b1);
    core_reset_mid_traffic(reset_min_ns + 0.05, 1'b0);
    short_traffic("after a minimum core reset");
    core_reset_mid_traffic(reset_min_ns + 0.05 + $urandom_range(100), 1'b0);
    short_traffic("after a longer core reset");

    // A held descriptor is withdrawn by the reset pin
    begin
      int set[$];
      traffic_set(set, 8);
      cr_auto = 8'hff;
      start_refill(set);
      cycles(300);
      desc_ready_pct = 0;
      cycles(100);
      if (!desc_valid)
        fail("no descriptor waiting with desc_ready 0");
      #(clk_period * 0.3);
      pins_low(1'b1, 1'b0);
      #(reset_min_ns + 0.05);
      desc_ready_pct = 100;
      release_core();
      wait_sweep();
    end
    core_reset_sweep(1'b0, 1);
    short_traffic("after the reset sweep");
    check_counters("reset_core");
  endtask

  // APB reset in mid-traffic: the core goes on
  task automatic apb_reset_at(int offset, logic [11:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                              logic [31:0] known);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    @(negedge apb_pclk);
    #1.0;
    bg_access(1'b1, addr, new_value);
    cycles(offset);
    #(clk_period * 0.45);
    pins_low(1'b0, 1'b1);
    #(reset_min_ns + 0.1 + $urandom_range(40) / 10.0);
    apb_presetn = 1'b1;

    // An access in the first APB cycle after the reset
    apb_xfer(1'b0, REG_HIGH_LIMIT, '0, data, slverr, done);
    if (!done || slverr || data !== known)
      fail($sformatf("offset %0d: first access after the APB reset: done %0d pslverr %0d data %h, expected %h",
                     offset, done, slverr, data, known));
    wait (!bg_busy);
    rd(addr, data);
    if (data !== old_value && data !== new_value)
      fail($sformatf("offset %0d: register %h reads %h after a write cut by the APB reset, expected %h or %h", offset,
                     addr, data, old_value, new_value));
  endtask

  task automatic run_reset_apb();
    int          set[$];
    int          clocks;
    logic [31:0] data;
    logic [31:0] value;
    int unsigned taken;
    int unsigned described;

    power_up();
    traffic_set(set, 16);
    wr(REG_HIGH_LIMIT, 32'h33);
    cr_auto = 8'hff;
    start_refill(set);
    cycles(300);

    // Mid-traffic at minimum length: doorbells and descriptors keep flowing
    taken = db_taken_total;
    described = data_out_total;
    apb_reset_at($urandom_range(30), REG_HIGH_BASE + 12'h0fc, 32'h0, 32'h0000_4409, 32'h33);
    cycles(200);
    if (db_taken_total == taken || data_out_total == described)
      fail("traffic stopped across an APB reset");

    // Every core cycle of an access
    access_length(clocks);
    note($sformatf("an APB access takes %0d core cycles", clocks));
    rd(REG_HIGH_BASE + 12'h0fc, value);
    for (int offset = 0; offset < clocks + 8; offset++) begin
      logic [31:0] next_value;
      next_value = {16'd0, 8'(offset + 1), 4'd0, 4'd9};
      apb_reset_at(offset, REG_HIGH_BASE + 12'h0fc, value, next_value, 32'h33);
      rd(REG_HIGH_BASE + 12'h0fc, value);
    end
    rd_check(REG_ID, 32'h5741_0100, "ID");
    stop_refill();
    drain(8000, "APB resets");
    check_counters("reset_apb");
  endtask

  task automatic run_reset_both();
    // Random start: clocks run mark any reset with the power-up state
    repeat ($urandom_range(20, 3)) begin
      @(negedge clk);
      db_valid   = 1'($urandom_range(1));
      db_data    = {$urandom, $urandom};
      desc_ready = 1'($urandom_range(1));
    end
    db_valid = 1'b0;
    #(clk_period * $urandom_range(90, 10) / 100.0);
    pins_low(1'b1, 1'b1);
    #(reset_min_ns + 0.05);
    if ($urandom_range(1)) begin
      apb_presetn = 1'b1;
      #(clk_period * 2.3);
      release_core();
    end else begin
      release_core();
      #(APB_PERIOD * 1.3);
      apb_presetn = 1'b1;
    end
    wait_sweep();
    check_reset_values(1'b0);
    short_traffic("after a random start");

    // Both together in mid-traffic at minimum length
    core_reset_mid_traffic(reset_min_ns + 0.05, 1'b1);
    short_traffic("after both resets");
    core_reset_sweep(1'b1, 2);
    short_traffic("after the sweep of both resets");
    check_counters("reset_both");
  endtask

`ifdef LOOP_MONITORS
  `include "wateree_tb_loops.svh"
`endif
  `include "wateree_tb_burst.svh"
  `include "wateree_tb_ecc.svh"
  `include "wateree_tb_lanes.svh"
  `include "wateree_tb_race.svh"
  `include "wateree_tb_order.svh"
  `include "wateree_tb_refill.svh"
  `include "wateree_tb_stream.svh"

  // DISPATCH
  task automatic run_test();
    case (test)
      "workload":    run_workload();
      "one_lane":    run_one_lane();
      "starvation":  run_starvation();
      "credits":     run_credits();
      "arbitration": run_arbitration();
      "config":      run_config();
      "errors":      begin run_errors(); run_ecc_sweep(); lane_updates(); end
      "vl15":        run_vl15();
      "races":       run_races();
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      "reset_both":  run_reset_both();
      default:       fail($sformatf("unknown run %s", test));
    endcase
  endtask


  // MAIN
  // The design's assertions are off until both resets have acted, because from a random start
  // their own reset terms are random too.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    for (int e = 0; e < 4; e++) begin
      engine_descs[e] = 0;
      for (int v = 0; v < 8; v++) begin
        run_qp[e][v]  = -1;
        run_len[e][v] = 0;
        ready_len[e][v] = 0;
        lane_qps[e][v].delete();
      end
    end
    for (int q = 0; q < 4096; q++) begin
      qp_hdr[q]        = 0;
      backlog_since[q] = '1;
      outstanding[q]   = 0;
      msg_vl[q]        = 0;
      msg_mtu[q]       = 256;
      msg_hdr[q]       = 0;
      msg_weight[q]    = 1;
      tainted[q]       = 1'b0;
      qp_descs[q]      = 0;
      qp_blocks[q]     = 0;
      refill_set[q]    = 1'b0;
      attr_rec[q]      = '0;
      attr_bad[q]      = 1'b0;
      recent[q].delete();
    end
    for (int v = 0; v < 16; v++) begin
      vl_descs[v]  = 0;
      vl_blocks[v] = 0;
    end
    for (int v = 0; v < 8; v++) begin
      fctbs[v]     = 0;
      fccl_last[v] = 0;
      cr_hist[v].delete();
    end
    foreach (exp_cnt[i])
      exp_cnt[i] = 0;
    reset_min_ns = (8.0 * clk_period > 4.0 * APB_PERIOD) ? 8.0 * clk_period : 4.0 * APB_PERIOD;
    $display("RUN %s seed %0d clk period %0.3f ns", test, seed, clk_period);
    run_test();
    finish_run();
  end

endmodule
