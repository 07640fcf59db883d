// Context store: four single-port banks by QP bits [1:0], with SEC-DED and the reset sweep.
module le_ctx_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_word,

  // READ, ONE A CYCLE
  input  logic        read,
  input  logic [9:0]  read_qp,
  output logic [56:0] read_context,      // the cycle after the read
  output logic        read_corrected,
  output logic        read_fatal,

  // WRITE-BACK
  input  logic        write,
  input  logic [9:0]  write_qp,
  input  logic [56:0] write_context,

  // ERROR INJECTION
  input  logic        inject_single,
  input  logic        inject_double
);

  logic [63:0] write_code;
  logic [63:0] read_code [4];
  logic        armed_single;
  logic        armed_double;
  logic [1:0]  read_bank;

  secded_64_57_encode u_encode (
    .data (write_context),
    .code (write_code)
  );

  // Injected errors flip bit 0, or bits 0 and 1, of the next written word
  logic [63:0] flip;

  assign flip = {62'd0, armed_double, armed_single || armed_double};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
      read_bank    <= '0;
    end else begin
      if (inject_single)
        armed_single <= 1'b1;
      else if (write)
        armed_single <= 1'b0;
      if (inject_double)
        armed_double <= 1'b1;
      else if (write)
        armed_double <= 1'b0;
      if (read)
        read_bank <= read_qp[1:0];
    end
  end

  // BANKS
  // The engine never gives one bank two accesses in a cycle.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic       access;
    logic       write_enable;
    logic [7:0] address;
    logic [63:0] data;

    assign read_here    = read && (read_qp[1:0] == 2'(b));
    assign write_here   = write && (write_qp[1:0] == 2'(b));
    assign access       = sweep_active || read_here || write_here;
    assign write_enable = sweep_active || write_here;
    assign address      = sweep_active ? sweep_word
                        : read_here    ? read_qp[9:2]
                        :                write_qp[9:2];
    assign data         = sweep_active ? 64'd0 : write_code ^ flip;

    sram_sp_256x64 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (access),
      .we    (write_enable),
      .addr  (address),
      .wdata (data),
      .rdata (read_code[b])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
  end

  // DECODE
  secded_64_57_decode u_decode (
    .code      (read_code[read_bank]),
    .data      (read_context),
    .corrected (read_corrected),
    .fatal     (read_fatal)
  );

endmodule
