// Formal checker of the CLIP sticky bits in the core register file.
module clip_check (
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         core_rst_n,
  input logic         ack_rst_n,
  input logic         reg_req,
  input logic         reg_we,
  input logic [7:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         swap_pending,
  input logic         active_table,
  input logic         mbist_busy,
  input logic         mbist_done,
  input logic         mbist_pass,
  input logic [11:0]  mbist_fail,
  input logic         sw_ready,
  input logic [7:0]   slot_enable,
  input logic [15:0]  slot_width,
  input logic [23:0]  slot_base,
  input logic [7:0]   drained,
  input logic [7:0]   unit_covered,
  input logic [7:0]   slot_owns_busy,
  input logic [15:0]  round,
  input logic [127:0] underflow,
  input logic [7:0]   started,
  input logic [127:0] start_round,
  input logic         err_no_credit,
  input logic         err_leaf_full,
  input logic [10:0]  clip_set
);

  localparam logic [7:0] ADDR_CLIP = 8'h09;

  // DESIGN
  // Every input is free, cfg_clk included. Scan enable is held low, because
  // the read check follows the functional clock gates.
  logic core_clk;

  step_clock u_core_clock (
    .clk (core_clk)
  );

  sfb_regport u_regport (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ack_rst_n     (ack_rst_n),
    .test_scan_en  (1'b0),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .run           (),
    .frame_rounds  (),
    .slot_write    (),
    .slot_fields   (),
    .slot_gain     (),
    .swap_req      (),
    .mbist_start   (),
    .sched_wr      (),
    .sched_level   (),
    .sched_entry   (),
    .sched_data    (),
    .swap_pending  (swap_pending),
    .active_table  (active_table),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail),
    .sw_ready      (sw_ready),
    .slot_enable   (slot_enable),
    .slot_width    (slot_width),
    .slot_base     (slot_base),
    .drained       (drained),
    .unit_covered  (unit_covered),
    .slot_owns_busy (slot_owns_busy),
    .round         (round),
    .underflow     (underflow),
    .started       (started),
    .start_round   (start_round),
    .err_no_credit (err_no_credit),
    .err_leaf_full (err_leaf_full),
    .clip_set      (clip_set)
  );

  // CLIP WRITE IN THE CORE ACCESS CYCLE
  logic        clip_write;
  logic [10:0] clip_ones_written;

  assign clip_write = u_regport.access && u_regport.we_copy && (u_regport.addr_copy == ADDR_CLIP);
  assign clip_ones_written = clip_write ? u_regport.wdata_copy[10:0] : 11'd0;

  // INPUTS AT THE LAST CORE EDGE
  logic        edge_seen = 1'b0;
  logic [10:0] set_before;
  logic [10:0] clear_before;
  logic [10:0] bits_before;

  always_ff @(posedge core_clk) begin
    edge_seen <= 1'b1;
    set_before <= clip_set;
    clear_before <= clip_ones_written;
    bits_before <= u_regport.clip_bits;
  end

  // CORE RESET SINCE THE LAST EDGE
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  // STICKY BIT RULES
  // Checked in every step, so the value is held between edges as well and an
  // asynchronous clear from cfg_rst_n would fail the hold rule.
  for (genvar index = 0; index < 11; index++) begin : g_bit
    logic value;
    logic value_before;
    logic set;
    logic clear;

    assign value = u_regport.clip_bits[index];
    assign value_before = bits_before[index];
    assign set = set_before[index];
    assign clear = clear_before[index];

    always_comb begin
      if (reset_seen) begin
        core_reset_clears: assert (!value);
      end else if (edge_seen) begin
        if (set && !clear) begin
          set_alone_sets: assert (value);
        end
        if (clear && !set) begin
          clear_alone_clears: assert (!value);
        end
        if (set && clear) begin
          set_wins_over_clear: assert (value);
        end
        if (!set && !clear) begin
          neither_holds: assert (value == value_before);
        end
      end
    end
  end

  // READ OF CLIP
  // Mirrors the select and hold stages, so the flag follows the word that the
  // hold register keeps until the next read.
  logic clip_read_selected = 1'b0;
  logic clip_read_held = 1'b0;

  always_ff @(posedge core_clk) begin
    if (u_regport.read_access) begin
      clip_read_selected <= u_regport.addr_copy == ADDR_CLIP;
    end
    if (u_regport.read_done) begin
      clip_read_held <= clip_read_selected;
    end
  end

  always_comb begin
    if (clip_read_held) begin
      read_upper_bits_zero: assert (u_regport.read_hold[31:11] == 21'd0);
    end
  end

endmodule
