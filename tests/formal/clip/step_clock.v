// Core clock for the formal check, toggling in every solver step.
module step_clock (
  output reg clk
);

  // Kept in plain Verilog, because read_slang ignores the gclk attribute
  (* gclk *) reg step;

  initial clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

endmodule
