`timescale 1ns/1ps

// Four-state reset check: no control output is unknown once both resets have
// been applied for their minimum length, through idle cycles and a few transfers.
module xprop_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS   = 40.0;   // 8 clk and 4 apb_pclk cycles, the longer of the two
  localparam int  IDLE       = 400;

  // PORTS
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [63:0] db_data = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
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
  logic [9:0]  scan_out;
  logic        scan_apb_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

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
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (10'b0),
    .scan_out     (scan_out),
    .scan_apb_in  (1'b0),
    .scan_apb_out (scan_apb_out)
  );

  // CONTROL SIGNALS
  // Top ports, and the partitions' control pins as seen at their instances
  localparam int CORE_SIGNALS = 19;
  logic [CORE_SIGNALS-1:0] core_control;
  string core_names [CORE_SIGNALS] = '{
    "db_ready", "desc_valid",
    "u_le0.enq_ready", "u_le1.enq_ready", "u_le2.enq_ready", "u_le3.enq_ready",
    "u_le0.cand_data valid bits", "u_le1.cand_data valid bits", "u_le2.cand_data valid bits", "u_le3.cand_data valid bits",
    "u_va.le0_grant_valid", "u_va.le1_grant_valid", "u_va.le2_grant_valid", "u_va.le3_grant_valid",
    "u_va.le0_ret_valid", "u_va.le1_ret_valid", "u_va.le2_ret_valid", "u_va.le3_ret_valid",
    "u_va.desc_valid"
  };

  function automatic logic [7:0] valid_bits(input logic [255:0] cand);
    for (int lane = 0; lane < 8; lane++) valid_bits[lane] = cand[32 * lane];
  endfunction

  always_comb begin
    core_control[0]  = db_ready;
    core_control[1]  = desc_valid;
    core_control[2]  = dut.u_le0.enq_ready;
    core_control[3]  = dut.u_le1.enq_ready;
    core_control[4]  = dut.u_le2.enq_ready;
    core_control[5]  = dut.u_le3.enq_ready;
    core_control[6]  = ^valid_bits(dut.u_le0.cand_data);
    core_control[7]  = ^valid_bits(dut.u_le1.cand_data);
    core_control[8]  = ^valid_bits(dut.u_le2.cand_data);
    core_control[9]  = ^valid_bits(dut.u_le3.cand_data);
    core_control[10] = dut.u_va.le0_grant_valid;
    core_control[11] = dut.u_va.le1_grant_valid;
    core_control[12] = dut.u_va.le2_grant_valid;
    core_control[13] = dut.u_va.le3_grant_valid;
    core_control[14] = dut.u_va.le0_ret_valid;
    core_control[15] = dut.u_va.le1_ret_valid;
    core_control[16] = dut.u_va.le2_ret_valid;
    core_control[17] = dut.u_va.le3_ret_valid;
    core_control[18] = dut.u_va.desc_valid;
  end

  // SAMPLING
  // Core signals on every falling clk edge, APB outputs on every falling apb_pclk edge
  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int core_samples = 0;
  int apb_samples = 0;
  int core_unknown [CORE_SIGNALS];
  real core_first [CORE_SIGNALS];
  int apb_unknown [2];
  real apb_first [2];
  int reset_active_high = 0;
  int reset_samples = 0;

  always @(negedge clk) begin
    if (in_reset) begin
      reset_samples++;
      if (db_ready !== 1'b0 || desc_valid !== 1'b0) reset_active_high++;
    end
    if (checking) begin
      core_samples++;
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        if ($isunknown(core_control[i])) begin
          if (core_unknown[i] == 0) core_first[i] = $realtime;
          core_unknown[i]++;
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown(apb_pready)) begin
        if (apb_unknown[0] == 0) apb_first[0] = $realtime;
        apb_unknown[0]++;
      end
      if ($isunknown(apb_pslverr)) begin
        if (apb_unknown[1] == 0) apb_first[1] = $realtime;
        apb_unknown[1]++;
      end
    end
  end

  // TRANSFERS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    done = 1'b0;
    @(posedge apb_pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #0.1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic doorbell(input logic [11:0] qp, input logic [31:0] bytes, output bit done);
    done = 1'b0;
    @(posedge clk);
    #0.1;
    db_valid = 1'b1;
    db_data = {bytes, 13'd0, 7'd40, qp};
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge clk);
      if (db_ready === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    #0.1;
    db_valid = 1'b0;
  endtask

  int transfers = 0;
  logic [31:0] read_data;
  bit done;

  initial begin
    // Both resets from time 0 for their minimum length, from an unknown state.
    // The design's own assertions are held off until the resets end, because
    // they see the unknown state before the reset has reached every flop.
    $assertoff(0, dut);
    #(RESET_NS);
    $asserton(0, dut);
    in_reset = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    repeat (IDLE) @(posedge clk);

    // register accesses: identity, one attribute record, the SL-to-VL map
    apb_access(1'b0, 12'h000, 32'h0, read_data, done);
    transfers += done;
    $display("note: ID read 0x%08h", read_data);
    apb_access(1'b1, 12'h010, 32'd5, read_data, done);
    transfers += done;
    apb_access(1'b1, 12'h014, {17'd0, 3'd1, 8'd4, 4'd0}, read_data, done);
    transfers += done;
    apb_access(1'b1, 12'h020, 32'h0, read_data, done);
    transfers += done;

    // credits on VL 0, then doorbells into two engines with descriptors taken
    @(posedge clk);
    #0.1;
    cr_valid = 1'b1;
    cr_vl = 4'd0;
    cr_fccl = 12'd200;
    @(posedge clk);
    #0.1;
    cr_valid = 1'b0;
    desc_ready = 1'b1;
    doorbell(12'd5, 32'd600, done);
    transfers += done;
    doorbell(12'h405, 32'd300, done);
    transfers += done;
    doorbell(12'd0, 32'd64, done);
    transfers += done;
    repeat (300) @(posedge clk);
    apb_access(1'b0, 12'h040, 32'h0, read_data, done);
    transfers += done;

    // RESULTS
    $display("note: %0d transfers, %0d core and %0d APB samples after reset", transfers, core_samples, apb_samples);
    if (reset_samples == 0 || reset_active_high != 0)
      $display("FAIL xprop reset: db_ready or desc_valid not 0 in %0d of %0d samples during reset", reset_active_high, reset_samples);
    else
      $display("PASS xprop reset: db_ready and desc_valid 0 in all %0d samples during reset", reset_samples);
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      if (core_unknown[i] != 0)
        $display("FAIL xprop %s: unknown in %0d of %0d samples, first at %0.3f ns", core_names[i], core_unknown[i], core_samples, core_first[i]);
      else
        $display("PASS xprop %s: known in all %0d samples", core_names[i], core_samples);
    end
    if (apb_unknown[0] != 0)
      $display("FAIL xprop apb_pready: unknown in %0d of %0d samples, first at %0.3f ns", apb_unknown[0], apb_samples, apb_first[0]);
    else
      $display("PASS xprop apb_pready: known in all %0d samples", apb_samples);
    if (apb_unknown[1] != 0)
      $display("FAIL xprop apb_pslverr: unknown in %0d of %0d samples, first at %0.3f ns", apb_unknown[1], apb_samples, apb_first[1]);
    else
      $display("PASS xprop apb_pslverr: known in all %0d samples", apb_samples);
    if (transfers < 8)
      $display("FAIL xprop transfers: only %0d of 8 completed", transfers);
    else
      $display("PASS xprop transfers: %0d completed", transfers);
    $display("DONE");
    $finish;
  end

endmodule
