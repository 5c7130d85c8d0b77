// ============================================================================
// spe_restart_tb.sv
// Core reset with beats offered across its end
// ============================================================================

`timescale 1ns / 1ps

module spe_restart_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LANES         = 8;
  localparam int  TOKEN_BEATS   = 256;
  localparam int  VPR           = 256;
  localparam int  SHIFT         = 3;
  localparam real HCLK_NS       = 2.0;
  localparam real RESET_NS      = 8.0;
  localparam int  RESULT_CYCLES = 4000;
  localparam int  WATCHDOG      = 20000;

  real period_ns = 1.0;
  int  seed      = 1;
  bit  failed    = 1'b0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                clk_core     = 1'b0;
  logic                rst_core_n   = 1'b0;
  logic                hclk         = 1'b0;
  logic                hresetn      = 1'b0;
  logic                weight_valid = 1'b0;
  logic [44*LANES-1:0] weight_data  = '0;
  logic                weight_ready;
  logic                load_valid   = 1'b0;
  logic [127:0]        load_data    = '0;
  logic                load_ready;
  logic                result_valid;
  logic [31:0]         result_data;
  logic                result_ready = 1'b1;
  logic                ahb_readyout;
  logic [31:0]         ahb_rdata;
  logic                ahb_resp;
  logic [15:0]         scan_out;

  spe dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .weight_valid (weight_valid),
    .weight_data  (weight_data),
    .weight_ready (weight_ready),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'h000),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'h0000_0000),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_enable  (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit settings_ready = 1'b0;

  initial begin
    wait (settings_ready);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Checks and stimulus values
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failed = 1'b1;
      $error("check failed at %0.3f ns: %s", $realtime, message);
    end
  endtask

  logic [31:0] noise_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic logic signed [7:0] element(input int slice, input int position);
    return 8'((slice * 13 + position * 7 + seed * 5) % 32 - 16);
  endfunction

  function automatic logic [127:0] token_beat(input int beat);
    logic [127:0] data;
    for (int word = 0; word < 4; word++)
      for (int position = 0; position < 4; position++)
        data[32 * word + 8 * position +: 8] = element(4 * beat + word, position);
    return data;
  endfunction

  function automatic logic [15:0] row_of(input int lane);
    return 16'(16'h0100 + 16'h0011 * lane + seed);
  endfunction

  function automatic logic [10:0] index_of(input int lane, input int vector);
    return 11'((vector * 37 + lane * 101 + seed * 11) % 1024);
  endfunction

  function automatic logic signed [7:0] weight_of(input int lane, input int vector, input int position);
    return 8'((vector * 5 + lane * 3 + position * 7 + seed) % 3 - 1);
  endfunction

  // Header with scale 1, the bench's shift and a token end mark
  function automatic logic [43:0] header_entry(input int lane);
    return {1'b1, row_of(lane), 16'd1, 6'(SHIFT), 1'b1, 1'b0, 3'b000};
  endfunction

  function automatic logic [43:0] vector_entry(input int lane, input int vector);
    logic [31:0] weights;
    for (int position = 0; position < 4; position++)
      weights[8 * position +: 8] = weight_of(lane, vector, position);
    return {1'b0, index_of(lane, vector), weights};
  endfunction

  // Beat 0 carries the headers and beats 1 to VPR the vectors
  function automatic logic [44*LANES-1:0] weight_beat(input int beat);
    logic [44*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[44 * lane +: 44] = beat == 0 ? header_entry(lane) : vector_entry(lane, beat - 1);
    return data;
  endfunction

  // Entries offered while weight_ready is low are idle token end marks. One
  // taken by mistake releases slot 0 as soon as it is loaded, so the rows
  // never finish.
  function automatic logic [44*LANES-1:0] noise_weight_beat();
    logic [44*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[44 * lane +: 44] = {1'b1, 7'(noise()), noise(), 1'b1, 1'b1, 3'(noise())};
    return data;
  endfunction

  function automatic logic [127:0] noise_load_beat();
    return {noise(), noise(), noise(), noise()};
  endfunction

  // Requantizer of interface section 4
  function automatic logic [7:0] requantize(input longint sum, input longint scale, input int shift);
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    product = sum * scale;
    if (shift >= 48)
      return 8'h00;
    quotient = product;
    if (shift > 0) begin
      quotient  = product >>> shift;
      remainder = product - (quotient <<< shift);
      half      = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient % 2 != 0))
        quotient++;
    end
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return 8'(quotient);
  endfunction

  function automatic logic [31:0] expected_result(input int lane);
    longint sum;
    int     slice;
    sum = 0;
    for (int vector = 0; vector < VPR; vector++) begin
      slice = int'(index_of(lane, vector));
      for (int position = 0; position < 4; position++)
        sum += longint'(weight_of(lane, vector, position)) * longint'(element(slice, position));
    end
    return {8'h00, row_of(lane), requantize(sum, 1, SHIFT)};
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  bit          monitoring = 1'b0;
  bit          expecting  = 1'b0;
  logic [31:0] expected   [LANES];
  bit          received   [LANES];
  int          results    = 0;

  always @(posedge clk_core) begin
    bit matched;
    if (monitoring && result_valid && result_ready) begin
      matched = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (expecting && !received[lane] && result_data[23:8] == row_of(lane)) begin
          check(result_data == expected[lane],
                $sformatf("lane %0d row %h: result %h, expected %h", lane, row_of(lane), result_data, expected[lane]));
          received[lane] = 1'b1;
          matched        = 1'b1;
        end
      end
      check(matched, $sformatf("unexpected result %h", result_data));
      results++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real skew_ns;

  task automatic drive_next(input bit weight_offer, input logic [44*LANES-1:0] weights,
                            input bit load_offer, input logic [127:0] load);
    #(skew_ns);
    weight_valid = weight_offer;
    weight_data  = weights;
    load_valid   = load_offer;
    load_data    = load;
  endtask

  initial begin : bench
    int traffic_cycles;
    int weights_taken;
    int loads_taken;
    int edges;
    int low_edges;
    int high_edges;
    int reset_cycles;
    int weight_next;
    int load_next;
    int cycles;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    noise_state    = noise_state ^ 32'(seed * 32'h9E37_79B9);
    skew_ns        = 0.2 * period_ns;
    reset_cycles   = int'($ceil(RESET_NS / period_ns));
    traffic_cycles = 24 + (seed * 7) % 16;
    $display("restart: seed %0d, clk_core %0.3f ns, %0d cycles of traffic before the core reset",
             seed, period_ns, traffic_cycles);
    settings_ready = 1'b1;

    // Power-on reset of both domains
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (!(weight_ready && load_ready) && edges < 20);
    check(weight_ready && load_ready, "weight_ready and load_ready not high 20 cycles after reset");
    monitoring = 1'b1;

    // Traffic that no result depends on: a token into slot 0 that the reset
    // abandons, and idle entries without a mark
    weights_taken = 0;
    loads_taken   = 0;
    drive_next(1'b1, {LANES{44'h800_0000_0008}}, 1'b1, noise_load_beat());
    for (int cycle = 0; cycle < traffic_cycles; cycle++) begin
      @(posedge clk_core);
      if (weight_valid && weight_ready)
        weights_taken++;
      if (load_valid && load_ready)
        loads_taken++;
      drive_next(1'b1, {LANES{44'h800_0000_0008}}, 1'b1, noise_load_beat());
    end
    check(weights_taken > 0 && loads_taken > 0,
          $sformatf("traffic before the reset: %0d weight and %0d load beats taken", weights_taken, loads_taken));

    // Core reset in the middle of that traffic. From the pin's fall both
    // drivers hold valid high with noise up to and including the third edge
    // after the pin rises, at which the reset ends and ready is still low
    // (interface section 7.1). Ready must be low from the edge after the one
    // at which the reset takes effect.
    @(negedge clk_core);
    rst_core_n   = 1'b0;
    weight_valid = 1'b1;
    weight_data  = noise_weight_beat();
    load_valid   = 1'b1;
    load_data    = noise_load_beat();
    low_edges  = 0;
    high_edges = 0;
    while (high_edges < 3) begin
      @(posedge clk_core);
      if (!rst_core_n) begin
        low_edges++;
        if (low_edges >= 4)
          check(!weight_ready && !load_ready,
                $sformatf("edge %0d after the core reset pin fell: weight_ready %b load_ready %b",
                          low_edges, weight_ready, load_ready));
      end else begin
        high_edges++;
        check(!weight_ready && !load_ready,
              $sformatf("edge %0d after the core reset pin rose: weight_ready %b load_ready %b",
                        high_edges, weight_ready, load_ready));
      end
      if (high_edges < 3)
        drive_next(1'b1, noise_weight_beat(), 1'b1, noise_load_beat());
      if (!rst_core_n && low_edges == reset_cycles) begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    end

    // Token 0 into slot 0 and one row a lane reading it, offered from the
    // first cycle after the reset ends
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = expected_result(lane);
      received[lane] = 1'b0;
    end
    expecting   = 1'b1;
    weight_next = 0;
    load_next   = 0;
    cycles      = 0;
    drive_next(1'b1, weight_beat(0), 1'b1, token_beat(0));
    while ((weight_next <= VPR || load_next < TOKEN_BEATS || results < LANES) && cycles < RESULT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
      if (weight_valid && weight_ready)
        weight_next++;
      if (load_valid && load_ready)
        load_next++;
      drive_next(weight_next <= VPR, weight_next <= VPR ? weight_beat(weight_next) : noise_weight_beat(),
                 load_next < TOKEN_BEATS, load_next < TOKEN_BEATS ? token_beat(load_next) : noise_load_beat());
    end
    check(weight_next == VPR + 1 && load_next == TOKEN_BEATS,
          $sformatf("%0d of %0d weight beats and %0d of %0d load beats taken after %0d cycles",
                    weight_next, VPR + 1, load_next, TOKEN_BEATS, cycles));
    repeat (50) @(posedge clk_core);
    $display("restart: %0d weight beats, %0d load beats and %0d results in %0d cycles after the reset",
             weight_next, load_next, results, cycles);
    for (int lane = 0; lane < LANES; lane++)
      check(received[lane], $sformatf("no result for lane %0d row %h", lane, row_of(lane)));
    check(results == LANES, $sformatf("%0d results, expected %0d", results, LANES));

    if (failed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (settings_ready);
    repeat (WATCHDOG) @(posedge clk_core);
    $error("watchdog: still running after %0d core cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
