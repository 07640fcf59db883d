// Holds the testbench's scan_en at 1 for a whole run given +gating_scan_en, as in scan shift.
module scan_enable_hold;

  initial
    if ($test$plusargs("gating_scan_en"))
      force wateree_tb.scan_en = 1'b1;

endmodule

bind wateree_tb scan_enable_hold u_scan_enable_hold ();
