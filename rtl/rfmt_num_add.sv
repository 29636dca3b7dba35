// Parallel-prefix adder

module rfmt_num_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] carry;

  assign generate_bit  = a & b;
  assign propagate_bit = a ^ b;

  // Combine groups in a Sklansky tree
  always_comb begin
    group_generate  = generate_bit;
    group_propagate = propagate_bit;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[((i >> l) << l) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> l) << l) - 1];
        end
      end
    end
  end

  // Carry into each bit
  assign carry = {group_generate[WIDTH-2:0] | (group_propagate[WIDTH-2:0] & {(WIDTH-1){carry_in}}), carry_in};
  assign sum   = propagate_bit ^ carry;

endmodule
