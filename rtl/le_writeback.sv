// Context write-back FIFO with look-up of the newest copy and pending next-pointer writes.
module le_writeback #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // WRITERS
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

  output logic [$clog2(DEPTH+1)-1:0] count   // held entries, input stage included
);

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam int N  = DEPTH + 3;              // FIFO entries, then the input stage

  // Writes are registered in an input stage before they take FIFO entries, so
  // the late outcome decision never reaches the FIFO's allocation. Look-ups
  // cover the stage.
  logic [N-1:0]  held_valid;
  logic [9:0]    held_qp        [N];
  logic [56:0]   held_context   [N];
  logic [N-1:0]  held_link_valid;
  logic [9:0]    held_link_from [N];
  logic [IW-1:0] write_pointer;
  logic [IW-1:0] read_pointer;
  logic [CW-1:0] fifo_count;

  function automatic logic [IW-1:0] wrap(input int unsigned value);
    return IW'(value % DEPTH);
  endfunction

  // LOOK-UPS
  // A QP has at most one valid entry: a refill takes the entry it reads, and
  // an enqueue waits until its QP's entry has drained.
  logic [N-1:0] refill_match;
  logic [N-1:0] link_match;
  logic [N-1:0] enq_match;

  always_comb begin
    refill_context = '0;
    link_qp        = '0;
    for (int i = 0; i < N; i++) begin
      refill_match[i] = held_valid[i] && (held_qp[i] == refill_qp);
      link_match[i]   = held_valid[i] && held_link_valid[i] && (held_link_from[i] == refill_qp);
      enq_match[i]    = held_valid[i] && (held_qp[i] == enq_qp);
      refill_context  = refill_context | (refill_match[i] ? held_context[i] : '0);
      link_qp         = link_qp | (link_match[i] ? held_qp[i] : '0);
    end
  end

  assign refill_hit = (refill_match != '0);
  assign link_hit   = (link_match != '0);
  assign enq_hit    = (enq_match != '0);

  // DRAIN
  logic hole;
  logic advance;

  assign drain_valid      = held_valid[read_pointer];
  assign drain_qp         = held_qp[read_pointer];
  assign drain_context    = held_context[read_pointer];
  assign drain_link_valid = held_link_valid[read_pointer];
  assign drain_link_from  = held_link_from[read_pointer];
  assign hole             = (fifo_count != '0) && !held_valid[read_pointer];
  assign advance          = hole || (drain_valid && drain_go);

  // ALLOCATION FROM THE INPUT STAGE
  // A staged entry taken by a refill still moves, as a hole, which keeps the
  // look-up off the allocation.
  logic [2:0]    stage_move;
  logic [2:0]    stage_taken;
  logic [IW-1:0] move_index [3];
  logic [1:0]    move_total;
  logic [1:0]    stage_total;

  always_comb begin
    move_total  = '0;
    stage_total = '0;
    for (int k = 0; k < 3; k++) begin
      stage_move[k]  = held_valid[DEPTH+k];
      stage_taken[k] = refill_take && refill_match[DEPTH+k];
      move_index[k] = wrap(32'(write_pointer) + 32'(move_total));
      move_total    = move_total + 2'(stage_move[k]);
      stage_total   = stage_total + 2'(held_valid[DEPTH+k]);
    end
  end

  assign count = fifo_count + CW'(stage_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid      <= '0;
      held_link_valid <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
      fifo_count      <= '0;
      for (int i = 0; i < N; i++) begin
        held_qp[i]        <= '0;
        held_context[i]   <= '0;
        held_link_from[i] <= '0;
      end
    end else begin
      write_pointer <= wrap(32'(write_pointer) + 32'(move_total));
      fifo_count    <= fifo_count + CW'(move_total) - CW'(advance);
      if (advance)
        read_pointer <= wrap(32'(read_pointer) + 1);

      for (int i = 0; i < DEPTH; i++) begin
        if ((advance && read_pointer == IW'(i)) || (refill_take && refill_match[i]))
          held_valid[i] <= 1'b0;
      end

      for (int k = 0; k < 3; k++) begin
        if (stage_move[k]) begin
          held_valid[move_index[k]]      <= !stage_taken[k];
          held_qp[move_index[k]]         <= held_qp[DEPTH+k];
          held_context[move_index[k]]    <= held_context[DEPTH+k];
          held_link_valid[move_index[k]] <= held_link_valid[DEPTH+k];
          held_link_from[move_index[k]]  <= held_link_from[DEPTH+k];
        end
        held_valid[DEPTH+k] <= write_valid[k];
        if (write_valid[k]) begin
          held_qp[DEPTH+k]         <= write_qp[k];
          held_context[DEPTH+k]    <= write_context[k];
          held_link_valid[DEPTH+k] <= write_link_valid[k];
          held_link_from[DEPTH+k]  <= write_link_from[k];
        end
      end
    end
  end

  // ASSERTIONS
  // Every write still able to arrive above the watermark finds a free entry
  assert property (@(posedge clk) disable iff (!rst_n) 32'(fifo_count) + 32'(move_total) <= DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(refill_match) && $onehot0(enq_match) && $onehot0(link_match));

endmodule
