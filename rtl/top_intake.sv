// Doorbell skid buffer, format checks and sorting into the VL15 queue and the parking queue of each engine.
module top_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,       // reset synchronizer output, clears db_ready at once
  input  logic        intake_en,
  input  logic        sweep_done,
  input  logic [3:0]  engine_ready,     // enq_ready of each engine

  // DOORBELL PORT
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [63:0] db_data,

  // PARKING QUEUES
  output logic [3:0]  park_valid,
  input  logic [3:0]  park_ready,
  output logic [41:0] park_doorbell,    // bytes [41:19], header [18:12], QP [11:0]

  // VL15 BYPASS
  output logic        vl15_valid,
  input  logic        vl15_ready,
  output logic [19:0] vl15_data,        // blocks [19:13], length [12:0]

  output logic        drop_malformed
);

  logic [3:0]  engine_up;
  logic        accept;
  logic        skid_ready;
  logic        skid_push;
  logic [31:0] db_bytes;
  logic        db_qp_zero;
  logic        db_malformed;
  logic [43:0] skid_in;
  logic        head_valid;
  logic        head_pop;
  logic [43:0] head;
  logic [12:0] head_length;          // VL15 payloads are 256 bytes at most
  logic [6:0]  head_header;
  logic [1:0]  head_engine;
  logic        qp_zero;
  logic        malformed;
  logic        vl15_push_valid;
  logic        vl15_push_ready;
  logic [2:0]  vl15_blocks;
  logic [19:0] vl15_entry;

  // ENABLE
  // Each engine raises enq_ready once its own sweep is over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_up <= 4'b0000;
      accept    <= 1'b0;
    end else begin
      engine_up <= engine_up | engine_ready;
      accept    <= intake_en & sweep_done & (&engine_up);
    end
  end

  // SKID BUFFER
  // The format checks are made on the way in, so that the head of the buffer
  // carries its verdict in two flags.
  assign db_bytes     = db_data[63:32];
  assign db_qp_zero   = (db_data[11:0] == 12'd0);
  assign db_malformed = (|db_data[31:19]) | (db_bytes == 32'd0) | (db_bytes > 32'h007f_ffff) |
                        (db_qp_zero & (db_bytes > 32'd256));

  assign db_ready  = skid_ready & port_rst_n;
  assign skid_push = db_valid & port_rst_n;
  assign skid_in   = {db_malformed, db_qp_zero, db_bytes[22:0], db_data[18:0]};

  top_fifo #(
    .WIDTH (44),
    .DEPTH (2)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (accept),
    .in_valid  (skid_push),
    .in_ready  (skid_ready),
    .in_data   (skid_in),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  // SORT
  // Each engine has its own parking queue, so a doorbell for a stalled engine waits
  // there and the doorbells behind it for other engines and for VL15 pass.
  assign malformed   = head[43];
  assign qp_zero     = head[42];
  assign head_length = head[31:19];
  assign head_header = head[18:12];
  assign head_engine = head[11:10];

  assign vl15_push_valid = head_valid & ~malformed & qp_zero;

  always_comb begin
    park_valid = 4'b0000;
    if (head_valid && !malformed && !qp_zero) begin
      park_valid[head_engine] = 1'b1;
    end
  end

  assign park_doorbell  = head[41:0];
  assign head_pop       = head_valid & (malformed | (qp_zero ? vl15_push_ready : park_ready[head_engine]));
  assign drop_malformed = head_valid & malformed;

  // VL15 QUEUE
  // At most 256 + 127 bytes on the wire, so six blocks
  assign vl15_blocks = 3'((head_length[8:0] + {2'b00, head_header} + 9'd63) >> 6);
  assign vl15_entry  = {4'd0, vl15_blocks, head_length};

  top_fifo #(
    .WIDTH (20),
    .DEPTH (2)
  ) u_vl15_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (1'b1),
    .in_valid  (vl15_push_valid),
    .in_ready  (vl15_push_ready),
    .in_data   (vl15_entry),
    .out_valid (vl15_valid),
    .out_ready (vl15_ready),
    .out_data  (vl15_data)
  );

endmodule
