// ============================================================================
// prefix_adder.sv
// Accumulator adder against + for every input
// ============================================================================

// The define WRONG_BIT flips one sum bit of the reference, so that the task
// broken must fail.
module prefix_adder (
  input logic [31:0] a,
  input logic [17:0] b
);

  logic [31:0] sum;
  logic [31:0] reference;

  spe_prefix_adder #(.WIDTH(32), .NARROW(18)) u_adder (.a(a), .b(b), .sum(sum));

`ifdef WRONG_BIT
  assign reference = (a + 32'(signed'(b))) ^ (32'd1 << `WRONG_BIT);
`else
  assign reference = a + 32'(signed'(b));
`endif

  always_comb begin
    assert (sum == reference);
  end

endmodule
