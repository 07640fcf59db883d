package wateree_tb_backdoor_pkg;

  // Each backdoor copy finds its engine, bank or file in its own instance name, because the hierarchy
  // above a macro is flattened differently in RTL, netlist and mutant builds, while the names keep
  // these parts in all of them.
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int j = i + key.len(); j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9")
            return int'(path[j]) - int'("0");
          if (path[j] == ".")
            break;
        end
      end
    end
    return -1;
  endfunction

endpackage

module wateree_tb_ctx_backdoor;
  import wateree_tb_backdoor_pkg::*;

  int engine = -1;
  int bank = -1;
  int seen = 0;

  initial begin
    string path;
    path   = $sformatf("%m");
    engine = digit_after(path, "u_le");
    bank   = digit_after(path, "g_bank");
  end

  always @(negedge wateree_tb.clk) begin
    if (wateree_tb.bd_seq != seen) begin
      seen = wateree_tb.bd_seq;
      if (wateree_tb.bd_store == 0 && engine >= 0 && bank >= 0) begin
        if (wateree_tb.bd_dump) begin
          for (int w = 0; w < 256; w++)
            wateree_tb.bd_ctx_dump[engine][bank][w] = fakeram_256x64.mem[w];
          wateree_tb.bd_hits++;
        end else if (wateree_tb.bd_engine == engine && wateree_tb.bd_index == bank) begin
          fakeram_256x64.mem[wateree_tb.bd_word] = fakeram_256x64.mem[wateree_tb.bd_word] ^ wateree_tb.bd_mask;
          wateree_tb.bd_hits++;
        end
      end
    end
  end
endmodule

module wateree_tb_ptr_backdoor;
  import wateree_tb_backdoor_pkg::*;

  int engine = -1;
  int file = -1;
  int seen = 0;

  initial begin
    string path;
    path   = $sformatf("%m");
    engine = digit_after(path, "u_le");
    file   = digit_after(path, "g_file");
  end

  always @(negedge wateree_tb.clk) begin
    if (wateree_tb.bd_seq != seen) begin
      seen = wateree_tb.bd_seq;
      if (wateree_tb.bd_store == 1 && engine >= 0 && file >= 0) begin
        if (wateree_tb.bd_dump) begin
          for (int w = 0; w < 128; w++)
            wateree_tb.bd_ptr_dump[engine][file][w] = fakeregfile_128x64.mem[w];
          wateree_tb.bd_hits++;
        end else if (wateree_tb.bd_engine == engine && wateree_tb.bd_index == file) begin
          fakeregfile_128x64.mem[wateree_tb.bd_word] = fakeregfile_128x64.mem[wateree_tb.bd_word] ^ wateree_tb.bd_mask;
          wateree_tb.bd_hits++;
        end
      end
    end
  end
endmodule

// STORE MACROS
bind fakeram_256x64 wateree_tb_ctx_backdoor u_tb_backdoor ();
bind fakeregfile_128x64 wateree_tb_ptr_backdoor u_tb_backdoor ();
