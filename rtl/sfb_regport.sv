// Register port: cfg_clk handshake, request/acknowledge crossing and the core register file.
module sfb_regport (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ack_rst_n,        // either reset, released on cfg_clk
  input  logic         test_scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         run,
  output logic [4:0]   frame_rounds,
  output logic [7:0]   slot_write,
  output logic [5:0]   slot_fields,
  output logic [87:0]  slot_gain,
  output logic         swap_req,
  output logic         mbist_start,
  output logic         sched_wr,
  output logic [1:0]   sched_level,
  output logic [7:0]   sched_entry,
  output logic [15:0]  sched_data,
  input  logic         swap_pending,
  input  logic         active_table,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic [11:0]  mbist_fail,
  input  logic         sw_ready,
  input  logic [7:0]   slot_enable,
  input  logic [15:0]  slot_width,
  input  logic [23:0]  slot_base,
  input  logic [7:0]   drained,
  input  logic [7:0]   unit_covered,     // unit in the range of an enabled slot
  input  logic [7:0]   slot_owns_busy,   // slot owns a unit that is not drained
  input  logic [15:0]  round,
  input  logic [127:0] underflow,
  input  logic [7:0]   started,
  input  logic [127:0] start_round,
  input  logic         err_no_credit,
  input  logic         err_leaf_full,
  input  logic [10:0]  clip_set
);

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_ERROR      = 8'h02;
  localparam logic [7:0] ADDR_FRAME      = 8'h03;
  localparam logic [7:0] ADDR_DRAINED    = 8'h04;
  localparam logic [7:0] ADDR_MBIST_FAIL = 8'h05;
  localparam logic [7:0] ADDR_SCHED_PTR  = 8'h06;
  localparam logic [7:0] ADDR_SCHED_DATA = 8'h07;
  localparam logic [7:0] ADDR_ROUND      = 8'h08;
  localparam logic [7:0] ADDR_CLIP       = 8'h09;
  localparam logic [4:0] PAGE_SLOT_CFG   = 5'h02;   // 0x10 to 0x17
  localparam logic [4:0] PAGE_UNDERFLOW  = 5'h03;   // 0x18 to 0x1f
  localparam logic [4:0] PAGE_SLOT_START = 5'h04;   // 0x20 to 0x27

  // CFG_CLK SIDE

  logic        req_level;
  logic        abandoned;        // host dropped reg_req before reg_ack
  logic        ack_synced;
  logic        request_load;
  logic        request_done;
  logic        request_drop;
  logic        held_clk;
  logic        rdata_clk;
  logic [7:0]  held_addr;        // no reset, see the crossing below
  logic        held_we;
  logic [26:0] held_wdata;       // bits 31:27 hold no field

  assign request_load = reg_req & ~req_level & ~reg_ack & ~ack_synced;
  assign request_done = req_level & ~abandoned & reg_req & ack_synced;
  assign request_drop = req_level & (abandoned | ~reg_req) & ack_synced;

  // request level, cleared only by the cfg reset
  // A request that the host drops before its acknowledge stays raised until
  // the core's own acknowledge of it has come back, and is then lowered
  // without raising reg_ack. The next request is loaded only once that
  // acknowledge has fallen again, so no acknowledge of one access can end
  // another. Dropped requests follow a core reset that cleared reg_ack under
  // a host that had already seen it, or a host that gives up waiting.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      abandoned <= 1'b0;
    end else if (request_load) begin
      req_level <= 1'b1;
      abandoned <= 1'b0;
    end else if (request_done || request_drop) begin
      req_level <= 1'b0;
      abandoned <= 1'b0;
    end else if (req_level && !reg_req) begin
      abandoned <= 1'b1;
    end
  end

  // The acknowledge and its synchroniser are reset by either reset, so no
  // acknowledge of an access that a core reset undid reaches the host, and
  // the request level brings the access back after the reset. A host that
  // still holds reg_req when a core reset clears reg_ack has its access done
  // again after the reset.
  always_ff @(posedge cfg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request_done) begin
      reg_ack <= 1'b1;
    end else if (!reg_req && !ack_synced) begin
      reg_ack <= 1'b0;
    end
  end

  // held request
  sfb_clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (request_load),
    .test_enable (test_scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= reg_addr;
    held_we <= reg_we;
    held_wdata <= reg_wdata[26:0];
  end

  // CROSSING
  // Only the request and acknowledge levels cross through synchronisers. The held
  // request and the read data have no reset, so a reset of one domain alone never
  // changes a word that the other domain is still allowed to read.

  logic        req_synced;
  logic        req_seen;
  logic        request_start;
  logic        access;
  logic        ack_level;
  logic        copy_clk;
  logic        hold_clk;
  logic [7:0]  addr_copy;
  logic        we_copy;
  logic [26:0] wdata_copy;
  logic        access_done;
  logic [31:0] read_hold;

  sfb_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_synced)
  );

  sfb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (ack_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // read data to the pins
  sfb_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (request_done),
    .test_enable (test_scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_hold;
  end

  // core handshake
  assign request_start = req_synced & ~req_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
      access <= 1'b0;
      access_done <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      req_seen <= req_synced;
      access <= request_start;
      access_done <= access;
      if (access_done) begin
        ack_level <= 1'b1;
      end else if (!req_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  // core copy of the request, taken on the synchronised request edge
  sfb_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (request_start),
    .test_enable (test_scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    addr_copy <= held_addr;
    we_copy <= held_we;
    wdata_copy <= held_wdata;
  end

  // CORE REGISTER FILE

  logic       write_access;
  logic       read_access;
  logic       write_ctrl;
  logic       write_error;
  logic       write_frame;
  logic       write_sched_ptr;
  logic       write_sched_data;
  logic       run_next;
  logic       run_refused;
  logic       start_refused;
  logic       frame_refused;
  logic       sched_refused;
  logic       lag_refused;
  logic       frame_enable;
  logic       sched_enable;
  logic       frame_clk;
  logic       sched_clk;
  logic [3:0] error_bits;       // ERROR register, bit 0 sched_refused to bit 3 leaf_full
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic       write_clip;
  logic [10:0] clip_bits;       // CLIP register, slots 0 to 7, then levels 1 to 3
  logic [10:0] clip_clear;

  // access decode
  assign write_access = access & we_copy;
  assign read_access = access & ~we_copy;
  assign write_ctrl = write_access && (addr_copy == ADDR_CTRL);
  assign write_error = write_access && (addr_copy == ADDR_ERROR);
  assign write_frame = write_access && (addr_copy == ADDR_FRAME);
  assign write_sched_ptr = write_access && (addr_copy == ADDR_SCHED_PTR);
  assign write_sched_data = write_access && (addr_copy == ADDR_SCHED_DATA);
  assign write_clip = write_access && (addr_copy == ADDR_CLIP);

  // A SLOT_CFG write that keeps a slot enabled may change only its gain. A
  // write that enables a slot is taken only if every unit of its range is
  // drained and in no other enabled slot's range, and every unit that the
  // slot still owns is drained. Otherwise entries still queued would return
  // credits to the wrong slot, or come out behind new samples in the wrong
  // unit order. The flags come from ingress across the die, so they are
  // registered here first, and two accesses are many cycles apart.
  function automatic logic [7:0] slot_units(input logic [1:0] width, input logic [2:0] base);
    logic [7:0] units;
    for (int u = 0; u < 8; u++) begin
      units[u] = ((u[2:0] ^ base) & (3'b111 << width)) == 3'd0;
    end
    return units;
  endfunction

  logic [7:0] drained_q;
  logic [7:0] covered_q;
  logic [7:0] owns_busy_q;
  logic [7:0] slot_refused;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained_q <= 8'hff;
      covered_q <= '0;
      owns_busy_q <= '0;
    end else begin
      drained_q <= drained;
      covered_q <= unit_covered;
      owns_busy_q <= slot_owns_busy;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_decode
    logic       slot_access;
    logic       slot_moved;
    logic       slot_blocked;
    logic [7:0] slot_range;

    assign slot_access = write_access && (addr_copy == {PAGE_SLOT_CFG, 3'(slot)});
    assign slot_range = slot_units(wdata_copy[2:1], wdata_copy[5:3]);
    assign slot_moved = slot_enable[slot] && (wdata_copy[5:1] != {slot_base[3*slot +: 3], slot_width[2*slot +: 2]});
    assign slot_blocked = !slot_enable[slot] && (owns_busy_q[slot] || ((slot_range & (~drained_q | covered_q)) != 8'd0));
    assign slot_refused[slot] = slot_access && wdata_copy[0] && (slot_moved || slot_blocked);
    assign slot_write[slot] = slot_access && !slot_refused[slot];
  end

  // refusals
  // An MBIST start is taken only if run is 0 both before and after the same
  // write, so a write of run and start together never lets MBIST run with run set.
  assign run_refused = write_ctrl & wdata_copy[0] & mbist_busy;
  assign run_next = write_ctrl ? (wdata_copy[0] & ~mbist_busy) : run;
  assign start_refused = write_ctrl & wdata_copy[2] & (run | run_next | mbist_busy);
  assign frame_refused = write_frame & run;
  // An input of the level-2 queue holds 64 entries, and near a lag of 60
  // level 1 writes index j + 64 over index j before level 2 reads it, by a
  // margin that depends on the schedule. Level-2 lags above 31 are refused,
  // which leaves every schedule order half the queue of margin.
  assign lag_refused = (sched_level == 2'd2) & wdata_copy[10];
  assign sched_refused = write_sched_data & (swap_pending | mbist_busy | lag_refused);

  // control and pulses
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      swap_req <= 1'b0;
      mbist_start <= 1'b0;
      sched_wr <= 1'b0;
    end else begin
      run <= run_next;
      swap_req <= write_ctrl & wdata_copy[1];
      mbist_start <= write_ctrl & wdata_copy[2] & ~start_refused;
      sched_wr <= write_sched_data & ~sched_refused;
    end
  end

  // error bits, write 1 to clear
  // A new error in the cycle of its clear is kept, so no event is lost.
  assign error_set = {err_leaf_full, err_no_credit, run_refused | start_refused | frame_refused | (|slot_refused), sched_refused};
  assign error_clear = write_error ? wdata_copy[3:0] : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // clip record, write 1 to clear
  assign clip_clear = write_clip ? wdata_copy[10:0] : 11'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clip_bits <= '0;
    end else begin
      clip_bits <= (clip_bits & ~clip_clear) | clip_set;
    end
  end

  // frame length
  assign frame_enable = write_frame & ~frame_refused;

  sfb_clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_enable),
    .test_enable (test_scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_rounds <= '0;
    end else begin
      frame_rounds <= wdata_copy[4:0];
    end
  end

  // schedule pointer
  // The entry steps on every accepted SCHED_DATA write. A refused write leaves
  // it in place, so software can repeat the same word after the swap.
  assign sched_enable = write_sched_ptr | sched_wr;
  assign sched_data = wdata_copy[15:0];

  sfb_clock_gate u_sched_gate (
    .clk         (core_clk),
    .enable      (sched_enable),
    .test_enable (test_scan_en),
    .gclk        (sched_clk)
  );

  always_ff @(posedge sched_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sched_entry <= '0;
      sched_level <= '0;
    end else if (sched_wr) begin
      sched_entry <= sched_entry + 8'd1;
    end else begin
      sched_entry <= wdata_copy[7:0];
      sched_level <= wdata_copy[9:8];
    end
  end

  // slot configuration
  // Enable, width and base are held in ingress, which decodes them, and are
  // written there by slot_write. Only the gain is held here.
  assign slot_fields = wdata_copy[5:0];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [10:0] gain_field;

    sfb_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_write[slot]),
      .test_enable (test_scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        gain_field <= '0;
      end else begin
        gain_field <= wdata_copy[26:16];
      end
    end

    assign slot_gain[11*slot +: 11] = gain_field;
  end

  // READ PIPELINE
  // A read selects within its page in the access cycle and between pages in
  // the next, and the acknowledge waits for the second stage.
  logic        read_done;
  logic        select_clk;
  logic [2:0]  read_page;        // control and round, slot configuration, slot counters
  logic [15:0] read_misc;
  logic [16:0] read_slot;        // gain, base, width, enable
  logic [16:0] read_count;
  logic        read_clip_page;

  assign read_done = access_done & ~we_copy;

  sfb_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (read_access),
    .test_enable (test_scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_page[0] <= addr_copy[7:4] == 4'h0;
    read_page[1] <= addr_copy[7:3] == PAGE_SLOT_CFG;
    read_page[2] <= (addr_copy[7:3] == PAGE_UNDERFLOW) || (addr_copy[7:3] == PAGE_SLOT_START);
    case (addr_copy[3:0])
      ADDR_CTRL[3:0]: read_misc <= {13'd0, mbist_busy, swap_pending, run};
      ADDR_STATUS[3:0]: read_misc <= {12'd0, sw_ready, mbist_pass, mbist_done, active_table};
      ADDR_ERROR[3:0]: read_misc <= {12'd0, error_bits};
      ADDR_FRAME[3:0]: read_misc <= {11'd0, frame_rounds};
      ADDR_DRAINED[3:0]: read_misc <= {8'd0, drained};
      ADDR_MBIST_FAIL[3:0]: read_misc <= {4'd0, mbist_fail};
      ADDR_SCHED_PTR[3:0]: read_misc <= {6'd0, sched_level, sched_entry};
      ADDR_ROUND[3:0]: read_misc <= round;
      default: read_misc <= '0;
    endcase
    read_slot <= {slot_gain[11*addr_copy[2:0] +: 11], slot_base[3*addr_copy[2:0] +: 3], slot_width[2*addr_copy[2:0] +: 2], slot_enable[addr_copy[2:0]]};
    // CLIP joins at the hold stage
    read_clip_page <= addr_copy == ADDR_CLIP;
    if (addr_copy[7:3] == PAGE_SLOT_START) begin
      read_count <= {started[addr_copy[2:0]], start_round[16*addr_copy[2:0] +: 16]};
    end else begin
      read_count <= {1'b0, underflow[16*addr_copy[2:0] +: 16]};
    end
  end

  sfb_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (read_done),
    .test_enable (test_scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= ({16'd0, read_misc} & {32{read_page[0]}})
                 | ({5'd0, read_slot[16:6], 10'd0, read_slot[5:0]} & {32{read_page[1]}})
                 | ({15'd0, read_count} & {32{read_page[2]}})
                 | ({21'd0, clip_bits} & {32{read_clip_page}});
  end

endmodule
