// Reset synchroniser: asserts with the pin, releases two clock edges later.
module sfb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan shift and capture need the reset under direct control of the pin
  assign rst_n = test_mode ? rst_pin_n : second_stage;

endmodule
