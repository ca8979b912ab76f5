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
  localparam int HIGH_BITS = 39 - ROUND_BIT;
  localparam int NODES = 4 >> (LEVEL - 1);
  localparam logic [1:0] NODE_MASK = 2'(NODES - 1);

  // FIRST CHILD HOLD

  // The pair's rotation and forward mode are decoded from its first child,
  // so every select of the next stage comes from a flop. A legal schedule
  // gives both children of a pair the same forward bit and index.
  logic               first_enable;
  logic               first_clk;
  logic signed [37:0] first_even_i;
  logic signed [37:0] first_even_q;
  logic signed [37:0] first_odd_i;
  logic signed [37:0] first_odd_q;
  logic [31:0]        first_sample;
  logic               first_upper;
  logic               first_forward;
  logic               flip_even;          // both children negated for output 2J
  logic               flip_odd;           // sign pattern of output 2J+1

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
      first_upper <= 1'b0;
      first_forward <= 1'b0;
      flip_even <= 1'b0;
      flip_odd <= 1'b0;
    end else begin
      first_even_i <= eng_even_i;
      first_even_q <= eng_even_q;
      first_odd_i <= eng_odd_i;
      first_odd_q <= eng_odd_q;
      first_sample <= eng_sample;
      first_upper <= eng_child[0];
      first_forward <= eng_forward;
      flip_even <= eng_index[0];
      flip_odd <= eng_child[0] ^ eng_index[0];
    end
  end

  // OPERANDS AND LOW SUMS

  // Output m = 2J + p is U * j^m + L * (-j)^m. For odd m both children have
  // I and Q swapped, and with r = m mod 4 the signs are as follows.
  //   I rail: U negated for r = 1 and 2, L negated for r = 2 and 3
  //   Q rail: U negated for r = 2 and 3, L negated for r = 1 and 2
  // Output 2J negates both children or neither. Output 2J+1 negates exactly
  // one child on each rail, and which one follows from the first child's
  // side and J, so no operand has to be steered to an upper or lower input.
  // A negation is an inversion plus a carry-in. Both outputs of the pair are
  // formed while the second child is presented, and the fraction bits are
  // added here, so only the carry out of them and the high halves are held.
  function automatic logic [1:0] negations(input int p, input int rail, input logic flip);
    if (p == 0) begin
      return {flip, flip};                // {this child, other child}
    end else if (rail == 0) begin
      return {!flip, flip};
    end else begin
      return {flip, !flip};
    end
  endfunction

  logic                        pair_enable;
  logic                        pair_clk;
  logic                        flip [2];
  logic signed [37:0]          this_value [2][2];    // [output][rail]
  logic signed [37:0]          other_value [2][2];
  logic [1:0]                  negate [2][2];
  logic [38:0]                 this_operand [2][2];
  logic [38:0]                 other_operand [2][2];
  logic [18:0]                 low_sum [2][2][2];    // [output][rail][flip]
  logic [31:0]                 forward_sample [2];
  logic signed [HIGH_BITS-1:0] high_this [2][2];
  logic signed [HIGH_BITS-1:0] high_other [2][2];
  logic [1:0]                  low_carry [2][2];
  logic [1:0]                  pair_node;
  logic [6:0]                  pair_index;

  assign pair_enable = eng_valid && !eng_first;
  assign flip[0] = flip_even;
  assign flip[1] = flip_odd;

  // Odd outputs swap I and Q of both children
  assign this_value[0][0] = eng_even_i;
  assign this_value[0][1] = eng_even_q;
  assign this_value[1][0] = eng_odd_q;
  assign this_value[1][1] = eng_odd_i;
  assign other_value[0][0] = first_even_i;
  assign other_value[0][1] = first_even_q;
  assign other_value[1][0] = first_odd_q;
  assign other_value[1][1] = first_odd_i;

  // Forward mode passes the lower child as output 2J, the upper as 2J+1
  assign forward_sample[0] = first_upper ? eng_sample : first_sample;
  assign forward_sample[1] = first_upper ? first_sample : eng_sample;

  // The fraction sum is formed for both values of the sign flag, and the
  // flag only picks the carry, so its fanout stays out of the adders.
  always_comb begin
    logic [1:0] sign;
    for (int p = 0; p < 2; p++) begin
      for (int rail = 0; rail < 2; rail++) begin
        negate[p][rail] = negations(p, rail, flip[p]);
        this_operand[p][rail] = 39'(this_value[p][rail]) ^ {39{negate[p][rail][1]}};
        other_operand[p][rail] = 39'(other_value[p][rail]) ^ {39{negate[p][rail][0]}};

        // round half up: half an output LSB goes in with the fraction bits
        for (int f = 0; f < 2; f++) begin
          sign = negations(p, rail, 1'(f));
          low_sum[p][rail][f] = 19'(this_value[p][rail][ROUND_BIT-1:0] ^ {ROUND_BIT{sign[1]}})
                                + 19'(other_value[p][rail][ROUND_BIT-1:0] ^ {ROUND_BIT{sign[0]}})
                                + 19'(sign[1])
                                + 19'(sign[0])
                                + (19'(1) << (ROUND_BIT - 1));
        end
      end
    end
  end

  sfb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int rail = 0; rail < 2; rail++) begin
          high_this[p][rail] <= '0;
          high_other[p][rail] <= '0;
          low_carry[p][rail] <= '0;
        end
      end
      pair_node <= '0;
      pair_index <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (first_forward) begin
          high_this[p][0] <= HIGH_BITS'($signed(forward_sample[p][31:16]));
          high_this[p][1] <= HIGH_BITS'($signed(forward_sample[p][15:0]));
        end else begin
          high_this[p][0] <= this_operand[p][0][38:ROUND_BIT];
          high_this[p][1] <= this_operand[p][1][38:ROUND_BIT];
        end
        for (int rail = 0; rail < 2; rail++) begin
          high_other[p][rail] <= first_forward ? '0 : other_operand[p][rail][38:ROUND_BIT];
          low_carry[p][rail] <= first_forward ? 2'd0 : low_sum[p][rail][flip[p]][18:ROUND_BIT];
        end
      end
      pair_node <= eng_child[2:1] & NODE_MASK;
      pair_index <= eng_index[6:0];
    end
  end

  // HIGH SUMS, SATURATE AND WRITE

  function automatic logic [15:0] saturate(input logic signed [HIGH_BITS-1:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic                        even_pending;
  logic                        odd_pending;
  logic                        write_enable;
  logic                        write_clk;
  logic signed [HIGH_BITS-1:0] rounded [2][2];
  logic [31:0]                 result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_pending <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      even_pending <= pair_enable;
      odd_pending <= even_pending;
    end
  end

  assign write_enable = even_pending || odd_pending;

  // Each output has its own adder, so the output select acts only on the
  // saturated words.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int rail = 0; rail < 2; rail++) begin
        rounded[p][rail] = high_this[p][rail] + high_other[p][rail] + HIGH_BITS'(low_carry[p][rail]);
      end
      result[p] = {saturate(rounded[p][0]), saturate(rounded[p][1])};
    end
  end

  sfb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_enable;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_node <= '0;
      wr_index <= '0;
      wr_data <= '0;
    end else begin
      wr_node <= pair_node;
      wr_index <= {pair_index, odd_pending};
      wr_data <= odd_pending ? result[1] : result[0];
    end
  end

  // ASSERTIONS

  // The held results belong to the child presented just before the second.
  logic first_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_last <= 1'b0;
    end else begin
      first_last <= first_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pair_enable || first_last);
    end
  end

endmodule
