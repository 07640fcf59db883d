// Next-pointer store: two register files by QP bit [9], four SEC-DED entries a word.
module le_ptr_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_word,

  // READ OF THE POPPED HEAD'S NEXT POINTER
  input  logic        read,
  input  logic [9:0]  read_qp,
  input  logic        forward,           // a pending write of this entry, taken instead
  input  logic [9:0]  forward_qp,
  output logic [9:0]  next_qp,           // the cycle after the read
  output logic        next_corrected,
  output logic        next_fatal,

  // WRITE ptr[write_from] = write_qp
  input  logic        write,
  input  logic [9:0]  write_from,
  input  logic [9:0]  write_qp,

  input  logic        inject_single,
  input  logic        inject_double
);

  // Bit 10 of every entry is the parity of the entry's own index, so a word
  // read from a wrong address decodes as an uncorrectable error.
  logic [15:0] write_code;
  logic [15:0] sweep_code;
  logic        armed_single;
  logic        armed_double;

  secded_16_11_encode u_encode (
    .data ({^write_from, write_qp}),
    .code (write_code)
  );

  secded_16_11_encode u_sweep_encode (
    .data ({1'b1, 10'd0}),
    .code (sweep_code)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end else begin
      if (inject_single)
        armed_single <= 1'b1;
      else if (write)
        armed_single <= 1'b0;
      if (inject_double)
        armed_double <= 1'b1;
      else if (write)
        armed_double <= 1'b0;
    end
  end

  // FILES
  logic [63:0] read_word [2];
  logic [15:0] flip;

  assign flip = {14'd0, armed_double, armed_single || armed_double};

  for (genvar f = 0; f < 2; f++) begin : g_file
    logic        write_here;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_here    = write && (write_from[9] == 1'(f));
    assign write_enable  = sweep_active || write_here;
    assign write_address = sweep_active ? sweep_word : write_from[8:2];

    // Sweep codes: pointer 0 with the parity of each entry's index
    always_comb begin
      for (int e = 0; e < 4; e++) begin
        if (sweep_active)
          write_data[16*e +: 16] = (^{1'(f), sweep_word, 2'(e)}) ? sweep_code : 16'd0;
        else
          write_data[16*e +: 16] = write_code ^ flip;
        write_mask[16*e +: 16] = (sweep_active || write_from[1:0] == 2'(e)) ? 16'hFFFF : 16'h0000;
      end
    end

    regfile_128x64 u_file (
      .clk   (clk),
      .scan_en (scan_en),
      .ren   (read && !forward && (read_qp[9] == 1'(f))),
      .raddr (read_qp[8:2]),
      .rdata (read_word[f]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (write_data),
      .wmask (write_mask)
    );
  end

  // DECODE
  logic [9:0]  held_qp;
  logic        held_forward;
  logic [9:0]  held_forward_qp;
  logic [15:0] read_code;
  logic [10:0] read_data;
  logic        read_corrected;
  logic        read_fatal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_qp         <= '0;
      held_forward    <= 1'b0;
      held_forward_qp <= '0;
    end else if (read) begin
      held_qp         <= read_qp;
      held_forward    <= forward;
      held_forward_qp <= forward_qp;
    end
  end

  assign read_code = read_word[held_qp[9]][16*held_qp[1:0] +: 16];

  secded_16_11_decode u_decode (
    .code      (read_code),
    .data      (read_data),
    .corrected (read_corrected),
    .fatal     (read_fatal)
  );

  assign next_qp        = held_forward ? held_forward_qp : read_data[9:0];
  assign next_corrected = !held_forward && read_corrected;
  assign next_fatal     = !held_forward && (read_fatal || (read_data[10] != ^held_qp));

endmodule
