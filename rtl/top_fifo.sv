// Flop FIFO whose head entry, valid and ready all come straight from flops.
module top_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_enable,   // lets in_ready rise
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] occupied;        // thermometer code, entry 0 is the head
  logic [DEPTH-1:0] occupied_next;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             push;
  logic             pop;

  assign push      = in_valid & in_ready;
  assign pop       = occupied[0] & out_ready;
  assign out_valid = occupied[0];
  assign out_data  = entry[0];

  // OCCUPANCY
  always_comb begin
    occupied_next = occupied;
    if (push && !pop) begin
      occupied_next = {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied_next = {1'b0, occupied[DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      in_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      in_ready <= in_enable & ~occupied_next[DEPTH-1];
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             above;           // entry i+1 is occupied
    logic [WIDTH-1:0] above_data;
    logic             below;           // entry i-1 is occupied, or i is the head
    logic             write_here;
    logic             shift_here;

    if (i == DEPTH - 1) begin : g_top
      assign above      = 1'b0;
      assign above_data = '0;
    end else begin : g_inner
      assign above      = occupied[i+1];
      assign above_data = entry[i+1];
    end

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_rest
      assign below = occupied[i-1];
    end

    // A push lands on the first free entry after the shift
    assign write_here = push & (pop ? (occupied[i] & ~above) : (~occupied[i] & below));
    assign shift_here = pop & above;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (write_here) begin
        entry[i] <= in_data;
      end else if (shift_here) begin
        entry[i] <= above_data;
      end
    end
  end

endmodule
