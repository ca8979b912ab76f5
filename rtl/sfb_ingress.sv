// Switch link ingress with gain, leaf writes, leaf read decisions and credits.
module sfb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,

  input  logic         sw_valid,
  input  logic [2:0]   sw_slot,
  input  logic [11:0]  sw_i,
  input  logic [11:0]  sw_q,
  output logic         sw_ready,
  output logic         sw_credit_valid,
  output logic [2:0]   sw_credit_slot,

  input  logic         run,
  input  logic [7:0]   slot_write,
  input  logic [5:0]   slot_fields,
  input  logic [87:0]  slot_gain,
  output logic [7:0]   slot_enable,
  output logic [15:0]  slot_width,
  output logic [23:0]  slot_base,
  output logic [7:0]   drained,
  output logic [7:0]   unit_covered,
  output logic [7:0]   slot_owns_busy,
  output logic [127:0] underflow,
  output logic [7:0]   started,
  output logic [127:0] start_round,
  output logic         err_no_credit,
  output logic         err_leaf_full,
  output logic [7:0]   clip_slot,

  input  logic         hold_ready,
  input  logic         clear_early,

  input  logic         l1_active,
  input  logic         l1_read,
  input  logic [2:0]   l1_unit,
  input  logic         l1_round_start,
  input  logic         l1_round_end,
  input  logic [15:0]  l1_round,

  // leaf queues, one field a macro
  output logic [3:0]   lq_wr_en,
  output logic         lq_wr_unit,
  output logic [31:0]  lq_wr_data,
  output logic [3:0]   lq_rd_en,
  output logic         lq_rd_unit,
  input  logic [63:0]  lq_level
);

  // The gain product is kept as two partial products, x * G[10:6] and
  // x * G[5:0], so (x * G + 32) >>> 6 is high + ((low + 32) >>> 6) exactly.
  function automatic logic [15:0] scale(input logic signed [17:0] high, input logic signed [18:0] low);
    logic signed [19:0] rounded;
    rounded = 20'(high) + 20'((20'(low) + 20'sd32) >>> 6);
    if (rounded > 20'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -20'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // ===================================================================
  // LINK CAPTURE
  // ===================================================================

  logic        link_valid;
  logic [2:0]  link_slot;
  logic [11:0] link_i;
  logic [11:0] link_q;
  logic        link_ready;                // sw_ready in the cycle of the sample

  // Pins go straight into these registers, which sit beside the west edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_slot <= '0;
      link_i <= '0;
      link_q <= '0;
      link_ready <= 1'b0;
    end else begin
      link_valid <= sw_valid;
      link_slot <= sw_slot;
      link_i <= sw_i;
      link_q <= sw_q;
      link_ready <= sw_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_ready <= 1'b0;
    end else begin
      sw_ready <= !hold_ready;
    end
  end

  // ===================================================================
  // SLOT CONFIGURATION
  // ===================================================================

  // Enable, width and base of SLOT_CFG are held here beside the logic that
  // decodes them, rather than in the register file in the south band.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic       slot_clk;
    logic       enable_field;
    logic [1:0] width_field;
    logic [2:0] base_field;

    sfb_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_field <= 1'b0;
        width_field <= '0;
        base_field <= '0;
      end else begin
        enable_field <= slot_fields[0];
        width_field <= slot_fields[2:1];
        base_field <= slot_fields[5:3];
      end
    end

    assign slot_enable[s] = enable_field;
    assign slot_width[2*s +: 2] = width_field;
    assign slot_base[3*s +: 3] = base_field;
  end

  // ===================================================================
  // CLEAR AND RESTART
  // ===================================================================

  logic clear_queues;
  logic restart_all;                      // sw_ready rose or MBIST cleared the queues

  // The MBIST clear and the rise of sw_ready are both known a cycle ahead, so
  // each comes from a flop here. The keep stops synthesis from merging this
  // clear with the copies in the other regions.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_queues <= 1'b0;
      restart_all <= 1'b0;
    end else begin
      clear_queues <= clear_early;
      restart_all <= (!hold_ready && !sw_ready) || clear_early;
    end
  end

  // ===================================================================
  // GAIN
  // ===================================================================

  logic        take1;
  logic [2:0]  slot1;
  logic [11:0] sample1_i;
  logic [11:0] sample1_q;
  logic [10:0] gain1;
  logic        take2;
  logic [2:0]  slot2;
  logic [2:0]  unit1;                     // leaf unit of the sample, decoded in stage 1
  logic [2:0]  unit2;
  logic [17:0] high2_i;                   // sample times gain bits 10:6
  logic [17:0] high2_q;
  logic [18:0] low2_i;                    // sample times gain bits 5:0
  logic [18:0] low2_q;
  logic        gain_clk;
  logic        product_clk;

  sfb_clock_gate u_cg_gain (
    .clk         (clk),
    .enable      (link_valid && link_ready),
    .test_enable (test_scan_en),
    .gclk        (gain_clk)
  );

  sfb_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (take1),
    .test_enable (test_scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take1 <= 1'b0;
      take2 <= 1'b0;
    end else begin
      take1 <= link_valid && link_ready;
      take2 <= take1;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= '0;
      sample1_i <= '0;
      sample1_q <= '0;
      gain1 <= '0;
    end else begin
      slot1 <= link_slot;
      sample1_i <= link_i;
      sample1_q <= link_q;
      gain1 <= slot_gain[11*link_slot +: 11];
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot2 <= '0;
      unit2 <= '0;
      high2_i <= '0;
      high2_q <= '0;
      low2_i <= '0;
      low2_q <= '0;
    end else begin
      slot2 <= slot1;
      unit2 <= unit1;
      high2_i <= $signed(sample1_i) * $signed({1'b0, gain1[10:6]});
      high2_q <= $signed(sample1_q) * $signed({1'b0, gain1[10:6]});
      low2_i <= $signed(sample1_i) * $signed({1'b0, gain1[5:0]});
      low2_q <= $signed(sample1_q) * $signed({1'b0, gain1[5:0]});
    end
  end

  // ===================================================================
  // ACCEPT AND LEAF WRITE
  // ===================================================================

  logic [87:0] held;                      // credits the switch holds, per slot
  logic [7:0]  held_nonzero;
  logic [23:0] sample_count;
  logic [23:0] count_next;
  logic [1:0]  width1;
  logic [2:0]  base1;
  logic [2:0]  count1;
  logic [2:0]  offset1;
  logic [63:0] occupancy;                 // entries in each leaf, 8 bits a unit
  logic [63:0] occupancy_stay;            // after this cycle's write, without a read
  logic [63:0] occupancy_drop;            // after this cycle's write and a read
  logic [7:0]  pop_now;                   // leaf read in this cycle, one bit a unit
  logic        full2;
  logic        credit_ok;
  logic        spend;
  logic        accept;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      held_nonzero[s] = |held[11*s +: 11];
    end
  end

  // The unit is decoded while the sample is in stage 1, from the count that
  // stage 2 leaves for its slot, so a sample of the same slot there is
  // counted too.
  assign width1 = slot_width[2*slot1 +: 2];
  assign base1 = slot_base[3*slot1 +: 3];
  assign count1 = count_next[3*slot1 +: 3];

  // sample i of the slot goes to unit base + bitrev(i mod width)
  always_comb begin
    case (width1)
      2'd0: offset1 = 3'd0;
      2'd1: offset1 = {2'b00, count1[0]};
      2'd2: offset1 = {1'b0, count1[0], count1[1]};
      default: offset1 = {count1[0], count1[1], count1[2]};
    endcase
  end

  assign unit1 = (base1 & (3'b111 << width1)) | offset1;

  // The leaf queues sit too far away to report their occupancy within the
  // cycle, so ingress keeps the same count from its own writes, reads and
  // clears. It is checked against the queues' count below. Both results are
  // formed ahead of the read decision, which arrives late and only selects.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      if (accept && (unit2 == 3'(u))) begin
        occupancy_stay[8*u +: 8] = occupancy[8*u +: 8] + 8'd1;
        occupancy_drop[8*u +: 8] = occupancy[8*u +: 8];
      end else begin
        occupancy_stay[8*u +: 8] = occupancy[8*u +: 8];
        occupancy_drop[8*u +: 8] = occupancy[8*u +: 8] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (clear_queues) begin
          occupancy[8*u +: 8] <= '0;
        end else if (pop_now[u]) begin
          occupancy[8*u +: 8] <= occupancy_drop[8*u +: 8];
        end else begin
          occupancy[8*u +: 8] <= occupancy_stay[8*u +: 8];
        end
      end
    end
  end

  assign full2 = occupancy[8*unit2 + 7];
  assign credit_ok = held_nonzero[slot2];
  // A sample that finds its leaf full still spends its credit and its place
  // in the slot's unit order, so the switch and the block keep the same count.
  assign spend = take2 && credit_ok;
  assign accept = spend && !full2;

  // The write request leaves from flops, because the leaf macros lie across
  // the north band and the middle strip.
  logic request_clk;
  logic [2:0] lq_wr_slot;

  sfb_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (take2),
    .test_enable (test_scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lq_wr_en <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lq_wr_en[k] <= accept && (unit2[2:1] == 2'(k));
      end
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      lq_wr_unit <= 1'b0;
      lq_wr_slot <= '0;
      lq_wr_data <= '0;
    end else begin
      lq_wr_unit <= unit2[0];
      lq_wr_slot <= slot2;
      lq_wr_data <= {scale(high2_i, low2_i), scale(high2_q, low2_q)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_no_credit <= 1'b0;
      err_leaf_full <= 1'b0;
    end else begin
      err_no_credit <= take2 && !credit_ok;
      err_leaf_full <= spend && full2;
    end
  end

  // Clip flags come from the written word a cycle after the write, so no
  // logic is added in front of the leaf write registers.
  function automatic logic full_scale(input logic [15:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_slot <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        clip_slot[s] <= (|lq_wr_en) && (lq_wr_slot == 3'(s))
                        && (full_scale(lq_wr_data[31:16]) || full_scale(lq_wr_data[15:0]));
      end
    end
  end

  // ===================================================================
  // UNIT OWNERS AND DRAINING
  // ===================================================================

  logic [23:0] owner;
  logic [7:0]  owner_valid;
  logic [55:0] quiet_left;                // zero rounds still needed, of 64
  logic [7:0]  read_in_round;
  logic [23:0] cover_slot;
  logic [7:0]  cover_found;
  logic        drain_clk;

  // lowest enabled slot whose configuration covers the unit
  always_comb begin
    cover_slot = '0;
    cover_found = '0;
    for (int u = 0; u < 8; u++) begin
      for (int s = 7; s >= 0; s--) begin
        if (slot_enable[s] && (((u[2:0] ^ slot_base[3*s +: 3]) & (3'b111 << slot_width[2*s +: 2])) == 3'd0)) begin
          cover_slot[3*u +: 3] = 3'(s);
          cover_found[u] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      drained[u] = (quiet_left[7*u +: 7] == 7'd0) && (occupancy[8*u +: 8] == 8'd0);
    end
  end

  // The owner follows the configuration only while the unit is drained, so
  // the credits of a stopped slot keep going to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      owner_valid <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (drained[u]) begin
          owner_valid[u] <= cover_found[u];
          if (cover_found[u]) begin
            owner[3*u +: 3] <= cover_slot[3*u +: 3];
          end
        end
      end
    end
  end

  sfb_clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (l1_active && l1_round_end),
    .test_enable (test_scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_left <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (read_in_round[u] || pop_now[u]) begin
          quiet_left[7*u +: 7] <= 7'd64;
        end else if (quiet_left[7*u +: 7] != 7'd0) begin
          quiet_left[7*u +: 7] <= quiet_left[7*u +: 7] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_round <= '0;
    end else if (l1_active) begin
      read_in_round <= (l1_round_start ? 8'd0 : read_in_round) | pop_now;
    end
  end

  // ===================================================================
  // LEAF READ DECISION
  // ===================================================================

  logic [7:0]  nonempty;                  // after this cycle's reads
  logic [7:0]  nonempty_next;
  logic [63:0] member;                    // bit 8*s+u: unit u belongs to slot s
  logic [63:0] member_next;
  logic [7:0]  has_member;
  logic [7:0]  slot_filled;               // every member unit non-empty
  logic [7:0]  slot_ready;
  logic [7:0]  unit_owned;
  logic [7:0]  unit_ready;
  logic [7:0]  permit_now;
  logic [7:0]  permit_held;
  logic [7:0]  permit;
  logic        round_tick;

  // The count takes a write two cycles before the macro holds it. The
  // registered flag and the queue's address register add the two cycles
  // that keep a read behind the write.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      nonempty_next[u] = pop_now[u] ? (occupancy[8*u +: 8] > 8'd1) : (occupancy[8*u +: 8] != 8'd0);
      for (int s = 0; s < 8; s++) begin
        member_next[8*s + u] = owner_valid[u] && (owner[3*u +: 3] == 3'(s));
      end
    end
  end

  // Whether each slot has all its units filled is taken from the next
  // values of the two flag sets, so the read decision starts from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      member <= '0;
      slot_filled <= '0;
    end else begin
      nonempty <= nonempty_next;
      member <= member_next;
      for (int s = 0; s < 8; s++) begin
        slot_filled[s] <= (|member_next[8*s +: 8]) && (&(nonempty_next | ~member_next[8*s +: 8]));
      end
    end
  end

  assign unit_covered = cover_found;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_owns_busy[s] = |(member[8*s +: 8] & ~drained);
      has_member[s] = |member[8*s +: 8];
      slot_ready[s] = slot_enable[s] && slot_filled[s];
    end
    for (int u = 0; u < 8; u++) begin
      unit_owned[u] = 1'b0;
      unit_ready[u] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        unit_owned[u] = unit_owned[u] | (member[8*s + u] & slot_enable[s]);
        unit_ready[u] = unit_ready[u] | (member[8*s + u] & slot_ready[s]);
      end
      permit_now[u] = unit_owned[u] ? unit_ready[u] : nonempty[u];
    end
  end

  // The round's decision is taken once, before its first read, and each unit
  // is read at most once in the round.
  assign permit = l1_round_start ? permit_now : permit_held;
  assign round_tick = l1_active && l1_round_start;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      pop_now[u] = l1_active && l1_read && (l1_unit == 3'(u)) && permit[u];
    end
    for (int k = 0; k < 4; k++) begin
      lq_rd_en[k] = pop_now[2*k] || pop_now[2*k+1];
    end
  end

  assign lq_rd_unit = l1_unit[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permit_held <= '0;
    end else if (l1_active) begin
      permit_held <= permit & ~pop_now;
    end else begin
      permit_held <= '0;
    end
  end

  // ===================================================================
  // SLOT STATUS
  // ===================================================================

  logic [7:0] enable_q;
  logic [7:0] enable_rise;
  logic       status_clk;

  assign enable_rise = slot_enable & ~enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= slot_enable;
    end
  end

  sfb_clock_gate u_cg_status (
    .clk         (clk),
    .enable      (round_tick || (|enable_rise) || clear_queues),
    .test_enable (test_scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      start_round <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (enable_rise[s] || clear_queues) begin
          started[s] <= 1'b0;
        end else if (round_tick && slot_enable[s] && has_member[s] && slot_ready[s] && !started[s]) begin
          started[s] <= 1'b1;
          start_round[16*s +: 16] <= l1_round;
        end
      end
    end
  end

  // Each underflow count has its own clock gate, so the round's decision
  // enables the count without running through its incrementer.
  for (genvar s = 0; s < 8; s++) begin : g_underflow
    logic        count_round;
    logic        count_clk;
    logic [15:0] rounds;

    assign count_round = round_tick && slot_enable[s] && has_member[s] && !slot_ready[s] && started[s];

    sfb_clock_gate u_cg_count (
      .clk         (clk),
      .enable      (enable_rise[s] || count_round),
      .test_enable (test_scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        rounds <= '0;
      end else if (enable_rise[s]) begin
        rounds <= '0;
      end else if (rounds != 16'hffff) begin
        rounds <= rounds + 16'd1;
      end
    end

    assign underflow[16*s +: 16] = rounds;
  end

  // ===================================================================
  // CREDITS
  // ===================================================================

  logic        pop_q;
  logic [2:0]  pop_unit_q;
  logic        return_valid;
  logic [2:0]  return_slot;
  logic [87:0] grant_left;                // grants still to send, per slot
  logic [7:0]  grant_nonzero;
  logic [7:0]  next_mask;                 // slots from the first one to look at
  logic [7:0]  sent_mask;                 // slots after the offer, all if it is slot 7
  logic [7:0]  offer;                     // one-hot, zero for no offer
  logic [2:0]  offer_slot;
  logic        grant_send;
  logic        credit_send;
  logic [2:0]  credit_slot;

  // returned credits, three registers from the leaf read to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      pop_unit_q <= '0;
      return_valid <= 1'b0;
      return_slot <= '0;
    end else begin
      pop_q <= |pop_now;
      pop_unit_q <= l1_unit;
      return_valid <= pop_q;
      return_slot <= owner[3*pop_unit_q +: 3];
    end
  end

  // Grants go round the slots, so every enabled slot gets its first credit
  // within a few cycles. The offer for the next cycle is chosen from the
  // registered counts, leaving out a slot whose last grant goes now. Both
  // choices, with and without a grant in this cycle, are made from flops and
  // grant_send only picks one. The round-robin start is kept as a mask, so a
  // choice is the lowest candidate at or above the mask, else the lowest.
  function automatic logic [7:0] first_from(input logic [7:0] candidates, input logic [7:0] mask);
    logic [7:0] upper;
    upper = candidates & mask;
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return candidates & (~candidates + 8'd1);
  endfunction

  // slots above a one-hot choice, all slots after slot 7
  function automatic logic [7:0] above(input logic [7:0] choice);
    logic [7:0] mask;
    logic       below;
    below = 1'b0;
    for (int k = 0; k < 8; k++) begin
      mask[k] = choice[7] || below;
      below = below || choice[k];
    end
    return mask;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] choice);
    return {|choice[7:4], choice[7] | choice[6] | choice[3] | choice[2], choice[7] | choice[5] | choice[3] | choice[1]};
  endfunction

  logic [7:0] grant_last;                 // a single grant left
  logic [7:0] grant_after_send;
  logic [7:0] pick_idle;
  logic [7:0] pick_sent;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      grant_nonzero[s] = |grant_left[11*s +: 11];
      grant_last[s] = grant_left[11*s +: 11] == 11'd1;
      grant_after_send[s] = grant_nonzero[s] && !(offer[s] && grant_last[s]);
    end
  end

  assign pick_idle = first_from(grant_nonzero, next_mask);
  assign pick_sent = first_from(grant_after_send, sent_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer <= '0;
      next_mask <= 8'hff;
      sent_mask <= 8'hfe;
    end else if (grant_send) begin
      offer <= pick_sent;
      next_mask <= sent_mask;
      sent_mask <= above(pick_sent);
    end else begin
      offer <= pick_idle;
      sent_mask <= above(pick_idle);
    end
  end

  assign offer_slot = encode(offer);

  // No grant leaves in a cycle that reloads the grant counts, so a slot never
  // gets more than its grant. A reload comes when sw_ready rises
  // or the slot is enabled, so the link and the slot must both have been up
  // for a cycle.
  assign grant_send = !return_valid && run && sw_ready && link_ready
                      && (|(offer & slot_enable & enable_q));
  assign credit_send = return_valid || grant_send;
  assign credit_slot = return_valid ? return_slot : offer_slot;

  // Synchronous reset, so the credit outputs move only on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_credit_valid <= 1'b0;
      sw_credit_slot <= '0;
    end else begin
      sw_credit_valid <= credit_send;
      sw_credit_slot <= credit_send ? credit_slot : 3'd0;
    end
  end

  // sample counts, for the unit order
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (enable_rise[s] || clear_queues) begin
        count_next[3*s +: 3] = '0;
      end else if (spend && (slot2 == 3'(s))) begin
        count_next[3*s +: 3] = sample_count[3*s +: 3] + 3'd1;
      end else begin
        count_next[3*s +: 3] = sample_count[3*s +: 3];
      end
    end
  end

  // A credit is counted as held from the cycle it is on the pins, which is
  // still two cycles before any sample spent from it can reach the check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      grant_left <= '0;
      sample_count <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (enable_rise[s] || restart_all) begin
          held[11*s +: 11] <= {10'd0, sw_credit_valid && (sw_credit_slot == 3'(s))};
        end else begin
          held[11*s +: 11] <= held[11*s +: 11]
                              + {10'd0, sw_credit_valid && (sw_credit_slot == 3'(s))}
                              - {10'd0, spend && (slot2 == 3'(s))};
        end

        if (!slot_enable[s]) begin
          grant_left[11*s +: 11] <= '0;
        end else if (enable_rise[s] || restart_all) begin
          // A slot of width w is granted 127w + 1 credits, not 128w. Its
          // units are read all in a round or none, in schedule order, while
          // samples fill them in bitrev order, so credits returned early in
          // a round can fund one sample more for a unit still to be read.
          // With 127w + 1 no unit ever holds more than 128.
          grant_left[11*s +: 11] <= (11'd127 << slot_width[2*s +: 2]) + 11'd1;
        end else if (grant_send && offer[s]) begin
          grant_left[11*s +: 11] <= grant_left[11*s +: 11] - 11'd1;
        end

        sample_count[3*s +: 3] <= count_next[3*s +: 3];
      end
    end
  end

  // ===================================================================
  // ASSERTIONS
  // ===================================================================

  // A returned credit must reach the pins within 4 cycles of its leaf read.
  logic [3:0] credit_owed;                // bit k: read k+1 cycles ago, not yet returned
  logic [3:0] owed_left;
  logic       credit_returned;
  logic       credit_paid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= return_valid;
    end
  end

  assign credit_paid = sw_credit_valid && credit_returned;

  always_comb begin
    owed_left = credit_owed;
    if (credit_paid) begin
      if (owed_left[3]) begin
        owed_left[3] = 1'b0;
      end else if (owed_left[2]) begin
        owed_left[2] = 1'b0;
      end else if (owed_left[1]) begin
        owed_left[1] = 1'b0;
      end else begin
        owed_left[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= {owed_left[2:0], pop_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!credit_owed[3] || credit_paid);
      assert (!credit_paid || (|credit_owed));
      assert ((pop_now & (pop_now - 8'd1)) == 8'd0);
    end
  end

  // The MBIST clear comes with the link down and nothing in flight, which
  // the grant, write and underflow logic above rely on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!clear_queues || (!sw_ready && !take2 && !l1_active));
      assert (lq_level == occupancy);
      for (int u = 0; u < 8; u++) begin
        assert (!pop_now[u] || (occupancy[8*u +: 8] != 8'd0));
      end
    end
  end

endmodule
