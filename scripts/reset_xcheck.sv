// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  parameter bit JUDGE_SCAN_OUT = 1'b1;   // 0 for a netlist after scan insertion
  localparam real CORE_PERIOD_NS = 7.518;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int ACT_CYCLES = 4;         // core cycles in reset before the first check
  localparam int HOLD_CYCLES = 32;       // core cycles in reset, six cfg cycles
  localparam int AFTER_CYCLES = 1000;    // core cycles checked after release

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire        sw_ready;
  wire        sw_credit_valid;
  wire [2:0]  sw_credit_slot;
  wire        fmt_valid;
  wire        fmt_sof;
  wire [15:0] fmt_i;
  wire [15:0] fmt_q;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  test_scan_out;

  int checked_in_reset = 0;
  int checked_after = 0;
  int failures = 0;
  int scan_out_unknown = 0;

  // DESIGN
  // The link is quiet, no register is written and test pins are off.
  baldachin_sfb dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .sw_valid        (1'b0),
    .sw_slot         (3'd0),
    .sw_i            (12'd0),
    .sw_q            (12'd0),
    .sw_ready        (sw_ready),
    .sw_credit_valid (sw_credit_valid),
    .sw_credit_slot  (sw_credit_slot),
    .fmt_valid       (fmt_valid),
    .fmt_sof         (fmt_sof),
    .fmt_i           (fmt_i),
    .fmt_q           (fmt_q),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (1'b0),
    .test_scan_en    (1'b0),
    .test_scan_in    (8'd0),
    .test_scan_out   (test_scan_out)
  );

  // CLOCKS
  // cfg_clk is offset from core_clk, as an asynchronous clock would be.
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD_NS / 4);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // One output; X or Z in any bit is reported once per cycle
  task automatic check_output(input string name, input logic unknown, input string value, input string phase,
                              input int cycle);
    if (unknown) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL: %s is %s %s, core cycle %0d (%0.1f ns)", name, value, phase, cycle, $realtime);
      end
    end
  endtask

  task automatic check_all(input string phase, input int cycle);
    check_output("sw_ready", (^sw_ready) === 1'bx, $sformatf("%b", sw_ready), phase, cycle);
    check_output("sw_credit_valid", (^sw_credit_valid) === 1'bx, $sformatf("%b", sw_credit_valid), phase, cycle);
    check_output("sw_credit_slot", (^sw_credit_slot) === 1'bx, $sformatf("%b", sw_credit_slot), phase, cycle);
    check_output("fmt_valid", (^fmt_valid) === 1'bx, $sformatf("%b", fmt_valid), phase, cycle);
    check_output("fmt_sof", (^fmt_sof) === 1'bx, $sformatf("%b", fmt_sof), phase, cycle);
    check_output("reg_ack", (^reg_ack) === 1'bx, $sformatf("%b", reg_ack), phase, cycle);
    // After scan insertion each bit of test_scan_out is the last flop of a
    // chain, and stitching by location can end a chain on a flop that has no
    // reset by design, such as a BIST collar's capture register. The port
    // carries nothing in func, so a netlist is judged on the others only.
    if (JUDGE_SCAN_OUT) begin
      check_output("test_scan_out", (^test_scan_out) === 1'bx, $sformatf("%b", test_scan_out), phase, cycle);
    end else if ((^test_scan_out) === 1'bx) begin
      scan_out_unknown++;
    end
  endtask

  // RESET, RELEASE AND CHECKS
  // Outputs are sampled at each falling edge of core_clk, mid-cycle, and
  // both resets are released together on one of them.
  initial begin
    int cycle;
    for (cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= ACT_CYCLES) begin
        check_all("in reset", cycle);
        checked_in_reset++;
      end
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (cycle = 0; cycle < AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_all("after release", cycle);
      checked_after++;
    end

    $display("outputs at the end: sw_ready %b, sw_credit_valid %b, fmt_valid %b, reg_ack %b",
             sw_ready, sw_credit_valid, fmt_valid, reg_ack);
    if (!JUDGE_SCAN_OUT) begin
      $display("not judged: test_scan_out, unknown in %0d of %0d samples, %b at the end",
               scan_out_unknown, checked_in_reset + checked_after, test_scan_out);
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS: %0d cycles in reset and %0d after release, no control output X or Z",
               checked_in_reset, checked_after);
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown output samples in %0d cycles in reset and %0d after release",
               failures, checked_in_reset, checked_after);
    end
    $finish;
  end

endmodule
