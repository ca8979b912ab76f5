// Two-port 256x32 SRAM wrapper with its BIST collar.
module sfb_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en_local;    // bist_en registered beside the macro
  logic        bist_en_pin;      // drives A_BIST_EN and B_BIST_EN
  logic        bist_en_settled;
  logic        functional_allow;
  logic        bist_allow;
  logic        any_access;
  logic        a_men;
  logic        b_men;
  logic        write_men;
  logic        read_men;
  logic [7:0]  test_addr;
  logic [31:0] test_data;

  // BIST_EN EDGE GUARD
  // The macro takes no access on the last edge before BIST_EN moves nor on the
  // first edge after it, so both enables are held low while the three stages differ.
  // bist_en comes from across the die and is registered here first, so no
  // enable pin has a remote signal in its cone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_local <= 1'b0;
      bist_en_pin <= 1'b0;
      bist_en_settled <= 1'b0;
    end else begin
      bist_en_local <= bist_en;
      bist_en_pin <= bist_en_local;
      bist_en_settled <= bist_en_pin;
    end
  end

  assign functional_allow = ~(bist_en_local | bist_en_pin | bist_en_settled);
  assign bist_allow = bist_en_local & bist_en_pin & bist_en_settled;

  assign a_men = a_en & functional_allow;
  assign b_men = b_en & functional_allow;

  // BIST COLLAR
  sfb_mbist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_allow (bist_allow),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .write_men  (write_men),
    .read_men   (read_men),
    .pin_addr   (test_addr),
    .pin_data   (test_data),
    .read_data  (b_rdata),
    .bist_fail  (bist_fail)
  );

  // MACRO
  // March writes go through port A and reads through port B.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (write_men),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (read_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (test_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // CHECKS
  // no access on the edge before or the edge after BIST_EN moves
  assign any_access = a_men || b_men || write_men || read_men;

  bist_en_edge_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$changed(bist_en_pin) || (!any_access && !$past(any_access))
  );

endmodule
