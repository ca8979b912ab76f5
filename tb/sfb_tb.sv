// Self-checking top-level testbench of Baldachin-SFB.
`timescale 1ns / 1ps

module sfb_tb;

  import sfb_pkg::*;
  import sfb_tb_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ERROR = 8'h02;
  localparam logic [7:0] FRAME = 8'h03;
  localparam logic [7:0] DRAINED = 8'h04;
  localparam logic [7:0] MBIST_FAIL = 8'h05;
  localparam logic [7:0] SCHED_PTR = 8'h06;
  localparam logic [7:0] SCHED_DATA = 8'h07;
  localparam logic [7:0] ROUND = 8'h08;
  localparam logic [7:0] CLIP = 8'h09;
  localparam logic [7:0] SLOT_CFG = 8'h10;
  localparam logic [7:0] SLOT_UNDERFLOW = 8'h18;
  localparam logic [7:0] SLOT_START = 8'h20;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_SWAP = 32'h2;
  localparam logic [31:0] CTRL_MBIST = 32'h4;
  localparam logic [31:0] ERR_SCHED_REFUSED = 32'h1;
  localparam logic [31:0] ERR_CTRL_REFUSED = 32'h2;
  localparam logic [31:0] ERR_NO_CREDIT = 32'h4;
  localparam logic [31:0] ERR_LEAF_FULL = 32'h8;

  localparam int QUEUE_ENTRIES = 128;        // leaf entries a unit
  localparam int DRAIN_ROUNDS = 64;
  localparam int CREDIT_QUIET_CYCLES = 16;   // after the ack that clears run
  localparam int OUTPUT_QUIET_CYCLES = 64;
  localparam int FIRST_OUTPUT_CYCLES = 200;  // run ack to the first fmt_valid
  localparam int READY_RISE_CYCLES = 4;      // core_rst_n release to sw_ready
  localparam int ACCESS_TIMEOUT = 200;       // cfg_clk cycles
  localparam int MARCH_CYCLES = 10 * 256;    // March C- operations on 256 words
  localparam real CFG_PERIOD = 40.0;
  localparam int ACCESS_EDGES = 3;           // first core_clk edge after the request level rises to the access
  localparam int SETTLE_ROUNDS = 40;         // a lone sample has left the tree by then

  // CLOCKS
  real core_period = 7.518;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic sw_valid = 1'b0;
  logic [2:0] sw_slot = '0;
  logic [11:0] sw_i = '0;
  logic [11:0] sw_q = '0;
  logic sw_ready;
  logic sw_credit_valid;
  logic [2:0] sw_credit_slot;
  logic fmt_valid;
  logic fmt_sof;
  logic [15:0] fmt_i;
  logic [15:0] fmt_q;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [7:0] test_scan_in = '0;
  logic [7:0] test_scan_out;

  baldachin_sfb dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .sw_valid        (sw_valid),
    .sw_slot         (sw_slot),
    .sw_i            (sw_i),
    .sw_q            (sw_q),
    .sw_ready        (sw_ready),
    .sw_credit_valid (sw_credit_valid),
    .sw_credit_slot  (sw_credit_slot),
    .fmt_valid       (fmt_valid),
    .fmt_sof         (fmt_sof),
    .fmt_i           (fmt_i),
    .fmt_q           (fmt_q),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out)
  );

  // RESULTS
  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // BENCH VIEW OF THE BLOCK
  bit run_on = 1'b0;                 // run bit as last written
  bit run_stopping = 1'b0;           // run cleared, pipeline not yet quiet
  longint quiet_from = 0;            // cycle from which credits and outputs must be absent
  longint output_quiet_from = 0;
  bit mbist_window = 1'b0;           // sw_ready may be low
  bit slot_enabled[8] = '{default: 1'b0};
  int slot_width[8] = '{default: 1};
  int slot_base[8] = '{default: 0};
  int slot_gain[8] = '{default: 0};
  sfb_stream slot_stream[8];
  int frame_len = 8;
  logic [15:0] table_mem[2][3][256];
  int active_table = 0;

  // SESSION (one period of the run bit)
  bit session_open = 1'b0;
  int session_count = 0;
  longint session_run_cycle = 0;
  sfb_model session_model;
  bit session_compare = 1'b1;
  int compare_from = 0;
  logic [31:0] captured[$];
  bit captured_sof[$];
  longint captured_cycle[$];
  bit output_started = 1'b0;
  longint run_ack_cycle = 0;
  int compared_total = 0;

  // SWITCH MODEL
  int pool[8] = '{default: 0};       // credits held
  int credits_in[8] = '{default: 0}; // credits received since the pool was last zeroed
  int samples_out[8] = '{default: 0};// samples accepted since the pool was last zeroed
  int capacity[8] = '{default: 0};   // credits of the slot's grant, 0 once zeroed
  int reserve[8] = '{default: 0};    // credits held back by a throttled switch
  bit send_on[8] = '{default: 1'b0};
  int send_left[8] = '{default: -1}; // samples still to send, -1 for no limit
  int pause_at[8] = '{default: -1};  // samples offered before a pause, -1 for none
  bit paused[8] = '{default: 1'b0};
  longint pause_cycle[8] = '{default: 0};
  int offered[8] = '{default: 0};    // samples offered in the current stream
  int link_map[8] = '{default: -1};  // slot offered in each cycle of a round
  int garbage = 0;                   // offers without credit: 1 in every idle cycle, 2 while sw_ready is low
  int garbage_slot = 0;
  int stray_slot = -1;               // one offer without credit in the next idle cycle
  bit held_valid = 1'b0;             // what the switch drives this cycle
  bit held_legal = 1'b0;
  int held_slot = 0;
  longint credit_last[8] = '{default: 0};
  int credit_gap_max[8] = '{default: 0};
  bit credit_gap_watch = 1'b0;
  int credit_total = 0;

  // SAMPLE VALUES
  bit fixed_on[8] = '{default: 1'b0};        // send fixed_i, fixed_q instead of random data
  logic [11:0] fixed_i[8] = '{default: 12'h000};
  logic [11:0] fixed_q[8] = '{default: 12'h000};
  int special_slot = -1;                     // one sample of special_i, special_q at the slot's
  longint special_from = 0;                  // first offer taken at or after edge special_from
  logic [11:0] special_i = '0;
  logic [11:0] special_q = '0;
  bit held_special = 1'b0;
  longint special_sent = -1;                 // edge that took it with sw_ready high

  // CLIP
  logic [10:0] clip_expected = '0;           // the model's CLIP over the sessions since core reset
  logic [10:0] clip_union = '0;              // every CLIP value read since core reset
  bit clip_known = 1'b1;                     // every sample written since then was in a compared session
  bit east_watch = 1'b0;
  longint east_full_scale[$];                // edges that loaded a full-scale word into fmt_i, fmt_q
  realtime core_edge_time = 0.0;

  // RESET STATE
  int reset_edges = 0;
  int release_edges = 0;
  bit ready_seen = 1'b0;

  // ===================================================================
  // REGISTER PORT DRIVER
  // ===================================================================

  // Tasks act 1 ns after a cfg_clk edge, so they read settled outputs and drive
  // inputs well ahead of the next edge
  task automatic cfg_edge();
    @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic reg_begin(input bit write, input logic [7:0] address, input logic [31:0] data);
    cfg_edge();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    cfg_edge();
  endtask

  task automatic reg_finish(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    data = '0;
    while (reg_ack !== 1'b1) begin
      cfg_edge();
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
        $display("BENCH FAIL register port hung");
        $finish;
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      cfg_edge();
      if (reg_ack === 1'b1 && reg_rdata !== data) begin
        fail($sformatf("reg_rdata of 0x%02h changed from %08h to %08h while reg_ack was high",
                       address, data, reg_rdata));
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after the access to 0x%02h", address));
        $display("BENCH FAIL register port hung");
        $finish;
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_begin(1'b0, address, '0);
    reg_finish(address, data);
  endtask

  // Writes also keep the bench's view of the block up to date
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    if (address == CTRL && data[0] && !run_on) open_session();
    if (address == CTRL && !data[0] && run_on) run_stopping = 1'b1;
    reg_begin(1'b1, address, data);
    reg_finish(address, unused);
    if (address == CTRL) begin
      if (data[0]) run_ack_cycle = cycle;
      if (!data[0] && run_on) begin
        run_on = 1'b0;
        quiet_from = cycle + CREDIT_QUIET_CYCLES;
        output_quiet_from = cycle + OUTPUT_QUIET_CYCLES;
      end
    end
    if (address == FRAME) frame_len = 8 * (data[4:0] + 1);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h (mask %08h)",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic reg_poll(input logic [7:0] address, input logic [31:0] mask,
                          input logic [31:0] value, input int tries, input string what);
    logic [31:0] data;
    for (int k = 0; k < tries; k++) begin
      reg_read(address, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: register 0x%02h reads %08h after %0d reads, waiting for %08h under %08h",
                   what, address, data, tries, value, mask));
  endtask

  task automatic check_error(input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(ERROR, data);
    if (data[3:0] !== expected[3:0]) begin
      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, data, expected));
    end
    if (data[3:0] != 0) begin
      reg_write(ERROR, {28'b0, data[3:0]});
      reg_expect(ERROR, 32'h0, 32'hF, {what, ", after clearing"});
    end
  endtask

  // Register protocol on cfg_clk. In test mode the block's side runs on core_clk,
  // faster than this monitor samples, so the order of edges is not checked there.
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  int cfg_reset_edges = 0;
  bit core_reset_seen = 1'b0;        // core_rst_n was low since the last cfg_clk edge
  int ack_rises = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 2 && reg_ack !== 1'b0) fail("reg_ack high during cfg reset");
    end else if (!test_mode) begin
      cfg_reset_edges = 0;
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && !core_reset_seen) begin
        fail("reg_ack fell while the request was held");
      end
    end
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && cfg_rst_n) fail("reg_ack is unknown");
    previous_ack = reg_ack;
    previous_req = reg_req;
    core_reset_seen = !core_rst_n;
  end

  // No acknowledge while the core is in reset. The check waits 1 ns after the
  // reset falls, since reg_ack falls with it through an asynchronous clear.
  always @(posedge reg_ack) begin
    ack_rises++;
    if (core_rst_n === 1'b0) fail("reg_ack rose while core_rst_n is low");
  end

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    #1.0;
    if (core_rst_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack high while core_rst_n is low");
  end

  // Earliest acknowledge. cfg_edges counts rising edges of cfg_clk, and request_edge is
  // the count of the first edge that sees reg_req high after one that saw it low, so a
  // request raised 1 ns after edge n has edge n + 1 as its edge 0 and reg_ack may rise at
  // its edge 3 at the earliest. The bench never changes reg_req at an edge, so every
  // edge samples a settled level. reg_ack is a cfg_clk flop and rises just after the
  // edge that sets it, so the check runs 0.1 ns after the rise, when that edge has been
  // counted in whatever order the simulator runs the two processes.
  int cfg_edges = 0;
  int request_edge = 0;
  bit request_seen = 1'b0;           // reg_req high at the last cfg_clk edge
  int ack_latency = 0;               // edges from request_edge to the last rise of reg_ack
  int early_acks = 0;
  localparam int ACK_EDGES_MIN = 3;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (reg_req === 1'b1 && !request_seen) request_edge = cfg_edges;
    request_seen = reg_req === 1'b1;
  end

  always @(posedge reg_ack) begin
    #0.1;
    ack_latency = cfg_edges - request_edge;
    if (cfg_rst_n === 1'b1 && !test_mode) begin
      if (!request_seen) begin
        fail("reg_ack rose at a cfg_clk edge that saw reg_req low");
      end else if (ack_latency < ACK_EDGES_MIN) begin
        early_acks++;
        fail($sformatf("early reg_ack: it rose at cfg_clk edge %0d of the request to 0x%02h (edge 0 sees reg_req high), before edge %0d",
                       ack_latency, reg_addr, ACK_EDGES_MIN));
      end
    end
  end

  // ===================================================================
  // SESSIONS AND SCOREBOARD
  // ===================================================================

  function automatic void open_session();
    session_open = 1'b1;
    session_count++;
    session_model = new();
    session_model.frame_len = frame_len;
    session_model.add_tables(table_mem[active_table]);
    session_compare = 1'b1;
    compare_from = 0;
    captured.delete();
    captured_sof.delete();
    captured_cycle.delete();
    output_started = 1'b0;
    session_run_cycle = cycle;
    run_on = 1'b1;
    run_stopping = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (slot_enabled[s] && slot_stream[s] != null) session_model.streams.push_back(slot_stream[s]);
    end
  endfunction

  function automatic void close_session(string why);
    logic [31:0] expected[$];
    int mismatches = 0;
    int sof_errors = 0;
    if (!session_open) return;
    session_open = 1'b0;
    if (!session_compare) begin
      clip_known = 1'b0;
      note($sformatf("session %0d closed (%s): %0d outputs, not compared", session_count, why,
                     captured.size()));
      return;
    end
    session_model.run(captured.size(), expected);
    if (compare_from == 0) clip_expected |= session_model.clip;
    else clip_known = 1'b0;
    foreach (session_model.errors[k]) fail($sformatf("model: %s", session_model.errors[k]));
    for (int n = 0; n < captured.size(); n++) begin
      bit sof_expected = (n % session_model.frame_len) == 0;
      if (captured_sof[n] != sof_expected) begin
        sof_errors++;
        if (sof_errors <= 4) begin
          fail($sformatf("session %0d output %0d (cycle %0d): fmt_sof %0d, expected %0d",
                         session_count, n, captured_cycle[n], captured_sof[n], sof_expected));
        end
      end
      if (n >= compare_from && captured[n] !== expected[n]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("session %0d output %0d (cycle %0d): fmt %0d,%0d, expected %0d,%0d",
                         session_count, n, captured_cycle[n], upper16(captured[n]),
                         lower16(captured[n]), upper16(expected[n]), lower16(expected[n])));
        end
      end
    end
    compared_total += captured.size() - compare_from;
    note($sformatf("session %0d closed (%s): %0d outputs, %0d compared from %0d, %0d mismatches, %0d fmt_sof errors",
                   session_count, why, captured.size(), captured.size() - compare_from,
                   compare_from, mismatches, sof_errors));
  endfunction

  // ===================================================================
  // CORE_CLK MONITOR AND SWITCH
  // ===================================================================

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;

    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      ready_seen = 1'b0;
      if (reset_edges >= 2) begin
        if (sw_ready !== 1'b0) fail("sw_ready high during core reset");
        if (sw_credit_valid !== 1'b0) fail("sw_credit_valid high during core reset");
        if (fmt_valid !== 1'b0) fail("fmt_valid high during core reset");
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      monitor_outputs();
    end

    switch_step();
  end

  task automatic monitor_outputs();
    // sw_ready
    if (sw_ready === 1'b1) ready_seen = 1'b1;
    if (sw_ready !== 1'b1 && sw_ready !== 1'b0) fail("sw_ready is unknown");
    if (!mbist_window && sw_ready !== 1'b1) begin
      if (ready_seen) fail("sw_ready fell outside reset and MBIST");
      else if (release_edges > READY_RISE_CYCLES) fail("sw_ready did not rise after core reset");
    end

    // credits
    if (sw_credit_valid !== 1'b0) begin
      int s = sw_credit_slot;
      if (sw_credit_valid !== 1'b1 || $isunknown(sw_credit_slot)) fail("credit port is unknown");
      else if (sw_ready !== 1'b1) fail($sformatf("credit for slot %0d while sw_ready is low", s));
      else if (!run_on && !run_stopping && cycle >= quiet_from) begin
        fail($sformatf("credit for slot %0d while run is 0", s));
      end else begin
        credit_total++;
        pool[s]++;
        credits_in[s]++;
        if (credits_in[s] - samples_out[s] > capacity[s]) begin
          fail($sformatf("slot %0d holds %0d credits against a grant of %0d", s,
                         credits_in[s] - samples_out[s], capacity[s]));
        end
        if (credit_gap_watch && credit_last[s] > 0 && cycle - credit_last[s] > credit_gap_max[s]) begin
          credit_gap_max[s] = int'(cycle - credit_last[s]);
        end
        credit_last[s] = cycle;
      end
    end

    // east port
    if (fmt_valid !== 1'b1 && fmt_valid !== 1'b0) fail("fmt_valid is unknown");
    if (fmt_valid === 1'b1) begin
      if (!session_open) fail("fmt_valid while run is 0");
      else begin
        if (!output_started && cycle - session_run_cycle < OUTPUT_OFFSET) begin
          fail($sformatf("first fmt_valid %0d cycles after run was written", cycle - session_run_cycle));
        end
        output_started = 1'b1;
        captured.push_back({fmt_i, fmt_q});
        captured_sof.push_back(fmt_sof === 1'b1);
        captured_cycle.push_back(cycle);
        if ($isunknown({fmt_i, fmt_q, fmt_sof})) fail("fmt data is unknown");
      end
    end else begin
      if (fmt_sof !== 1'b0) fail("fmt_sof without fmt_valid");
      if (output_started && run_on && !run_stopping && session_open) fail("fmt_valid fell while run is set");
      if (session_open && run_on && !output_started && run_ack_cycle > session_run_cycle &&
          cycle - run_ack_cycle > FIRST_OUTPUT_CYCLES) begin
        fail("no fmt_valid after run was set");
        output_started = 1'b1;
      end
    end
    if (session_open && !run_on && cycle >= output_quiet_from) close_session("run cleared");
  endtask

  // Full-scale words at the east port, seen mid-cycle against the edge that loaded them.
  // At the edge itself the order of the bench and a gated output register is open.
  always @(negedge core_clk) begin
    if (east_watch && fmt_valid === 1'b1 && full_scale({fmt_i, fmt_q})) east_full_scale.push_back(cycle);
  end

  task automatic switch_step();
    int position = int'(cycle % 8);
    int s;

    // sample taken at this edge
    if (held_valid && sw_ready === 1'b1 && core_rst_n) begin
      if (held_special) special_sent = cycle;
      if (held_legal) begin
        samples_out[held_slot]++;
        slot_stream[held_slot].data.push_back({{4{sw_i[11]}}, sw_i, {4{sw_q[11]}}, sw_q});
        if (!session_open) clip_known = 1'b0;
      end
    end
    held_special = 1'b0;

    // pools are zeroed while sw_ready is low
    if (sw_ready !== 1'b1 || !core_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        pool[k] = 0;
        credits_in[k] = 0;
        samples_out[k] = 0;
      end
    end

    // next offer
    held_valid = 1'b0;
    held_legal = 1'b0;
    s = link_map[position];
    if (s >= 0 && send_on[s] && !paused[s] && send_left[s] != 0 && sw_ready === 1'b1 && core_rst_n &&
        pool[s] > reserve[s] && slot_stream[s] != null) begin
      held_valid = 1'b1;
      held_legal = 1'b1;
      held_slot = s;
      pool[s]--;
      offered[s]++;
      if (send_left[s] > 0) send_left[s]--;
      if (pause_at[s] >= 0 && offered[s] == pause_at[s]) begin
        paused[s] = 1'b1;
        pause_cycle[s] = cycle;
      end
    end else if (stray_slot >= 0 && sw_ready === 1'b1 && core_rst_n) begin
      held_valid = 1'b1;
      held_slot = stray_slot;
      stray_slot = -1;
    end else if (garbage == 1 || (garbage == 2 && sw_ready !== 1'b1)) begin
      held_valid = 1'b1;
      held_slot = garbage_slot;
    end
    sw_valid <= held_valid;
    sw_slot <= 3'(held_slot);
    sw_i <= held_valid ? 12'($urandom) : 12'h000;
    sw_q <= held_valid ? 12'($urandom) : 12'h000;
    if (held_valid && fixed_on[held_slot]) begin
      sw_i <= fixed_i[held_slot];
      sw_q <= fixed_q[held_slot];
    end
    if (held_valid && held_slot == special_slot && cycle + 1 >= special_from) begin
      sw_i <= special_i;
      sw_q <= special_q;
      held_special = 1'b1;
      special_slot = -1;
    end
  endtask

  // ===================================================================
  // RESETS
  // ===================================================================

  // Core reset clears the register file, the table select and the switch's pools
  always @(negedge core_rst_n) begin
    close_session("core reset");
    clip_expected = '0;
    clip_union = '0;
    clip_known = 1'b1;
    run_on = 1'b0;
    run_stopping = 1'b0;
    mbist_window = 1'b0;
    active_table = 0;
    frame_len = 8;
    for (int s = 0; s < 8; s++) begin
      slot_enabled[s] = 1'b0;
      slot_stream[s] = null;
      capacity[s] = 0;
      reserve[s] = 0;
      send_on[s] = 1'b0;
      paused[s] = 1'b0;
    end
    for (int k = 0; k < 8; k++) link_map[k] = -1;
  end

  task automatic core_clocks(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic cfg_clocks(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_clocks(6);
    cfg_clocks(2);
    #1.7;
    cfg_rst_n = 1'b1;
    #2.9;
    core_rst_n = 1'b1;
    cfg_clocks(2);
  endtask

  // ===================================================================
  // CONFIGURATION HELPERS
  // ===================================================================

  task automatic check_reset_values(input bit [7:0] skip_cfg, input string what);
    reg_expect(CTRL, 32'h0, 32'h7, what);
    reg_expect(STATUS, 32'h8, 32'hF, what);
    reg_expect(FRAME, 32'h0, 32'h1F, what);
    reg_expect(DRAINED, 32'hFF, 32'hFF, what);
    reg_expect(MBIST_FAIL, 32'h0, 32'hFFF, what);
    reg_expect(SCHED_PTR, 32'h0, 32'h3FF, what);
    reg_expect(ROUND, 32'h0, 32'hFFFF, what);
    reg_expect(CLIP, 32'h0, 32'hFFFF_FFFF, what);
    for (int s = 0; s < 8; s++) begin
      if (!skip_cfg[s]) reg_expect(SLOT_CFG + 8'(s), 32'h0, 32'h07FF_003F, what);
      reg_expect(SLOT_UNDERFLOW + 8'(s), 32'h0, 32'hFFFF, what);
      reg_expect(SLOT_START + 8'(s), 32'h0, 32'h1_FFFF, what);
    end
  endtask

  task automatic set_frame(input int length);
    reg_write(FRAME, 32'(length / 8 - 1));
    reg_expect(FRAME, 32'(length / 8 - 1), 32'h1F, "FRAME");
  endtask

  function automatic void unit_widths_of(input int widths[8], input int bases[8], input bit [7:0] slots,
                                         output int units[8]);
    for (int u = 0; u < 8; u++) units[u] = 1;
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      for (int u = bases[s]; u < bases[s] + widths[s]; u++) units[u] = widths[s];
    end
  endfunction

  // Writes every entry of the shadow table of each level
  task automatic write_schedule(input sfb_schedule schedule);
    int shadow = 1 - active_table;
    for (int level = 0; level < 3; level++) begin
      reg_write(SCHED_PTR, 32'((level + 1) << 8));
      for (int entry = 0; entry < frame_len; entry++) begin
        reg_write(SCHED_DATA, {16'h0, schedule.words[level][entry]});
        table_mem[shadow][level][entry] = schedule.words[level][entry];
      end
    end
  endtask

  task automatic load_schedule(input int units[8], input bit shuffle, input int unsigned seed);
    sfb_schedule schedule = new();
    schedule.build(units, frame_len, shuffle, seed);
    write_schedule(schedule);
  endtask

  // A swap while run is 0 takes effect in the next cycle
  task automatic swap_now();
    reg_write(CTRL, CTRL_SWAP);
    active_table = 1 - active_table;
    reg_expect(CTRL, 32'h0, 32'h7, "CTRL after a swap with run at 0");
    reg_expect(STATUS, 32'(active_table), 32'h1, "STATUS.active after a swap with run at 0");
  endtask

  // A swap while run is 1 waits for a frame boundary. The model takes it at the last
  // boundary before the ROUND read, which lies between the real swap and the read.
  task automatic swap_running();
    logic [31:0] data;
    longint boundary;
    reg_write(CTRL, CTRL_RUN | CTRL_SWAP);
    reg_poll(CTRL, 32'h2, 32'h0, 50, "swap while running");
    reg_read(ROUND, data);
    active_table = 1 - active_table;
    boundary = (longint'(data[15:0]) * ROUND_CYCLES / frame_len) * frame_len;
    if (session_open) begin
      session_model.swap_t.push_back(boundary);
      session_model.add_tables(table_mem[active_table]);
    end
    reg_expect(STATUS, 32'(active_table), 32'h1, "STATUS.active after a swap while running");
    reg_expect(CTRL, 32'h1, 32'h7, "CTRL after a swap while running");
  endtask

  function automatic int grant_of(input int width);
    return (QUEUE_ENTRIES - 1) * width + 1;
  endfunction

  function automatic int slot_cfg_word(input int width, input int base, input int gain, input bit enable);
    return (gain << 16) | (base << 3) | (log2_width(width) << 1) | int'(enable);
  endfunction

  function automatic void new_stream(input int s);
    slot_stream[s] = new(s, slot_width[s], slot_base[s], slot_gain[s]);
    offered[s] = 0;
    paused[s] = 1'b0;
    pause_at[s] = -1;
    send_left[s] = -1;
    reserve[s] = 0;
    credits_in[s] = 0;
    samples_out[s] = 0;
    capacity[s] = grant_of(slot_width[s]);
    if (session_open) session_model.streams.push_back(slot_stream[s]);
  endfunction

  task automatic enable_slot(input int s, input int width, input int base, input int gain);
    if (pool[s] != 0 || credits_in[s] != samples_out[s]) begin
      fail($sformatf("bench: slot %0d enabled with %0d credits in the switch pool", s, pool[s]));
    end
    slot_width[s] = width;
    slot_base[s] = base;
    slot_gain[s] = gain;
    slot_enabled[s] = 1'b1;
    new_stream(s);
    reg_write(SLOT_CFG + 8'(s), 32'(slot_cfg_word(width, base, gain, 1'b1)));
  endtask

  task automatic disable_slot(input int s);
    reg_write(SLOT_CFG + 8'(s), 32'(slot_cfg_word(slot_width[s], slot_base[s], slot_gain[s], 1'b0)));
    slot_enabled[s] = 1'b0;
  endtask

  // The switch empties a stopped slot's pool before the slot is configured again
  task automatic zero_pool(input int s);
    pool[s] = 0;
    credits_in[s] = 0;
    samples_out[s] = 0;
    capacity[s] = 0;
    reserve[s] = 0;
  endtask

  task automatic start_run();
    reg_write(CTRL, CTRL_RUN);
  endtask

  task automatic stop_run();
    reg_write(CTRL, 32'h0);
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    check_clip_model();
  endtask

  // Each sending slot is offered in as many cycles of a round as it has units. Running
  // slots keep their cycles, and free cycles are taken in buddy order, so a wide slot
  // always finds an evenly spaced set.
  task automatic build_link_map();
    int order1[8] = '{0, 4, 2, 6, 1, 5, 3, 7};
    int order2[4] = '{0, 2, 1, 3};
    int order4[2] = '{0, 1};
    bit placed[8];
    int cycles_held[8];

    // A slot keeps its cycles only if it still sends at the width they were placed for
    for (int s = 0; s < 8; s++) cycles_held[s] = 0;
    for (int k = 0; k < 8; k++) if (link_map[k] >= 0) cycles_held[link_map[k]]++;
    for (int k = 0; k < 8; k++) begin
      if (link_map[k] >= 0 && (!send_on[link_map[k]] || cycles_held[link_map[k]] != slot_width[link_map[k]])) begin
        link_map[k] = -1;
      end
    end
    for (int s = 0; s < 8; s++) placed[s] = 1'b0;
    for (int k = 0; k < 8; k++) if (link_map[k] >= 0) placed[link_map[k]] = 1'b1;
    for (int width = 8; width >= 1; width /= 2) begin
      for (int s = 0; s < 8; s++) begin
        int stride = 8 / width;
        if (!send_on[s] || placed[s] || slot_width[s] != width) continue;
        for (int option = 0; option < stride; option++) begin
          int start = width == 1 ? order1[option] : width == 2 ? order2[option] :
                      width == 4 ? order4[option] : 0;
          bit free = 1'b1;
          for (int k = start; k < 8; k += stride) if (link_map[k] >= 0) free = 1'b0;
          if (free) begin
            for (int k = start; k < 8; k += stride) link_map[k] = s;
            placed[s] = 1'b1;
            break;
          end
        end
        if (!placed[s]) fail($sformatf("bench: no link cycles for slot %0d", s));
      end
    end
  endtask

  task automatic start_traffic(input bit [7:0] slots);
    for (int s = 0; s < 8; s++) if (slots[s]) send_on[s] = 1'b1;
    build_link_map();
  endtask

  // Stops offering at the next whole round of each slot
  task automatic stop_traffic(input bit [7:0] slots);
    for (int s = 0; s < 8; s++) begin
      if (slots[s] && send_on[s]) send_left[s] = (slot_width[s] - offered[s] % slot_width[s]) % slot_width[s];
    end
    for (int k = 0; k < 200; k++) begin
      bit done = 1'b1;
      core_clocks(1);
      for (int s = 0; s < 8; s++) if (slots[s] && send_on[s] && send_left[s] != 0) done = 1'b0;
      if (done) break;
    end
    core_clocks(2);
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      if (send_on[s] && send_left[s] != 0) fail($sformatf("bench: slot %0d did not stop", s));
      send_on[s] = 1'b0;
    end
    build_link_map();
  endtask

  // Waits for the grants of enabled slots, then checks that no more arrive
  task automatic wait_pools(input bit [7:0] slots, input int timeout, input string what);
    bit full;
    for (int k = 0; k < timeout; k++) begin
      full = 1'b1;
      for (int s = 0; s < 8; s++) if (slots[s] && pool[s] < capacity[s]) full = 1'b0;
      if (full) break;
      core_clocks(1);
    end
    core_clocks(64);
    for (int s = 0; s < 8; s++) begin
      if (slots[s] && credits_in[s] - samples_out[s] != capacity[s]) begin
        fail($sformatf("%s: slot %0d holds %0d credits, expected %0d", what, s,
                       credits_in[s] - samples_out[s], capacity[s]));
      end
    end
  endtask

  task automatic wait_started(input bit [7:0] slots);
    logic [31:0] data;
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      reg_poll(SLOT_START + 8'(s), 32'h1_0000, 32'h1_0000, 100, $sformatf("slot %0d start", s));
      reg_read(SLOT_START + 8'(s), data);
      slot_stream[s].start_round = int'(data[15:0]);
    end
  endtask

  task automatic check_pools_full(input bit [7:0] slots, input string what);
    for (int s = 0; s < 8; s++) begin
      if (slots[s] && credits_in[s] - samples_out[s] != capacity[s]) begin
        fail($sformatf("%s: slot %0d pool holds %0d credits, expected %0d", what, s,
                       credits_in[s] - samples_out[s], capacity[s]));
      end
    end
  endtask

  // DRAINED of each unit must rise no earlier than 64 rounds after its last read, and
  // not much later. ROUND is read after DRAINED, so it bounds the rise from above.
  task automatic check_drain(input bit [7:0] units, input bit [7:0] running, input string what);
    int last_read[8];
    int seen[8];
    int latest = 0;
    logic [31:0] drained_value;
    logic [31:0] round_value;
    for (int u = 0; u < 8; u++) begin
      last_read[u] = -1;
      seen[u] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      sfb_stream stream = slot_stream[s];
      if (stream == null || stream.rounds() == 0) continue;
      for (int u = stream.base; u < stream.base + stream.width; u++) begin
        if (units[u] && stream.read_round(stream.rounds() - 1) > last_read[u]) begin
          last_read[u] = stream.read_round(stream.rounds() - 1);
        end
      end
    end
    for (int u = 0; u < 8; u++) if (last_read[u] > latest) latest = last_read[u];
    for (int k = 0; k < 200; k++) begin
      bit all_seen = 1'b1;
      reg_read(DRAINED, drained_value);
      reg_read(ROUND, round_value);
      if ((drained_value[7:0] & running) != 0) begin
        fail($sformatf("%s: DRAINED %02h shows a running unit (%02h)", what, drained_value[7:0], running));
      end
      for (int u = 0; u < 8; u++) begin
        if (!units[u] || seen[u] >= 0) continue;
        if (drained_value[u]) begin
          seen[u] = int'(round_value[15:0]);
          if (seen[u] < last_read[u] + DRAIN_ROUNDS) begin
            fail($sformatf("%s: unit %0d drained by round %0d, last read in round %0d", what, u,
                           seen[u], last_read[u]));
          end
        end else all_seen = 1'b0;
      end
      if (all_seen) break;
      if (int'(round_value[15:0]) > latest + DRAIN_ROUNDS + 40) break;
    end
    for (int u = 0; u < 8; u++) begin
      if (units[u] && seen[u] < 0) fail($sformatf("%s: unit %0d not drained 104 rounds after its last read", what, u));
    end
  endtask

  task automatic configure(input int widths[8], input int bases[8], input int gains[8],
                           input bit [7:0] slots, input int length, input bit shuffle,
                           input int unsigned seed);
    int units[8];
    unit_widths_of(widths, bases, slots, units);
    set_frame(length);
    load_schedule(units, shuffle, seed);
    swap_now();
    for (int s = 0; s < 8; s++) if (slots[s]) enable_slot(s, widths[s], bases[s], gains[s]);
  endtask

  task automatic traffic_rounds(input int rounds);
    core_clocks(rounds * ROUND_CYCLES);
  endtask

  task automatic begin_traffic(input bit [7:0] slots);
    wait_pools(slots, 4000, "initial grant");
    start_traffic(slots);
    wait_started(slots);
  endtask

  task automatic drain_and_stop(input bit [7:0] slots, input bit [7:0] units, input string what);
    check_gaps(slots, {what, ", before stopping"});
    stop_traffic(slots);
    reg_poll(DRAINED, 32'(units), 32'(units), 100, {what, ", drain"});
    core_clocks(16);
    check_pools_full(slots, {what, ", after draining"});
  endtask

  // Pauses each slot of the mask a few rounds on, `phase` samples into a round of
  // that slot, for `rounds` + 8 rounds. The change in SLOT_UNDERFLOW is the gap that
  // the model puts after the last whole round sent.
  task automatic forced_gaps(input bit [7:0] slots, input int phase, input int rounds, input string what);
    logic [31:0] before_value[8];
    logic [31:0] after_value;
    int samples[8];
    int paused_rounds[8];
    int gap;
    bit waiting;
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      reg_read(SLOT_UNDERFLOW + 8'(s), before_value[s]);
      samples[s] = (offered[s] / slot_width[s] + 4) * slot_width[s] + phase % slot_width[s];
      pause_at[s] = samples[s];
    end
    for (int k = 0; k < 4000; k++) begin
      waiting = 1'b0;
      for (int s = 0; s < 8; s++) if (slots[s] && !paused[s]) waiting = 1'b1;
      if (!waiting) break;
      core_clocks(1);
    end
    if (waiting) fail($sformatf("%s: a slot never reached its pause", what));
    traffic_rounds(rounds + 8);
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      paused[s] = 1'b0;
      pause_at[s] = -1;
      paused_rounds[s] = int'((cycle - pause_cycle[s]) / ROUND_CYCLES);
    end
    traffic_rounds(24);
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      reg_read(SLOT_UNDERFLOW + 8'(s), after_value);
      gap = int'(after_value[15:0]) - int'(before_value[s][15:0]);
      if (gap < rounds || gap > paused_rounds[s] + 2) begin
        fail($sformatf("%s: slot %0d counted %0d underflow rounds for a pause of %0d rounds",
                       what, s, gap, paused_rounds[s]));
      end
      slot_stream[s].gap_before.push_back(samples[s] / slot_width[s]);
      slot_stream[s].gap_length.push_back(gap);
      note($sformatf("%s: slot %0d gap of %0d rounds after %0d reads", what, s, gap, samples[s] / slot_width[s]));
    end
  endtask

  // Underflow counts of the slots must not move outside forced gaps
  task automatic check_gaps(input bit [7:0] slots, input string what);
    logic [31:0] data;
    int total;
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      total = 0;
      foreach (slot_stream[s].gap_length[g]) total += slot_stream[s].gap_length[g];
      reg_read(SLOT_UNDERFLOW + 8'(s), data);
      if (int'(data[15:0]) != total) begin
        fail($sformatf("%s: slot %0d counted %0d underflow rounds, %0d were forced", what, s, data[15:0], total));
      end
    end
  endtask

  // Access whose outcome is refused or ignored, so the bench's view stays as it is
  task automatic raw_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_begin(1'b1, address, data);
    reg_finish(address, unused);
  endtask

  // ===================================================================
  // CLIP REGISTER
  // ===================================================================

  task automatic read_clip(output logic [31:0] data);
    reg_read(CLIP, data);
    if (data[31:11] !== 21'h0) fail($sformatf("CLIP reads %08h, bits 31:11 are not 0", data));
    clip_union |= data[10:0];
  endtask

  task automatic expect_clip(input logic [10:0] expected, input logic [10:0] mask, input string what);
    logic [31:0] data;
    read_clip(data);
    if ((data[10:0] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: CLIP reads %03h, expected %03h under %03h", what, data[10:0], expected, mask));
    end
  endtask

  // Between runs a clear also restarts the comparison with the model
  task automatic clear_clip(input string what);
    logic [31:0] data;
    read_clip(data);
    raw_write(CLIP, 32'h7FF);
    expect_clip(11'h0, 11'h7FF, {what, ", after clearing"});
    if (!session_open) begin
      clip_expected = '0;
      clip_union = '0;
      clip_known = 1'b1;
    end
  endtask

  // Every bit read since core reset against the model's sessions. A bit that was
  // set and cleared without a read in between escapes this check.
  task automatic check_clip_model();
    logic [31:0] data;
    if (!clip_known) return;
    read_clip(data);
    if (clip_union !== clip_expected) begin
      fail($sformatf("CLIP has read %03h since core reset, the model gives %03h", clip_union, clip_expected));
    end
  endtask

  task automatic send_special(input int s, input logic [11:0] value_i, input logic [11:0] value_q,
                              input string what);
    special_i = value_i;
    special_q = value_q;
    special_from = 0;
    special_sent = -1;
    special_slot = s;
    for (int k = 0; k < 200 && special_sent < 0; k++) core_clocks(1);
    if (special_sent < 0) fail($sformatf("bench: %s: the sample for slot %0d was never sent", what, s));
  endtask

  // Register access at a known core_clk edge, with a special sample of slot s taken
  // `offset` edges from it, at an edge that is `phase` modulo 8. The core sees the
  // request level through two flops, copies the request on the next edge and acts on
  // the one after, the fourth core_clk edge after the cfg_clk edge that raises the
  // level. At 7.518 ns no core_clk edge meets a cfg_clk edge, so the count is exact.
  task automatic timed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int s, input logic [11:0] value, input longint offset, input int phase,
                              output longint access_edge, output logic [31:0] read_data);
    int lead = 0;
    realtime level_rise;
    longint sample_edge;
    cfg_edge();
    for (int n = 2; n < 400 && lead == 0; n++) begin
      level_rise = $realtime - 1.0 + CFG_PERIOD * n;
      access_edge = cycle + longint'($floor((level_rise - core_edge_time) / core_period)) + 1 + ACCESS_EDGES;
      sample_edge = access_edge + offset;
      if (sample_edge > cycle + 2 && sample_edge % 8 == phase) lead = n;
    end
    special_i = value;
    special_q = value;
    special_from = sample_edge;
    special_sent = -1;
    special_slot = s;
    repeat (lead - 1) cfg_edge();
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    cfg_edge();
    reg_finish(address, read_data);
    if (special_sent != sample_edge) begin
      fail($sformatf("bench: timed sample for slot %0d taken at edge %0d, planned for %0d", s, special_sent,
                     sample_edge));
    end
  endtask

  // Edge at which the one full-scale word of the last special sample reached the east port
  task automatic east_word(input longint latency, output longint word);
    for (int k = 0; k < latency + 200 && east_full_scale.size() == 0; k++) core_clocks(1);
    core_clocks(16);
    if (east_full_scale.size() != 1) begin
      fail($sformatf("bench: %0d full-scale words at the east port for one sample", east_full_scale.size()));
    end
    word = east_full_scale.size() > 0 ? east_full_scale[0] : 0;
    east_full_scale.delete();
  endtask

  // CLIP[10] against the east-port word that sets it. Reads, one a trial, find the
  // first access edge after the word at which the bit shows, which must be within 8
  // cycles. A read cannot take the register before the edge at which a write to it
  // acts, so a clear at the last edge where the bit did not yet show is no later than
  // the set, and the bit must stay. Where the read takes the register at that very
  // edge, this clear meets the set in its cycle.
  task automatic check_clip_timing(input logic [11:0] value);
    longint latency;
    longint access_edge;
    longint word;
    logic [31:0] data;
    int phase;
    int offset;
    int first_seen = 1000;
    int last_unseen = -1000;

    east_watch = 1'b1;
    east_full_scale.delete();
    send_special(0, value, value, "clip, east-port latency");
    east_word(1000, word);
    latency = word - special_sent;
    phase = int'(special_sent % 8);
    note($sformatf("clip: a slot 0 sample reaches the east port %0d cycles after it is taken", latency));

    for (int target = 0; target <= 12; target++) begin
      raw_write(CLIP, 32'h400);
      timed_access(1'b0, CLIP, 32'h0, 0, value, -(latency + target), phase, access_edge, data);
      clip_union |= data[10:0];
      east_word(latency, word);
      offset = int'(access_edge - word);
      if (data[10] && offset < first_seen) first_seen = offset;
      if (!data[10] && offset > last_unseen) last_unseen = offset;
      if (target > first_seen) break;
    end
    note($sformatf("clip: CLIP[10] reads set from %0d edges after its east-port word", first_seen));
    if (first_seen > 9) fail($sformatf("clip: CLIP[10] not read until %0d edges after its east-port word", first_seen));
    if (last_unseen >= first_seen) begin
      fail($sformatf("clip: CLIP[10] read set %0d edges after its east-port word, clear %0d edges after",
                     first_seen, last_unseen));
    end
    if (last_unseen < 0) fail("bench: no read of CLIP[10] before its east-port word");

    timed_access(1'b1, CLIP, 32'h400, 0, value, -(latency + first_seen - 1), phase, access_edge, data);
    east_word(latency, word);
    read_clip(data);
    if (access_edge - word != first_seen - 1) begin
      fail($sformatf("bench: clear planned %0d edges after the east-port word, made %0d after", first_seen - 1,
                     access_edge - word));
    end
    if (data[10] !== 1'b1) fail("clip: a clear in the cycle of the set of CLIP[10] cleared it");
    east_watch = 1'b0;
  endtask

  // ===================================================================
  // TESTS
  // ===================================================================

  int widths_8x1[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  int bases_8x1[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  int widths_mixed[8] = '{1, 1, 2, 4, 1, 1, 1, 1};
  int bases_mixed[8] = '{0, 1, 2, 4, 0, 0, 0, 0};
  int workload_rounds = 1000;

  // Sustained peak workload. Gain 36 is the largest for which no output can saturate:
  // a level grows a rail by at most 3.01 times (twice the side taps' magnitudes), so
  // the tree by 27.4 times the ingress peak of 1152.
  task automatic test_workload();
    int gains[8] = '{36, 36, 36, 36, 36, 36, 36, 36};
    longint window_start;
    longint window_end;
    int samples_start;
    int samples_end;
    real figure;

    configure(widths_8x1, bases_8x1, gains, 8'hFF, 16, 1'b0, 0);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(40);

    window_start = cycle;
    samples_start = captured.size();
    traffic_rounds(workload_rounds);
    window_end = cycle;
    samples_end = captured.size();
    figure = real'(samples_end - samples_start) / real'(window_end - window_start);
    $display("FIGURE samples_per_cycle %0.6f", figure);
    $display("FIGURE steady_from_ns %0.1f", real'(window_start) * core_period);
    $display("FIGURE steady_to_ns %0.1f", real'(window_end) * core_period);
    if (figure < 1.0) fail($sformatf("throughput %0.6f samples per cycle", figure));

    drain_and_stop(8'hFF, 8'hFF, "workload");
    stop_run();
    check_error(32'h0, "workload");
  endtask

  // Widths 1, 1, 2, 4 with a new legal order in every round and saturating gains
  task automatic test_mixed();
    int gains[8] = '{64, 300, 700, 40, 0, 0, 0, 0};
    configure(widths_mixed, bases_mixed, gains, 8'h0F, 24, 1'b1, $urandom);
    start_run();
    begin_traffic(8'h0F);
    traffic_rounds(100);
    forced_gaps(8'h0F, 1, 5, "mixed");
    traffic_rounds(150);
    drain_and_stop(8'h0F, 8'hFF, "mixed");
    stop_run();
    check_error(32'h0, "mixed");
  endtask

  // One eight-unit slot, saturating gain, with an underflow forced inside a round
  task automatic test_wide8();
    int widths[8] = '{8, 1, 1, 1, 1, 1, 1, 1};
    int bases[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int gains[8] = '{1500, 0, 0, 0, 0, 0, 0, 0};
    configure(widths, bases, gains, 8'h01, 8, 1'b0, 0);
    start_run();
    begin_traffic(8'h01);
    traffic_rounds(20);
    forced_gaps(8'h01, 3, 12, "wide8, three samples queued");
    traffic_rounds(40);
    forced_gaps(8'h01, 6, 4, "wide8, six samples queued");
    traffic_rounds(100);
    drain_and_stop(8'h01, 8'hFF, "wide8");
    stop_run();
    check_error(32'h0, "wide8");
  endtask

  // 8x1 to 1,1,2,4 and back while slots 0 and 1 keep running
  task automatic test_reconfig();
    int gains[8] = '{64, 64, 48, 80, 64, 90, 64, 30};
    int units[8];
    int unsigned seed = $urandom;

    configure(widths_8x1, bases_8x1, gains, 8'hFF, 16, 1'b1, seed);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(30);
    forced_gaps(8'hF0, 0, 3, "reconfig, 8x1");
    traffic_rounds(20);

    // Slots 2 to 7 stop and drain beside running slots 0 and 1
    check_gaps(8'hFF, "reconfig, 8x1");
    stop_traffic(8'hFC);
    for (int s = 2; s < 8; s++) disable_slot(s);
    reg_expect(DRAINED, 32'h0, 32'hFF, "reconfig, just stopped");
    check_drain(8'hFC, 8'h03, "reconfig, 8x1 stopped");
    check_pools_full(8'hFC, "reconfig, 8x1 stopped");
    for (int s = 2; s < 8; s++) zero_pool(s);

    unit_widths_of(widths_mixed, bases_mixed, 8'h0F, units);
    load_schedule(units, 1'b1, seed);
    swap_running();
    enable_slot(2, 2, 2, 48);
    enable_slot(3, 4, 4, 80);
    begin_traffic(8'h0C);
    traffic_rounds(80);

    // Slot 2 narrows to unit 2, slot 3 moves to unit 3, slots 4 to 7 are added
    check_gaps(8'h0F, "reconfig, 1,1,2,4");
    stop_traffic(8'h0C);
    disable_slot(2);
    disable_slot(3);
    check_drain(8'hFC, 8'h03, "reconfig, 1,1,2,4 stopped");
    check_pools_full(8'h0C, "reconfig, 1,1,2,4 stopped");
    zero_pool(2);
    zero_pool(3);

    unit_widths_of(widths_8x1, bases_8x1, 8'hFF, units);
    load_schedule(units, 1'b1, seed);
    swap_running();
    for (int s = 2; s < 8; s++) enable_slot(s, 1, s, gains[s]);
    begin_traffic(8'hFC);
    traffic_rounds(30);
    forced_gaps(8'h0F, 0, 3, "reconfig, 8x1 again");
    traffic_rounds(30);

    drain_and_stop(8'hFF, 8'hFF, "reconfig, 8x1 again");
    stop_run();
    check_error(32'h0, "reconfig");
  endtask

  // Core reset alone in traffic and in register accesses
  task automatic test_core_reset();
    int widths_a[8] = '{2, 1, 4, 1, 1, 1, 1, 1};
    int bases_a[8] = '{0, 3, 4, 0, 0, 0, 0, 0};
    int gains_a[8] = '{64, 100, 50, 0, 0, 0, 0, 0};
    int widths_b[8] = '{1, 2, 1, 1, 1, 1, 1, 1};
    int bases_b[8] = '{0, 2, 0, 4, 0, 5, 0, 0};
    int gains_b[8] = '{64, 80, 0, 120, 0, 64, 0, 0};
    logic [31:0] data;
    logic [31:0] written = 32'(slot_cfg_word(1, 7, 99, 1'b0));

    // Unit 2 has no slot
    configure(widths_a, bases_a, gains_a, 8'h07, 16, 1'b1, $urandom);
    reg_expect(STATUS, 32'h1, 32'h1, "core_reset, table b active");
    start_run();
    begin_traffic(8'h07);
    traffic_rounds(20);
    forced_gaps(8'h01, 1, 4, "core_reset, two-unit slot 0");
    traffic_rounds(20);
    check_gaps(8'h07, "core_reset, before the reset");

    // A write in flight: done once on the reset register file
    reg_begin(1'b1, SLOT_CFG + 8'd7, written);
    #13.1;
    garbage = 1;
    garbage_slot = 0;
    core_rst_n = 1'b0;
    core_clocks(5);
    if (reg_ack !== 1'b0) fail("core_reset: reg_ack reached the host while the core was in reset");
    #2.3;
    core_rst_n = 1'b1;
    for (int k = 0; k < 8 && sw_ready !== 1'b1; k++) core_clocks(1);
    core_clocks(3);
    garbage = 0;
    reg_finish(SLOT_CFG + 8'd7, data);
    reg_expect(SLOT_CFG + 8'd7, written, 32'h07FF_003F, "core_reset, write across the reset");
    check_error(ERR_NO_CREDIT, "core_reset, samples in the first cycles after release");
    check_reset_values(8'h80, "core_reset, after the reset in a write");
    credit_total = 0;

    // A read in flight returns the reset value
    reg_write(SLOT_CFG + 8'd6, 32'(slot_cfg_word(2, 6, 77, 1'b0)));
    reg_begin(1'b0, SLOT_CFG + 8'd6, '0);
    #5.0;
    core_rst_n = 1'b0;
    core_clocks(4);
    #1.1;
    core_rst_n = 1'b1;
    reg_finish(SLOT_CFG + 8'd6, data);
    if (data[26:0] !== 27'h0) fail($sformatf("core_reset: read across the reset returned %08h", data));

    // Every slot enabled, then a request in the first cfg_clk cycle after the release
    for (int s = 0; s < 8; s++) enable_slot(s, 1, s, 64 + s);
    core_rst_n = 1'b0;
    core_clocks(3);
    #0.7;
    core_rst_n = 1'b1;
    reg_expect(SLOT_CFG + 8'd7, 32'h0, 32'h07FF_003F, "core_reset, access right after release");
    check_reset_values(8'h00, "core_reset, after a reset with every slot enabled");
    core_clocks(1000);
    if (credit_total != 0) fail("core_reset: credits with nothing configured");

    // Table a is active again; reload, swap and run. Units 1, 6 and 7 have no slot.
    configure(widths_b, bases_b, gains_b, 8'h2B, 16, 1'b1, $urandom);
    start_run();
    begin_traffic(8'h2B);
    traffic_rounds(20);
    forced_gaps(8'h2B, 0, 3, "core_reset, after reload");
    traffic_rounds(40);
    drain_and_stop(8'h2B, 8'hFF, "core_reset, after reload");
    stop_run();
    check_error(32'h0, "core_reset");
  endtask

  // cfg reset alone in traffic and in register accesses; the core and its traffic run on
  task automatic test_cfg_reset();
    int gains[8] = '{64, 64, 64, 64, 64, 64, 64, 64};
    logic [31:0] data;

    configure(widths_8x1, bases_8x1, gains, 8'hFF, 8, 1'b0, 0);
    reg_write(SCHED_PTR, 32'h100);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(20);

    // After the core saw the request: done with the held address and data, never acknowledged
    reg_begin(1'b1, SCHED_PTR, 32'h2A5);
    cfg_edge();
    #4.0;
    cfg_rst_n = 1'b0;
    #1.0;
    reg_req = 1'b0;
    cfg_clocks(3);
    #7.0;
    cfg_rst_n = 1'b1;
    reg_expect(SCHED_PTR, 32'h2A5, 32'h3FF, "cfg_reset, write the core had seen");
    traffic_rounds(10);

    // Before the core saw the request: not done
    cfg_edge();
    reg_addr = SCHED_PTR;
    reg_we = 1'b1;
    reg_wdata = 32'h31C;
    reg_req = 1'b1;
    #3.0;
    cfg_rst_n = 1'b0;
    #1.0;
    reg_req = 1'b0;
    cfg_clocks(2);
    #11.0;
    cfg_rst_n = 1'b1;
    reg_expect(SCHED_PTR, 32'h2A5, 32'h3FF, "cfg_reset, write the core had not seen");

    // Idle cfg reset in traffic, then a write in the first cycle after release
    traffic_rounds(10);
    #5.5;
    cfg_rst_n = 1'b0;
    cfg_clocks(2);
    #3.0;
    cfg_rst_n = 1'b1;
    reg_write(SCHED_PTR, 32'h1F0);
    reg_expect(SCHED_PTR, 32'h1F0, 32'h3FF, "cfg_reset, write right after release");
    reg_read(STATUS, data);
    if (data[3:0] !== 4'b1001) fail($sformatf("cfg_reset: STATUS reads %08h in traffic", data));
    traffic_rounds(40);

    drain_and_stop(8'hFF, 8'hFF, "cfg_reset");
    stop_run();
    check_error(32'h0, "cfg_reset");
  endtask

  // Quiet link after reset, register map, and a run with nothing enabled
  task automatic test_quiet();
    logic [7:0] unused_addresses[6] = '{8'h0A, 8'h0F, 8'h28, 8'h3F, 8'h80, 8'hFF};
    logic [7:0] read_only[6] = '{STATUS, DRAINED, MBIST_FAIL, ROUND, SLOT_UNDERFLOW + 8'd3, SLOT_START + 8'd5};
    int units[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
    logic [31:0] first_round;
    logic [31:0] second_round;
    longint first_cycle;

    core_clocks(1000);
    if (credit_total != 0 || session_count != 0) fail("quiet: activity after reset");
    check_reset_values(8'h00, "quiet, reset values");

    // Register map
    foreach (unused_addresses[k]) begin
      raw_write(unused_addresses[k], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[k], 32'h0, 32'hFFFF_FFFF, "quiet, unused address");
    end
    foreach (read_only[k]) raw_write(read_only[k], 32'hFFFF_FFFF);
    check_reset_values(8'h00, "quiet, after writes to read-only registers");
    for (int s = 0; s < 8; s++) reg_write(SLOT_CFG + 8'(s), 32'(slot_cfg_word(1 << (s % 4), s, 1 << s | s, 1'b0)));
    for (int s = 0; s < 8; s++) begin
      reg_expect(SLOT_CFG + 8'(s), 32'(slot_cfg_word(1 << (s % 4), s, 1 << s | s, 1'b0)), 32'h07FF_003F,
                 "quiet, SLOT_CFG");
    end
    raw_write(SLOT_CFG + 8'd5, 32'hFFFF_FFFE);
    reg_expect(SLOT_CFG + 8'd5, 32'h07FF_003E, 32'h07FF_003F, "quiet, SLOT_CFG all fields");
    for (int s = 0; s < 8; s++) reg_write(SLOT_CFG + 8'(s), 32'h0);
    reg_write(FRAME, 32'hFFFF_FFFF);
    reg_expect(FRAME, 32'h1F, 32'h1F, "quiet, FRAME");
    reg_write(SCHED_PTR, 32'h3FF);
    reg_expect(SCHED_PTR, 32'h3FF, 32'h3FF, "quiet, SCHED_PTR");
    reg_write(SCHED_PTR, 32'h1FE);
    reg_write(SCHED_DATA, 32'h0000_8000);
    reg_write(SCHED_DATA, 32'h0000_8800);
    reg_write(SCHED_DATA, 32'h0000_9000);
    reg_expect(SCHED_PTR, 32'h101, 32'h3FF, "quiet, SCHED_PTR after three writes from entry 254");
    reg_expect(SCHED_DATA, 32'h0, 32'hFFFF_FFFF, "quiet, SCHED_DATA reads 0");
    reg_expect(ERROR, 32'h0, 32'hF, "quiet, ERROR");

    // A sample with no credit is dropped and flagged; ERROR clears only on a written 1
    stray_slot = 3;
    core_clocks(4);
    reg_expect(ERROR, ERR_NO_CREDIT, 32'hF, "quiet, sample without credit");
    raw_write(ERROR, 32'h0);
    reg_expect(ERROR, ERR_NO_CREDIT, 32'hF, "quiet, ERROR after writing 0");
    raw_write(ERROR, ERR_NO_CREDIT);
    reg_expect(ERROR, 32'h0, 32'hF, "quiet, ERROR after writing 1");

    // Run with nothing enabled: zeros, no credits
    set_frame(16);
    load_schedule(units, 1'b0, 0);
    swap_now();
    start_run();
    reg_read(ROUND, first_round);
    first_cycle = cycle;
    core_clocks(400);
    reg_read(ROUND, second_round);
    if (int'(second_round[15:0] - first_round[15:0]) < int'((cycle - first_cycle) / 8) - 8 ||
        int'(second_round[15:0] - first_round[15:0]) > int'((cycle - first_cycle) / 8) + 8) begin
      fail($sformatf("quiet: ROUND moved from %0d to %0d in %0d cycles", first_round[15:0],
                     second_round[15:0], cycle - first_cycle));
    end
    raw_write(FRAME, 32'h3);
    reg_expect(FRAME, 32'h1, 32'h1F, "quiet, FRAME written while running");
    check_error(ERR_CTRL_REFUSED, "quiet, FRAME written while running");
    reg_expect(DRAINED, 32'hFF, 32'hFF, "quiet, running with nothing enabled");
    core_clocks(1000);
    stop_run();
    if (credit_total != 0) fail("quiet: credits with nothing enabled");
    check_error(32'h0, "quiet");

    // Test mode: the reset pins bypass the synchronisers and the cfg_clk domain runs
    // on core_clk, which the four-phase handshake does not notice
    test_mode = 1'b1;
    core_clocks(8);
    reg_write(SCHED_PTR, 32'h2C3);
    reg_expect(SCHED_PTR, 32'h2C3, 32'h3FF, "quiet, register access in test mode");
    #1.3;
    core_rst_n = 1'b0;
    core_clocks(3);
    #2.2;
    core_rst_n = 1'b1;
    core_clocks(READY_RISE_CYCLES + 2);
    reg_expect(STATUS, 32'h8, 32'hF, "quiet, core reset in test mode");
    test_mode = 1'b0;
    reset_all();
    check_reset_values(8'h00, "quiet, reset values after test mode");
  endtask

  task automatic run_mbist(input string what);
    logic [31:0] data;
    longint started;
    mbist_window = 1'b1;
    garbage = 2;
    garbage_slot = 1;
    raw_write(CTRL, CTRL_MBIST);
    started = cycle;
    reg_expect(CTRL, CTRL_MBIST, 32'h7, {what, ", CTRL while busy"});
    reg_expect(STATUS, 32'h0, 32'h8, {what, ", STATUS.sw_ready while busy"});
    if (sw_ready !== 1'b0) fail($sformatf("%s: sw_ready high while MBIST is busy", what));

    // Requests that meet a busy MBIST
    raw_write(SCHED_DATA, 32'h0000_8000);
    raw_write(CTRL, CTRL_RUN);
    raw_write(CTRL, CTRL_MBIST);
    reg_expect(CTRL, CTRL_MBIST, 32'h7, {what, ", run refused while busy"});
    check_error(ERR_SCHED_REFUSED | ERR_CTRL_REFUSED, {what, ", requests while busy"});

    // A sample taken as sw_ready rises would be a real one, so the stray offers stop here
    garbage = 0;
    reg_poll(CTRL, 32'h4, 32'h0, 400, {what, ", MBIST end"});
    note($sformatf("%s: MBIST busy for about %0d cycles", what, cycle - started));
    if (cycle - started < MARCH_CYCLES) begin
      fail($sformatf("%s: MBIST ended after %0d cycles, March C- needs %0d", what, cycle - started, MARCH_CYCLES));
    end
    reg_read(STATUS, data);
    if (data[3:1] !== 3'b111) fail($sformatf("%s: STATUS reads %08h after MBIST, expected done, pass and sw_ready", what, data));
    reg_read(MBIST_FAIL, data);
    if (data[11:0] !== 12'h0) fail($sformatf("%s: MBIST_FAIL reads %03h", what, data[11:0]));
    garbage = 0;
    mbist_window = 1'b0;
  endtask

  // MBIST on all macros; refused in traffic; after traffic has filled the leaf queues
  task automatic test_mbist();
    int gains[8] = '{64, 64, 64, 64, 64, 64, 64, 64};
    int units[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
    logic [31:0] data;

    reg_expect(STATUS, 32'h8, 32'hF, "mbist, before");
    run_mbist("mbist after reset");
    check_error(32'h0, "mbist after reset");

    // Refused in traffic
    configure(widths_8x1, bases_8x1, gains, 8'hFF, 8, 1'b0, 0);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(30);
    raw_write(CTRL, CTRL_RUN | CTRL_MBIST);
    reg_expect(CTRL, CTRL_RUN, 32'h7, "mbist, start refused in traffic");
    reg_expect(STATUS, 32'hE, 32'hE, "mbist, STATUS after a refused start");
    check_error(ERR_CTRL_REFUSED, "mbist, start refused in traffic");
    traffic_rounds(60);
    check_gaps(8'hFF, "mbist, traffic after the refused start");

    // Run cleared in traffic; the switch spends its credits into the stopped queues and
    // is still sending as sw_ready falls. A sample taken in the last cycle with
    // sw_ready high holds a credit, so it must not set ERROR.no_credit.
    stop_run();
    for (int k = 0; k < 1400; k++) begin
      bit spent = 1'b1;
      for (int s = 0; s < 8; s++) if (pool[s] > 16) spent = 1'b0;
      if (spent) break;
      core_clocks(1);
    end
    for (int s = 0; s < 8; s++) begin
      if (pool[s] > 16 || pool[s] == 0) fail($sformatf("mbist: slot %0d holds %0d credits with run at 0", s, pool[s]));
    end
    run_mbist("mbist after traffic");
    for (int s = 0; s < 8; s++) send_on[s] = 1'b0;
    build_link_map();
    for (int s = 0; s < 8; s++) begin
      reg_expect(SLOT_START + 8'(s), 32'h0, 32'h1_0000, "mbist, started flags cleared");
    end
    for (int s = 0; s < 8; s++) new_stream(s);

    // Filter state is not cleared by MBIST, so the first 64 rounds are not compared
    load_schedule(units, 1'b0, 0);
    swap_now();
    start_run();
    compare_from = DRAIN_ROUNDS * ROUND_CYCLES;
    begin_traffic(8'hFF);
    traffic_rounds(60);
    drain_and_stop(8'hFF, 8'hFF, "mbist, traffic after MBIST");
    stop_run();
    check_error(32'h0, "mbist");
  endtask

  // Credit rules: grants on enable, bounded round trip, narrowing, errors
  task automatic test_credit();
    int widths[8] = '{2, 2, 4, 1, 1, 1, 1, 1};
    int bases[8] = '{0, 2, 4, 0, 0, 0, 0, 0};
    int gains[8] = '{64, 100, 50, 64, 64, 64, 64, 64};
    int units[8];
    int filled_from;
    sfb_schedule schedule = new();

    // No credits while run is 0; a sample with none is dropped
    configure(widths, bases, gains, 8'h07, 8, 1'b0, 0);
    core_clocks(300);
    if (credit_total != 0) fail("credit: credits while run is 0");
    stray_slot = 0;
    core_clocks(4);
    check_error(ERR_NO_CREDIT, "credit, sample without credit");

    // A switch that uses only four credits a unit still keeps up
    start_run();
    wait_pools(8'h07, 4000, "credit, grant on enable");
    for (int s = 0; s < 3; s++) reserve[s] = capacity[s] - 4 * slot_width[s];
    start_traffic(8'h07);
    wait_started(8'h07);
    traffic_rounds(20);
    for (int s = 0; s < 8; s++) credit_gap_max[s] = 0;
    credit_gap_watch = 1'b1;
    traffic_rounds(150);
    credit_gap_watch = 1'b0;
    for (int s = 0; s < 3; s++) begin
      note($sformatf("credit: slot %0d longest gap between credits %0d cycles", s, credit_gap_max[s]));
      if (credit_gap_max[s] > ROUND_CYCLES + 4) begin
        fail($sformatf("credit: slot %0d went %0d cycles without a credit at full rate", s, credit_gap_max[s]));
      end
    end
    check_gaps(8'h07, "credit, four credits a unit");
    stop_traffic(8'h07);
    reg_poll(DRAINED, 32'hFF, 32'hFF, 100, "credit, drain");
    core_clocks(16);
    check_pools_full(8'h07, "credit, after draining");

    // Two-unit slot 0 narrows to unit 0 and slot 1 is added on unit 1 without a reset
    for (int s = 0; s < 3; s++) begin
      disable_slot(s);
      zero_pool(s);
    end
    unit_widths_of(widths_8x1, bases_8x1, 8'hFF, units);
    load_schedule(units, 1'b0, 0);
    swap_running();
    for (int s = 0; s < 8; s++) enable_slot(s, 1, s, gains[s]);
    begin_traffic(8'hFF);
    traffic_rounds(60);
    drain_and_stop(8'hFF, 8'hFF, "credit, 8x1 after narrowing");
    stop_run();
    check_error(32'h0, "credit, narrowing");

    // Slot 0 is disabled and the switch keeps its 128 credits on purpose, so the block
    // still counts them. Unit 0 is drained and no enabled slot covers it, so slot 1 may be
    // enabled there. The active schedule never reads unit 0 while run is set.
    disable_slot(0);
    disable_slot(1);
    zero_pool(1);
    enable_slot(1, 1, 0, gains[1]);
    check_error(32'h0, "credit, slot 1 enabled on the drained unit 0");
    schedule.build(units, frame_len, 1'b0, 0);
    for (int entry = 0; entry < frame_len; entry++) begin
      if (schedule.words[0][entry][13:11] == 3'd0) schedule.words[0][entry][15] = 1'b0;
    end
    write_schedule(schedule);
    swap_now();
    start_run();
    session_compare = 1'b0;
    wait_pools(8'h03, 2000, "credit, slot 1 on unit 0 beside the disabled slot 0");

    // Slot 1 spends its 128 credits, which fills unit 0
    filled_from = samples_out[1];
    send_on[1] = 1'b1;
    send_left[1] = QUEUE_ENTRIES;
    for (int k = 0; k < 8; k++) link_map[k] = 1;
    for (int k = 0; k < 2000 && send_left[1] != 0; k++) core_clocks(1);
    core_clocks(8);
    send_on[1] = 1'b0;
    if (samples_out[1] - filled_from != QUEUE_ENTRIES || pool[1] != 0) begin
      fail($sformatf("credit: slot 1 sent %0d samples into unit 0 and holds %0d credits, expected %0d and 0",
                     samples_out[1] - filled_from, pool[1], QUEUE_ENTRIES));
    end
    check_error(32'h0, "credit, unit 0 filled");
    reg_expect(DRAINED, 32'hFE, 32'hFF, "credit, unit 0 filled");

    // The disabled slot 0 still holds credits but finds unit 0 full. A sample dropped at a
    // full leaf spends its credit in the block's count as well, so once the switch has spent
    // every credit it holds, one more sample finds none.
    for (int k = 0; k < 8; k++) link_map[k] = 0;
    send_left[0] = -1;
    send_on[0] = 1'b1;
    for (int k = 0; k < 2000 && pool[0] != 0; k++) core_clocks(1);
    if (pool[0] != 0) fail($sformatf("credit: the switch still holds %0d credits of slot 0", pool[0]));
    send_on[0] = 1'b0;
    core_clocks(8);
    note($sformatf("credit: slot 0 sent %0d samples into the full unit 0", samples_out[0]));
    check_error(ERR_LEAF_FULL, "credit, slot 0 sends into the full unit 0");
    stray_slot = 0;
    core_clocks(4);
    check_error(ERR_NO_CREDIT, "credit, a sample after every credit was spent into a full leaf");

    // Enabled again before unit 0 has drained, slot 0 is refused
    disable_slot(1);
    zero_pool(1);
    zero_pool(0);
    raw_write(SLOT_CFG, 32'(slot_cfg_word(1, 0, gains[0], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "credit, slot 0 enabled again before unit 0 drained");
    reg_expect(SLOT_CFG, 32'(slot_cfg_word(1, 0, gains[0], 1'b0)), 32'h07FF_003F,
               "credit, SLOT_CFG[0] after the refused enable");
    stop_run();
  endtask

  // Second review: forced underflow on wide slots, several legal orders, a lone
  // two-unit slot draining, and a shadow write while a swap is pending
  task automatic test_review();
    int widths[8] = '{1, 1, 1, 1, 1, 1, 2, 4};
    int bases[8] = '{0, 0, 0, 0, 0, 1, 2, 4};
    int gains[8] = '{0, 0, 0, 0, 64, 64, 100, 80};
    int units[8];
    int unsigned seed = $urandom;
    int swap_round;
    logic [31:0] data;

    // Slots 4 to 7 carry widths 1, 1, 2, 4 on units 0, 1, 2-3 and 4-7
    configure(widths, bases, gains, 8'hF0, 256, 1'b1, seed);
    start_run();
    begin_traffic(8'hF0);
    traffic_rounds(10);
    forced_gaps(8'hA0, 2, 6, "review, slots 5 and 7, two samples into a round");
    forced_gaps(8'h40, 1, 9, "review, slot 6, one sample into a round");
    forced_gaps(8'h80, 3, 2, "review, slot 7, three samples into a round");
    traffic_rounds(20);
    check_gaps(8'hF0, "review, after the gaps");

    // Slot 5 stops beside running slot 4, drains, and is enabled again
    stop_traffic(8'h20);
    disable_slot(5);
    check_drain(8'h02, 8'hFD, "review, slot 5 beside slot 4");
    check_pools_full(8'h20, "review, slot 5 stopped");
    zero_pool(5);
    enable_slot(5, 1, 1, 90);
    begin_traffic(8'h20);
    traffic_rounds(20);
    check_gaps(8'hF0, "review, slot 5 enabled again");

    // Identical shadow, then a swap request and a shadow write while it is pending
    unit_widths_of(widths, bases, 8'hF0, units);
    load_schedule(units, 1'b1, seed);
    reg_write(SCHED_PTR, 32'h205);
    for (int k = 0; k < 40; k++) begin
      reg_read(ROUND, data);
      if (data[4:0] <= 5'd8) break;
      core_clocks(8 * (32 - data[4:0]));
    end
    raw_write(CTRL, CTRL_RUN | CTRL_SWAP);
    raw_write(SCHED_DATA, 32'h0000_FFFF);
    check_error(ERR_SCHED_REFUSED, "review, shadow write while a swap is pending");
    reg_poll(CTRL, 32'h2, 32'h0, 50, "review, pending swap");
    reg_read(ROUND, data);
    active_table = 1 - active_table;
    session_model.swap_t.push_back((longint'(data[15:0]) * ROUND_CYCLES / frame_len) * frame_len);
    session_model.add_tables(table_mem[active_table]);
    traffic_rounds(20);

    // Slots 4, 5 and 6 stop, so two-unit slot 6 has no running neighbour
    stop_traffic(8'h70);
    for (int s = 4; s < 7; s++) disable_slot(s);
    check_drain(8'h0F, 8'hF0, "review, lone two-unit slot");
    check_pools_full(8'h70, "review, stopped slots");
    zero_pool(6);
    enable_slot(6, 2, 2, 100);
    begin_traffic(8'h40);

    // Slots 6 and 7 share the link unevenly and build backlogs, then stop with
    // them queued, which their units drain with no enabled owner
    for (int k = 0; k < 8; k++) link_map[k] = (k == 1 || k == 4 || k == 7) ? 6 : 7;
    traffic_rounds(60);
    stop_traffic(8'hC0);
    disable_slot(6);
    disable_slot(7);
    check_drain(8'hFC, 8'h00, "review, backlogs drained with no owner");
    check_pools_full(8'hC0, "review, after the backlogs");

    // A swap still pending when run is cleared takes effect at once. Both tables
    // hold the same words here, so the outputs do not depend on the swap's cycle.
    for (int k = 0; k < 40; k++) begin
      reg_read(ROUND, data);
      if (data[4:0] <= 5'd8) break;
      core_clocks(8 * (32 - data[4:0]));
    end
    swap_round = int'(data[15:0]);
    raw_write(CTRL, CTRL_RUN | CTRL_SWAP);
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, 32'h7, "review, swap pending as run is cleared");
    reg_expect(STATUS, 32'(1 - active_table), 32'h1, "review, STATUS.active after run was cleared with a swap pending");
    reg_read(ROUND, data);
    if ((int'(data[15:0]) - 1) / 32 != swap_round / 32) begin
      fail($sformatf("bench: run cleared in round %0d, after the frame boundary that follows round %0d",
                     data[15:0], swap_round));
    end
    active_table = 1 - active_table;
    if (session_open) begin
      session_model.swap_t.push_back(longint'(data[15:0]) * ROUND_CYCLES);
      session_model.add_tables(table_mem[active_table]);
    end
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    check_error(32'h0, "review");
  endtask

  // CLIP on every slot and level, drops, clear against set, resets and timing
  task automatic test_clip();
    int gains[8] = '{2047, 2047, 1024, 1029, 1500, 1100, 1032, 2047};
    logic [11:0] full_i[8] = '{12'd2047, 12'd0, 12'h800, 12'd0, 12'(-2000), 12'd0, 12'd2047, 12'd2047};
    logic [11:0] full_q[8] = '{12'd0, 12'h800, 12'd0, 12'd2038, 12'd0, 12'd2047, 12'd0, 12'h800};
    int widths_2[8] = '{2, 2, 1, 1, 1, 1, 1, 1};
    int bases_2[8] = '{0, 2, 0, 0, 0, 0, 0, 0};
    int widths_4[8] = '{4, 4, 1, 1, 1, 1, 1, 1};
    int bases_4[8] = '{0, 4, 0, 0, 0, 0, 0, 0};
    int gains_wide[8] = '{1024, 1024, 0, 0, 0, 0, 0, 0};
    logic [31:0] first;
    logic [31:0] second;

    // Zero data, with single samples that reach full scale at their slot's gain.
    // Slot 2 lands on 0x8000 and slot 3 on 0x7FFF exactly, without saturating.
    for (int s = 0; s < 8; s++) fixed_on[s] = 1'b1;
    configure(widths_8x1, bases_8x1, gains, 8'hFF, 8, 1'b0, 0);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(10);
    expect_clip(11'h0, 11'h7FF, "clip, zero traffic");

    // 0x7FFE on one rail stays below full scale at every level
    send_special(6, 12'd2032, 12'd0, "clip, one below full scale");
    traffic_rounds(SETTLE_ROUNDS);
    expect_clip(11'h0, 11'h7FF, "clip, a sample of 0x7FFE");

    // 0x8001 sets no slot bit. A rotation turns it into 0x7FFF at a later level, so the
    // node bits are left to the model.
    send_special(3, 12'd0, 12'(-2038), "clip, 0x8001");
    traffic_rounds(2);
    expect_clip(11'h0, 11'hFF, "clip, a sample of 0x8001");

    for (int s = 0; s < 8; s++) begin
      send_special(s, full_i[s], full_q[s], $sformatf("clip, slot %0d", s));
      traffic_rounds(2);
      expect_clip(11'((2 << s) - 1), 11'hFF, $sformatf("clip, full scale on slot %0d", s));
    end
    traffic_rounds(SETTLE_ROUNDS);
    read_clip(first);
    read_clip(second);
    if (second !== first) fail($sformatf("clip: CLIP read %08h, then %08h with nothing written", first, second));

    // Level 1: slots 0 and 1 at 19990 overflow the sum of node 0
    clear_clip("clip, 8x1");
    fixed_i[0] = 12'd625;
    fixed_i[1] = 12'd625;
    traffic_rounds(20);
    expect_clip(11'h100, 11'h1FF, "clip, level-1 sum");
    fixed_i[0] = 12'd0;
    fixed_i[1] = 12'd0;
    traffic_rounds(SETTLE_ROUNDS);
    drain_and_stop(8'hFF, 8'hFF, "clip, 8x1");
    stop_run();

    // sw_ready low: the switch offers slot 1 at full scale throughout MBIST
    clear_clip("clip, before MBIST");
    fixed_i[1] = 12'd2047;
    fixed_q[1] = 12'h800;
    run_mbist("clip, full-scale offers while sw_ready is low");
    expect_clip(11'h0, 11'h7FF, "clip, full-scale offers while sw_ready was low");
    check_error(32'h0, "clip, full-scale offers while sw_ready was low");

    // Full leaf: every schedule word is invalid after MBIST, so nothing is read. Slot 2
    // takes its grant on unit 2 and is disabled, and the switch keeps its credits on
    // purpose. Slot 1 then moves onto the drained unit 2, which no enabled slot covers, and
    // fills it, so slot 2's old credit meets a full queue.
    for (int s = 0; s < 8; s++) begin
      if (s == 1 || s == 2) continue;
      disable_slot(s);
      zero_pool(s);
    end
    reg_expect(DRAINED, 32'hFF, 32'hFF, "clip, units drained after MBIST");
    fixed_i[1] = 12'd0;
    fixed_q[1] = 12'd0;
    start_run();
    session_compare = 1'b0;
    wait_pools(8'h06, 2000, "clip, grants for slots 1 and 2");
    disable_slot(2);
    disable_slot(1);
    zero_pool(1);
    enable_slot(1, 1, 2, gains[1]);
    check_error(32'h0, "clip, slot 1 enabled on the drained unit 2");
    wait_pools(8'h06, 2000, "clip, grant for slot 1 on unit 2");
    for (int k = 0; k < 8; k++) link_map[k] = 1;
    send_left[1] = QUEUE_ENTRIES;
    send_on[1] = 1'b1;
    for (int k = 0; k < 2000 && send_left[1] != 0; k++) core_clocks(1);
    core_clocks(8);
    send_on[1] = 1'b0;
    check_error(32'h0, "clip, unit 2 filled");
    reg_expect(DRAINED, 32'hFB, 32'hFF, "clip, unit 2 filled");
    for (int k = 0; k < 8; k++) link_map[k] = 2;
    send_left[2] = 1;
    send_on[2] = 1'b1;
    send_special(2, 12'd2047, 12'h800, "clip, full leaf");
    send_on[2] = 1'b0;
    core_clocks(16);
    check_error(ERR_LEAF_FULL, "clip, full-scale sample at a full leaf");
    expect_clip(11'h0, 11'h7FF, "clip, full-scale sample at a full leaf");
    stop_run();

    // No credit: slots enabled with run at 0 hold none
    core_rst_n = 1'b0;
    core_clocks(3);
    #1.9;
    core_rst_n = 1'b1;
    core_clocks(READY_RISE_CYCLES + 2);
    configure(widths_2, bases_2, gains_wide, 8'h03, 8, 1'b0, 0);
    stray_slot = 0;
    send_special(0, 12'h800, 12'h800, "clip, no credit");
    core_clocks(16);
    check_error(ERR_NO_CREDIT, "clip, full-scale sample without credit");
    expect_clip(11'h0, 11'h7FF, "clip, full-scale sample without credit");

    // Level 2: two-unit slots 0 and 1 at 20000 on Q pass level 1 and overflow its sum
    start_run();
    begin_traffic(8'h03);
    traffic_rounds(10);
    fixed_q[0] = 12'd1250;
    fixed_q[1] = 12'd1250;
    traffic_rounds(30);
    expect_clip(11'h200, 11'h3FF, "clip, level-2 sum");

    // Core reset alone in this traffic, then an access in the first cfg_clk cycle after it
    #13.1;
    core_rst_n = 1'b0;
    core_clocks(4);
    #2.3;
    core_rst_n = 1'b1;
    expect_clip(11'h0, 11'h7FF, "clip, first access after a core reset in traffic");
    raw_write(CLIP, 32'h7FF);
    expect_clip(11'h0, 11'h7FF, "clip, after a core reset in traffic");

    // Level 3: four-unit slots 0 and 1 at 20000 pass levels 1 and 2 and overflow the top sum
    fixed_q[0] = 12'd0;
    fixed_q[1] = 12'd0;
    configure(widths_4, bases_4, gains_wide, 8'h03, 8, 1'b0, 0);
    start_run();
    begin_traffic(8'h03);
    traffic_rounds(10);
    expect_clip(11'h0, 11'h7FF, "clip, zero traffic on four-unit slots");
    fixed_i[0] = 12'd1250;
    fixed_i[1] = 12'd1250;
    traffic_rounds(30);
    expect_clip(11'h400, 11'h7FF, "clip, level-3 sum");
    fixed_i[0] = 12'd0;
    fixed_i[1] = 12'd0;
    traffic_rounds(SETTLE_ROUNDS);
    clear_clip("clip, four-unit slots");

    // Slot 0 at 0x8000 on both rails gives one full-scale word at the east port
    check_clip_timing(12'h800);

    // cfg reset alone keeps CLIP; writing 0 clears nothing
    read_clip(first);
    #5.5;
    cfg_rst_n = 1'b0;
    cfg_clocks(2);
    #3.0;
    cfg_rst_n = 1'b1;
    expect_clip(first[10:0], 11'h7FF, "clip, first access after a cfg reset");
    raw_write(CLIP, 32'h0);
    expect_clip(first[10:0], 11'h7FF, "clip, after writing 0");
    raw_write(CLIP, 32'h1);
    expect_clip(first[10:0] & 11'h7FE, 11'h7FF, "clip, after writing 1 to bit 0");

    // Slot 1 at (20000, 20000) above slot 0 at (-20000, 20000) puts every east-port word at
    // full scale on Q. Run is cleared in this traffic, so the last word written is one of
    // them, and the idle level 3 must not set the bit again after a clear.
    clear_clip("clip, before full scale on Q");
    fixed_i[0] = 12'(-1250);
    fixed_q[0] = 12'd1250;
    fixed_i[1] = 12'd1250;
    fixed_q[1] = 12'd1250;
    traffic_rounds(20);
    expect_clip(11'h400, 11'h7FF, "clip, full scale on Q in every output");
    reg_write(CTRL, 32'h0);
    for (int s = 0; s < 8; s++) send_on[s] = 1'b0;
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    check_clip_model();
    clear_clip("clip, run cleared at full scale");
    traffic_rounds(10);
    expect_clip(11'h0, 11'h7FF, "clip, stopped combiners");
    check_error(32'h0, "clip");
  endtask

  // Core reset swept over register accesses: one SLOT_CFG access with core_rst_n low for
  // three core_clk cycles from `offset` ns after reg_req rises. The access is done on the
  // reset register file unless reg_ack had risen before the reset and reg_req was already
  // low at the first cfg_clk edge after it. The slow host holds reg_req for three cfg_clk
  // edges of reg_ack high, so its resets often land while both are high.
  int sweep_classes[4] = '{default: 0};      // before the request, before reg_ack, reg_ack high, after
  int redone_count = 0;
  localparam int SLOW_HOST_EDGES = 3;

  task automatic interrupted_access(input bit write, input int s, input logic [31:0] word, input real offset,
                                    input bit slow_host);
    logic [7:0] address = SLOT_CFG + 8'(s);
    logic [31:0] data;
    realtime request_time;
    int rises_before;
    bit acked;
    bit request_held;
    bit done_after;
    int sweep_class;

    if (!write) reg_write(address, word);
    cfg_edge();
    request_time = $realtime + 2 * CFG_PERIOD;
    rises_before = ack_rises;
    fork
      begin
        cfg_edge();
        cfg_edge();
        reg_addr = address;
        reg_we = write;
        reg_wdata = write ? word : 32'h0;
        reg_req = 1'b1;
        cfg_edge();
        if (slow_host) begin
          int high_edges = 0;
          int waited = 0;
          while (high_edges < SLOW_HOST_EDGES) begin
            cfg_edge();
            high_edges = reg_ack === 1'b1 ? high_edges + 1 : 0;
            waited++;
            if (waited > ACCESS_TIMEOUT) begin
              fail($sformatf("no reg_ack for the access to 0x%02h", address));
              $display("BENCH FAIL register port hung");
              $finish;
            end
          end
        end
        reg_finish(address, data);
      end
      begin
        #(request_time + offset - $realtime);
        acked = ack_rises != rises_before;
        sweep_class = offset < 0.0 ? 0 : !acked ? 1 : reg_ack === 1'b1 ? 2 : 3;
        core_rst_n = 1'b0;
        fork
          begin
            @(posedge cfg_clk);
            request_held = reg_req;
          end
          begin
            core_clocks(3);
            #1.0;
            core_rst_n = 1'b1;
          end
        join
      end
    join
    sweep_classes[sweep_class]++;
    done_after = !acked || request_held;
    if (acked && request_held) redone_count++;
    core_clocks(READY_RISE_CYCLES + 2);

    if (write) begin
      reg_expect(address, done_after ? word : 32'h0, 32'h07FF_003F,
                 $sformatf("reg_core_reset, write of %08h with the reset %0.1f ns after reg_req%s", word, offset,
                           slow_host ? ", slow host" : ""));
    end else begin
      if (data !== (done_after ? 32'h0 : word)) begin
        fail($sformatf("reg_core_reset: read with the reset %0.1f ns after reg_req%s returned %08h, expected %08h",
                       offset, slow_host ? ", slow host" : "", data, done_after ? 32'h0 : word));
      end
      reg_expect(address, 32'h0, 32'h07FF_003F,
                 $sformatf("reg_core_reset, SLOT_CFG after a read with the reset %0.1f ns after reg_req", offset));
    end
  endtask

  task automatic test_reg_core_reset();
    logic [31:0] data;
    realtime started;
    real span;
    int trials = 0;

    // Length of an undisturbed access, reg_req rise to reg_ack fall
    cfg_edge();
    reg_addr = SLOT_CFG;
    reg_we = 1'b0;
    reg_req = 1'b1;
    started = $realtime;
    reg_finish(SLOT_CFG, data);
    while (reg_ack !== 1'b0) #1.0;
    span = $realtime - started;
    note($sformatf("reg_core_reset: an access lasts %0.1f ns from reg_req to the fall of reg_ack", span));

    // Offsets end in .5 ns, so the reset never falls on a cfg_clk edge or with a host action
    for (int slow_host = 0; slow_host < 2; slow_host++) begin
      for (int write = 1; write >= 0; write--) begin
        for (real offset = -40.5; offset < span + (slow_host + 1) * CFG_PERIOD * SLOW_HOST_EDGES; offset += 7.0) begin
          logic [31:0] word;
          word = 32'(slot_cfg_word(1 << (trials % 3), trials % 8, 1 + (37 * trials) % 2000, 1'b0));
          interrupted_access(write[0], trials % 8, word, offset, slow_host[0]);
          trials++;
        end
      end
    end
    note($sformatf("reg_core_reset: %0d accesses, resets before the request %0d, before reg_ack %0d, with reg_ack high %0d, after %0d, redone after reg_ack %0d",
                   trials, sweep_classes[0], sweep_classes[1], sweep_classes[2], sweep_classes[3], redone_count));
    foreach (sweep_classes[k]) begin
      if (sweep_classes[k] < 2) fail($sformatf("bench: reg_core_reset reached case %0d of the sweep only %0d times", k,
                                               sweep_classes[k]));
    end
    if (redone_count < 4) fail($sformatf("bench: reg_core_reset redid only %0d accesses after reg_ack", redone_count));

    // Request dropped before its acknowledge while the core is in reset. It is still done
    // once after the release, without an acknowledge, and the next access gets its own.
    cfg_edge();
    core_rst_n = 1'b0;
    reg_addr = SLOT_CFG + 8'd1;
    reg_we = 1'b1;
    reg_wdata = 32'(slot_cfg_word(2, 2, 333, 1'b0));
    reg_req = 1'b1;
    cfg_clocks(4);
    #1.0;
    reg_req = 1'b0;
    cfg_clocks(2);
    #1.0;
    core_rst_n = 1'b1;
    core_clocks(READY_RISE_CYCLES + 2);
    for (int k = 0; k < 12; k++) begin
      cfg_edge();
      if (reg_ack !== 1'b0) fail("reg_core_reset: reg_ack rose for a request dropped before its acknowledge");
    end
    reg_expect(SLOT_CFG + 8'd1, 32'(slot_cfg_word(2, 2, 333, 1'b0)), 32'h07FF_003F,
               "reg_core_reset, write dropped during the reset");
    reg_write(SLOT_CFG + 8'd3, 32'(slot_cfg_word(4, 4, 555, 1'b0)));
    reg_expect(SLOT_CFG + 8'd3, 32'(slot_cfg_word(4, 4, 555, 1'b0)), 32'h07FF_003F,
               "reg_core_reset, access after a dropped request");
    reg_write(SLOT_CFG + 8'd1, 32'h0);
    reg_write(SLOT_CFG + 8'd3, 32'h0);
    check_reset_values(8'h00, "reg_core_reset, after the sweep");
    check_error(32'h0, "reg_core_reset");
  endtask

  // Dropped requests followed at once by the next request. A SLOT_CFG[b] write acknowledged
  // at cfg_clk edge E0 meets a core reset while the host holds reg_req for `hold` edges
  // after E0, whatever reg_ack does. Where reg_req is high at an edge after the reset
  // fell, the write is done again, and the host may lower reg_req before that repeat is
  // acknowledged. The host raises a read of SLOT_CFG[a] at the first edge that shows
  // reg_ack low, while reg_rdata still holds the non-zero word of the last read.
  int drop_classes[3] = '{default: 0};       // repeat dropped, repeat acknowledged, not repeated
  int drop_reached[2][2][16];                // SLOT_CFG or SCHED_DATA, edges high, phase bin
  int latency_min[2] = '{default: 1000};     // read acknowledge edges, with and without reset
  int latency_max[2] = '{default: 0};
  localparam logic [31:0] STALE_WORD = 32'h0100_0012;
  localparam int PHASE_BINS = 16;

  task automatic await_ack(input logic [7:0] address, input logic level);
    int waited = 0;
    while (reg_ack !== level) begin
      cfg_edge();
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("reg_ack not %0b for the access to 0x%02h", level, address));
        $display("BENCH FAIL register port hung");
        $finish;
      end
    end
  endtask

  function automatic void note_latency(input int part);
    if (ack_latency < latency_min[part]) latency_min[part] = ack_latency;
    if (ack_latency > latency_max[part]) latency_max[part] = ack_latency;
  endfunction

  task automatic reset_under_hold(input int a, input int b, input logic [31:0] word, input int hold,
                                  input int shift, input real offset, input int length, output bit redone);
    logic [7:0] address = SLOT_CFG + 8'(b);
    logic [31:0] data;
    realtime ack_time;
    bit reset_fell = 1'b0;
    bit request_held = 1'b0;
    bit acked_again = 1'b0;
    string what = $sformatf("reg_early_ack: hold %0d, reset %0.1f ns after reg_ack for %0d cycles", hold,
                            shift * CFG_PERIOD + offset, length);

    reg_begin(1'b1, address, word);
    await_ack(address, 1'b1);
    ack_time = $realtime - 1.0;
    fork
      begin
        #(ack_time + shift * CFG_PERIOD + offset - $realtime);
        core_rst_n = 1'b0;
        reset_fell = 1'b1;
        fork
          begin
            @(posedge cfg_clk);
            request_held = reg_req === 1'b1;
          end
          begin
            #(length * core_period);
            core_rst_n = 1'b1;
          end
        join
      end
      begin
        repeat (hold) begin
          cfg_edge();
          if (reset_fell && reg_ack === 1'b1) acked_again = 1'b1;
        end
        reg_req = 1'b0;
        cfg_edge();
        await_ack(address, 1'b0);
        reg_addr = SLOT_CFG + 8'(a);
        reg_we = 1'b0;
        reg_wdata = '0;
        reg_req = 1'b1;
        cfg_edge();
        reg_finish(SLOT_CFG + 8'(a), data);
        note_latency(0);
      end
    join

    drop_classes[!request_held ? 2 : acked_again ? 1 : 0]++;
    if ((data & 32'h07FF_003F) !== 32'h0) begin
      fail($sformatf("%s: read of SLOT_CFG[%0d] raised after it returned %08h, expected 0", what, a, data));
    end
    redone = request_held;
    reg_expect(address, redone ? word : 32'h0, 32'h07FF_003F,
               $sformatf("%s, SLOT_CFG[%0d] written %s", what, b, redone ? "again" : "before the reset only"));
  endtask

  // A write dropped `edges_high` edges after reg_req rose, then a read raised at the next
  // edge, which shows reg_ack low. Edge 0 of the write lies in phase bin `bin` of
  // core_clk. A dropped SCHED_DATA write at level 0 moves SCHED_PTR on by exactly one, so
  // the read of SCHED_PTR shows that it was done once and before the read.
  task automatic drop_then_read(input bit pointer, input int b, input logic [31:0] word, input int edges_high,
                                input int bin, input logic [31:0] expected, output bit placed);
    logic [7:0] address = pointer ? SCHED_DATA : SLOT_CFG + 8'(b);
    logic [7:0] read_address = pointer ? SCHED_PTR : address;
    logic [31:0] mask = pointer ? 32'h3FF : 32'h07FF_003F;
    logic [31:0] data;
    real phase;
    int tries = 0;
    string what = $sformatf("reg_early_ack: %s write dropped after %0d edges, phase bin %0d",
                            pointer ? "SCHED_DATA" : "SLOT_CFG", edges_high, bin);

    do begin
      cfg_edge();
      phase = $realtime - 1.0 + CFG_PERIOD - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
      tries++;
    end while (int'($floor(phase * PHASE_BINS / core_period)) != bin && tries < 64);
    placed = tries < 64;
    if (!placed) return;

    reg_addr = address;
    reg_we = 1'b1;
    reg_wdata = word;
    reg_req = 1'b1;
    repeat (edges_high) begin
      cfg_edge();
      if (reg_ack !== 1'b0) fail({what, ": reg_ack high before the drop"});
    end
    reg_req = 1'b0;
    cfg_edge();
    if (reg_ack !== 1'b0) fail({what, ": reg_ack high after the drop"});
    drop_reached[pointer][edges_high - 1][bin]++;

    reg_addr = read_address;
    reg_we = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    cfg_edge();
    reg_finish(read_address, data);
    note_latency(1);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of 0x%02h returned %08h, expected %08h", what, read_address, data, expected));
    end
  endtask

  task automatic test_reg_early_ack();
    logic [31:0] stale = '0;
    logic [31:0] word;
    int a = 0;
    int b;
    int trials = 0;
    int entry = 0;
    bit redone;
    bit placed;
    int missing = 0;
    int early_before;

    // Core reset under a held, acknowledged write
    early_before = early_acks;
    for (int hold = 2; hold <= 4; hold++) begin
      for (int shift = 0; shift <= 2; shift++) begin
        for (int step = 0; step < 9; step++) begin
          if (stale == 0) begin
            a = (a + 3) % 8;
            reg_write(SLOT_CFG + 8'(a), STALE_WORD);
            reg_expect(SLOT_CFG + 8'(a), STALE_WORD, 32'h07FF_003F, "reg_early_ack, word for reg_rdata");
            stale = STALE_WORD;
          end
          b = (a + 1 + trials % 7) % 8;
          word = 32'(slot_cfg_word(1 << (trials % 3), trials % 8, 1 + (53 * trials) % 2000, 1'b0));
          reset_under_hold(a, b, word, hold, shift, 1.5 + 3.3 * step, 2 + (step + hold + shift) % 3, redone);
          a = b;
          stale = redone ? word : 32'h0;
          trials++;
        end
      end
    end
    note($sformatf("reg_early_ack: %0d resets under a held write, repeat dropped %0d, repeat acknowledged %0d, not repeated %0d, reads acknowledged at edges %0d to %0d, %0d early",
                   trials, drop_classes[0], drop_classes[1], drop_classes[2], latency_min[0], latency_max[0],
                   early_acks - early_before));
    if (drop_classes[0] < 36) fail($sformatf("bench: reg_early_ack dropped only %0d repeats", drop_classes[0]));
    if (drop_classes[2] < 4) fail($sformatf("bench: reg_early_ack left only %0d writes not repeated", drop_classes[2]));
    for (int s = 0; s < 8; s++) reg_write(SLOT_CFG + 8'(s), 32'h0);

    // Writes dropped without reset over the cfg_clk to core_clk phase
    reg_expect(SCHED_PTR, 32'h0, 32'h3FF, "reg_early_ack, SCHED_PTR before the drops");
    trials = 0;
    early_before = early_acks;
    for (int pointer = 0; pointer < 2; pointer++) begin
      for (int edges_high = 1; edges_high <= 2; edges_high++) begin
        for (int bin = 0; bin < PHASE_BINS; bin++) begin
          b = trials % 8;
          word = pointer == 1 ? {16'h0, 16'(trials)}
                              : 32'(slot_cfg_word(1 << (trials % 3), (trials + 2) % 8, 1 + (97 * trials) % 2000, 1'b0));
          drop_then_read(pointer == 1, b, word, edges_high, bin, pointer == 1 ? 32'(entry + 1) : word, placed);
          if (pointer == 1 && placed) entry++;
          trials++;
        end
      end
    end
    foreach (drop_reached[pointer, edges_high, bin]) begin
      if (drop_reached[pointer][edges_high][bin] == 0) missing++;
    end
    note($sformatf("reg_early_ack: %0d writes dropped without reset, %0d of them placed in their phase bin, reads acknowledged at edges %0d to %0d, %0d early",
                   trials, trials - missing, latency_min[1], latency_max[1], early_acks - early_before));
    if (missing > 0) fail($sformatf("bench: reg_early_ack missed %0d of %0d phase cases", missing, trials));
    core_clocks(100);
    reg_expect(SCHED_PTR, 32'(entry), 32'h3FF, "reg_early_ack, SCHED_PTR after the drops");

    for (int s = 0; s < 8; s++) reg_write(SLOT_CFG + 8'(s), 32'h0);
    reg_write(SCHED_PTR, 32'h0);
    check_reset_values(8'h00, "reg_early_ack, at the end");
    check_error(32'h0, "reg_early_ack");
  endtask

  // ===================================================================
  // REGISTER REQUEST DROPS
  // ===================================================================

  // A rise of reg_ack is counted at the last rising edge of the block's cfg clock at or
  // before it (cfg_clk, or core_clk in test mode), since reg_ack leaves a flop on that
  // clock. That edge sees reg_req as it stood just before it. The bench never changes
  // reg_req on an edge of either clock (the host drives it 1 ns or more after a cfg_clk
  // edge), so the value read when the edge wakes this block is the one the block sampled,
  // whichever of the edge and the rise the simulator runs first. Rises count from the first
  // release of cfg_rst_n, so that the random start of a netlist is not judged.
  wire ack_rule_clock = test_mode ? core_clk : cfg_clk;
  logic ack_rule_clock_last = 1'b0;
  logic ack_rule_request = 1'b0;             // reg_req at the last edge
  realtime ack_rule_edge = 0.0;
  logic ack_rule_last = 1'b0;
  bit ack_rule_on = 1'b0;

  always @(posedge ack_rule_clock or negedge ack_rule_clock or posedge reg_ack or negedge reg_ack
           or posedge cfg_rst_n) begin
    if (cfg_rst_n === 1'b1) ack_rule_on = 1'b1;
    if (ack_rule_clock === 1'b1 && ack_rule_clock_last !== 1'b1) begin
      ack_rule_request = reg_req;
      ack_rule_edge = $realtime;
    end
    ack_rule_clock_last = ack_rule_clock;
    if (ack_rule_on && reg_ack === 1'b1 && ack_rule_last === 1'b0 && ack_rule_request !== 1'b1) begin
      fail($sformatf("reg_ack rose at the cfg clock edge of %0t ns, which saw reg_req low", ack_rule_edge));
    end
    ack_rule_last = reg_ack;
  end

  localparam int DROP_PHASES = 6;            // start phases of the drop sweep over a core_clk period
  localparam int RESET_PHASES = 3;
  localparam int QUIET_EDGES = 6;            // idle cfg_clk cycles before each case
  localparam int PULSE_NS = 25;              // a request that no edge sees
  localparam real PHASE_GUARD = 0.1;         // ns between the edges of a repeated access
  localparam real REPEAT_TOLERANCE = 0.05;   // ns of phase drift between an access and its repeat

  int drop_count = 0;                        // SCHED_DATA writes done, as SCHED_PTR must show
  int drop_cases = 0;
  int drop_acked = 0;                        // first writes acknowledged before their drop
  int drop_unacked = 0;
  int next_taken = 0;                        // next writes dropped while waiting, found done
  int next_untaken = 0;
  int reset_trials = 0;
  int reset_either[2][2] = '{default: '{default: 0}}; // [held][done once more], where both are allowed
  string next_names[4] = '{"write", "read", "write dropped after 1 edge", "write dropped after 3 edges"};

  // Phase of a cfg_clk edge after core_clk, 0 on a core_clk edge
  function automatic real core_phase(realtime moment);
    real offset = moment - core_edge_time;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  function automatic bit phase_in(realtime moment, int bin, int phases);
    return int'($floor(core_phase(moment) * phases / core_period)) == bin;
  endfunction

  // No core_clk edge within PHASE_GUARD of `count` cfg_clk edges from `first`
  function automatic bit edges_clear(realtime first, int count);
    for (int k = 0; k < count; k++) begin
      real phase = core_phase(first + k * CFG_PERIOD);
      if (phase < PHASE_GUARD || phase > core_period - PHASE_GUARD) return 1'b0;
    end
    return 1'b1;
  endfunction

  // cfg_clk cycles after which the two clocks stand at nearly the same phase again
  function automatic int repeat_edges();
    for (int k = 40; k < 1000; k++) begin
      real shift = k * CFG_PERIOD - core_period * $floor(k * CFG_PERIOD / core_period + 0.5);
      if (shift < REPEAT_TOLERANCE && shift > -REPEAT_TOLERANCE) return k;
    end
    return 0;
  endfunction

  // Writes done since drop_count, from a SCHED_PTR read. The level field stays 0.
  function automatic int writes_since(logic [31:0] data, string what);
    if (data[9:8] !== 2'b00 || ^data[7:0] === 1'bx) fail($sformatf("%s: SCHED_PTR reads %08h", what, data));
    return int'(8'(data[7:0] - 8'(drop_count)));
  endfunction

  // Leaves the host 1 ns after the edge before the first edge whose phase lies in `bin`.
  // The quiet cycles first let the core's acknowledge of the last access fall, so the
  // port is idle at that edge.
  task automatic wait_phase(input int bin, input int phases);
    int waited = 0;
    repeat (QUIET_EDGES) cfg_edge();
    while (!phase_in($realtime - 1.0 + CFG_PERIOD, bin, phases)) begin
      cfg_edge();
      waited++;
      if (waited > 100) begin
        fail($sformatf("bench: no cfg_clk edge in phase bin %0d of %0d", bin, phases));
        return;
      end
    end
  endtask

  function automatic logic [31:0] sched_data_word();
    return 32'h8000 | 32'(drop_count * 37 % 1024);
  endfunction

  // Held access from now until reg_ack has fallen
  task automatic held_access(input logic [7:0] address, input bit write, input logic [31:0] data,
                             output logic [31:0] read_data);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_finish(address, read_data);
  endtask

  // SCHED_PTR against the writes counted so far, which then follow it
  task automatic check_drop_count(input string what);
    logic [31:0] data;
    int done;
    held_access(SCHED_PTR, 1'b0, '0, data);
    done = writes_since(data, what);
    if (done != 0) begin
      fail($sformatf("%s: SCHED_PTR reads %02h, expected %02h", what, data[7:0], 8'(drop_count)));
      drop_count += done;
    end
  endtask

  // Held write that returns the edge of its reg_ack, counted from the first edge that saw
  // reg_req high
  task automatic timed_write(output int latency);
    logic [31:0] unused;
    latency = -1;
    reg_addr = SCHED_DATA;
    reg_we = 1'b1;
    reg_wdata = sched_data_word();
    reg_req = 1'b1;
    for (int k = 0; k < ACCESS_TIMEOUT && latency < 0; k++) begin
      cfg_edge();
      if (reg_ack === 1'b1) latency = k;
    end
    if (latency < 0) begin
      fail("reg_drop: no reg_ack for a SCHED_DATA write");
      $display("BENCH FAIL register port hung");
      $finish;
    end
    if (latency < 3) fail($sformatf("reg_drop: reg_ack %0d cfg_clk edges after the request was taken", latency));
    reg_finish(SCHED_DATA, unused);
    drop_count++;
  endtask

  // Raises a request now, 1 ns after an edge, holds it for `edges` edges and lowers it 1 ns
  // after the last of them. With no edges, reg_req is a pulse between two edges. The host
  // then waits for reg_ack to fall if it came, or else for one edge that sees reg_req low.
  // A decoy puts a SCHED_PTR write on the bus at the drop.
  task automatic drop_request(input logic [7:0] address, input bit write, input logic [31:0] data,
                              input int edges, input bit decoy, output bit acked);
    int waited = 0;
    acked = 1'b0;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    if (edges == 0) #(PULSE_NS);
    for (int k = 0; k < edges; k++) begin
      cfg_edge();
      if (reg_ack === 1'b1 && !acked) begin
        acked = 1'b1;
        if (k < 3) fail($sformatf("reg_drop: reg_ack %0d cfg_clk edges after the first edge that saw reg_req", k));
      end
    end
    reg_req = 1'b0;
    if (decoy) begin
      reg_addr = SCHED_PTR;
      reg_we = 1'b1;
      reg_wdata = 32'h0000_00C3;
    end
    if (!acked) cfg_edge();
    while (reg_ack !== 1'b0) begin
      cfg_edge();
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail("reg_drop: reg_ack stuck high after a request was lowered");
        $display("BENCH FAIL register port hung");
        $finish;
      end
    end
  endtask

  // One case of the drop sweep. The write is seen high at `edges` edges from E0, where the
  // port is idle, so for edges > 0 it is taken at E0 and done exactly once, acknowledged or
  // not. Its reg_ack can come only at E0 + 3 or later and at an edge that sees reg_req high,
  // so never for edges of 3 or fewer. A pulse that no edge sees (edges = 0) is never taken.
  // The next request waits for the port. Held, it is done once, and a read of SCHED_PTR
  // returns every write before it. Dropped while it waits, it may or may not have been
  // taken, which the port cannot show, so the count may grow by one or not. It must grow
  // if the write was acknowledged, or if the port was idle at its first edge.
  task automatic drop_case(input int edges, input int bin, input int next, input int gap, input bit decoy);
    logic [31:0] data;
    bit acked;
    bit next_acked;
    int done;
    string what;
    string reason;

    // Texts are built by assignment, because a ternary of two string literals pads the
    // shorter one with spaces
    what = $sformatf("reg_drop, write lowered before edge E0+%0d, phase bin %0d, next %s, gap %0d", edges, bin,
                     next_names[next], gap + 1);
    if (decoy) what = {what, ", bus changed at the drop"};

    wait_phase(bin, DROP_PHASES);
    drop_request(SCHED_DATA, 1'b1, sched_data_word(), edges, decoy, acked);
    if (edges > 0) drop_count++;
    if (acked) drop_acked++;
    else if (edges > 0) drop_unacked++;
    repeat (gap) cfg_edge();

    case (next)
      0: begin
        held_access(SCHED_DATA, 1'b1, sched_data_word(), data);
        drop_count++;
      end
      1: begin
        held_access(SCHED_PTR, 1'b0, '0, data);
        done = writes_since(data, what);
        if (done != 0) fail($sformatf("%s: the read returned %0d writes too many", what, done));
      end
      default: begin
        drop_request(SCHED_DATA, 1'b1, sched_data_word(), next == 2 ? 1 : 3, 1'b0, next_acked);
        held_access(SCHED_PTR, 1'b0, '0, data);
        done = writes_since(data, what);
        if (done > 1 || (done == 0 && (next_acked || edges == 0))) begin
          reason = "";
          if (next_acked) reason = ", though acknowledged";
          else if (edges == 0) reason = ", though the port was idle";
          fail($sformatf("%s: the dropped next write was done %0d times%s", what, done, reason));
        end else if (edges > 0 && !next_acked) begin
          if (done == 1) next_taken++;
          else next_untaken++;
        end
        drop_count += done;
      end
    endcase

    check_drop_count(what);
    drop_cases++;
  endtask

  // cfg reset alone under one SCHED_DATA write, at a point of it given by `point`: before
  // the first edge that sees reg_req (0), after it (1), two edges before reg_ack (2), one
  // edge before reg_ack (3), or while reg_ack is high (4). A held host keeps reg_req up
  // through the reset, another lowers it during the reset and raises a request in the first
  // cycle after the release. The write is first made undisturbed at a phase where no
  // core_clk edge comes near a cfg_clk edge, and made again when both clocks stand at that
  // phase once more, so up to the reset it runs the same and reaches reg_ack at the same
  // edge A. Read data is steady in the core for two cfg_clk cycles when reg_ack is taken, so
  // the core has done the access by the edge before A (points 3 and 4). Before the first
  // edge the cfg logic has not taken the request (point 0). In between, the two rows of the
  // Resets table cannot be told apart, so both counts are accepted and tallied.
  task automatic reset_trial(input int point, input bit held, input int bin, input real delay, input int length,
                             input bit next_early, input bit next_write);
    int repeat_after = repeat_edges();
    realtime first_edge;
    realtime trial_edge;
    int latency;
    int offset;
    int least;
    int done;
    bit found = 1'b0;
    logic [31:0] word;
    logic [31:0] data;
    string reset_edge;
    string host;
    string what;

    if (repeat_after == 0) begin
      fail("bench: the clocks never return to one phase");
      return;
    end

    // Undisturbed write
    wait_phase(bin, RESET_PHASES);
    for (int k = 0; k < 400 && !found; k++) begin
      first_edge = $realtime - 1.0 + CFG_PERIOD;
      found = phase_in(first_edge, bin, RESET_PHASES) && edges_clear(first_edge - CFG_PERIOD, 10) &&
              edges_clear(first_edge + (repeat_after - 1) * CFG_PERIOD, 10);
      if (!found) cfg_edge();
    end
    if (!found) fail($sformatf("bench: no clear start in phase bin %0d for a cfg reset trial", bin));
    word = sched_data_word();
    timed_write(latency);
    offset = point == 0 ? -1 : point == 1 ? 0 : latency - 4 + point;
    reset_edge = offset < 0 ? "E0-1" : $sformatf("E0+%0d", offset);
    host = "request lowered";
    if (held) host = "request held";
    what = $sformatf("reg_drop, cfg reset %0.1f ns after edge %s of a write acknowledged at E0+%0d, %0d edges long, %s",
                     delay, reset_edge, latency, length, host);

    // The same write again, with the reset
    trial_edge = first_edge + repeat_after * CFG_PERIOD;
    while ($realtime < trial_edge - CFG_PERIOD) cfg_edge();
    reg_addr = SCHED_DATA;
    reg_we = 1'b1;
    reg_wdata = word;
    reg_req = 1'b1;
    for (int k = 0; k <= offset; k++) cfg_edge();
    #(delay - 1.0);
    if (reg_ack !== (offset >= latency)) begin
      fail($sformatf("%s: reg_ack is %b at the reset, the write did not repeat", what, reg_ack));
    end
    cfg_rst_n = 1'b0;
    #1.0;
    if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high 1 ns into the reset", what));
    for (int k = 0; k < length; k++) begin
      cfg_edge();
      if (!held && k == 0) begin
        reg_req = 1'b0;
        reg_addr = SCHED_PTR;
        reg_wdata = 32'h0000_003C;
      end
    end
    #(delay - 0.3);
    cfg_rst_n = 1'b1;

    // Requests are ignored for two edges after the release, so reg_ack cannot rise before
    // the sixth edge
    if (!held && next_early) begin
      #0.5;
      reg_addr = next_write ? SCHED_DATA : SCHED_PTR;
      reg_we = next_write;
      reg_wdata = sched_data_word();
      reg_req = 1'b1;
    end
    for (int k = 1; k <= 5; k++) begin
      cfg_edge();
      if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack high at edge %0d after the release", what, k));
      if (!held && !next_early && k == 1) begin
        reg_addr = next_write ? SCHED_DATA : SCHED_PTR;
        reg_we = next_write;
        reg_wdata = sched_data_word();
        reg_req = 1'b1;
      end
    end
    reg_finish(reg_addr, data);
    if (held || next_write) held_access(SCHED_PTR, 1'b0, '0, data);

    // Writes done by the interrupted request
    least = (held ? 1 : 0) + (offset >= 0 ? 1 : 0);
    done = writes_since(data, what) - (!held && next_write ? 1 : 0);
    if (offset < 0 ? done != (held ? 1 : 0) : offset >= latency - 1 ? done != least : done != least - 1 && done != least) begin
      fail($sformatf("%s: the interrupted write was done %0d times", what, done));
    end else if (offset >= 0 && offset < latency - 1) begin
      reset_either[held][done - least + 1]++;
    end
    drop_count += done + (!held && next_write ? 1 : 0);

    check_drop_count(what);
    reset_trials++;
  endtask

  task automatic test_reg_drop();
    realtime started = $realtime;
    realtime sweep_end;
    int latency;
    int latency_most = 0;

    reg_expect(SCHED_PTR, 32'h0, 32'h3FF, "reg_drop, SCHED_PTR after reset");
    drop_count = 0;

    // reg_ack edge of an undisturbed write at each phase
    for (int bin = 0; bin < DROP_PHASES; bin++) begin
      wait_phase(bin, DROP_PHASES);
      timed_write(latency);
      if (latency > latency_most) latency_most = latency;
    end

    // Drop sweep
    for (int edges = 0; edges <= latency_most + 3; edges++) begin
      for (int bin = 0; bin < DROP_PHASES; bin++) begin
        for (int next = 0; next < 4; next++) begin
          for (int gap = 0; gap < 2; gap++) drop_case(edges, bin, next, gap, (edges + bin + gap) % 2 == 1);
        end
      end
    end
    sweep_end = $realtime;
    note($sformatf("reg_drop: %0d drop cases in %0.1f us, reg_ack at most %0d edges after the request, first writes acknowledged %0d, dropped %0d; dropped next writes done %0d, not done %0d",
                   drop_cases, (sweep_end - started) / 1000.0, latency_most, drop_acked, drop_unacked, next_taken,
                   next_untaken));

    // cfg reset under a held request
    for (int bin = 0; bin < RESET_PHASES; bin++) begin
      for (int late = 0; late < 2; late++) begin
        for (int held = 1; held >= 0; held--) begin
          for (int point = 0; point < 5; point++) begin
            reset_trial(point, held[0], bin, late ? 25.0 : 5.0, (bin + late + point) % 2 ? 3 : 1,
                        (bin + point) % 2 == 0, (late + point) % 2 == 1);
          end
        end
      end
    end
    note($sformatf("reg_drop: %0d cfg reset trials in %0.1f us; where both are allowed, held requests done once %0d, twice %0d, lowered ones not done %0d, once %0d",
                   reset_trials, ($realtime - sweep_end) / 1000.0, reset_either[1][0], reset_either[1][1],
                   reset_either[0][0], reset_either[0][1]));

    if (drop_acked == 0 || drop_unacked == 0) fail("bench: reg_drop never saw both an acknowledged and a dropped first write");
    check_error(32'h0, "reg_drop");
  endtask

  // Level-2 lag 31 and level-3 lag 63 against the model, first with level-1 node 3 in
  // cycles 0 and 1 of every round and level 2 reading input 3 in cycle 3, then in shuffled
  // orders. Level-2 lags of 32 to 63 are refused.
  task automatic test_lag_limit();
    int gains[8] = '{64, 90, 40, 64, 120, 64, 30, 64};
    int lag2[4] = '{31, 0, 17, 31};
    int lag3[2] = '{63, 17};
    sfb_schedule tight = new();
    sfb_schedule schedule = new();
    logic [15:0] word;
    logic [15:0] held;
    int second_entry = -1;
    int third_entry = -1;

    // Node 0 and node 3 trade places at level 1, level 2 stays in input order
    set_frame(16);
    tight.build(widths_8x1, frame_len, 1'b0, 0);
    for (int entry = 0; entry < frame_len; entry += ROUND_CYCLES) begin
      for (int k = 0; k < 2; k++) begin
        held = tight.words[0][entry + k];
        tight.words[0][entry + k] = tight.words[0][entry + 6 + k];
        tight.words[0][entry + 6 + k] = held;
      end
    end
    for (int entry = 0; entry < frame_len; entry++) begin
      tight.words[1][entry][10:5] = 6'(lag2[tight.words[1][entry][12:11]]);
      tight.words[2][entry][10:5] = 6'(lag3[tight.words[2][entry][11]]);
    end
    if (tight.words[0][0][13:12] != 2'd3 || tight.words[0][1][13:12] != 2'd3 || tight.words[1][3][12:11] != 2'd3) begin
      fail("bench: lag_limit, the first table does not have node 3 in cycles 0, 1 and 3");
    end
    write_schedule(tight);
    swap_now();
    for (int s = 0; s < 8; s++) enable_slot(s, 1, s, gains[s]);
    start_run();
    begin_traffic(8'hFF);
    traffic_rounds(60);

    // Refused words name another input, so one that was stored would show at the port
    schedule.build(widths_8x1, frame_len, 1'b1, 7);
    for (int entry = 0; entry < frame_len; entry++) begin
      schedule.words[1][entry][10:5] = 6'(lag2[schedule.words[1][entry][12:11]]);
      schedule.words[2][entry][10:5] = 6'(lag3[schedule.words[2][entry][11]]);
    end
    write_schedule(schedule);
    for (int lag = 32; lag < 64; lag++) begin
      reg_write(SCHED_PTR, 32'h205);
      word = schedule.words[1][5];
      raw_write(SCHED_DATA, {16'h0, sched_word(1'b1, 1'b0, word[12:11] ^ 2'b01, lag)});
      check_error(ERR_SCHED_REFUSED, $sformatf("lag_limit, level-2 word with lag %0d", lag));
      reg_expect(SCHED_PTR, 32'h205, 32'h3FF, $sformatf("lag_limit, SCHED_PTR after a refused lag of %0d", lag));
    end

    // Entries that hold a level-2 lag of 31 and a level-3 lag of 63, written again, are taken
    for (int entry = 0; entry < frame_len; entry++) begin
      if (schedule.words[1][entry][10:5] == 6'd31 && second_entry < 0) second_entry = entry;
      if (schedule.words[2][entry][10:5] == 6'd63 && third_entry < 0) third_entry = entry;
    end
    reg_write(SCHED_PTR, 32'h200 + 32'(second_entry));
    reg_write(SCHED_DATA, {16'h0, schedule.words[1][second_entry]});
    reg_expect(SCHED_PTR, 32'h201 + 32'(second_entry), 32'h3FF, "lag_limit, SCHED_PTR after a level-2 lag of 31");
    reg_write(SCHED_PTR, 32'h300 + 32'(third_entry));
    reg_write(SCHED_DATA, {16'h0, schedule.words[2][third_entry]});
    reg_expect(SCHED_PTR, 32'h301 + 32'(third_entry), 32'h3FF, "lag_limit, SCHED_PTR after a level-3 lag of 63");
    check_error(32'h0, "lag_limit, lags of 31 and 63 written");

    // Swap to the table that was written around the refused words
    swap_running();
    traffic_rounds(60);
    drain_and_stop(8'hFF, 8'hFF, "lag_limit");
    stop_run();
    check_error(32'h0, "lag_limit");
  endtask

  // Enables and moves refused until the units have drained, with full queues behind
  // stopped slots: slot 3 on unit 7 with slot 4 waiting for it, slot 6 enabled again
  // on unit 6, four-unit slot 0 stopped one sample into a round, and gain and moves of
  // running slot 2
  task automatic test_reenable();
    int widths[8] = '{4, 1, 2, 1, 1, 1, 1, 1};
    int bases[8] = '{0, 0, 4, 7, 7, 0, 6, 0};
    int gains[8] = '{64, 0, 64, 64, 80, 0, 64, 0};
    bit [7:0] stopped = 8'h49;

    // Slot 2 sends zeros until its gain has changed
    fixed_on[2] = 1'b1;
    configure(widths, bases, gains, 8'h4D, 16, 1'b0, 0);
    start_run();
    wait_pools(8'h4D, 4000, "reenable, initial grant");
    reg_write(CTRL, 32'h0);
    core_clocks(OUTPUT_QUIET_CYCLES + 2);

    // With run at 0 slots 0, 3 and 6 spend their grants, which fills their units
    for (int k = 0; k < 8; k++) link_map[k] = k < 4 ? 0 : k < 6 ? 3 : 6;
    for (int s = 0; s < 8; s++) send_on[s] = stopped[s];
    for (int k = 0; k < 2000 && (pool[0] != 0 || pool[3] != 0 || pool[6] != 0); k++) core_clocks(1);
    for (int s = 0; s < 8; s++) send_on[s] = 1'b0;
    for (int k = 0; k < 8; k++) link_map[k] = -1;
    core_clocks(8);
    check_error(32'h0, "reenable, units filled with run at 0");
    start_run();
    start_traffic(8'h4D);
    wait_started(8'h4D);
    traffic_rounds(40);
    check_gaps(8'h4D, "reenable, full queues");

    // Stopped at whole rounds, and slot 0 one zero sample further
    stop_traffic(stopped);
    fixed_on[0] = 1'b1;
    fixed_i[0] = 12'd0;
    fixed_q[0] = 12'd0;
    send_left[0] = 1;
    send_on[0] = 1'b1;
    build_link_map();
    for (int k = 0; k < 100 && send_left[0] != 0; k++) core_clocks(1);
    core_clocks(2);
    send_on[0] = 1'b0;
    fixed_on[0] = 1'b0;
    if (send_left[0] != 0) fail("bench: reenable, slot 0 did not send its extra sample");
    build_link_map();

    // The switch zeroes the pools of the stopped slots. Credits of their queued samples
    // still come back to them, and the balance below counts them.
    for (int s = 0; s < 8; s++) begin
      if (!stopped[s]) continue;
      disable_slot(s);
      pool[s] = 0;
    end
    reg_expect(DRAINED, 32'h0, 32'hFF, "reenable, stopped with full queues");
    raw_write(SLOT_CFG + 8'd4, 32'(slot_cfg_word(1, 7, gains[4], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, slot 4 enabled on unit 7 before it drained");
    reg_expect(SLOT_CFG + 8'd4, 32'h0, 32'h07FF_003F, "reenable, SLOT_CFG[4] after the refused enable");
    raw_write(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 6, gains[6], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, slot 6 enabled again before unit 6 drained");
    reg_expect(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 6, gains[6], 1'b0)), 32'h07FF_003F,
               "reenable, SLOT_CFG[6] after the refused enable");
    raw_write(SLOT_CFG, 32'(slot_cfg_word(4, 0, gains[0], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, slot 0 enabled again before units 0 to 3 drained");
    reg_expect(SLOT_CFG, 32'(slot_cfg_word(4, 0, gains[0], 1'b0)), 32'h07FF_003F,
               "reenable, SLOT_CFG[0] after the refused enable");
    pool[0] = 0;
    pool[3] = 0;
    pool[6] = 0;

    // Running slot 2 on units 4 and 5: moves are refused, a new gain is taken
    raw_write(SLOT_CFG + 8'd2, 32'(slot_cfg_word(4, 4, gains[2], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, running slot 2 widened");
    raw_write(SLOT_CFG + 8'd2, 32'(slot_cfg_word(2, 6, gains[2], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, running slot 2 moved to units 6 and 7");
    raw_write(SLOT_CFG + 8'd2, 32'(slot_cfg_word(1, 4, gains[2], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, running slot 2 narrowed");
    reg_expect(SLOT_CFG + 8'd2, 32'(slot_cfg_word(2, 4, gains[2], 1'b1)), 32'h07FF_003F,
               "reenable, SLOT_CFG[2] after refused moves");
    reg_write(SLOT_CFG + 8'd2, 32'(slot_cfg_word(2, 4, 100, 1'b1)));
    check_error(32'h0, "reenable, gain of running slot 2");
    reg_expect(SLOT_CFG + 8'd2, 32'(slot_cfg_word(2, 4, 100, 1'b1)), 32'h07FF_003F, "reenable, SLOT_CFG[2] after a new gain");
    slot_gain[2] = 100;
    slot_stream[2].gain = 100;
    fixed_on[2] = 1'b0;

    // Every queued sample returns its credit to its own slot, and no more
    reg_poll(DRAINED, 32'hCF, 32'hCF, 200, "reenable, drain of the stopped slots");
    core_clocks(16);
    check_pools_full(stopped, "reenable, after draining");
    for (int s = 0; s < 8; s++) if (stopped[s]) zero_pool(s);

    // Enabled on drained units, each slot gets its grant and sends at full rate
    enable_slot(4, 1, 7, gains[4]);
    enable_slot(6, 1, 6, gains[6]);
    enable_slot(0, 4, 0, gains[0]);
    check_error(32'h0, "reenable, enables on drained units");
    begin_traffic(8'h51);
    traffic_rounds(60);
    drain_and_stop(8'h55, 8'hFF, "reenable");

    // Drained two-unit slot 2 narrowed while enabled
    raw_write(SLOT_CFG + 8'd2, 32'(slot_cfg_word(1, 4, 100, 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, drained slot 2 narrowed while enabled");
    reg_expect(SLOT_CFG + 8'd2, 32'(slot_cfg_word(2, 4, 100, 1'b1)), 32'h07FF_003F,
               "reenable, SLOT_CFG[2] after the refused narrowing");

    // Slot 1 enabled on drained unit 6, which slot 6 covers
    raw_write(SLOT_CFG + 8'd1, 32'(slot_cfg_word(1, 6, 64, 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, slot 1 enabled inside the range of slot 6");
    reg_expect(SLOT_CFG + 8'd1, 32'h0, 32'h07FF_003F, "reenable, SLOT_CFG[1] after the refused enable");

    // Slot 6 puts four samples in unit 6 with run at 0, so the unit stays undrained
    stop_run();
    for (int k = 0; k < 8; k++) link_map[k] = 6;
    send_left[6] = 4;
    send_on[6] = 1'b1;
    for (int k = 0; k < 100 && send_left[6] != 0; k++) core_clocks(1);
    core_clocks(2);
    send_on[6] = 1'b0;
    if (send_left[6] != 0) fail("bench: reenable, slot 6 did not send its four samples");
    for (int k = 0; k < 8; k++) link_map[k] = -1;
    disable_slot(6);
    pool[6] = 0;
    reg_expect(DRAINED, 32'h0, 32'h40, "reenable, unit 6 after slot 6 stopped");

    // Moved to unit 7 while disabled, then enabled there after slot 4 leaves it
    disable_slot(4);
    zero_pool(4);
    reg_write(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 7, gains[6], 1'b0)));
    check_error(32'h0, "reenable, disabled slot 6 moved to unit 7");
    reg_expect(DRAINED, 32'h80, 32'hC0, "reenable, units 6 and 7 before slot 6 is enabled");
    raw_write(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 7, gains[6], 1'b1)));
    check_error(ERR_CTRL_REFUSED, "reenable, slot 6 enabled on unit 7 while it owns undrained unit 6");
    reg_expect(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 7, gains[6], 1'b0)), 32'h07FF_003F,
               "reenable, SLOT_CFG[6] after the refused enable");

    // The restarted session starts behind the samples of unit 6, so it is not compared
    start_run();
    session_compare = 1'b0;
    reg_poll(DRAINED, 32'hFF, 32'hFF, 200, "reenable, drain of unit 6");
    core_clocks(16);
    check_pools_full(8'h40, "reenable, slot 6 after unit 6 drained");
    zero_pool(6);
    enable_slot(6, 1, 7, gains[6]);
    check_error(32'h0, "reenable, slot 6 enabled on unit 7 after unit 6 drained");
    reg_expect(SLOT_CFG + 8'd6, 32'(slot_cfg_word(1, 7, gains[6], 1'b1)), 32'h07FF_003F,
               "reenable, SLOT_CFG[6] after the enable on unit 7");
    begin_traffic(8'h40);
    traffic_rounds(20);
    drain_and_stop(8'h40, 8'hFF, "reenable, slot 6 on unit 7");
    stop_run();
    check_error(32'h0, "reenable");
  endtask

  // A wide slot whose units level 1 reads out of their fill order, with a switch that
  // spends every credit in the cycle after it arrives. Level 1 reads node 1 first and
  // unit 0 last in every round. Widths 4, 2 and 8 in turn.
  task automatic test_wide_credit();
    int case_widths[3] = '{4, 2, 8};
    int case_gains[3] = '{64, 90, 40};
    int nodes[4] = '{1, 2, 3, 0};

    foreach (case_widths[c]) begin
      int width = case_widths[c];
      int widths[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
      sfb_schedule schedule = new();
      string what;
      what = $sformatf("wide_credit, width %0d", width);

      for (int u = 0; u < width; u++) widths[u] = width;
      set_frame(8);
      schedule.build(widths, frame_len, 1'b0, 0);
      for (int pair = 0; pair < 4; pair++) begin
        for (int k = 0; k < 2; k++) begin
          int child = 2 * nodes[pair] + (nodes[pair] == 0 ? 1 - k : k);
          schedule.words[0][2 * pair + k] = sched_word(1'b1, widths[2 * nodes[pair]] >= 2, child, 0);
        end
      end
      write_schedule(schedule);
      swap_now();
      enable_slot(0, width, 0, case_gains[c]);
      start_run();
      for (int k = 0; k < 8; k++) link_map[k] = 0;
      send_on[0] = 1'b1;
      wait_started(8'h01);
      traffic_rounds(50);
      check_error(32'h0, {what, ", credits spent at once"});
      traffic_rounds(30);

      // A slot that is read in every cycle gets the rest of its grant only once its
      // queues have emptied, one credit a cycle, which can outlast the drain
      stop_traffic(8'h01);
      reg_poll(DRAINED, 32'hFF, 32'hFF, 100, {what, ", drain"});
      wait_pools(8'h01, 2000, {what, ", after draining"});

      // Enabled again on its drained units, the slot is sent to by a switch that keeps
      // only four credits a unit in use. The reserve is set against the whole grant,
      // which arrives before the first sample since no credit is returned until then.
      disable_slot(0);
      zero_pool(0);
      enable_slot(0, width, 0, case_gains[c]);
      reserve[0] = capacity[0] - 4 * width;
      for (int k = 0; k < 8; k++) link_map[k] = 0;
      send_on[0] = 1'b1;
      wait_started(8'h01);
      traffic_rounds(20);
      for (int s = 0; s < 8; s++) credit_gap_max[s] = 0;
      credit_gap_watch = 1'b1;
      traffic_rounds(60);
      credit_gap_watch = 1'b0;
      note($sformatf("%s: longest gap between credits %0d cycles", what, credit_gap_max[0]));
      if (credit_gap_max[0] > ROUND_CYCLES + 4) fail($sformatf("%s: %0d cycles without a credit", what, credit_gap_max[0]));
      check_gaps(8'h01, what);

      stop_traffic(8'h01);
      reg_poll(DRAINED, 32'hFF, 32'hFF, 100, {what, ", drain"});
      core_clocks(16);
      check_pools_full(8'h01, {what, ", after draining"});
      stop_run();
      check_error(32'h0, what);
      disable_slot(0);
      zero_pool(0);
    end

    // A grant is sent only while run is set, and a disable cancels what is left of it
    enable_slot(0, 8, 0, 40);
    core_clocks(32);
    disable_slot(0);
    zero_pool(0);
    start_run();
    core_clocks(grant_of(8) + 200);
    if (credits_in[0] != 0) fail($sformatf("wide_credit: %0d credits of a grant cancelled by a disable", credits_in[0]));
    stop_run();
    check_error(32'h0, "wide_credit, cancelled grant");
  endtask

  // Search for the number of reads that each slot made before a restart. The session
  // after it must match the model for one count, counted from the stop's ROUND value.
  task automatic compare_restart(input int reads_before[8], input int table_set, input bit [7:0] slots,
                                 input string what, output int best_shift);
    int best = -1;
    best_shift = 0;
    for (int shift = -4; shift <= 4; shift++) begin
      sfb_model model = new();
      logic [31:0] expected[$];
      int mismatches = 0;
      model.frame_len = frame_len;
      model.add_tables(table_mem[table_set]);
      for (int s = 0; s < 8; s++) begin
        sfb_stream stream;
        int from;
        if (!slots[s]) continue;
        stream = new(s, slot_width[s], slot_base[s], slot_gain[s]);
        stream.start_round = 0;
        from = (reads_before[s] + shift) * slot_width[s];
        for (int k = from; k < slot_stream[s].data.size(); k++) stream.data.push_back(slot_stream[s].data[k]);
        model.streams.push_back(stream);
      end
      model.run(captured.size(), expected);
      for (int n = compare_from; n < captured.size(); n++) begin
        if (captured[n] !== expected[n]) mismatches++;
        if (captured_sof[n] != ((n % frame_len) == 0)) mismatches++;
      end
      if (best < 0 || mismatches < best) begin
        best = mismatches;
        best_shift = shift;
      end
    end
    note($sformatf("%s: %0d outputs, %0d compared from %0d, %0d mismatches at the best count of reads (shift %0d)",
                   what, captured.size(), captured.size() - compare_from, compare_from, best, best_shift));
    if (captured.size() - compare_from < 512) fail($sformatf("bench: %s: only %0d outputs compared", what,
                                                              captured.size() - compare_from));
    if (best != 0) fail($sformatf("%s: %0d outputs differ from the model for every count of reads before the restart",
                                  what, best));
    compared_total += captured.size() - compare_from;
  endtask

  // Run cleared with a swap pending, and in the same write as a swap, with a two-unit and
  // a four-unit slot in forward mode. The restarted sessions start with the filter state
  // of the last, so their first 64 rounds are not compared.
  task automatic test_stop_swap();
    int widths[8] = '{2, 1, 1, 4, 1, 1, 1, 1};
    int bases[8] = '{0, 2, 3, 4, 0, 0, 0, 0};
    int gains[8] = '{64, 80, 50, 70, 0, 0, 0, 0};
    int units[8];
    int reads_before[8];
    int shift;
    logic [31:0] data;
    longint stop_cycle;

    configure(widths, bases, gains, 8'h0F, 256, 1'b0, 0);
    unit_widths_of(widths, bases, 8'h0F, units);
    start_run();
    begin_traffic(8'h0F);
    traffic_rounds(40);

    // CTRL = 3 early in a frame, run cleared about 50 cycles later
    load_schedule(units, 1'b1, 11);
    for (int k = 0; k < 40; k++) begin
      reg_read(ROUND, data);
      if (data[4:0] <= 5'd8) break;
      core_clocks(8 * (32 - data[4:0]));
    end
    raw_write(CTRL, CTRL_RUN | CTRL_SWAP);
    stop_cycle = cycle + 50;
    reg_expect(CTRL, CTRL_RUN | CTRL_SWAP, 32'h7, "stop_swap, swap pending while running");
    while (cycle < stop_cycle) core_clocks(1);
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, 32'h7, "stop_swap, run cleared with a swap pending");
    active_table = 1 - active_table;
    reg_expect(STATUS, 32'(active_table), 32'h1, "stop_swap, STATUS.active after run was cleared");
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    reg_read(ROUND, data);
    for (int s = 0; s < 8; s++) reads_before[s] = slot_stream[s] == null ? 0 : int'(data[15:0]) - slot_stream[s].start_round;

    // Restart on table b
    start_run();
    session_compare = 1'b0;
    compare_from = DRAIN_ROUNDS * ROUND_CYCLES;
    traffic_rounds(150);

    // Stop and swap in one write
    load_schedule(units, 1'b1, 23);
    for (int k = 0; k < 40; k++) begin
      reg_read(ROUND, data);
      if (data[4:0] <= 5'd8) break;
      core_clocks(8 * (32 - data[4:0]));
    end
    reg_write(CTRL, CTRL_SWAP);
    reg_expect(CTRL, 32'h0, 32'h7, "stop_swap, run cleared and swap in one write");
    reg_expect(STATUS, 32'(1 - active_table), 32'h1, "stop_swap, STATUS.active after a stop and swap");
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    compare_restart(reads_before, active_table, 8'h0F, "stop_swap, after a stop with a swap pending", shift);
    active_table = 1 - active_table;
    reg_read(ROUND, data);
    for (int s = 0; s < 8; s++) reads_before[s] += shift + int'(data[15:0]);

    // Restart on the third table
    start_run();
    session_compare = 1'b0;
    compare_from = DRAIN_ROUNDS * ROUND_CYCLES;
    traffic_rounds(120);
    drain_and_stop(8'h0F, 8'hFF, "stop_swap");
    reg_write(CTRL, 32'h0);
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    compare_restart(reads_before, active_table, 8'h0F, "stop_swap, after a stop and swap in one write", shift);

    // Run set and swap in one write, so round 0 is read from the new table. The session
    // follows a drain whose underflow rounds the read count does not know, so its outputs
    // are not compared.
    load_schedule(units, 1'b1, 37);
    active_table = 1 - active_table;
    reg_write(CTRL, CTRL_RUN | CTRL_SWAP);
    session_compare = 1'b0;
    reg_read(ROUND, data);
    if (data[15:0] >= 16'(frame_len / ROUND_CYCLES)) fail("bench: stop_swap, CTRL read after the first frame");
    reg_expect(CTRL, CTRL_RUN, 32'h7, "stop_swap, swap with run set in one write, within the first frame");
    reg_expect(STATUS, 32'(active_table), 32'h1, "stop_swap, STATUS.active after run and swap in one write");
    for (int s = 0; s < 4; s++) send_left[s] = -1;
    start_traffic(8'h0F);
    traffic_rounds(100);

    // Run cleared and MBIST started in one write. SLOT_UNDERFLOW still counts the
    // rounds of the last drain, so the gaps are not checked here.
    stop_traffic(8'h0F);
    reg_poll(DRAINED, 32'hFF, 32'hFF, 100, "stop_swap, drain after run and swap in one write");
    core_clocks(16);
    check_pools_full(8'h0F, "stop_swap, after run and swap in one write");
    reg_write(CTRL, CTRL_MBIST);
    reg_expect(CTRL, 32'h0, 32'h7, "stop_swap, CTRL after run cleared with an MBIST start");
    reg_expect(STATUS, 32'h8, 32'hE, "stop_swap, STATUS after run cleared with an MBIST start");
    check_error(ERR_CTRL_REFUSED, "stop_swap, MBIST started in the write that clears run");
    core_clocks(OUTPUT_QUIET_CYCLES + 2);
    check_error(32'h0, "stop_swap");
  endtask

  // The scoreboard against the model's vectors
  logic [31:0] vector[VECTOR_WORDS];

  task automatic test_model();
    string files[4] = '{"tests/cases/model_8x1.hex", "tests/cases/model_mixed.hex",
                        "tests/cases/model_wide8.hex", "tests/cases/model_swap.hex"};
    logic [10:0] clips[4] = '{11'h700, 11'h000, 11'h701, 11'h000};   // as model/gen_vectors.py prints them
    foreach (files[f]) begin
      sfb_model model = new();
      logic [31:0] expected[$];
      int outputs;
      int mismatches = 0;
      int table_errors = 0;
      sfb_schedule schedule = new();
      int units[8];

      for (int k = 0; k < VECTOR_WORDS; k++) vector[k] = 32'hDEAD_BEEF;
      $readmemh(files[f], vector);
      if (vector[0] !== FORMAT_TAG) begin
        fail($sformatf("model: %s is missing or not a vector file", files[f]));
        continue;
      end
      if (vector[1] != HB_TAPS) begin
        fail($sformatf("model: %s was made for HB_TAPS %0d, the package has %0d", files[f], vector[1], HB_TAPS));
        continue;
      end
      model.frame_len = int'(vector[2]);
      outputs = int'(vector[3]);
      for (int set = 0; set < (vector[5] == NO_SWAP ? 1 : 2); set++) begin
        for (int k = 0; k < 768; k++) model.tables.push_back(vector[(set == 0 ? TABLE_BASE_A : TABLE_BASE_B) + k][15:0]);
      end
      if (vector[5] != NO_SWAP) model.swap_t.push_back(longint'(vector[5]));
      for (int number = 0; number < int'(vector[4]); number++) begin
        int word = STREAM_BASE + STREAM_WORDS * number;
        sfb_stream stream = new(number, int'(vector[word]), int'(vector[word + 1]), int'(vector[word + 2]));
        stream.start_round = int'(vector[word + 3]);
        for (int k = 0; k < int'(vector[word + 5]); k++) begin
          stream.data.push_back(vector[int'(vector[6]) + int'(vector[word + 4]) + k]);
        end
        if (vector[word + 7] != 0) begin
          stream.gap_before.push_back(int'(vector[word + 6]));
          stream.gap_length.push_back(int'(vector[word + 7]));
        end
        model.streams.push_back(stream);
      end

      model.run(outputs, expected);
      foreach (model.errors[k]) fail($sformatf("model: %s: %s", files[f], model.errors[k]));
      if (model.clip !== clips[f]) fail($sformatf("model: %s: CLIP %03h from the scoreboard, %03h from the model", files[f],
                                                      model.clip, clips[f]));
      for (int n = 0; n < outputs; n++) begin
        logic [31:0] reference = vector[int'(vector[7]) + n];
        if (expected[n] !== reference) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("model: %s output %0d: scoreboard %0d,%0d, model %0d,%0d", files[f], n,
                           upper16(expected[n]), lower16(expected[n]), upper16(reference), lower16(reference)));
          end
        end
      end

      // The bench's own builder gives the model's unshuffled tables
      if (f == 0 || f == 2) begin
        for (int u = 0; u < 8; u++) units[u] = f == 0 ? 1 : 8;
        schedule.build(units, model.frame_len, 1'b0, 0);
        for (int level = 0; level < 3; level++) begin
          for (int entry = 0; entry < model.frame_len; entry++) begin
            if (schedule.words[level][entry] !== model.table_word(0, level, entry)) table_errors++;
          end
        end
        if (table_errors != 0) fail($sformatf("model: %s: %0d schedule words differ from the bench's builder", files[f], table_errors));
      end
      compared_total += outputs;
      note($sformatf("model: %s, %0d outputs, %0d mismatches", files[f], outputs, mismatches));
    end
    check_reset_values(8'h00, "model, reset values");
  endtask

  // ===================================================================
  // MAIN
  // ===================================================================

  real watchdog_ns = 4.0e6;

  // +test takes one test or several separated by commas, each from a full reset
  string test_list[$];

  initial begin
    string names;
    $timeformat(-9, 1, "", 0);
    names = test_name;
    void'($value$plusargs("test=%s", names));
    void'($value$plusargs("rounds=%d", workload_rounds));
    test_list.push_back("");
    for (int k = 0; k < names.len(); k++) begin
      if (names[k] == ",") test_list.push_back("");
      else test_list[test_list.size() - 1] = {test_list[test_list.size() - 1], names.substr(k, k)};
    end
    foreach (test_list[k]) begin
      test_name = test_list[k];
      if (k > 0) begin
        close_session("end of test");
        note($sformatf("next test %s", test_name));
      end
      run_test();
    end
    close_session("end of test");
    note($sformatf("%0d outputs compared, %0d credits seen", compared_total, credit_total));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  task automatic run_test();
    reset_all();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "wide8": test_wide8();
      "reconfig": test_reconfig();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "quiet": test_quiet();
      "mbist": test_mbist();
      "credit": test_credit();
      "review": test_review();
      "model": test_model();
      "clip": test_clip();
      "reg_core_reset": test_reg_core_reset();
      "reg_early_ack": test_reg_early_ack();
      "reg_drop": test_reg_drop();
      "lag_limit": test_lag_limit();
      "reenable": test_reenable();
      "wide_credit": test_wide_credit();
      "stop_swap": test_stop_swap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // The watchdog allows each test of the run its own 4 ms
  initial begin
    #1.0;
    #(watchdog_ns * test_list.size() - 1.0);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
