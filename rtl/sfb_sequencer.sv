// Timebase, schedule tables and the read side of the three level pipelines.
module sfb_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,

  input  logic         run,
  input  logic [4:0]   frame_rounds,
  input  logic         swap_req,
  input  logic         sched_wr,
  input  logic [1:0]   sched_level,
  input  logic [7:0]   sched_entry,
  input  logic [15:0]  sched_data,
  input  logic         clear_early,
  output logic         swap_pending,
  output logic         active_table,
  output logic [15:0]  round,

  // schedule macros, index 2*(level-1) + table
  output logic [5:0]   sch_en,
  output logic [5:0]   sch_we,
  output logic [47:0]  sch_addr,
  output logic [95:0]  sch_wdata,
  input  logic [95:0]  sch_rdata,

  output logic         l1_active,
  output logic         l1_read,
  output logic [2:0]   l1_unit,
  output logic         l1_round_start,
  output logic         l1_round_end,
  output logic [15:0]  l1_round,

  output logic         l2q_rd_en,
  output logic [7:0]   l2q_rd_addr,
  output logic         l3q_rd_en,
  output logic [7:0]   l3q_rd_addr,

  input  logic [3:0]   lq_rd_valid,
  input  logic [127:0] lq_rd_data,
  input  logic         l2q_rd_valid,
  input  logic [31:0]  l2q_rd_data,
  input  logic         l3q_rd_valid,
  input  logic [31:0]  l3q_rd_data,

  // engine inputs, one field a level
  output logic [2:0]   eng_in_valid,
  output logic [2:0]   eng_in_first,
  output logic [8:0]   eng_in_child,
  output logic [2:0]   eng_in_forward,
  output logic [23:0]  eng_in_index,
  output logic [95:0]  eng_in_data,

  // level-3 combiner output
  input  logic         out_valid,
  input  logic [7:0]   out_index,
  output logic         east_valid,
  output logic         east_sof
);

  logic [7:0]  frame_last;

  assign frame_last = {frame_rounds, 3'b111};

  // ===================================================================
  // TIMEBASE
  // ===================================================================

  logic        p0_valid;
  logic [7:0]  frame_pos;                 // t mod FRAME_LEN
  logic        frame_zero;                // frame_pos is 0
  logic [15:0] round_count;

  // A cleared run bit lets the current round finish, so every unit of a wide
  // slot is read the same number of times. The round count then holds until
  // the run bit is set again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      frame_pos <= '0;
      frame_zero <= 1'b1;
      round_count <= '0;
    end else begin
      p0_valid <= run || (p0_valid && (frame_pos[2:0] != 3'd7));
      frame_zero <= !p0_valid || (frame_pos >= frame_last);
      if (!p0_valid || (frame_pos >= frame_last)) begin
        frame_pos <= '0;
      end else begin
        frame_pos <= frame_pos + 8'd1;
      end
      if (!p0_valid) begin
        if (run) begin
          round_count <= '0;
        end
      end else if (frame_pos[2:0] == 3'd7) begin
        round_count <= round_count + 16'd1;
      end
    end
  end

  assign round = round_count;

  // ===================================================================
  // TABLE SELECT AND SWAP
  // ===================================================================

  logic       flip;
  logic       table_next;
  logic [5:0] loaded;                     // table written since reset or MBIST

  // With the run bit cleared, a swap waits until the round in progress has
  // ended, so every round is read from one table.
  assign flip = ((swap_req || swap_pending) && !run && !p0_valid) || (swap_pending && p0_valid && frame_zero);
  assign table_next = active_table ^ flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      active_table <= table_next;
      swap_pending <= (swap_pending || swap_req) && !flip;
    end
  end

  // ===================================================================
  // SCHEDULE MACRO ACCESS (P1)
  // ===================================================================

  logic [5:0]  macro_read;
  logic [5:0]  macro_write;
  logic [5:0]  macro_clk;
  logic        clear_tables;

  // MBIST clear, registered here from the controller's early pulse. The keep
  // stops synthesis from merging it with the other regions' copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_tables <= 1'b0;
    end else begin
      clear_tables <= clear_early;
    end
  end

  generate
    for (genvar k = 0; k < 6; k++) begin : g_macro
      logic [7:0]  addr_q;
      logic [15:0] wdata_q;

      assign macro_read[k] = p0_valid && (table_next == 1'(k % 2));
      assign macro_write[k] = sched_wr && (sched_level == 2'(k / 2 + 1)) && (table_next != 1'(k % 2));

      sfb_clock_gate u_cg_access (
        .clk         (clk),
        .enable      (macro_read[k] || macro_write[k]),
        .test_enable (test_scan_en),
        .gclk        (macro_clk[k])
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sch_en[k] <= 1'b0;
          sch_we[k] <= 1'b0;
          loaded[k] <= 1'b0;
        end else begin
          sch_en[k] <= macro_read[k] || macro_write[k];
          sch_we[k] <= macro_write[k];
          if (clear_tables) begin
            loaded[k] <= 1'b0;
          end else if (macro_write[k]) begin
            loaded[k] <= 1'b1;
          end
        end
      end

      always_ff @(posedge macro_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          addr_q <= '0;
          wdata_q <= '0;
        end else begin
          addr_q <= macro_write[k] ? sched_entry : frame_pos;
          wdata_q <= sched_data;
        end
      end

      assign sch_addr[8*k +: 8] = addr_q;
      assign sch_wdata[16*k +: 16] = wdata_q;
    end
  endgenerate

  logic       p1_valid;
  logic [2:0] p1_phase;                   // t mod 8
  logic       p1_table;
  logic [2:0] p1_loaded;                  // one bit a level
  logic       p1_clk;

  sfb_clock_gate u_cg_p1 (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (test_scan_en),
    .gclk        (p1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge p1_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_phase <= '0;
      p1_table <= 1'b0;
      p1_loaded <= '0;
    end else begin
      p1_phase <= frame_pos[2:0];
      p1_table <= table_next;
      p1_loaded[0] <= table_next ? loaded[1] : loaded[0];
      p1_loaded[1] <= table_next ? loaded[3] : loaded[2];
      p1_loaded[2] <= table_next ? loaded[5] : loaded[4];
    end
  end

  // ===================================================================
  // SCHEDULE CAPTURE (P2)
  // ===================================================================

  logic [5:0]  read_pending;
  logic [95:0] captured;
  logic        p2_valid;
  logic [2:0]  p2_phase;
  logic        p2_table;
  logic [2:0]  p2_loaded;
  logic        p2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= sch_en & ~sch_we;
    end
  end

  // Read data goes straight into a register beside each macro, so the
  // table select comes after the capture.
  generate
    for (genvar k = 0; k < 6; k++) begin : g_capture
      logic capture_clk;

      sfb_clock_gate u_cg_capture (
        .clk         (clk),
        .enable      (read_pending[k]),
        .test_enable (test_scan_en),
        .gclk        (capture_clk)
      );

      always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
          captured[16*k +: 16] <= '0;
        end else begin
          captured[16*k +: 16] <= sch_rdata[16*k +: 16];
        end
      end
    end
  endgenerate

  sfb_clock_gate u_cg_p2 (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (test_scan_en),
    .gclk        (p2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge p2_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_phase <= '0;
      p2_table <= 1'b0;
      p2_loaded <= '0;
    end else begin
      p2_phase <= p1_phase;
      p2_table <= p1_table;
      p2_loaded <= p1_loaded;
    end
  end

  // ===================================================================
  // DECODE (P3)
  // ===================================================================

  logic        p3_valid;
  logic [2:0]  p3_phase;
  logic        p3_table;
  logic [2:0]  p3_loaded;
  logic [15:0] p3_round;
  logic [15:0] p3_round_next;
  logic [2:0]  p3_phase_next;
  logic        p3_last;                   // p3_phase is 7
  logic        p3_late;                   // round count past 127, j >= 0 for any lag
  logic [10:0] base2;
  logic [10:0] base3;
  logic        p3_clk;

  sfb_clock_gate u_cg_p3 (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (test_scan_en),
    .gclk        (p3_clk)
  );

  assign p3_phase_next = p2_valid ? p2_phase : p3_phase;

  always_comb begin
    if (!p3_valid) begin
      p3_round_next = '0;
    end else if (p3_last) begin
      p3_round_next = p3_round + 16'd1;
    end else begin
      p3_round_next = p3_round;
    end
  end

  // The base index J of the next P3 word is formed a cycle early, so only
  // the lag subtraction is left in front of the read decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_round <= '0;
      p3_late <= 1'b0;
      base2 <= 11'h7fa;                   // -6
      base3 <= 11'h7e8;                   // -24
    end else begin
      p3_valid <= p2_valid;
      p3_round <= p3_round_next;
      if (!p3_valid) begin
        p3_late <= 1'b0;
      end else if (p3_last) begin
        p3_late <= p3_late || p3_round[7];
      end
      base2 <= {2'b00, p3_round_next[7:0], 1'b0} + {10'd0, p3_phase_next[2]} - 11'd6;
      base3 <= {1'b0, p3_round_next[7:0], 2'b00} + {9'd0, p3_phase_next[2:1]} - 11'd24;
    end
  end

  always_ff @(posedge p3_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_phase <= '0;
      p3_last <= 1'b0;
      p3_table <= 1'b0;
      p3_loaded <= '0;
    end else begin
      p3_phase <= p2_phase;
      p3_last <= p2_phase == 3'd7;
      p3_table <= p2_table;
      p3_loaded <= p2_loaded;
    end
  end

  // schedule word fields
  logic [2:0]  word_valid;
  logic [2:0]  word_forward;
  logic [8:0]  word_child;
  logic [17:0] word_lag;

  generate
    for (genvar lv = 0; lv < 3; lv++) begin : g_word
      logic [15:0] word;
      logic [2:0]  idle_child;

      assign word = p3_table ? captured[32*lv+16 +: 16] : captured[32*lv +: 16];

      // A table not written since reset or MBIST reads as a legal all-idle
      // schedule, because its words are unknown or zero.
      if (lv == 0) begin : g_idle1
        assign idle_child = p3_phase;
      end else if (lv == 1) begin : g_idle2
        assign idle_child = {1'b0, p3_phase[1:0]};
      end else begin : g_idle3
        assign idle_child = {2'b00, p3_phase[0]};
      end

      assign word_valid[lv] = p3_loaded[lv] && word[15];
      assign word_forward[lv] = p3_loaded[lv] && word[14];
      assign word_child[3*lv +: 3] = p3_loaded[lv] ? word[13:11] : idle_child;
      assign word_lag[6*lv +: 6] = p3_loaded[lv] ? word[10:5] : 6'd0;
    end
  endgenerate

  // input index j = J - lag, 11 bits wide so that the sign is right while
  // the round count is below 128
  logic [10:0] index2;
  logic [10:0] index3;
  logic        read2;
  logic        read3;

  assign index2 = base2 - {5'd0, word_lag[11:6]};
  assign index3 = base3 - {5'd0, word_lag[17:12]};
  assign read2 = word_valid[1] && (p3_late || !index2[10]);
  assign read3 = word_valid[2] && (p3_late || !index3[10]);

  // ===================================================================
  // QUEUE ADDRESS (P4)
  // ===================================================================

  logic        p4_valid;
  logic        p4_round_start;            // phase 0, decoded ahead for ingress
  logic        p4_round_end;              // phase 7
  logic [15:0] p4_round;
  logic [2:0]  p4_read;
  logic [7:0]  p4_addr2;
  logic [7:0]  p4_addr3;
  logic [2:0]  p4_first;
  logic [8:0]  p4_child;
  logic [2:0]  p4_forward;
  logic [23:0] p4_index;
  logic        p4_clk;

  sfb_clock_gate u_cg_p4 (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (test_scan_en),
    .gclk        (p4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_read <= '0;
    end else begin
      p4_valid <= p3_valid;
      p4_read <= {read3, read2, word_valid[0]} & {3{p3_valid}};
    end
  end

  always_ff @(posedge p4_clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_round_start <= 1'b1;
      p4_round_end <= 1'b0;
      p4_round <= '0;
      p4_addr2 <= '0;
      p4_addr3 <= '0;
      p4_first <= '0;
      p4_child <= '0;
      p4_forward <= '0;
      p4_index <= '0;
    end else begin
      p4_round_start <= p3_phase == 3'd0;
      p4_round_end <= p3_last;
      p4_round <= p3_round;
      p4_addr2 <= {word_child[4:3], index2[5:0]};
      p4_addr3 <= {word_child[6], index3[6:0]};
      p4_first <= {3{!p3_phase[0]}};
      p4_child <= word_child;
      p4_forward <= word_forward;
      p4_index <= {base3[7:0], base2[7:0], p3_round[7:0]};
    end
  end

  assign l1_active = p4_valid;
  assign l1_read = p4_read[0];
  assign l1_unit = p4_child[2:0];
  assign l1_round_start = p4_round_start;
  assign l1_round_end = p4_round_end;
  assign l1_round = p4_round;

  assign l2q_rd_en = p4_read[1];
  assign l2q_rd_addr = p4_addr2;
  assign l3q_rd_en = p4_read[2];
  assign l3q_rd_addr = p4_addr3;

  // ===================================================================
  // QUEUE READ AND CAPTURE (P5 TO P7)
  // ===================================================================

  // The queues register the address in P5 and capture the data into P7.
  logic        p5_valid;
  logic        p6_valid;
  logic        p7_valid;
  logic [2:0]  p5_first;
  logic [8:0]  p5_child;
  logic [2:0]  p5_forward;
  logic [23:0] p5_index;
  logic [2:0]  p6_first;
  logic [8:0]  p6_child;
  logic [2:0]  p6_forward;
  logic [23:0] p6_index;
  logic [2:0]  p7_first;
  logic [8:0]  p7_child;
  logic [2:0]  p7_forward;
  logic [23:0] p7_index;
  logic        p5_clk;
  logic        p6_clk;
  logic        p7_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
    end
  end

  sfb_clock_gate u_cg_p5 (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (test_scan_en),
    .gclk        (p5_clk)
  );

  sfb_clock_gate u_cg_p6 (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (test_scan_en),
    .gclk        (p6_clk)
  );

  sfb_clock_gate u_cg_p7 (
    .clk         (clk),
    .enable      (p6_valid),
    .test_enable (test_scan_en),
    .gclk        (p7_clk)
  );

  always_ff @(posedge p5_clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_first <= '0;
      p5_child <= '0;
      p5_forward <= '0;
      p5_index <= '0;
    end else begin
      p5_first <= p4_first;
      p5_child <= p4_child;
      p5_forward <= p4_forward;
      p5_index <= p4_index;
    end
  end

  always_ff @(posedge p6_clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_first <= '0;
      p6_child <= '0;
      p6_forward <= '0;
      p6_index <= '0;
    end else begin
      p6_first <= p5_first;
      p6_child <= p5_child;
      p6_forward <= p5_forward;
      p6_index <= p5_index;
    end
  end

  always_ff @(posedge p7_clk or negedge rst_n) begin
    if (!rst_n) begin
      p7_first <= '0;
      p7_child <= '0;
      p7_forward <= '0;
      p7_index <= '0;
    end else begin
      p7_first <= p6_first;
      p7_child <= p6_child;
      p7_forward <= p6_forward;
      p7_index <= p6_index;
    end
  end

  // ===================================================================
  // TRANSPORT AND CHILD SELECT (P8)
  // ===================================================================

  logic [31:0] leaf_sample;
  logic        p8_clk;

  // A sample that was not read is a zero sample.
  always_comb begin
    leaf_sample = '0;
    for (int k = 0; k < 4; k++) begin
      leaf_sample = leaf_sample | (lq_rd_data[32*k +: 32] & {32{lq_rd_valid[k]}});
    end
  end

  sfb_clock_gate u_cg_p8 (
    .clk         (clk),
    .enable      (p7_valid),
    .test_enable (test_scan_en),
    .gclk        (p8_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_in_valid <= '0;
    end else begin
      eng_in_valid <= {3{p7_valid}};
    end
  end

  always_ff @(posedge p8_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_in_first <= '0;
      eng_in_child <= '0;
      eng_in_forward <= '0;
      eng_in_index <= '0;
      eng_in_data <= '0;
    end else begin
      eng_in_first <= p7_first;
      eng_in_child <= p7_child;
      eng_in_forward <= p7_forward;
      eng_in_index <= p7_index;
      eng_in_data[31:0] <= leaf_sample;
      eng_in_data[63:32] <= l2q_rd_valid ? l2q_rd_data : 32'd0;
      eng_in_data[95:64] <= l3q_rd_valid ? l3q_rd_data : 32'd0;
    end
  end

  // ===================================================================
  // EAST OUTPUT INDEX
  // ===================================================================

  // Output index n starts at -48, so the first level-3 output whose index
  // reads 0 in its low eight bits is n = 0.
  logic       out_started;
  logic [7:0] out_pos;                    // n mod FRAME_LEN

  assign east_valid = run && out_valid && (out_started || (out_index == 8'd0));
  assign east_sof = east_valid && (out_pos == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_started <= 1'b0;
      out_pos <= '0;
    end else if (!run) begin
      out_started <= 1'b0;
      out_pos <= '0;
    end else if (east_valid) begin
      out_started <= 1'b1;
      if (out_pos >= frame_last) begin
        out_pos <= '0;
      end else begin
        out_pos <= out_pos + 8'd1;
      end
    end
  end

endmodule
