// Register port: cfg_clk handshake, request/acknowledge crossing and the core register file.
module sfb_regport (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         run,
  output logic [4:0]   frame_rounds,
  output logic [7:0]   slot_enable,
  output logic [15:0]  slot_width,
  output logic [23:0]  slot_base,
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
  input  logic [7:0]   drained,
  input  logic [15:0]  round,
  input  logic [127:0] underflow,
  input  logic [7:0]   started,
  input  logic [127:0] start_round,
  input  logic         err_no_credit,
  input  logic         err_leaf_full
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
  localparam logic [4:0] PAGE_SLOT_CFG   = 5'h02;   // 0x10 to 0x17
  localparam logic [4:0] PAGE_UNDERFLOW  = 5'h03;   // 0x18 to 0x1f
  localparam logic [4:0] PAGE_SLOT_START = 5'h04;   // 0x20 to 0x27

  // CFG_CLK SIDE

  logic        req_level;
  logic        ack_synced;
  logic        request_load;
  logic        request_done;
  logic        held_clk;
  logic        rdata_clk;
  logic [7:0]  held_addr;        // no reset, see the crossing below
  logic        held_we;
  logic [26:0] held_wdata;       // bits 31:27 hold no field

  assign request_load = reg_req & ~req_level & ~reg_ack & ~ack_synced;
  assign request_done = req_level & ack_synced;

  // request level and acknowledge
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (request_load) begin
        req_level <= 1'b1;
      end else if (request_done) begin
        req_level <= 1'b0;
      end
      if (request_done) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !ack_synced) begin
        reg_ack <= 1'b0;
      end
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
  logic [31:0] read_hold;
  logic [31:0] read_value;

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
    .rst_n (cfg_rst_n),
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
      ack_level <= 1'b0;
    end else begin
      req_seen <= req_synced;
      access <= request_start;
      if (access) begin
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
  logic [7:0] write_slot;
  logic       run_next;
  logic       run_refused;
  logic       start_refused;
  logic       frame_refused;
  logic       sched_refused;
  logic       frame_enable;
  logic       sched_enable;
  logic       frame_clk;
  logic       sched_clk;
  logic [3:0] error_bits;       // ERROR register, bit 0 sched_refused to bit 3 leaf_full
  logic [3:0] error_set;
  logic [3:0] error_clear;

  // access decode
  assign write_access = access & we_copy;
  assign read_access = access & ~we_copy;
  assign write_ctrl = write_access && (addr_copy == ADDR_CTRL);
  assign write_error = write_access && (addr_copy == ADDR_ERROR);
  assign write_frame = write_access && (addr_copy == ADDR_FRAME);
  assign write_sched_ptr = write_access && (addr_copy == ADDR_SCHED_PTR);
  assign write_sched_data = write_access && (addr_copy == ADDR_SCHED_DATA);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_decode
    assign write_slot[slot] = write_access && (addr_copy == {PAGE_SLOT_CFG, 3'(slot)});
  end

  // refusals
  // An MBIST start is taken only if run is 0 both before and after the same
  // write, so a write of run and start together never lets MBIST run with run set.
  assign run_refused = write_ctrl & wdata_copy[0] & mbist_busy;
  assign run_next = write_ctrl ? (wdata_copy[0] & ~mbist_busy) : run;
  assign start_refused = write_ctrl & wdata_copy[2] & (run | run_next | mbist_busy);
  assign frame_refused = write_frame & run;
  assign sched_refused = write_sched_data & (swap_pending | mbist_busy);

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
  assign error_set = {err_leaf_full, err_no_credit, run_refused | start_refused | frame_refused, sched_refused};
  assign error_clear = write_error ? wdata_copy[3:0] : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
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
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic        enable_field;
    logic [1:0]  width_field;
    logic [2:0]  base_field;
    logic [10:0] gain_field;

    sfb_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (write_slot[slot]),
      .test_enable (test_scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable_field <= 1'b0;
        width_field <= '0;
        base_field <= '0;
        gain_field <= '0;
      end else begin
        enable_field <= wdata_copy[0];
        width_field <= wdata_copy[2:1];
        base_field <= wdata_copy[5:3];
        gain_field <= wdata_copy[26:16];
      end
    end

    assign slot_enable[slot] = enable_field;
    assign slot_width[2*slot +: 2] = width_field;
    assign slot_base[3*slot +: 3] = base_field;
    assign slot_gain[11*slot +: 11] = gain_field;
  end

  // read data
  always_comb begin
    read_value = '0;
    case (addr_copy[7:3])
      5'h00: begin
        case (addr_copy)
          ADDR_CTRL: read_value[2:0] = {mbist_busy, swap_pending, run};
          ADDR_STATUS: read_value[3:0] = {sw_ready, mbist_pass, mbist_done, active_table};
          ADDR_ERROR: read_value[3:0] = error_bits;
          ADDR_FRAME: read_value[4:0] = frame_rounds;
          ADDR_DRAINED: read_value[7:0] = drained;
          ADDR_MBIST_FAIL: read_value[11:0] = mbist_fail;
          ADDR_SCHED_PTR: read_value[9:0] = {sched_level, sched_entry};
          default: read_value = '0;
        endcase
      end
      5'h01: begin
        if (addr_copy == ADDR_ROUND) begin
          read_value[15:0] = round;
        end
      end
      PAGE_SLOT_CFG: begin
        read_value[0] = slot_enable[addr_copy[2:0]];
        read_value[2:1] = slot_width[2*addr_copy[2:0] +: 2];
        read_value[5:3] = slot_base[3*addr_copy[2:0] +: 3];
        read_value[26:16] = slot_gain[11*addr_copy[2:0] +: 11];
      end
      PAGE_UNDERFLOW: begin
        read_value[15:0] = underflow[16*addr_copy[2:0] +: 16];
      end
      PAGE_SLOT_START: begin
        read_value[15:0] = start_round[16*addr_copy[2:0] +: 16];
        read_value[16] = started[addr_copy[2:0]];
      end
      default: read_value = '0;
    endcase
  end

  sfb_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (read_access),
    .test_enable (test_scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

endmodule
