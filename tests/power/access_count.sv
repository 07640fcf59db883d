// Counts the clock cycles with an access on each SRAM port, and the next-pointer reads whose word is replaced by a forwarded write.
module access_count #(
  parameter string PORT = "ce"
) (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1 && write === 1'b1)
      writes++;
    else if (enable === 1'b1)
      reads++;
  end

  final $display("ACCESS %m port %s cycles %0d reads %0d writes %0d", PORT, cycles, reads, writes);

endmodule

module forwarded_read_count (
  input logic       clk,
  input logic       read,
  input logic       forward,
  input logic [9:0] read_qp
);

  longint unsigned forwarded [2] = '{0, 0};

  always @(posedge clk) begin
    if (read === 1'b1 && forward === 1'b1 && read_qp[9] !== 1'bx)
      forwarded[read_qp[9]]++;
  end

  final begin
    $display("FORWARDED %m file 0 reads %0d", forwarded[0]);
    $display("FORWARDED %m file 1 reads %0d", forwarded[1]);
  end

endmodule

// SINGLE-PORT SRAMS
bind sram_sp_256x64 access_count #(.PORT("ce")) u_ce_count (.clk(clk), .enable(ce), .write(we));
bind sram_sp_256x128 access_count #(.PORT("ce")) u_ce_count (.clk(clk), .enable(ce), .write(we));

// REGISTER FILES
bind regfile_128x64 access_count #(.PORT("ren")) u_ren_count (.clk(clk), .enable(ren), .write(1'b0));
bind regfile_128x64 access_count #(.PORT("wen")) u_wen_count (.clk(clk), .enable(wen), .write(1'b1));
bind regfile_64x64 access_count #(.PORT("ren")) u_ren_count (.clk(clk), .enable(ren), .write(1'b0));
bind regfile_64x64 access_count #(.PORT("wen")) u_wen_count (.clk(clk), .enable(wen), .write(1'b1));

// FORWARDED POINTER READS
bind le_ptr_store forwarded_read_count u_forwarded_count (.clk(clk), .read(read), .forward(forward), .read_qp(read_qp));
