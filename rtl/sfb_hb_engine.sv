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
  localparam int PAIRS = (COEFS + 1) / 2;
  localparam int SPLIT = 9;                 // coefficient bits in the low product

  // Rail 0 is I (bits 31:16), rail 1 is Q
  function automatic logic signed [15:0] rail_of(input logic [31:0] word, input int rail);
    return rail == 0 ? word[31:16] : word[15:0];
  endfunction

  // INPUT CAPTURE

  // The sample is taken into flops at the engine before the child state is
  // read, and the child index is decoded on the way in. The state read then
  // starts from a local one-hot select, which fans out to every state bit.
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
  logic [STATE_LEN-2:0][31:0] selected;
  logic [STATE_LEN-1:0][31:0] shifted;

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

  // The child's state is read and shifted in the same cycle, so a child can
  // come back on the next cycle without a bypass.
  always_comb begin
    selected = '0;
    for (int c = 0; c < CHILDREN; c++) begin
      selected = selected | (history[c] & {(STATE_LEN - 1) * 32{take_select[c]}});
    end
  end

  assign shifted = {selected, take_data};

  // STAGE 1: PRE-ADD

  logic                     pre_valid;
  logic                     pre_clk;
  logic signed [16:0]       pre_sum [2][COEFS];
  logic [31:0]              pre_middle;
  logic                     pre_first;
  logic [2:0]               pre_child;
  logic                     pre_forward;
  logic [7:0]               pre_index;
  logic [31:0]              pre_sample;

  sfb_clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (test_scan_en),
    .gclk        (pre_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= take_valid;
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
          pre_sum[rail][k] <= rail_of(shifted[k], rail) + rail_of(shifted[STATE_LEN-1-k], rail);
        end
      end
      pre_middle <= shifted[HB_K];
      pre_first <= take_first;
      pre_child <= take_child;
      pre_forward <= take_forward;
      pre_index <= take_index;
      pre_sample <= take_data;
    end
  end

  // STAGE 2: PARTIAL PRODUCTS

  // Every coefficient is written in canonical signed digits. The digits
  // below bit SPLIT and those from SPLIT up are summed separately here and
  // joined in the next stage, so no stage holds a whole constant multiply.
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

  logic                     part_valid;
  logic                     part_clk;
  logic signed [25:0]       part_high [2][COEFS];
  logic signed [25:0]       part_low [2][COEFS];
  logic [31:0]              part_middle;
  logic                     part_first;
  logic [2:0]               part_child;
  logic                     part_forward;
  logic [7:0]               part_index;
  logic [31:0]              part_sample;

  sfb_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (pre_valid),
    .test_enable (test_scan_en),
    .gclk        (part_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= pre_valid;
    end
  end

  for (genvar k = 0; k < COEFS; k++) begin : g_tap
    localparam logic [COEF_BITS:0] PLUS = csd_mask(int'(hb_coef(k)), 1'b0);
    localparam logic [COEF_BITS:0] MINUS = csd_mask(int'(hb_coef(k)), 1'b1);

    logic signed [25:0] high_sum [2];
    logic signed [25:0] low_sum [2];

    always_comb begin
      for (int rail = 0; rail < 2; rail++) begin
        high_sum[rail] = '0;
        low_sum[rail] = '0;
        for (int d = 0; d <= COEF_BITS; d++) begin
          if (d < SPLIT && PLUS[d]) begin
            low_sum[rail] = low_sum[rail] + (26'(pre_sum[rail][k]) <<< d);
          end
          if (d < SPLIT && MINUS[d]) begin
            low_sum[rail] = low_sum[rail] - (26'(pre_sum[rail][k]) <<< d);
          end
          if (d >= SPLIT && PLUS[d]) begin
            high_sum[rail] = high_sum[rail] + (26'(pre_sum[rail][k]) <<< (d - SPLIT));
          end
          if (d >= SPLIT && MINUS[d]) begin
            high_sum[rail] = high_sum[rail] - (26'(pre_sum[rail][k]) <<< (d - SPLIT));
          end
        end
      end
    end

    always_ff @(posedge part_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_high[0][k] <= '0;
        part_high[1][k] <= '0;
        part_low[0][k] <= '0;
        part_low[1][k] <= '0;
      end else begin
        part_high[0][k] <= high_sum[0];
        part_high[1][k] <= high_sum[1];
        part_low[0][k] <= low_sum[0];
        part_low[1][k] <= low_sum[1];
      end
    end
  end

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_middle <= '0;
      part_first <= 1'b0;
      part_child <= '0;
      part_forward <= 1'b0;
      part_index <= '0;
      part_sample <= '0;
    end else begin
      part_middle <= pre_middle;
      part_first <= pre_first;
      part_child <= pre_child;
      part_forward <= pre_forward;
      part_index <= pre_index;
      part_sample <= pre_sample;
    end
  end

  // STAGE 3: PRODUCTS AND PAIR SUMS

  logic                     pair_valid;
  logic                     pair_clk;
  logic signed [35:0]       product [2][COEFS];
  logic signed [35:0]       pair_next [2][PAIRS];
  logic signed [35:0]       pair_sum [2][PAIRS];
  logic [31:0]              pair_middle;
  logic                     pair_first;
  logic [2:0]               pair_child;
  logic                     pair_forward;
  logic [7:0]               pair_index;
  logic [31:0]              pair_sample;

  sfb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (test_scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid;
    end
  end

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      for (int k = 0; k < COEFS; k++) begin
        product[rail][k] = (36'(part_high[rail][k]) <<< SPLIT) + 36'(part_low[rail][k]);
      end
    end
  end

  // An odd coefficient count leaves the last product without a partner
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
      if (2 * j + 1 < COEFS) begin : g_two
        assign pair_next[rail][j] = product[rail][2*j] + product[rail][2*j+1];
      end else begin : g_one
        assign pair_next[rail][j] = product[rail][2*j];
      end
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int j = 0; j < PAIRS; j++) begin
          pair_sum[rail][j] <= '0;
        end
      end
      pair_middle <= '0;
      pair_first <= 1'b0;
      pair_child <= '0;
      pair_forward <= 1'b0;
      pair_index <= '0;
      pair_sample <= '0;
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int j = 0; j < PAIRS; j++) begin
          pair_sum[rail][j] <= pair_next[rail][j];
        end
      end
      pair_middle <= part_middle;
      pair_first <= part_first;
      pair_child <= part_child;
      pair_forward <= part_forward;
      pair_index <= part_index;
      pair_sample <= part_sample;
    end
  end

  // STAGE 4: ADDER TREE

  logic                     out_clk;
  logic signed [37:0]       total [2];
  logic [31:0]              out_middle;

  sfb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_valid <= 1'b0;
    end else begin
      eng_valid <= pair_valid;
    end
  end

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      total[rail] = '0;
      for (int j = 0; j < PAIRS; j++) begin
        total[rail] = total[rail] + 38'(pair_sum[rail][j]);
      end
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
      eng_even_i <= total[0];
      eng_even_q <= total[1];
      out_middle <= pair_middle;
      eng_first <= pair_first;
      eng_child <= pair_child;
      eng_forward <= pair_forward;
      eng_index <= pair_index;
      eng_sample <= pair_sample;
    end
  end

  // The odd output is the middle state sample at the even output's scale
  assign eng_odd_i = {{5{out_middle[31]}}, out_middle[31:16], 17'b0};
  assign eng_odd_q = {{5{out_middle[15]}}, out_middle[15:0], 17'b0};

endmodule
