// Context write-back FIFO with look-up of the newest copy and pending next-pointer writes.
module le_writeback #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // WRITERS, IN ORDER
  input  logic [2:0]  write_valid,
  input  logic [9:0]  write_qp          [3],
  input  logic [56:0] write_context     [3],
  input  logic        write_link_valid  [3],
  input  logic [9:0]  write_link_from   [3],

  // REFILL LOOK-UP
  input  logic [9:0]  refill_qp,
  output logic        refill_hit,
  output logic [56:0] refill_context,
  input  logic        refill_take,       // the refill owns the copy from now on
  output logic        link_hit,
  output logic [9:0]  link_qp,

  // ENQUEUE LOOK-UP
  input  logic [9:0]  enq_qp,
  output logic        enq_hit,

  // DRAIN
  output logic        drain_valid,
  output logic [9:0]  drain_qp,
  output logic [56:0] drain_context,
  output logic        drain_link_valid,
  output logic [9:0]  drain_link_from,
  input  logic        drain_go,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_qp        [DEPTH];
  logic [56:0]      entry_context   [DEPTH];
  logic [DEPTH-1:0] entry_link_valid;
  logic [9:0]       entry_link_from [DEPTH];
  logic [IW-1:0]    write_pointer;
  logic [IW-1:0]    read_pointer;

  function automatic logic [IW-1:0] wrap(input int unsigned value);
    return IW'(value % DEPTH);
  endfunction

  // LOOK-UPS
  // A QP has at most one valid entry: a refill takes the entry it reads, and
  // an enqueue waits until its QP's entry has drained.
  logic [DEPTH-1:0] refill_match;
  logic [DEPTH-1:0] link_match;
  logic [DEPTH-1:0] enq_match;

  always_comb begin
    refill_context = '0;
    link_qp        = '0;
    for (int i = 0; i < DEPTH; i++) begin
      refill_match[i] = entry_valid[i] && (entry_qp[i] == refill_qp);
      link_match[i]   = entry_valid[i] && entry_link_valid[i] && (entry_link_from[i] == refill_qp);
      enq_match[i]    = entry_valid[i] && (entry_qp[i] == enq_qp);
      refill_context  = refill_context | (refill_match[i] ? entry_context[i] : '0);
      link_qp         = link_qp | (link_match[i] ? entry_qp[i] : '0);
    end
  end

  assign refill_hit = (refill_match != '0);
  assign link_hit   = (link_match != '0);
  assign enq_hit    = (enq_match != '0);

  // DRAIN
  logic hole;
  logic advance;

  assign drain_valid      = entry_valid[read_pointer];
  assign drain_qp         = entry_qp[read_pointer];
  assign drain_context    = entry_context[read_pointer];
  assign drain_link_valid = entry_link_valid[read_pointer];
  assign drain_link_from  = entry_link_from[read_pointer];
  assign hole             = (count != '0) && !entry_valid[read_pointer];
  assign advance          = hole || (drain_valid && drain_go);

  // ALLOCATION
  logic [IW-1:0] write_index  [3];
  logic [1:0]    write_total;

  always_comb begin
    write_total = '0;
    for (int k = 0; k < 3; k++) begin
      write_index[k]  = wrap(32'(write_pointer) + 32'(write_total));
      write_total     = write_total + 2'(write_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_link_valid <= '0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      count            <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_qp[i]        <= '0;
        entry_context[i]   <= '0;
        entry_link_from[i] <= '0;
      end
    end else begin
      write_pointer <= wrap(32'(write_pointer) + 32'(write_total));
      count         <= count + CW'(write_total) - CW'(advance);
      if (advance)
        read_pointer <= wrap(32'(read_pointer) + 1);

      for (int i = 0; i < DEPTH; i++) begin
        if ((advance && read_pointer == IW'(i)) || (refill_take && refill_match[i]))
          entry_valid[i] <= 1'b0;
      end

      for (int k = 0; k < 3; k++) begin
        if (write_valid[k]) begin
          entry_valid[write_index[k]]      <= 1'b1;
          entry_qp[write_index[k]]         <= write_qp[k];
          entry_context[write_index[k]]    <= write_context[k];
          entry_link_valid[write_index[k]] <= write_link_valid[k];
          entry_link_from[write_index[k]]  <= write_link_from[k];
        end
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) 32'(count) + 32'(write_total) <= DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(refill_match) && $onehot0(enq_match) && $onehot0(link_match));

endmodule
