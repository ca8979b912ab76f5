// Half-band interpolator shared in time by the children of one tree level.
module sfb_hb_engine
  import sfb_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2:0]         in_child,
  input  logic               in_forward,
  input  logic [7:0]         in_index,
  input  logic [31:0]        in_data,
  output logic               eng_valid,
  output logic               eng_first,
  output logic [2:0]         eng_child,
  output logic               eng_forward,
  output logic [7:0]         eng_index,
  output logic signed [37:0] eng_even_i,
  output logic signed [37:0] eng_even_q,
  output logic signed [37:0] eng_odd_i,
  output logic signed [37:0] eng_odd_q,
  output logic [31:0]        eng_sample
);

  localparam int CHILDREN = 8 >> (LEVEL - 1);
  localparam int CHILD_BITS = 4 - LEVEL;
  localparam int COEFS = HB_K + 1;          // c[0..K]
  localparam int PRE_BITS = 17;             // s[i] + s[S-1-i]
  localparam int SUM_BITS = 38;

  // Rail 0 is I (bits 31:16), rail 1 is Q
  function automatic logic signed [15:0] rail_of(input logic [31:0] word, input int rail);
    return rail == 0 ? word[31:16] : word[15:0];
  endfunction

  // CONSTANT DIGITS

  // Every coefficient is written in canonical signed digits, and each
  // non-zero digit adds one shifted pre-add sum to the even output.
  typedef struct packed {
    logic [7:0] coef;
    logic [7:0] shift;
    logic       minus;
  } digit_t;

  function automatic logic [COEF_BITS:0] csd_mask(input int coef, input logic minus);
    int                 value;
    logic [COEF_BITS:0] mask;
    value = coef;
    mask = '0;
    for (int d = 0; d <= COEF_BITS; d++) begin
      if ((value & 3) == 1) begin
        mask[d] = !minus;
        value = value - 1;
      end else if ((value & 3) == 3) begin
        mask[d] = minus;
        value = value + 1;
      end
      value = value >>> 1;
    end
    return mask;
  endfunction

  function automatic int digit_total();
    int total;
    total = 0;
    for (int k = 0; k < COEFS; k++) begin
      total += $countones(csd_mask(int'(hb_coef(k)), 1'b0));
      total += $countones(csd_mask(int'(hb_coef(k)), 1'b1));
    end
    return total;
  endfunction

  localparam int DIGITS = digit_total();

  function automatic digit_t digit_of(input int index);
    logic [COEF_BITS:0] plus;
    logic [COEF_BITS:0] minus;
    digit_t             digit;
    int                 count;
    digit = '0;
    count = 0;
    for (int k = 0; k < COEFS; k++) begin
      plus = csd_mask(int'(hb_coef(k)), 1'b0);
      minus = csd_mask(int'(hb_coef(k)), 1'b1);
      for (int d = 0; d <= COEF_BITS; d++) begin
        if (plus[d] || minus[d]) begin
          if (count == index) begin
            digit.coef = 8'(k);
            digit.shift = 8'(d);
            digit.minus = minus[d];
          end
          count++;
        end
      end
    end
    return digit;
  endfunction

  // Each row enters the tree with its sign bit inverted, which is the value
  // plus 2**16, and a negated row as its inverse, which is minus the value
  // minus one. This row takes both offsets back out, so no row needs sign
  // extension.
  function automatic logic [SUM_BITS-1:0] offset_row(input int digits);
    logic [SUM_BITS-1:0] value;
    logic [16:0]         digit;   // {coef, shift, minus}
    value = '0;
    for (int t = 0; t < digits; t++) begin
      digit = digit_of(t);
      value = value - (SUM_BITS'(1) << (PRE_BITS - 1 + int'(digit[8:1])));
      if (digit[0]) begin
        value = value + (SUM_BITS'(1) << int'(digit[8:1]));
      end
    end
    return value;
  endfunction

  // rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int rows;
    rows = DIGITS + 1;
    for (int step = 0; step < level; step++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int DEPTH = tree_depth();
  localparam logic [SUM_BITS-1:0] OFFSET = offset_row(DIGITS);

  // INPUT CAPTURE

  // The child index is decoded on the way in, so the state read starts from
  // a local one-hot select.
  logic                take_valid;
  logic                take_clk;
  logic [CHILDREN-1:0] take_select;
  logic                take_first;
  logic [2:0]          take_child;
  logic                take_forward;
  logic [7:0]          take_index;
  logic [31:0]         take_data;

  sfb_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= in_valid;
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_select <= '0;
      take_first <= 1'b0;
      take_child <= '0;
      take_forward <= 1'b0;
      take_index <= '0;
      take_data <= '0;
    end else begin
      take_select <= CHILDREN'(1) << in_child[CHILD_BITS-1:0];
      take_first <= in_first;
      take_child <= in_child;
      take_forward <= in_forward;
      take_index <= in_index;
      take_data <= in_data;
    end
  end

  // CHILD STATE

  // Only the S-1 samples before the newest are kept, since the oldest one
  // leaves the state in the same cycle as it is read.
  logic [STATE_LEN-2:0][31:0] history [CHILDREN];

  for (genvar c = 0; c < CHILDREN; c++) begin : g_child
    logic                       child_enable;
    logic                       child_clk;
    logic [STATE_LEN-2:0][31:0] samples;

    assign child_enable = take_valid && take_select[c];

    sfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (child_enable),
      .test_enable (test_scan_en),
      .gclk        (child_clk)
    );

    always_ff @(posedge child_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples <= '0;
      end else begin
        samples <= {samples[STATE_LEN-3:0], take_data};
      end
    end

    assign history[c] = samples;
  end

  // STAGE 1: STATE READ

  // The state is read into the window in the cycle in which it shifts, so a
  // child can come back on the next cycle without a bypass. The pre-add
  // waits for the next stage because the select reaches every state bit.
  logic                       window_valid;
  logic                       window_clk;
  logic [STATE_LEN-2:0][31:0] selected;
  logic [STATE_LEN-1:0][31:0] window;       // s[0] newest
  logic                       window_first;
  logic [2:0]                 window_child;
  logic                       window_forward;
  logic [7:0]                 window_index;

  always_comb begin
    selected = '0;
    for (int c = 0; c < CHILDREN; c++) begin
      selected = selected | (history[c] & {(STATE_LEN - 1) * 32{take_select[c]}});
    end
  end

  sfb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (test_scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= take_valid;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_first <= 1'b0;
      window_child <= '0;
      window_forward <= 1'b0;
      window_index <= '0;
    end else begin
      window <= {selected, take_data};
      window_first <= take_first;
      window_child <= take_child;
      window_forward <= take_forward;
      window_index <= take_index;
    end
  end

  // STAGE 2: PRE-ADD

  logic                       pre_valid;
  logic                       pre_clk;
  logic signed [PRE_BITS-1:0] pre_sum [2][COEFS];
  logic [31:0]                pre_middle;
  logic                       pre_first;
  logic [2:0]                 pre_child;
  logic                       pre_forward;
  logic [7:0]                 pre_index;
  logic [31:0]                pre_sample;

  sfb_clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_scan_en),
    .gclk        (pre_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= window_valid;
    end
  end

  always_ff @(posedge pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int k = 0; k < COEFS; k++) begin
          pre_sum[rail][k] <= '0;
        end
      end
      pre_middle <= '0;
      pre_first <= 1'b0;
      pre_child <= '0;
      pre_forward <= 1'b0;
      pre_index <= '0;
      pre_sample <= '0;
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int k = 0; k < COEFS; k++) begin
          pre_sum[rail][k] <= rail_of(window[k], rail) + rail_of(window[STATE_LEN-1-k], rail);
        end
      end
      pre_middle <= window[HB_K];
      pre_first <= window_first;
      pre_child <= window_child;
      pre_forward <= window_forward;
      pre_index <= window_index;
      pre_sample <= window[0];
    end
  end

  // STAGE 3: CARRY-SAVE PRODUCTS

  // All digit rows of both rails are reduced by 3:2 compressors to a sum
  // and a carry row, so no carry ripples in this stage.
  logic                      tree_valid;
  logic                      tree_clk;
  logic [SUM_BITS-1:0]       tree_sum [2];
  logic [SUM_BITS-1:0]       tree_carry [2];
  logic [31:0]               tree_middle;
  logic                      tree_first;
  logic [2:0]                tree_child;
  logic                      tree_forward;
  logic [7:0]                tree_index;
  logic [31:0]               tree_sample;

  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [SUM_BITS-1:0] row [2][ROWS];

    if (level == 0) begin : g_digits
      for (genvar t = 0; t < DIGITS; t++) begin : g_digit
        // Fields are sliced from the packed digit, since Icarus reads a
        // struct member of a parameter as a hierarchical reference.
        localparam logic [16:0] DIGIT = digit_of(t);   // {coef, shift, minus}
        localparam int COEF = int'(DIGIT[16:9]);
        localparam int SHIFT = int'(DIGIT[8:1]);
        localparam logic [PRE_BITS-1:0] FLIP = DIGIT[0] ? {1'b0, {PRE_BITS - 1{1'b1}}} : {1'b1, {PRE_BITS - 1{1'b0}}};

        for (genvar rail = 0; rail < 2; rail++) begin : g_rail
          assign row[rail][t] = SUM_BITS'(pre_sum[rail][COEF] ^ FLIP) << SHIFT;
        end
      end

      assign row[0][DIGITS] = OFFSET;
      assign row[1][DIGITS] = OFFSET;
    end else begin : g_compress
      localparam int ABOVE = rows_at(level - 1);

      for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;

          assign a = g_level[level-1].row[rail][3*group];
          assign b = g_level[level-1].row[rail][3*group+1];
          assign c = g_level[level-1].row[rail][3*group+2];
          assign row[rail][2*group] = a ^ b ^ c;
          assign row[rail][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_rest
          assign row[rail][ABOVE/3*2+rest] = g_level[level-1].row[rail][ABOVE/3*3+rest];
        end
      end
    end
  end

  sfb_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (pre_valid),
    .test_enable (test_scan_en),
    .gclk        (tree_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= pre_valid;
    end
  end

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        tree_sum[rail] <= '0;
        tree_carry[rail] <= '0;
      end
      tree_middle <= '0;
      tree_first <= 1'b0;
      tree_child <= '0;
      tree_forward <= 1'b0;
      tree_index <= '0;
      tree_sample <= '0;
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        tree_sum[rail] <= g_level[DEPTH].row[rail][0];
        tree_carry[rail] <= g_level[DEPTH].row[rail][1];
      end
      tree_middle <= pre_middle;
      tree_first <= pre_first;
      tree_child <= pre_child;
      tree_forward <= pre_forward;
      tree_index <= pre_index;
      tree_sample <= pre_sample;
    end
  end

  // STAGE 4: FINAL SUM

  logic        out_clk;
  logic [31:0] out_middle;

  sfb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (test_scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_valid <= 1'b0;
    end else begin
      eng_valid <= tree_valid;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_even_i <= '0;
      eng_even_q <= '0;
      out_middle <= '0;
      eng_first <= 1'b0;
      eng_child <= '0;
      eng_forward <= 1'b0;
      eng_index <= '0;
      eng_sample <= '0;
    end else begin
      eng_even_i <= tree_sum[0] + tree_carry[0];
      eng_even_q <= tree_sum[1] + tree_carry[1];
      out_middle <= tree_middle;
      eng_first <= tree_first;
      eng_child <= tree_child;
      eng_forward <= tree_forward;
      eng_index <= tree_index;
      eng_sample <= tree_sample;
    end
  end

  // The odd output is the middle state sample at the even output's scale
  assign eng_odd_i = {{5{out_middle[31]}}, out_middle[31:16], 17'b0};
  assign eng_odd_q = {{5{out_middle[15]}}, out_middle[15:0], 17'b0};

endmodule
