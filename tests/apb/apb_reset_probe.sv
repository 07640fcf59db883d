// Checks inside the design what the APB reset bench infers at its ports.
module apb_reset_probe;
  import apb_reset_pkg::*;

  longint rise_ps = -1;
  bit     landed = 1'b0;

  initial apb_reset_tb.probe_bound = 1'b1;

  function automatic void check(bit good, string msg);
    apb_reset_tb.probe_checks++;
    if (!good) begin
      apb_reset_tb.errors++;
      $error("apb reset probe: %s", msg);
    end
  endfunction

  always @(apb_reset_tb.case_start) begin
    rise_ps = -1;
    landed  = 1'b0;
  end

  always @(posedge apb_reset_tb.dut.u_apb.ack_sync) begin
    if (rise_ps < 0)
      rise_ps = apb_reset_tb.now_ps();
  end

  always @(posedge apb_reset_tb.clk) begin
    if (apb_reset_tb.case_write && apb_reset_tb.dut.u_regs.sl2vl[31:0] === apb_reset_tb.case_pattern)
      landed = 1'b1;
  end

  // An access judged by its own result must have had its acknowledge across by the reset, and one
  // reset before its request reached the core must never be acknowledged
  always @(apb_reset_tb.case_end) begin
    case (apb_reset_tb.case_timing)
      Dry, After:
        check(rise_ps == apb_reset_tb.case_ack_ps,
              $sformatf("ack_sync rose at %0d ps, predicted %0d ps", rise_ps, apb_reset_tb.case_ack_ps));
      Before:
        check(rise_ps < 0, $sformatf("ack_sync rose at %0d ps for a request reset before it reached the core", rise_ps));
      default: ;
    endcase
    if (apb_reset_tb.case_write && !apb_reset_tb.case_slverr)
      check(landed, $sformatf("a write of %h reported good, and SL2VL_LO never held it", apb_reset_tb.case_pattern));
  end

endmodule

bind apb_reset_tb apb_reset_probe u_probe ();
