// Round-robin bound of one bank arbiter: while requester WAITER keeps
// requesting, every other requester is granted at most once and WAITER loses
// at most LANES cycles. Every grant equals that of a reference pointer, which
// holds while no requester asks.
module arbiter_bound #(
  parameter int LANES = 8
) (
  input logic               clk,
  input logic               rst,
  input logic [LANES-1:0]   lane_request,
  input logic [8*LANES-1:0] lane_word,
  input logic               load_request,
  input logic [7:0]         load_word,
  input logic [31:0]        load_data,
  input logic [3:0]         waiter,
  input logic [3:0]         other
);
  localparam int REQUESTERS = LANES + 1;

  logic [LANES-1:0] lane_grant;
  logic             load_grant;
  logic             lost;
  logic             conflict;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [31:0]      sram_write_data;

  // Functional mode, in which the pointer's clock gate follows the requests
  logic             scan_enable;
  assign scan_enable = 1'b0;

`ifdef MUTANT
  spe_bank_arbiter #(.LANES(LANES), .BANK(3)) dut (.*);
`else
  spe_bank_arbiter #(.LANES(LANES)) dut (.*);
`endif

  logic [3:0] waiter_before;
  logic [3:0] other_before;

  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] grants;
  assign requests = {load_request, lane_request};
  assign grants   = {load_grant, lane_grant};

  logic       started = 1'b0;
  logic [4:0] lost_cycles;
  logic [4:0] other_grants;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    waiter_before <= waiter;
    other_before  <= other;
    if (rst || !requests[waiter] || grants[waiter]) begin
      lost_cycles  <= 5'd0;
      other_grants <= 5'd0;
    end else begin
      lost_cycles  <= lost_cycles + 5'd1;
      other_grants <= other_grants + {4'd0, grants[other]};
    end
  end

  // Reference pointer, which holds while no requester asks. Requester j goes
  // before requester i if only j is at or after the pointer, or if both are
  // on the same side and j < i.
  logic [REQUESTERS-1:0] model_mask;
  logic [REQUESTERS-1:0] model_grant;
  logic [REQUESTERS-1:0] model_after;

  always_comb begin
    model_grant = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      logic beaten;
      beaten = 1'b0;
      for (int rival = 0; rival < REQUESTERS; rival++) begin
        if (requests[rival] && rival != index &&
            ((model_mask[rival] && !model_mask[index]) ||
             (model_mask[rival] == model_mask[index] && rival < index)))
          beaten = 1'b1;
      end
      model_grant[index] = requests[index] && !beaten;
    end
    model_after = '0;
    for (int index = 1; index < REQUESTERS; index++) begin
      model_after[index] = model_after[index-1] | model_grant[index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      model_mask <= '1;
    end else if (|requests) begin
      model_mask <= (|model_after) ? model_after : '1;
    end
  end

  always_comb begin
    assume (waiter < REQUESTERS && other < REQUESTERS && other != waiter);
    if (!started)
      assume (rst);
    else
      assume (waiter == waiter_before && other == other_before);
    if (started && !rst && requests[waiter]) begin
      assert (lost_cycles <= `LOST_LIMIT);
      assert (other_grants + {4'd0, grants[other]} <= `GRANT_LIMIT);
    end
    // one grant at most, and only to a requester
    if (started && !rst) begin
      assert ((grants & (grants - 1)) == 0);
      assert ((grants & ~requests) == '0);
      assert ((|requests) == (|grants));
      assert (grants == model_grant);
    end
  end
endmodule
