// Single-port 256x16 SRAM wrapper with its BIST collar.
module sfb_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en_local;    // bist_en registered beside the macro
  logic        bist_en_pin;      // drives A_BIST_EN
  logic        bist_en_settled;
  logic        functional_allow;
  logic        bist_allow;
  logic        any_access;
  logic        men;
  logic        write_men;
  logic        read_men;
  logic        bist_men;
  logic [7:0]  test_addr;
  logic [15:0] test_data;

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

  assign men = en & functional_allow;

  // BIST COLLAR
  sfb_mbist_collar #(
    .WIDTH (16)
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
    .read_data  (rdata),
    .bist_fail  (bist_fail)
  );

  assign bist_men = write_men | read_men;

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (write_men),
    .A_BIST_REN  (read_men),
    .A_BIST_ADDR (test_addr),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({16{1'b1}})
  );

  // CHECKS
  // no access on the edge before or the edge after BIST_EN moves
  assign any_access = men || bist_men;

  bist_en_edge_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$changed(bist_en_pin) || (!any_access && !$past(any_access))
  );

endmodule
