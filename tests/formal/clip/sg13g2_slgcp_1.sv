// Behavioural model of the kit's latch clock gate for the formal tools.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // The kit's model is built from a UDP, which the formal front end cannot read
  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
