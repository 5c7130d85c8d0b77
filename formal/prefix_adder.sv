// ============================================================================
// prefix_adder.sv
// Accumulator adder against + for every input
// ============================================================================

// The define ZERO_EXTEND takes the tree sum as unsigned in the reference,
// which differs from the adder only for a negative tree sum, so the task
// broken must fail there.
module prefix_adder (
  input logic [31:0] a,
  input logic [17:0] b
);

  logic [31:0] sum;
  logic [31:0] reference;

  spe_prefix_adder #(.WIDTH(32), .NARROW(18)) u_adder (.a(a), .b(b), .sum(sum));

`ifdef ZERO_EXTEND
  assign reference = a + 32'(b);
`else
  assign reference = a + 32'(signed'(b));
`endif

  always_comb begin
    assert (sum == reference);
  end

endmodule
