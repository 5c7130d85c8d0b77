// ============================================================================
// spe_parity_registers.sv
// Parity error status, count, first read and injection
// ============================================================================

module spe_parity_registers #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,
  input  logic               reg_access,
  input  logic               reg_write,
  input  logic [9:0]         reg_addr,
  // Only the fields of PARITY_STATUS and PARITY_INJECT are written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reg_rdata,

  input  logic [2*LANES-1:0] read_error,
  input  logic [8*LANES-1:0] read_word,
  input  logic [3*LANES-1:0] read_bank,

  output logic [1:0]         inject_halves,
  output logic [7:0]         inject_banks
);

  // ==========================================================================
  // Map
  // ==========================================================================

  localparam logic [9:0]  ADDR_PARITY_STATUS = 10'd8;
  localparam logic [9:0]  ADDR_PARITY_COUNT  = 10'd9;
  localparam logic [9:0]  ADDR_PARITY_FIRST  = 10'd10;
  localparam logic [9:0]  ADDR_PARITY_INJECT = 10'd11;

  localparam logic [15:0] COUNT_MAX          = 16'hFFFF;

  typedef struct packed {
    logic [2:0] lane;
    logic [1:0] halves;
    logic [2:0] bank;
    logic [7:0] word;
  } read_record_t;

  logic clear;
  logic write_inject;

  assign clear        = reg_access & reg_write & (reg_addr == ADDR_PARITY_STATUS) & reg_wdata[0];
  assign write_inject = reg_access & reg_write & (reg_addr == ADDR_PARITY_INJECT);

  // ==========================================================================
  // E6 error inputs
  // ==========================================================================

  logic [LANES-1:0] lane_error_next;
  logic             any_error_next;
  read_record_t     lowest_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_error
    assign lane_error_next[lane] = |read_error[2*lane +: 2];
  end

  assign any_error_next = |lane_error_next;

  // Lowest lane in error
  always_comb begin
    lowest_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_error_next[lane]) begin
        lowest_next.lane   = 3'(lane);
        lowest_next.halves = read_error[2*lane +: 2];
        lowest_next.bank   = read_bank[3*lane +: 3];
        lowest_next.word   = read_word[8*lane +: 8];
      end
    end
  end

  logic [LANES-1:0] lane_error;
  read_record_t     lowest;
  logic             record_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_error <= '0;
    end else begin
      lane_error <= lane_error_next;
    end
  end

  spe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (any_error_next | rst),
    .scan_enable (scan_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (rst) begin
      lowest <= '0;
    end else begin
      lowest <= lowest_next;
    end
  end

  // ==========================================================================
  // E7 flag, count and first read
  // ==========================================================================

  logic         parity_error;
  logic [15:0]  parity_count;
  logic         first_valid;
  read_record_t first;
  logic         status_clock;
  logic         any_error;
  logic [3:0]   error_count;
  logic [4:0]   count_low;
  logic [11:0]  count_high;
  logic         count_full;
  logic [15:0]  count_next;

  assign any_error = |lane_error;

  always_comb begin
    error_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_count = error_count + 4'(lane_error[lane]);
    end
  end

  // At most eight reads a cycle, so only the low four bits add and the rest
  // increment. Saturation is taken from the upper bits being all ones, not
  // from the carry out of the increment.
  assign count_low  = {1'b0, parity_count[3:0]} + 5'(error_count);
  assign count_high = parity_count[15:4] + 12'(count_low[4]);
  assign count_full = count_low[4] & (&parity_count[15:4]);

  // A clear keeps the reads recorded at its own edge
  assign count_next = clear ? 16'(error_count) : (count_full ? COUNT_MAX : {count_high, count_low[3:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= any_error | (parity_error & ~clear);
    end
  end

  spe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (any_error | clear | rst),
    .scan_enable (scan_enable),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst) begin
      parity_count <= 16'd0;
      first_valid  <= 1'b0;
      first        <= '0;
    end else begin
      parity_count <= count_next;
      if (clear || !first_valid) begin
        first_valid <= any_error;
        first       <= any_error ? lowest : '0;
      end
    end
  end

  // ==========================================================================
  // Injection
  // ==========================================================================

  logic inject_clock;

  spe_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (write_inject | rst),
    .scan_enable (scan_enable),
    .gated_clk   (inject_clock)
  );

  always_ff @(posedge inject_clock) begin
    if (rst) begin
      inject_halves <= 2'd0;
      inject_banks  <= 8'd0;
    end else begin
      inject_halves <= reg_wdata[1:0];
      inject_banks  <= reg_wdata[15:8];
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      ADDR_PARITY_STATUS: reg_rdata = {31'd0, parity_error};
      ADDR_PARITY_COUNT:  reg_rdata = {16'd0, parity_count};
      ADDR_PARITY_FIRST:  reg_rdata = {first_valid, 12'd0, first.lane, 2'd0, first.halves, 1'b0, first.bank, first.word};
      ADDR_PARITY_INJECT: reg_rdata = {16'd0, inject_banks, 6'd0, inject_halves};
      default:            reg_rdata = '0;
    endcase
  end

endmodule
