// Descriptor FIFO of 64 entries in a register file, with a registered output.
module va_desc_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        decide,         // a descriptor was decided, written two cycles later
  output logic        room,
  input  logic        push,
  input  logic [63:0] push_data,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  // DECISIONS IN FLIGHT
  // Every descriptor is counted from its decision until it leaves, so grants
  // stop while 64 are held and the register file can never overflow.
  logic [6:0] held;
  logic       pop;

  assign pop  = desc_valid && desc_ready;
  assign room = !held[6];

  // Both late inputs only select among precomputed counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 7'd0;
    end else if (decide && !pop) begin
      held <= held + 7'd1;
    end else if (!decide && pop) begin
      held <= held - 7'd1;
    end
  end

  // REGISTER FILE
  logic [6:0]  write_pointer;               // with a wrap bit
  logic [6:0]  read_pointer;
  logic        stored;                      // the register file holds an entry
  logic        read;
  logic        read_q;
  logic [63:0] read_data;

  regfile_64x64 u_store (
    .clk   (clk),
    .scan_en (scan_en),
    .ren   (read),
    .raddr (read_pointer[5:0]),
    .rdata (read_data),
    .wen   (push),
    .waddr (write_pointer[5:0]),
    .wdata (push_data),
    .wmask ({64{1'b1}})
  );

  // OUTPUT AND SKID REGISTERS
  // A read is issued only when its data finds a free register a cycle later
  // even if nothing leaves then. The ready input only selects at the end.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  occupied;
  logic        read_if_pop;
  logic        read_if_stall;

  assign stored        = write_pointer != read_pointer;
  assign occupied      = 2'(desc_valid) + 2'(skid_valid) + 2'(read_q);
  assign read_if_pop   = stored && (occupied <= 2'd2);
  assign read_if_stall = stored && (occupied <= 2'd1);
  assign read          = pop ? read_if_pop : read_if_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      read_q        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(push);
      read_pointer  <= read ? read_pointer + 7'd1 : read_pointer;
      read_q        <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!desc_valid || pop) begin
        desc_valid <= skid_valid || read_q;
      end
      if (skid_valid) begin
        skid_valid <= desc_valid && !pop;
      end else begin
        skid_valid <= read_q && desc_valid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!desc_valid || pop) begin
      desc_data <= skid_valid ? skid_data : read_data;
    end
    if (!skid_valid) begin
      skid_data <= read_data;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && (write_pointer - read_pointer) == 7'd64));
  assert property (@(posedge clk) disable iff (!rst_n) held <= 7'd64);
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && !room));

endmodule
