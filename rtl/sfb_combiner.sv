// Rotates and adds the two children of a node and writes the node's two outputs in turn.
module sfb_combiner #(
  parameter int LEVEL = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_scan_en,
  input  logic               eng_valid,
  input  logic               eng_first,
  input  logic [2:0]         eng_child,
  input  logic               eng_forward,
  input  logic [7:0]         eng_index,
  input  logic signed [37:0] eng_even_i,
  input  logic signed [37:0] eng_even_q,
  input  logic signed [37:0] eng_odd_i,
  input  logic signed [37:0] eng_odd_q,
  input  logic [31:0]        eng_sample,
  output logic               wr_valid,
  output logic [1:0]         wr_node,
  output logic [7:0]         wr_index,
  output logic [31:0]        wr_data
);

  localparam int ROUND_BIT = 17;            // fraction bits of the engine results
  localparam int NODES = 4 >> (LEVEL - 1);
  localparam logic [1:0] NODE_MASK = 2'(NODES - 1);

  // FIRST CHILD HOLD

  logic               first_enable;
  logic               first_clk;
  logic signed [37:0] first_even_i;
  logic signed [37:0] first_even_q;
  logic signed [37:0] first_odd_i;
  logic signed [37:0] first_odd_q;
  logic [31:0]        first_sample;

  assign first_enable = eng_valid && eng_first;

  sfb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (test_scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_even_i <= '0;
      first_even_q <= '0;
      first_odd_i <= '0;
      first_odd_q <= '0;
      first_sample <= '0;
    end else begin
      first_even_i <= eng_even_i;
      first_even_q <= eng_even_q;
      first_odd_i <= eng_odd_i;
      first_odd_q <= eng_odd_q;
      first_sample <= eng_sample;
    end
  end

  // SECOND CHILD HOLD

  // The even output is formed while the second child is presented. Its odd
  // result waits here for the next cycle, when the next pair's first child
  // may already be presented.
  logic               second_enable;
  logic               second_clk;
  logic               odd_pending;
  logic               second_upper;
  logic               second_forward;
  logic [1:0]         second_node;
  logic [6:0]         second_index;
  logic signed [37:0] second_odd_i;
  logic signed [37:0] second_odd_q;
  logic [31:0]        second_sample;

  assign second_enable = eng_valid && !eng_first;

  sfb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (test_scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
    end else begin
      odd_pending <= second_enable;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_upper <= 1'b0;
      second_forward <= 1'b0;
      second_node <= '0;
      second_index <= '0;
      second_odd_i <= '0;
      second_odd_q <= '0;
      second_sample <= '0;
    end else begin
      second_upper <= eng_child[0];
      second_forward <= eng_forward;
      second_node <= eng_child[2:1];
      second_index <= eng_index[6:0];
      second_odd_i <= eng_odd_i;
      second_odd_q <= eng_odd_q;
      second_sample <= eng_sample;
    end
  end

  // OPERAND SELECT

  // Output m = 2J + p is U * j^m + L * (-j)^m. For odd m both children have
  // I and Q swapped, and with r = m mod 4 the signs are as follows.
  //   I rail: U negated for r = 1 and 2, L negated for r = 2 and 3
  //   Q rail: U negated for r = 2 and 3, L negated for r = 1 and 2
  // A negation is an inversion here plus a carry-in at the adder. A forwarded
  // sample is placed at the engine's scale, so the same adder and rounding
  // pass it through unchanged.
  logic               select_valid;
  logic               select_clk;
  logic               phase;              // set for the odd output
  logic               this_upper;
  logic               this_forward;
  logic               rotate_half;
  logic signed [37:0] this_i;
  logic signed [37:0] this_q;
  logic signed [37:0] other_i;
  logic signed [37:0] other_q;
  logic [31:0]        this_sample;
  logic signed [37:0] upper_i;
  logic signed [37:0] upper_q;
  logic signed [37:0] lower_i;
  logic signed [37:0] lower_q;
  logic [31:0]        lower_sample;
  logic [31:0]        upper_sample;
  logic [31:0]        forward_sample;
  logic               negate_upper_i;
  logic               negate_lower_i;
  logic               negate_upper_q;
  logic               negate_lower_q;
  logic               operand_valid;
  logic signed [37:0] operand_upper_i;
  logic signed [37:0] operand_lower_i;
  logic signed [37:0] operand_upper_q;
  logic signed [37:0] operand_lower_q;
  logic [1:0]         carry_i;
  logic [1:0]         carry_q;
  logic [1:0]         operand_node;
  logic [7:0]         operand_index;

  // The phase comes from a flop rather than from eng_first, since it selects
  // every operand bit.
  assign phase = odd_pending;
  assign select_valid = second_enable || odd_pending;
  assign this_upper = phase ? second_upper : eng_child[0];
  assign this_forward = phase ? second_forward : eng_forward;
  assign rotate_half = phase ? second_index[0] : eng_index[0];

  // Odd outputs swap I and Q of both children
  assign this_i = phase ? second_odd_q : eng_even_i;
  assign this_q = phase ? second_odd_i : eng_even_q;
  assign other_i = phase ? first_odd_q : first_even_i;
  assign other_q = phase ? first_odd_i : first_even_q;
  assign this_sample = phase ? second_sample : eng_sample;

  assign upper_i = this_upper ? this_i : other_i;
  assign upper_q = this_upper ? this_q : other_q;
  assign lower_i = this_upper ? other_i : this_i;
  assign lower_q = this_upper ? other_q : this_q;
  assign upper_sample = this_upper ? this_sample : first_sample;
  assign lower_sample = this_upper ? first_sample : this_sample;
  assign forward_sample = phase ? upper_sample : lower_sample;

  assign negate_upper_i = !this_forward && (rotate_half ^ phase);
  assign negate_lower_i = !this_forward && rotate_half;
  assign negate_upper_q = !this_forward && rotate_half;
  assign negate_lower_q = !this_forward && (rotate_half ^ phase);

  sfb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_upper_i <= '0;
      operand_lower_i <= '0;
      operand_upper_q <= '0;
      operand_lower_q <= '0;
      carry_i <= '0;
      carry_q <= '0;
      operand_node <= '0;
      operand_index <= '0;
    end else begin
      if (this_forward) begin
        operand_upper_i <= {{5{forward_sample[31]}}, forward_sample[31:16], 17'b0};
        operand_upper_q <= {{5{forward_sample[15]}}, forward_sample[15:0], 17'b0};
        operand_lower_i <= '0;
        operand_lower_q <= '0;
      end else begin
        operand_upper_i <= negate_upper_i ? ~upper_i : upper_i;
        operand_upper_q <= negate_upper_q ? ~upper_q : upper_q;
        operand_lower_i <= negate_lower_i ? ~lower_i : lower_i;
        operand_lower_q <= negate_lower_q ? ~lower_q : lower_q;
      end
      carry_i <= 2'(negate_upper_i) + 2'(negate_lower_i);
      carry_q <= 2'(negate_upper_q) + 2'(negate_lower_q);
      operand_node <= (phase ? second_node : eng_child[2:1]) & NODE_MASK;
      operand_index <= {(phase ? second_index[6:0] : eng_index[6:0]), phase};
    end
  end

  // SUM, ROUND AND SATURATE

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic               write_clk;
  logic signed [38:0] sum_i;
  logic signed [38:0] sum_q;
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  // Round half up: add half an output LSB and drop the fraction
  assign sum_i = 39'(operand_upper_i) + 39'(operand_lower_i) + 39'(carry_i) + (39'(1) <<< (ROUND_BIT - 1));
  assign sum_q = 39'(operand_upper_q) + 39'(operand_lower_q) + 39'(carry_q) + (39'(1) <<< (ROUND_BIT - 1));
  assign rounded_i = 22'(sum_i >>> ROUND_BIT);
  assign rounded_q = 22'(sum_q >>> ROUND_BIT);

  sfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= operand_valid;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_node <= '0;
      wr_index <= '0;
      wr_data <= '0;
    end else begin
      wr_node <= operand_node;
      wr_index <= operand_index;
      wr_data <= {saturate(rounded_i), saturate(rounded_q)};
    end
  end

endmodule
