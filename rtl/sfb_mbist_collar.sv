// BIST collar beside one SRAM macro: command register, BIST pin drive and local compare.
module sfb_mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_allow,   // BIST_EN settled on the macro
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_value,
  input  logic             bist_clear,
  output logic             write_men,    // BIST write on this edge
  output logic             read_men,     // BIST read on this edge
  output logic [7:0]       pin_addr,
  output logic [WIDTH-1:0] pin_data,
  input  logic [WIDTH-1:0] read_data,
  output logic             bist_fail
);

  logic             write_op;
  logic             read_op;
  logic             command_value;
  logic             read_issued;
  logic             issued_value;
  logic [WIDTH-1:0] captured_data;
  logic             compare_valid;
  logic             compare_value;
  logic             mismatch;

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_op <= 1'b0;
      read_op <= 1'b0;
    end else begin
      write_op <= bist_valid & bist_write;
      read_op <= bist_valid & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= bist_addr;
    command_value <= bist_value;
  end

  // MACRO PINS
  assign write_men = write_op & bist_allow;
  assign read_men = read_op & bist_allow;
  assign pin_data = {WIDTH{command_value}};

  // READ DATA CAPTURE
  // The capture flop takes DOUT straight from the macro in every cycle, so it has
  // no enable in front of it and the slow read path keeps its margin.
  always_ff @(posedge clk) begin
    captured_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_issued <= read_men;
      compare_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_value <= command_value;
    compare_value <= issued_value;
  end

  // COMPARE
  assign mismatch = captured_data != {WIDTH{compare_value}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
