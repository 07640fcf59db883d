// APB completer in the apb_pclk domain, handing each access to the core by request and acknowledge.
module top_apb_slave (
  input  logic        clk,              // apb_pclk
  input  logic        rst_n,            // synchronized apb_presetn

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,           // gated with the reset at the top
  output logic        pslverr,

  // HANDSHAKE
  output logic        req,
  output logic [11:0] addr,             // stable while req is 1
  output logic [31:0] wdata,
  output logic        write,
  input  logic        core_ack,         // from clk, synchronized here
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic [31:0] core_rdata,       // stable while core_ack is 1
  input  logic        core_err
);

  logic       ack_sync;
  logic       ack_seen;
  logic       busy_sync;
  logic       ready_sync;
  logic [1:0] settle;
  logic       settled;
  logic       access;

  // SYNCHRONIZERS
  sync_bit u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  sync_bit u_busy_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  sync_bit u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // The acknowledge is taken a cycle after it is synchronized, so that a core reset that came
  // before it crossed has reached ready_sync by then, and one that came after leaves the
  // access its own result, which the core holds.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack_sync;
  end

  // The synchronizers read 0 for two cycles after reset, which would look like an idle
  // core that is down, so accesses wait until they carry the core's real state.
  assign settled = (settle == 2'd3);
  assign access  = psel & penable & ~pready & settled;

  // TRANSFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle  <= 2'd0;
      req     <= 1'b0;
      addr    <= 12'd0;
      wdata   <= 32'd0;
      write   <= 1'b0;
      prdata  <= 32'd0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      if (!settled) begin
        settle <= settle + 2'd1;
      end

      if (!req) begin
        // A new request waits until the core has closed the previous one.
        if (access && !ready_sync) begin
          prdata  <= 32'd0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (access && !busy_sync && !ack_sync && !ack_seen) begin
          req   <= 1'b1;
          addr  <= paddr;
          wdata <= pwdata;
          write <= pwrite;
        end
      end else if (!ready_sync) begin
        // The core was reset under the request
        req     <= 1'b0;
        prdata  <= 32'd0;
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (ack_seen) begin
        req     <= 1'b0;
        prdata  <= core_rdata;
        pready  <= 1'b1;
        pslverr <= core_err;
      end
    end
  end

endmodule
