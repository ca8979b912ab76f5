// Scan shift through every chain of the netlist of a layout.
`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 2048;           // shift cycles captured after reset
  localparam int PATTERN_BITS = 29;
  localparam real PERIOD_NS = 40.0;      // shift runs at 25 MHz

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_scan_en = 1'b1;
  logic [CHAINS-1:0] test_scan_in = '0;
  wire  [CHAINS-1:0] test_scan_out;

  logic captured [CHAINS][CYCLES];
  int expected [CHAINS];
  int scan_flops;
  int failures = 0;

  // DESIGN
  // Only the scan ports and clocks move. The functional inputs stay at 0
  // and the cfg domain takes core_clk through its clock mux.
  baldachin_sfb dut (
    .core_clk        (core_clk),
    .cfg_clk         (1'b0),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .sw_valid        (1'b0),
    .sw_slot         (3'd0),
    .sw_i            (12'd0),
    .sw_q            (12'd0),
    .sw_ready        (),
    .sw_credit_valid (),
    .sw_credit_slot  (),
    .fmt_valid       (),
    .fmt_sof         (),
    .fmt_i           (),
    .fmt_q           (),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .test_mode       (1'b1),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // PATTERN
  // A one-hot byte and a one-cold byte that name the chain, then a 13-bit
  // Barker code. No chain's pattern matches another's, or its own at any
  // other shift, even against the zeros that a reset leaves in the flops.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [12:0] barker;
    barker = 13'b1111100110101;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < 8) begin
      return position == chain;
    end
    if (position < 16) begin
      return (position - 8) != chain;
    end
    return barker[12 - (position - 16)];
  endfunction

  // Delay at which the whole pattern of one chain is seen at one output
  function automatic int arrival(input int chain, input int output_index, input int from_delay);
    int delay;
    int position;
    logic matched;
    for (delay = from_delay; delay + PATTERN_BITS <= CYCLES; delay++) begin
      matched = 1'b1;
      for (position = 0; position < PATTERN_BITS && matched; position++) begin
        if (captured[output_index][delay + position] !== pattern_bit(chain, position)) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SETTINGS
  initial begin
    string name;
    int chain;
    int length;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FLUSH FAIL: +scan_flops is missing");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN FLUSH FAIL: +chain%0d is missing", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] + PATTERN_BITS > CYCLES) begin
        $display("SCAN FLUSH FAIL: chain %0d of %0d flops does not fit in %0d captured cycles",
                 chain, expected[chain], CYCLES);
        $finish;
      end
    end
  end

  // RESET AND SHIFT
  // In test_mode the reset pins reach the flops directly, so the reset is
  // given with scan enable already high and released before the first edge
  // that shifts.
  initial begin
    int cycle;
    int chain;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        test_scan_in[chain] = pattern_bit(chain, cycle);
      end
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = test_scan_out[chain];
      end
      @(negedge core_clk);
    end

    judge();
    $finish;
  end

  // VERDICT
  task automatic judge();
    int chain;
    int other;
    int seen;
    int total;
    total = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      seen = arrival(chain, chain, 0);
      if (seen >= 0) begin
        total += seen;
      end
      if (expected[chain] < 0) begin
        $display("FAIL: chain %0d does not run from test_scan_in[%0d] to test_scan_out[%0d] in the netlist",
                 chain, chain, chain);
        failures++;
      end
      if (seen < 0) begin
        $display("FAIL: chain %0d pattern never arrives whole and in order at test_scan_out[%0d]", chain, chain);
        failures++;
        for (other = 0; other < CHAINS; other++) begin
          if (other != chain && arrival(chain, other, 0) >= 0) begin
            $display("      it arrives at test_scan_out[%0d] after %0d cycles", other, arrival(chain, other, 0));
          end
        end
      end else if (seen != expected[chain]) begin
        $display("FAIL: chain %0d pattern arrives after %0d cycles, the chain has %0d flops",
                 chain, seen, expected[chain]);
        failures++;
      end else if (arrival(chain, chain, seen + 1) >= 0) begin
        $display("FAIL: chain %0d pattern arrives twice", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, pattern arrived in order after %0d shifts", chain, expected[chain], seen);
      end
    end
    if (failures == 0 && total != scan_flops) begin
      $display("FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d scan flops", CHAINS, total);
    end else begin
      $display("SCAN FLUSH FAIL: %0d failures", failures);
    end
  endtask

endmodule
