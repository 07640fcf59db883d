// Adder with a parallel-prefix carry network, for sums on the decision path.
module va_prefix_adder #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 16) ? 5 : ((WIDTH > 8) ? 4 : 3);

  // generate and propagate over growing spans, carry_in folded into bit 0
  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] carry;

  always_comb begin
    generate_bits[0]  = a & b;
    propagate_bits[0] = a ^ b;
    generate_bits[0][0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    for (int k = 0; k < LEVELS; k++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << k)) begin
          generate_bits[k+1][i]  = generate_bits[k][i] | (propagate_bits[k][i] & generate_bits[k][i - (1 << k)]);
          propagate_bits[k+1][i] = propagate_bits[k][i] & propagate_bits[k][i - (1 << k)];
        end else begin
          generate_bits[k+1][i]  = generate_bits[k][i];
          propagate_bits[k+1][i] = propagate_bits[k][i];
        end
      end
    end
    carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  end

  assign sum = (a ^ b) ^ carry;

endmodule
