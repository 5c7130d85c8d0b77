// ============================================================================
// spe_prefix_adder.sv
// Accumulator adder with a sign-extended addend
// ============================================================================

// The addend is NARROW bits wide and sign-extended to WIDTH. A Sklansky
// prefix adder adds the low bits. Above them the addend is all sign bits, so
// the upper sum is the operand's upper bits, one more or one less, chosen by
// the sign and the low carry.
module spe_prefix_adder #(
  parameter int WIDTH  = 32,
  parameter int NARROW = 18
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [NARROW-1:0] b,
  output logic [WIDTH-1:0]  sum
);

  localparam int LEVELS = $clog2(NARROW);
  localparam int UPPER  = WIDTH - NARROW;

  // ==========================================================================
  // Low part
  // ==========================================================================

  // Group generate and propagate after each level; level 0 is the bits'.
  // A group that reaches bit 0 needs no propagate, so none is formed for it.
  wire [LEVELS:0][NARROW-1:0]   generate_group;
  wire [LEVELS-1:0][NARROW-1:0] propagate_group;

  assign generate_group[0]  = a[NARROW-1:0] & b;
  assign propagate_group[0] = a[NARROW-1:0] ^ b;

  // At level l, a bit whose index has bit l set joins the group that ends
  // at the top of the lower half of its block of 2^(l+1) bits.
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar index = 0; index < NARROW; index++) begin : gen_bit
      if (((index >> level) & 1) == 1) begin : gen_join
        localparam int LOWER = ((index >> level) << level) - 1;
        assign generate_group[level+1][index] = generate_group[level][index]
                                              | (propagate_group[level][index] & generate_group[level][LOWER]);
        if (level < LEVELS - 1 && index >= (2 << level)) begin : gen_propagate
          assign propagate_group[level+1][index] = propagate_group[level][index] & propagate_group[level][LOWER];
        end
      end else begin : gen_pass
        assign generate_group[level+1][index] = generate_group[level][index];
        if (level < LEVELS - 1 && index >= (2 << level)) begin : gen_propagate
          assign propagate_group[level+1][index] = propagate_group[level][index];
        end
      end
    end
  end

  assign sum[0] = propagate_group[0][0];
  for (genvar index = 1; index < NARROW; index++) begin : gen_low_sum
    assign sum[index] = propagate_group[0][index] ^ generate_group[LEVELS][index-1];
  end

  // ==========================================================================
  // High part
  // ==========================================================================

  // With sign s and low carry c, the upper sum is a + 1 for s = 0 and c = 1,
  // a - 1 for s = 1 and c = 0, and a otherwise. Bit i of a + 1 flips where
  // every lower upper bit is 1, and of a - 1 where every lower upper bit is 0.
  logic             sign;
  logic             carry;
  logic             change;
  logic [UPPER-1:0] upper;
  logic [UPPER-1:0] all_ones_below;
  logic [UPPER-1:0] all_zeros_below;

  assign sign  = b[NARROW-1];
  assign carry = generate_group[LEVELS][NARROW-1];
  assign upper = a[WIDTH-1:NARROW];

  assign all_ones_below[0]  = 1'b1;
  assign all_zeros_below[0] = 1'b1;
  for (genvar index = 1; index < UPPER; index++) begin : gen_below
    assign all_ones_below[index]  = all_ones_below[index-1] & upper[index-1];
    assign all_zeros_below[index] = all_zeros_below[index-1] & ~upper[index-1];
  end

  assign change = carry ^ sign;

  for (genvar index = 0; index < UPPER; index++) begin : gen_high_sum
    assign sum[NARROW+index] = upper[index]
                             ^ (change & (sign ? all_zeros_below[index] : all_ones_below[index]));
  end

endmodule
