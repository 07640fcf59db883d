`timescale 1ns/1ps

package apb_reset_pkg;
  typedef enum int {ReadId, ReadSl2vl, WriteSl2vl, ReadLow} kind_t;
  typedef enum int {Dry, After, Before, Between} timing_t;
endpackage

module apb_reset_tb;
  import apb_reset_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_SL2VL_LO = 12'h020;
  localparam logic [11:0] REG_LOW_0    = 12'h200;

  localparam logic [31:0] ID_VALUE    = 32'h5741_0100;
  localparam logic [31:0] SL2VL_RESET = 32'h7654_3210;
  localparam logic [31:0] LOW_0_RESET = 32'h0000_4000;   // VL 0, weight 64

  // TIMES IN PS
  // Every edge and offset that the bench drives lies 1 ps above a multiple of 4 ps, and the
  // core clock's edges on multiples of 4 ps, so that a reset or APB edge never meets a core edge.
  localparam longint APB_PS       = 10000;
  localparam longint APB_FIRST_PS = 3301;
  localparam longint CLK_FIRST_PS = 300;
  localparam longint RESET_PS     = 40000;    // 8 cycles of clk and 4 of apb_pclk
  localparam longint DRIVE_PS     = 1000;     // APB inputs change this long after a rising edge
  // The slave takes the acknowledge one cycle after its synchronizer gives it, and registers
  // pready, so the synchronizer's output rises three APB cycles before the completing edge
  localparam longint ACK_TO_END_PS = 3 * APB_PS;
  localparam int     ACCESS_LIMIT = 100;      // apb_pclk cycles
  localparam int     POLL_LIMIT   = 200;
  localparam longint WATCHDOG_PS  = 400_000_000;

  localparam int KINDS = 4;
  localparam int SLOTS = 2;

  // PORTS
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        db_ready;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [9:0]  scan_out;
  logic        scan_apb_out;

  wateree dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .db_valid     (1'b0),
    .db_ready     (db_ready),
    .db_data      (64'd0),
    .desc_valid   (desc_valid),
    .desc_ready   (1'b1),
    .desc_data    (desc_data),
    .cr_valid     (1'b0),
    .cr_vl        (4'd0),
    .cr_fccl      (12'd0),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out),
    .scan_apb_in  (1'b0),
    .scan_apb_out (scan_apb_out)
  );

  // RUN STATE
  real    clk_period = 1.176;
  longint clk_ps;
  longint phase_ps;                   // both clocks repeat their relative phase after this
  longint slot_ps;
  int     next_slot = 0;
  longint first_slot_ps;
  longint delta_ps [KINDS][SLOTS];    // start of an access to its completing APB edge
  bit     measured [KINDS][SLOTS];
  int     accesses = 0;
  int     cases = 0;
  int     checks = 0;
  int     errors = 0;
  int     between_results [KINDS];    // outcomes of resets between the request and the acknowledge
  int     between_errors [KINDS];

  // Read by the white-box probe that make check-apb-reset binds in
  bit          probe_bound = 1'b0;
  int          probe_checks = 0;
  event        case_start;
  event        case_end;
  timing_t     case_timing;
  longint      case_ack_ps;           // predicted rise of the synchronized acknowledge, or -1
  bit          case_write;
  logic [31:0] case_pattern;
  bit          case_slverr;

  // CLOCKS
  initial begin
    #(CLK_FIRST_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #(clk_ps / 2000.0);
      clk = 1'b0;
      #(clk_ps / 2000.0);
    end
  end

  initial begin
    #(APB_FIRST_PS / 1000.0);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PS / 2000.0);
      apb_pclk = 1'b0;
      #(APB_PS / 2000.0);
    end
  end

  initial begin
    #(WATCHDOG_PS / 1000.0);
    errors++;
    $error("apb reset: watchdog at %0t after %0d cases", $realtime, cases);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // HELPERS
  // The time goes through a variable, because Verilator casts $realtime itself to whole ns
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic void check(bit good, string msg);
    checks++;
    if (!good) begin
      errors++;
      $error("apb reset: %s", msg);
    end
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      ReadId:     return "read ID";
      ReadSl2vl:  return "read SL2VL_LO";
      WriteSl2vl: return "write SL2VL_LO";
      default:    return "read VLARB_LOW_0";
    endcase
  endfunction

  function automatic string timing_name(timing_t timing, longint offset_ps);
    case (timing)
      Dry:     return "no reset";
      After:   return $sformatf("reset %0.3f ns after the acknowledge", offset_ps / 1000.0);
      Before:  return $sformatf("reset %0.1f ns from the request edge", offset_ps / 1000.0);
      default: return $sformatf("reset %0.1f ns before the acknowledge", -offset_ps / 1000.0);
    endcase
  endfunction

  // APB ACCESS
  // Starts DRIVE_PS after a rising edge of apb_pclk, and returns the completing edge
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done,
                            output longint end_ps);
    accesses++;
    done   = 1'b0;
    slverr = 1'b0;
    rdata  = '0;
    end_ps = -1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'd0;
    @(posedge apb_pclk);
    #(DRIVE_PS / 1000.0);
    apb_penable = 1'b1;
    for (int n = 0; n < ACCESS_LIMIT && !done; n++) begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        done   = 1'b1;
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        end_ps = now_ps();
      end
    end
    #(DRIVE_PS / 1000.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic plain_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    longint end_ps;
    @(posedge apb_pclk);
    #(DRIVE_PS / 1000.0);
    apb_access(write, addr, wdata, rdata, slverr, done, end_ps);
  endtask

  // Accesses fail until the sweep after the reset ends, then STATUS, ID and the reset value of
  // SL2VL_LO must read back
  task automatic recover(string what);
    logic [31:0] data;
    bit          slverr;
    bit          done;
    int          polls;
    polls  = 0;
    slverr = 1'b1;
    done   = 1'b1;
    while (done && slverr && polls < POLL_LIMIT) begin
      plain_access(1'b0, REG_STATUS, '0, data, slverr, done);
      polls++;
    end
    check(done && !slverr && data[0], $sformatf("%s: STATUS after %0d polls: done %0d pslverr %0d data %h", what,
                                                polls, done, slverr, data));
    plain_access(1'b0, REG_ID, '0, data, slverr, done);
    check(done && !slverr && data === ID_VALUE, $sformatf("%s: ID after the sweep: done %0d pslverr %0d data %h",
                                                          what, done, slverr, data));
    plain_access(1'b0, REG_SL2VL_LO, '0, data, slverr, done);
    check(done && !slverr && data === SL2VL_RESET, $sformatf("%s: SL2VL_LO after the sweep: done %0d pslverr %0d data %h",
                                                             what, done, slverr, data));
  endtask

  // SLOTS
  // Slots repeat at the phase period, so that an access started in a slot meets the core clock
  // exactly as every other access of that slot did
  task automatic take_slot(output int slot, output longint start_ps);
    longint at_ps;
    do begin
      at_ps = first_slot_ps + (next_slot / SLOTS) * phase_ps + (next_slot % SLOTS) * slot_ps;
      slot  = next_slot % SLOTS;
      next_slot++;
    end while (at_ps < now_ps() + DRIVE_PS);
    start_ps = at_ps;
    wait_until(start_ps + DRIVE_PS);
  endtask

  // ONE CASE
  task automatic run_case(kind_t kind, timing_t timing, longint offset_ps);
    bit          write;
    logic [11:0] addr;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] ignored;
    bit          slverr;
    bit          done;
    longint      end_ps;
    longint      start_ps;
    longint      request_ps;
    longint      ack_ps;
    longint      reset_ps;
    int          slot;
    string       what;

    pattern  = 32'h0f1e_0000 | 32'(accesses);
    write    = (kind == WriteSl2vl);
    addr     = (kind == ReadId) ? REG_ID : (kind == ReadLow) ? REG_LOW_0 : REG_SL2VL_LO;
    expected = (kind == ReadId) ? ID_VALUE : (kind == ReadLow) ? LOW_0_RESET : pattern;

    // Register under test holds the pattern
    if (kind == ReadSl2vl) begin
      plain_access(1'b1, REG_SL2VL_LO, pattern, ignored, slverr, done);
      check(done && !slverr, $sformatf("SL2VL_LO write before the case: done %0d pslverr %0d", done, slverr));
    end

    // Completion time of an access in this slot, without a reset
    take_slot(slot, start_ps);
    while (!measured[kind][slot]) begin
      if (write)
        pattern = 32'h0f1e_0000 | 32'(accesses);
      case_timing  = Dry;
      case_ack_ps  = -1;
      case_write   = write;
      case_pattern = pattern;
      -> case_start;
      apb_access(write, addr, pattern, data, slverr, done, end_ps);
      what = $sformatf("%s, slot %0d, %s", kind_name(kind), slot, timing_name(Dry, 0));
      check(done && !slverr && (write || data === expected),
            $sformatf("%s: done %0d pslverr %0d data %h, expected %h", what, done, slverr, data, expected));
      delta_ps[kind][slot] = end_ps - start_ps;
      measured[kind][slot] = 1'b1;
      case_ack_ps = end_ps - ACK_TO_END_PS;
      case_slverr = slverr;
      -> case_end;
      take_slot(slot, start_ps);
    end

    // The request edge is the second after the start
    if (write)
      pattern = 32'h0f1e_0000 | 32'(accesses);
    request_ps = start_ps + 2 * APB_PS;
    ack_ps     = start_ps + delta_ps[kind][slot] - ACK_TO_END_PS;
    reset_ps   = (timing == Before) ? request_ps + offset_ps : ack_ps + offset_ps;
    what = $sformatf("%s, slot %0d, %s", kind_name(kind), slot, timing_name(timing, offset_ps));
    if (ack_ps < request_ps + 2 * APB_PS) begin
      errors++;
      $error("apb reset: %s: the acknowledge at %0d ps is less than two APB cycles after the request", what, ack_ps);
    end

    case_timing  = timing;
    case_ack_ps  = (timing == After) ? ack_ps : -1;
    case_write   = write;
    case_pattern = pattern;
    -> case_start;
    fork
      begin
        wait_until(reset_ps);
        rst_n = 1'b0;
        wait_until(reset_ps + RESET_PS);
        rst_n = 1'b1;
      end
      apb_access(write, addr, pattern, data, slverr, done, end_ps);
    join
    case_slverr = slverr;
    -> case_end;
    cases++;

    // Outcome by the time of the reset
    check(done, $sformatf("%s: no pready after %0d cycles", what, ACCESS_LIMIT));
    case (timing)
      After: begin
        if (write)
          check(!slverr, $sformatf("%s: pslverr 1, expected 0", what));
        else
          check(!slverr && data === expected,
                $sformatf("%s: pslverr %0d data %h, expected pslverr 0 and data %h", what, slverr, data, expected));
        check(end_ps == start_ps + delta_ps[kind][slot],
              $sformatf("%s: completed at %0d ps, expected %0d ps", what, end_ps, start_ps + delta_ps[kind][slot]));
      end
      Before: begin
        check(slverr, $sformatf("%s: pslverr 0 data %h, expected pslverr 1", what, data));
      end
      default: begin
        check(slverr, $sformatf("%s: pslverr 0 data %h, expected pslverr 1", what, data));
        if (slverr)
          between_errors[kind]++;
        else
          between_results[kind]++;
      end
    endcase

    recover(what);
  endtask

  // OFFSETS
  kind_t  kinds [KINDS] = '{ReadId, ReadSl2vl, WriteSl2vl, ReadLow};
  longint after_ps [21];
  longint before_ps [4] = '{-10000, -5000, 0, 500};
  longint between_ps [38];

  // The design's assertions wait for the resets, since nothing is known before them
  initial begin
    int planned;

    $assertoff;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    clk_ps = 2 * longint'(clk_period * 500.0);
    // The first reset falls just after the acknowledge's edge, not on it
    foreach (after_ps[i])
      after_ps[i] = (i == 0) ? 4 : 500 * i;
    foreach (between_ps[i])
      between_ps[i] = 500 * i - 19000;

    // Every case checks its completion, its outcome and the three accesses after the sweep, and
    // each kind measures both slots once
    planned = 3 + KINDS * SLOTS;
    foreach (kinds[k]) begin
      int per_case;
      per_case = 5 + ((kinds[k] == ReadSl2vl) ? 1 : 0);
      planned += $size(after_ps) * (per_case + 1) + ($size(before_ps) + $size(between_ps)) * per_case;
    end

    phase_ps = (clk_ps / gcd(clk_ps, APB_PS)) * APB_PS;
    slot_ps  = (phase_ps / SLOTS / APB_PS) * APB_PS;
    if (phase_ps > 5_000_000) begin
      $error("apb reset: clk period %0d ps and apb_pclk repeat their phase only after %0d ps", clk_ps, phase_ps);
      $display("BENCH FAIL phase period");
      $finish;
    end

    // POWER-UP
    #60.001;
    apb_presetn = 1'b1;
    #10.0;
    rst_n = 1'b1;
    recover("power-up");
    $asserton;
    first_slot_ps = APB_FIRST_PS + ((now_ps() - APB_FIRST_PS) / APB_PS + 2) * APB_PS;

    // CASES
    foreach (kinds[k]) begin
      foreach (after_ps[i])
        run_case(kinds[k], After, after_ps[i]);
      foreach (before_ps[i])
        run_case(kinds[k], Before, before_ps[i]);
      foreach (between_ps[i])
        run_case(kinds[k], Between, between_ps[i]);
    end

    // END OF RUN
    foreach (kinds[k])
      $display("NOTE %s: acknowledge %0d and %0d ns after the request edge in slots 0 and 1; resets between them: %0d own results, %0d errors",
               kind_name(kinds[k]), (delta_ps[k][0] - ACK_TO_END_PS - 2 * APB_PS) / 1000,
               (delta_ps[k][1] - ACK_TO_END_PS - 2 * APB_PS) / 1000,
               between_results[k], between_errors[k]);
    $display("SUMMARY apb reset: %0d cases, %0d of %0d planned checks, %0d probe checks, %0d errors, %0.1f us",
             cases, checks, planned, probe_checks, errors, $realtime / 1000.0);
    if (checks != planned || planned == 0) begin
      errors++;
      $error("apb reset: %0d checks ran, %0d planned", checks, planned);
    end
    if (probe_bound && probe_checks == 0) begin
      errors++;
      $error("apb reset: the probe checked nothing");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
