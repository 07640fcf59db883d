// Attribute lookup, SL-to-VL map and enqueue build, with a credit-checked output queue per engine.
module top_lookup #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // PARKING QUEUES
  input  logic [3:0]   park_push,
  output logic [3:0]   park_ready,
  input  logic [41:0]  park_doorbell,

  // ATTRIBUTE STORE
  input  logic         store_busy,       // the store takes no lookup this cycle
  output logic         lookup_read,
  output logic [11:3]  lookup_qp,
  input  logic [127:0] store_rdata0,
  input  logic [127:0] store_rdata1,

  input  logic [63:0]  sl2vl,

  // ENQUEUE QUEUES, 63 bits each: parity [62:56], payload [55:0]
  output logic [3:0]   enq_valid,
  input  logic [3:0]   enq_ready,
  output logic [251:0] enq_data,

  output logic         drop_invalid,
  output logic         drop_vl
);

  localparam int CountWidth = $clog2(QUEUE_DEPTH + 1);

  logic [3:0]            park_valid;
  logic [41:0]           park_entry [4];
  logic [3:0]            request;
  logic [3:0]            grant;
  logic [1:0]            grant_engine;
  logic [1:0]            last_engine;
  logic [3:0]            queue_full;
  logic [3:0]            queue_push;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]            queue_ready;      // always 1 at a push, slots are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  read_valid;       // SRAM read in flight
  logic [1:0]            read_engine;
  logic [41:0]           read_doorbell;
  logic [127:0]          read_word;
  logic [15:0]           read_record;

  logic                  build_valid;
  logic [1:0]            build_engine;
  logic [41:0]           build_doorbell;
  logic [15:0]           build_record;
  logic                  record_invalid;
  logic [3:0]            build_vl;
  logic                  build_ok;
  logic [55:0]           payload;
  logic [6:0]            payload_parity;

  // PARKING
  for (genvar e = 0; e < 4; e++) begin : g_park
    top_fifo #(
      .WIDTH (42),
      .DEPTH (2)
    ) u_park (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_enable (1'b1),
      .in_valid  (park_push[e]),
      .in_ready  (park_ready[e]),
      .in_data   (park_doorbell),
      .out_valid (park_valid[e]),
      .out_ready (grant[e]),
      .out_data  (park_entry[e])
    );

    assign request[e] = park_valid[e] & ~queue_full[e] & ~store_busy;
  end

  // ISSUE
  // Round-robin from the engine after the last one served.
  always_comb begin
    grant        = 4'b0000;
    grant_engine = last_engine;
    for (int k = 4; k >= 1; k--) begin
      if (request[2'(last_engine + 2'(k))]) begin
        grant_engine = 2'(last_engine + 2'(k));
      end
    end
    if (|request) begin
      grant[grant_engine] = 1'b1;
    end
  end

  assign lookup_read = |request;
  assign lookup_qp   = park_entry[grant_engine][11:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_engine   <= 2'd0;
      read_valid    <= 1'b0;
      read_engine   <= 2'd0;
      read_doorbell <= '0;
    end else begin
      read_valid <= lookup_read;
      if (lookup_read) begin
        last_engine   <= grant_engine;
        read_engine   <= grant_engine;
        read_doorbell <= park_entry[grant_engine];
      end
    end
  end

  // RECORD SELECT
  assign read_word   = read_doorbell[11] ? store_rdata1 : store_rdata0;
  assign read_record = read_word[16 * read_doorbell[2:0] +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid    <= 1'b0;
      build_engine   <= 2'd0;
      build_doorbell <= '0;
      build_record   <= '0;
    end else begin
      build_valid <= read_valid;
      if (read_valid) begin
        build_engine   <= read_engine;
        build_doorbell <= read_doorbell;
        build_record   <= read_record;
      end
    end
  end

  // CHECKS AND MAP
  // Record: SL [3:0], weight [11:4], MTU code [14:12], even parity [15]
  assign record_invalid = (^build_record) | (build_record[11:4] == 8'd0) |
                          (build_record[14:12] == 3'd0) | (build_record[14:12] > 3'd5);
  assign build_vl       = sl2vl[4 * build_record[3:0] +: 4];
  assign build_ok       = build_valid & ~record_invalid & ~build_vl[3];
  assign drop_invalid   = build_valid & record_invalid;
  assign drop_vl        = build_valid & ~record_invalid & build_vl[3];

  // ENQUEUE PAYLOAD
  assign payload = {build_record[14:12], build_record[11:4], build_vl[2:0], build_doorbell[18:12],
                    build_doorbell[41:19], build_doorbell[11:0]};

  for (genvar b = 0; b < 7; b++) begin : g_parity
    assign payload_parity[b] = ^payload[8*b +: 8];
  end

  // OUTPUT QUEUES
  // A slot is reserved at issue and released when the enqueue leaves its queue or is
  // dropped, so a queue never refuses a push and the lookup never stalls mid-way.
  for (genvar e = 0; e < 4; e++) begin : g_queue
    logic [CountWidth-1:0] reserved;
    logic                  leave;           // the enqueue leaves its queue
    logic                  drop;            // the lookup drops it

    assign queue_push[e] = build_ok & (build_engine == 2'(e));
    assign leave         = enq_valid[e] & enq_ready[e];
    assign drop          = build_valid & ~build_ok & (build_engine == 2'(e));
    assign queue_full[e] = (reserved == CountWidth'(QUEUE_DEPTH));

    // A leave and a drop can meet in one cycle, so both count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + CountWidth'(grant[e]) - CountWidth'(leave) - CountWidth'(drop);
      end
    end

    top_fifo #(
      .WIDTH (63),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_enable (1'b1),
      .in_valid  (queue_push[e]),
      .in_ready  (queue_ready[e]),
      .in_data   ({payload_parity, payload}),
      .out_valid (enq_valid[e]),
      .out_ready (enq_ready[e]),
      .out_data  (enq_data[63*e +: 63])
    );
  end

endmodule
