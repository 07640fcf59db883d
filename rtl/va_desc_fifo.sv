// Descriptor FIFO of 64 entries in a register file, with a registered output.
module va_desc_fifo (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 7'd0;
    end else begin
      held <= held + 7'(decide) - 7'(pop);
    end
  end

  // REGISTER FILE
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic        read;
  logic        read_q;
  logic [63:0] read_data;

  regfile_64x64 u_store (
    .clk   (clk),
    .ren   (read),
    .raddr (read_pointer),
    .rdata (read_data),
    .wen   (push),
    .waddr (write_pointer),
    .wdata (push_data),
    .wmask ({64{1'b1}})
  );

  // OUTPUT AND SKID REGISTERS
  // A read is issued only when its data finds a free register a cycle later
  // even if nothing leaves then.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  staged;

  assign staged = 2'(desc_valid) + 2'(skid_valid) + 2'(read_q) - 2'(pop);
  assign read   = (stored != 7'd0) && (staged <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 7'd0;
      read_q        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 6'(push);
      read_pointer  <= read_pointer + 6'(read);
      stored        <= stored + 7'(push) - 7'(read);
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
  assert property (@(posedge clk) disable iff (!rst_n) !(push && stored == 7'd64));
  assert property (@(posedge clk) disable iff (!rst_n) held <= 7'd64);
  assert property (@(posedge clk) disable iff (!rst_n) !(decide && !room));

endmodule
