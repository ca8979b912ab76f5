// Top level of Baldachin-SFB, the tree synthesis recombiner for one downlink port.
module baldachin_sfb (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // west switch link
  input  logic        sw_valid,
  input  logic [2:0]  sw_slot,
  input  logic [11:0] sw_i,
  input  logic [11:0] sw_q,
  output logic        sw_ready,
  output logic        sw_credit_valid,
  output logic [2:0]  sw_credit_slot,

  // east formatter port
  output logic        fmt_valid,
  output logic        fmt_sof,
  output logic [15:0] fmt_i,
  output logic [15:0] fmt_q,

  // south register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out
);

  // ===================================================================
  // CLOCKS AND RESETS
  // ===================================================================

  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;
  logic ack_reset_n;

  // In test_mode the cfg domain shifts on core_clk.
  sfb_clock_mux u_cfg_clk_mux (
    .clk0   (cfg_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (cfg_clock)
  );

  sfb_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  sfb_reset_sync u_cfg_rst (
    .clk       (cfg_clock),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  // The register port's acknowledge on cfg_clk is held in reset by either
  // reset pin, so a core reset alone also clears it.
  sfb_reset_sync u_ack_rst (
    .clk       (cfg_clock),
    .rst_pin_n (core_rst_n & cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (ack_reset_n)
  );

  // Scan chains are stitched in the layout.
  assign test_scan_out = 8'd0;

  // ===================================================================
  // REGISTER PORT
  // ===================================================================

  logic         run;
  logic [4:0]   frame_rounds;
  logic [7:0]   slot_write;
  logic [5:0]   slot_fields;
  logic [7:0]   slot_enable;
  logic [15:0]  slot_width;
  logic [23:0]  slot_base;
  logic [87:0]  slot_gain;
  logic         swap_req;
  logic         mbist_start;
  logic         sched_wr;
  logic [1:0]   sched_level;
  logic [7:0]   sched_entry;
  logic [15:0]  sched_data;
  logic         swap_pending;
  logic         active_table;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic [11:0]  mbist_fail;
  logic [7:0]   drained;
  logic [7:0]   unit_covered;
  logic [7:0]   slot_owns_busy;
  logic [15:0]  round;
  logic [127:0] underflow;
  logic [7:0]   started;
  logic [127:0] start_round;
  logic         err_no_credit;
  logic         err_leaf_full;
  logic [7:0]   clip_slot;
  logic [2:0]   clip_node;

  sfb_regport u_regport (
    .cfg_clk       (cfg_clock),
    .cfg_rst_n     (cfg_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ack_rst_n     (ack_reset_n),
    .test_scan_en  (test_scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .run           (run),
    .frame_rounds  (frame_rounds),
    .slot_write    (slot_write),
    .slot_fields   (slot_fields),
    .slot_gain     (slot_gain),
    .swap_req      (swap_req),
    .mbist_start   (mbist_start),
    .sched_wr      (sched_wr),
    .sched_level   (sched_level),
    .sched_entry   (sched_entry),
    .sched_data    (sched_data),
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
    .clip_set      ({clip_node, clip_slot})
  );

  // ===================================================================
  // MBIST
  // ===================================================================

  logic        hold_ready;
  logic        clear_early;
  logic        bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_clear;
  logic [11:0] bist_fail;                 // MBIST_FAIL order

  sfb_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .pass         (mbist_pass),
    .fail         (mbist_fail),
    .bist_fail    (bist_fail),
    .hold_ready   (hold_ready),
    .clear_early  (clear_early),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear)
  );

  // ===================================================================
  // SEQUENCER AND SCHEDULE MACROS
  // ===================================================================

  logic [5:0]   sch_en;
  logic [5:0]   sch_we;
  logic [47:0]  sch_addr;
  logic [95:0]  sch_wdata;
  logic [95:0]  sch_rdata;
  logic         l1_active;
  logic         l1_read;
  logic [2:0]   l1_unit;
  logic         l1_round_start;
  logic         l1_round_end;
  logic [15:0]  l1_round;
  logic         l2q_rd_en;
  logic [7:0]   l2q_rd_addr;
  logic         l3q_rd_en;
  logic [7:0]   l3q_rd_addr;
  logic [3:0]   lq_rd_valid;
  logic [127:0] lq_rd_data;
  logic         l2q_rd_valid;
  logic [31:0]  l2q_rd_data;
  logic         l3q_rd_valid;
  logic [31:0]  l3q_rd_data;
  logic [2:0]   eng_in_valid;
  logic [2:0]   eng_in_first;
  logic [8:0]   eng_in_child;
  logic [2:0]   eng_in_forward;
  logic [23:0]  eng_in_index;
  logic [95:0]  eng_in_data;
  logic [2:0]   wr_valid;                 // combiner outputs, one field a level
  logic [5:0]   wr_node;
  logic [23:0]  wr_index;
  logic [95:0]  wr_data;
  logic         east_valid;
  logic         east_sof;

  sfb_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_scan_en   (test_scan_en),
    .run            (run),
    .frame_rounds   (frame_rounds),
    .swap_req       (swap_req),
    .sched_wr       (sched_wr),
    .sched_level    (sched_level),
    .sched_entry    (sched_entry),
    .sched_data     (sched_data),
    .clear_early  (clear_early),
    .swap_pending   (swap_pending),
    .active_table   (active_table),
    .round          (round),
    .sch_en         (sch_en),
    .sch_we         (sch_we),
    .sch_addr       (sch_addr),
    .sch_wdata      (sch_wdata),
    .sch_rdata      (sch_rdata),
    .l1_active      (l1_active),
    .l1_read        (l1_read),
    .l1_unit        (l1_unit),
    .l1_round_start (l1_round_start),
    .l1_round_end   (l1_round_end),
    .l1_round       (l1_round),
    .l2q_rd_en      (l2q_rd_en),
    .l2q_rd_addr    (l2q_rd_addr),
    .l3q_rd_en      (l3q_rd_en),
    .l3q_rd_addr    (l3q_rd_addr),
    .lq_rd_valid    (lq_rd_valid),
    .lq_rd_data     (lq_rd_data),
    .l2q_rd_valid   (l2q_rd_valid),
    .l2q_rd_data    (l2q_rd_data),
    .l3q_rd_valid   (l3q_rd_valid),
    .l3q_rd_data    (l3q_rd_data),
    .eng_in_valid   (eng_in_valid),
    .eng_in_first   (eng_in_first),
    .eng_in_child   (eng_in_child),
    .eng_in_forward (eng_in_forward),
    .eng_in_index   (eng_in_index),
    .eng_in_data    (eng_in_data),
    .out_valid      (wr_valid[2]),
    .out_index      (wr_index[23:16]),
    .east_valid     (east_valid),
    .east_sof       (east_sof)
  );

  sfb_sram_1p u_sch1a (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[0]),
    .we         (sch_we[0]),
    .addr       (sch_addr[7:0]),
    .wdata      (sch_wdata[15:0]),
    .rdata      (sch_rdata[15:0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  sfb_sram_1p u_sch1b (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[1]),
    .we         (sch_we[1]),
    .addr       (sch_addr[15:8]),
    .wdata      (sch_wdata[31:16]),
    .rdata      (sch_rdata[31:16]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  sfb_sram_1p u_sch2a (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[2]),
    .we         (sch_we[2]),
    .addr       (sch_addr[23:16]),
    .wdata      (sch_wdata[47:32]),
    .rdata      (sch_rdata[47:32]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[8])
  );

  sfb_sram_1p u_sch2b (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[3]),
    .we         (sch_we[3]),
    .addr       (sch_addr[31:24]),
    .wdata      (sch_wdata[63:48]),
    .rdata      (sch_rdata[63:48]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[9])
  );

  sfb_sram_1p u_sch3a (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[4]),
    .we         (sch_we[4]),
    .addr       (sch_addr[39:32]),
    .wdata      (sch_wdata[79:64]),
    .rdata      (sch_rdata[79:64]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[10])
  );

  sfb_sram_1p u_sch3b (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .en         (sch_en[5]),
    .we         (sch_we[5]),
    .addr       (sch_addr[47:40]),
    .wdata      (sch_wdata[95:80]),
    .rdata      (sch_rdata[95:80]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11])
  );

  // ===================================================================
  // INGRESS AND LEAF QUEUES
  // ===================================================================

  logic [3:0]  lq_wr_en;
  logic        lq_wr_unit;
  logic [31:0] lq_wr_data;
  logic [3:0]  lq_rd_en;
  logic        lq_rd_unit;
  logic [63:0] lq_level;

  sfb_ingress u_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_scan_en    (test_scan_en),
    .sw_valid        (sw_valid),
    .sw_slot         (sw_slot),
    .sw_i            (sw_i),
    .sw_q            (sw_q),
    .sw_ready        (sw_ready),
    .sw_credit_valid (sw_credit_valid),
    .sw_credit_slot  (sw_credit_slot),
    .run             (run),
    .slot_write      (slot_write),
    .slot_fields     (slot_fields),
    .slot_gain       (slot_gain),
    .slot_enable     (slot_enable),
    .slot_width      (slot_width),
    .slot_base       (slot_base),
    .drained         (drained),
    .unit_covered    (unit_covered),
    .slot_owns_busy  (slot_owns_busy),
    .underflow       (underflow),
    .started         (started),
    .start_round     (start_round),
    .err_no_credit   (err_no_credit),
    .err_leaf_full   (err_leaf_full),
    .clip_slot       (clip_slot),
    .hold_ready      (hold_ready),
    .clear_early     (clear_early),
    .l1_active       (l1_active),
    .l1_read         (l1_read),
    .l1_unit         (l1_unit),
    .l1_round_start  (l1_round_start),
    .l1_round_end    (l1_round_end),
    .l1_round        (l1_round),
    .lq_wr_en        (lq_wr_en),
    .lq_wr_unit      (lq_wr_unit),
    .lq_wr_data      (lq_wr_data),
    .lq_rd_en        (lq_rd_en),
    .lq_rd_unit      (lq_rd_unit),
    .lq_level        (lq_level)
  );

  sfb_level_queue #(
    .LEAF (1'b1)
  ) u_lq0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (lq_wr_en[0]),
    .wr_unit      (lq_wr_unit),
    .wr_addr      (8'd0),
    .wr_data      (lq_wr_data),
    .rd_en        (lq_rd_en[0]),
    .rd_unit      (lq_rd_unit),
    .rd_addr      (8'd0),
    .rd_valid     (lq_rd_valid[0]),
    .rd_data      (lq_rd_data[31:0]),
    .clear_early  (clear_early),
    .level        (lq_level[15:0]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sfb_level_queue #(
    .LEAF (1'b1)
  ) u_lq1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (lq_wr_en[1]),
    .wr_unit      (lq_wr_unit),
    .wr_addr      (8'd0),
    .wr_data      (lq_wr_data),
    .rd_en        (lq_rd_en[1]),
    .rd_unit      (lq_rd_unit),
    .rd_addr      (8'd0),
    .rd_valid     (lq_rd_valid[1]),
    .rd_data      (lq_rd_data[63:32]),
    .clear_early  (clear_early),
    .level        (lq_level[31:16]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sfb_level_queue #(
    .LEAF (1'b1)
  ) u_lq2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (lq_wr_en[2]),
    .wr_unit      (lq_wr_unit),
    .wr_addr      (8'd0),
    .wr_data      (lq_wr_data),
    .rd_en        (lq_rd_en[2]),
    .rd_unit      (lq_rd_unit),
    .rd_addr      (8'd0),
    .rd_valid     (lq_rd_valid[2]),
    .rd_data      (lq_rd_data[95:64]),
    .clear_early  (clear_early),
    .level        (lq_level[47:32]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sfb_level_queue #(
    .LEAF (1'b1)
  ) u_lq3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (lq_wr_en[3]),
    .wr_unit      (lq_wr_unit),
    .wr_addr      (8'd0),
    .wr_data      (lq_wr_data),
    .rd_en        (lq_rd_en[3]),
    .rd_unit      (lq_rd_unit),
    .rd_addr      (8'd0),
    .rd_valid     (lq_rd_valid[3]),
    .rd_data      (lq_rd_data[127:96]),
    .clear_early  (clear_early),
    .level        (lq_level[63:48]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  // ===================================================================
  // LEVEL PIPELINES
  // ===================================================================

  logic [2:0]   eng_valid;                // engine outputs, one field a level
  logic [2:0]   eng_first;
  logic [8:0]   eng_child;
  logic [2:0]   eng_forward;
  logic [23:0]  eng_index;
  logic [113:0] eng_even_i;
  logic [113:0] eng_even_q;
  logic [113:0] eng_odd_i;
  logic [113:0] eng_odd_q;
  logic [95:0]  eng_sample;

  sfb_hb_engine #(
    .LEVEL (1)
  ) u_engine1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .in_valid     (eng_in_valid[0]),
    .in_first     (eng_in_first[0]),
    .in_child     (eng_in_child[2:0]),
    .in_forward   (eng_in_forward[0]),
    .in_index     (eng_in_index[7:0]),
    .in_data      (eng_in_data[31:0]),
    .eng_valid    (eng_valid[0]),
    .eng_first    (eng_first[0]),
    .eng_child    (eng_child[2:0]),
    .eng_forward  (eng_forward[0]),
    .eng_index    (eng_index[7:0]),
    .eng_even_i   (eng_even_i[37:0]),
    .eng_even_q   (eng_even_q[37:0]),
    .eng_odd_i    (eng_odd_i[37:0]),
    .eng_odd_q    (eng_odd_q[37:0]),
    .eng_sample   (eng_sample[31:0])
  );

  sfb_combiner #(
    .LEVEL (1)
  ) u_combiner1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .eng_valid    (eng_valid[0]),
    .eng_first    (eng_first[0]),
    .eng_child    (eng_child[2:0]),
    .eng_forward  (eng_forward[0]),
    .eng_index    (eng_index[7:0]),
    .eng_even_i   (eng_even_i[37:0]),
    .eng_even_q   (eng_even_q[37:0]),
    .eng_odd_i    (eng_odd_i[37:0]),
    .eng_odd_q    (eng_odd_q[37:0]),
    .eng_sample   (eng_sample[31:0]),
    .wr_valid     (wr_valid[0]),
    .wr_node      (wr_node[1:0]),
    .wr_index     (wr_index[7:0]),
    .wr_data      (wr_data[31:0])
  );

  sfb_hb_engine #(
    .LEVEL (2)
  ) u_engine2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .in_valid     (eng_in_valid[1]),
    .in_first     (eng_in_first[1]),
    .in_child     (eng_in_child[5:3]),
    .in_forward   (eng_in_forward[1]),
    .in_index     (eng_in_index[15:8]),
    .in_data      (eng_in_data[63:32]),
    .eng_valid    (eng_valid[1]),
    .eng_first    (eng_first[1]),
    .eng_child    (eng_child[5:3]),
    .eng_forward  (eng_forward[1]),
    .eng_index    (eng_index[15:8]),
    .eng_even_i   (eng_even_i[75:38]),
    .eng_even_q   (eng_even_q[75:38]),
    .eng_odd_i    (eng_odd_i[75:38]),
    .eng_odd_q    (eng_odd_q[75:38]),
    .eng_sample   (eng_sample[63:32])
  );

  sfb_combiner #(
    .LEVEL (2)
  ) u_combiner2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .eng_valid    (eng_valid[1]),
    .eng_first    (eng_first[1]),
    .eng_child    (eng_child[5:3]),
    .eng_forward  (eng_forward[1]),
    .eng_index    (eng_index[15:8]),
    .eng_even_i   (eng_even_i[75:38]),
    .eng_even_q   (eng_even_q[75:38]),
    .eng_odd_i    (eng_odd_i[75:38]),
    .eng_odd_q    (eng_odd_q[75:38]),
    .eng_sample   (eng_sample[63:32]),
    .wr_valid     (wr_valid[1]),
    .wr_node      (wr_node[3:2]),
    .wr_index     (wr_index[15:8]),
    .wr_data      (wr_data[63:32])
  );

  sfb_hb_engine #(
    .LEVEL (3)
  ) u_engine3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .in_valid     (eng_in_valid[2]),
    .in_first     (eng_in_first[2]),
    .in_child     (eng_in_child[8:6]),
    .in_forward   (eng_in_forward[2]),
    .in_index     (eng_in_index[23:16]),
    .in_data      (eng_in_data[95:64]),
    .eng_valid    (eng_valid[2]),
    .eng_first    (eng_first[2]),
    .eng_child    (eng_child[8:6]),
    .eng_forward  (eng_forward[2]),
    .eng_index    (eng_index[23:16]),
    .eng_even_i   (eng_even_i[113:76]),
    .eng_even_q   (eng_even_q[113:76]),
    .eng_odd_i    (eng_odd_i[113:76]),
    .eng_odd_q    (eng_odd_q[113:76]),
    .eng_sample   (eng_sample[95:64])
  );

  sfb_combiner #(
    .LEVEL (3)
  ) u_combiner3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .eng_valid    (eng_valid[2]),
    .eng_first    (eng_first[2]),
    .eng_child    (eng_child[8:6]),
    .eng_forward  (eng_forward[2]),
    .eng_index    (eng_index[23:16]),
    .eng_even_i   (eng_even_i[113:76]),
    .eng_even_q   (eng_even_q[113:76]),
    .eng_odd_i    (eng_odd_i[113:76]),
    .eng_odd_q    (eng_odd_q[113:76]),
    .eng_sample   (eng_sample[95:64]),
    .wr_valid     (wr_valid[2]),
    .wr_node      (wr_node[5:4]),
    .wr_index     (wr_index[23:16]),
    .wr_data      (wr_data[95:64])
  );

  // ===================================================================
  // LEVEL QUEUES
  // ===================================================================

  sfb_level_queue #(
    .LEAF (1'b0)
  ) u_l2q (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (wr_valid[0]),
    .wr_unit      (1'b0),
    .wr_addr      ({wr_node[1:0], wr_index[5:0]}),
    .wr_data      (wr_data[31:0]),
    .rd_en        (l2q_rd_en),
    .rd_unit      (1'b0),
    .rd_addr      (l2q_rd_addr),
    .rd_valid     (l2q_rd_valid),
    .rd_data      (l2q_rd_data),
    .clear_early  (1'b0),
    .level        (),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  sfb_level_queue #(
    .LEAF (1'b0)
  ) u_l3q (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_scan_en (test_scan_en),
    .wr_en        (wr_valid[1]),
    .wr_unit      (1'b0),
    .wr_addr      ({wr_node[2], wr_index[14:8]}),
    .wr_data      (wr_data[63:32]),
    .rd_en        (l3q_rd_en),
    .rd_unit      (1'b0),
    .rd_addr      (l3q_rd_addr),
    .rd_valid     (l3q_rd_valid),
    .rd_data      (l3q_rd_data),
    .clear_early  (1'b0),
    .level        (),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  // ===================================================================
  // EAST OUTPUT REGISTERS
  // ===================================================================

  logic east_clk;

  sfb_clock_gate u_cg_east (
    .clk         (core_clk),
    .enable      (east_valid),
    .test_enable (test_scan_en),
    .gclk        (east_clk)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fmt_valid <= 1'b0;
      fmt_sof <= 1'b0;
    end else begin
      fmt_valid <= east_valid;
      fmt_sof <= east_sof;
    end
  end

  always_ff @(posedge east_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fmt_i <= '0;
      fmt_q <= '0;
    end else begin
      fmt_i <= wr_data[95:80];
      fmt_q <= wr_data[79:64];
    end
  end

  // ===================================================================
  // NODE CLIP FLAGS
  // ===================================================================

  // Taken from each combiner's registered output and, at level 3, from the
  // east output registers, so only words that leave the level set a flag.
  function automatic logic full_scale(input logic [15:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clip_node <= '0;
    end else begin
      clip_node[0] <= wr_valid[0] && (full_scale(wr_data[31:16]) || full_scale(wr_data[15:0]));
      clip_node[1] <= wr_valid[1] && (full_scale(wr_data[63:48]) || full_scale(wr_data[47:32]));
      clip_node[2] <= fmt_valid && (full_scale(fmt_i) || full_scale(fmt_q));
    end
  end

endmodule
