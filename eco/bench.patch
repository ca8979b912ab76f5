--- a/tb/sfb_tb_pkg.sv
+++ b/tb/sfb_tb_pkg.sv
@@ -44,6 +44,10 @@
     return sat16((longint'(value) * gain + 32) >>> 6);
   endfunction
 
+  function automatic bit full_scale(logic [31:0] data);
+    return data[31:16] inside {16'h7FFF, 16'h8000} || data[15:0] inside {16'h7FFF, 16'h8000};
+  endfunction
+
   function automatic int upper16(logic [31:0] data);
     return int'($signed(data[31:16]));
   endfunction
@@ -175,6 +179,7 @@
     longint swap_t[$];                 // cycle at which set k+1 becomes active
     sfb_stream streams[$];
     string errors[$];
+    logic [10:0] clip;                 // CLIP after the run, see run()
 
     function void add_tables(logic [15:0] words[3][256]);
       for (int level = 0; level < 3; level++) begin
@@ -190,7 +195,10 @@
       if (errors.size() < 8) errors.push_back(text);
     endfunction
 
-    // Expected east-port samples 0..outputs-1
+    // Expected east-port samples 0..outputs-1, and CLIP once the run has ended
+    // with the last of them. Every delivered sample counts at ingress. The node
+    // bits count words written up to the level-3 read of the last output,
+    // forwarded words included.
     function void run(int outputs, ref logic [31:0] result[$]);
       int cycles = outputs + OUTPUT_OFFSET + 2 * ROUND_CYCLES;
       int rounds = cycles / ROUND_CYCLES + 1;
@@ -210,6 +218,7 @@
 
       result.delete();
       for (int n = 0; n < outputs; n++) result.push_back('0);
+      clip = '0;
       leaf = new[8 * rounds];
       owner = new[8 * rounds];
       input2 = new[4 * depth2];
@@ -232,6 +241,12 @@
       // LEAF STREAMS
       foreach (streams[number]) begin
         sfb_stream stream = streams[number];
+        foreach (stream.data[k]) begin
+          if (stream.slot < 8 && full_scale(pack16(ingress(upper16(stream.data[k]), stream.gain),
+                                                   ingress(lower16(stream.data[k]), stream.gain)))) begin
+            clip[stream.slot] = 1'b1;
+          end
+        end
         if (stream.data.size() == 0) continue;
         if (stream.start_round < 0) begin
           error($sformatf("slot %0d has samples but no start round", stream.slot));
@@ -341,6 +356,7 @@
               if (forward) value = phase == 0 ? lower_sample : upper_sample;
               else if (phase == 0) value = combine(lower_even_i, lower_even_q, upper_even_i, upper_even_q, index);
               else value = combine(lower_odd_i, lower_odd_q, upper_odd_i, upper_odd_q, index);
+              if (t < outputs + OUTPUT_OFFSET && full_scale(value)) clip[8 + level] = 1'b1;
               if (level == 0) input2[node * depth2 + index] = value;
               else if (level == 1) input3[node * depth3 + index] = value;
               else if (index < outputs) result[index] = value;
--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [7:0] SCHED_PTR = 8'h06;
   localparam logic [7:0] SCHED_DATA = 8'h07;
   localparam logic [7:0] ROUND = 8'h08;
+  localparam logic [7:0] CLIP = 8'h09;
   localparam logic [7:0] SLOT_CFG = 8'h10;
   localparam logic [7:0] SLOT_UNDERFLOW = 8'h18;
   localparam logic [7:0] SLOT_START = 8'h20;
@@ -36,6 +37,9 @@
   localparam int READY_RISE_CYCLES = 4;      // core_rst_n release to sw_ready
   localparam int ACCESS_TIMEOUT = 200;       // cfg_clk cycles
   localparam int MARCH_CYCLES = 10 * 256;    // March C- operations on 256 words
+  localparam real CFG_PERIOD = 40.0;
+  localparam int ACCESS_EDGES = 3;           // first core_clk edge after the request level rises to the access
+  localparam int SETTLE_ROUNDS = 40;         // a lone sample has left the tree by then
 
   // CLOCKS
   real core_period = 7.518;
@@ -49,7 +53,7 @@
 
   initial begin
     #3.3;
-    forever #20.0 cfg_clk = ~cfg_clk;
+    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
   end
 
   // DUT
@@ -172,6 +176,25 @@
   bit credit_gap_watch = 1'b0;
   int credit_total = 0;
 
+  // SAMPLE VALUES
+  bit fixed_on[8] = '{default: 1'b0};        // send fixed_i, fixed_q instead of random data
+  logic [11:0] fixed_i[8] = '{default: 12'h000};
+  logic [11:0] fixed_q[8] = '{default: 12'h000};
+  int special_slot = -1;                     // one sample of special_i, special_q at the slot's
+  longint special_from = 0;                  // first offer taken at or after edge special_from
+  logic [11:0] special_i = '0;
+  logic [11:0] special_q = '0;
+  bit held_special = 1'b0;
+  longint special_sent = -1;                 // edge that took it with sw_ready high
+
+  // CLIP
+  logic [10:0] clip_expected = '0;           // the model's CLIP over the sessions since core reset
+  logic [10:0] clip_union = '0;              // every CLIP value read since core reset
+  bit clip_known = 1'b1;                     // every sample written since then was in a compared session
+  bit east_watch = 1'b0;
+  longint east_full_scale[$];                // edges that loaded a full-scale word into fmt_i, fmt_q
+  realtime core_edge_time = 0.0;
+
   // RESET STATE
   int reset_edges = 0;
   int release_edges = 0;
@@ -338,11 +361,14 @@
     if (!session_open) return;
     session_open = 1'b0;
     if (!session_compare) begin
+      clip_known = 1'b0;
       note($sformatf("session %0d closed (%s): %0d outputs, not compared", session_count, why,
                      captured.size()));
       return;
     end
     session_model.run(captured.size(), expected);
+    if (compare_from == 0) clip_expected |= session_model.clip;
+    else clip_known = 1'b0;
     foreach (session_model.errors[k]) fail($sformatf("model: %s", session_model.errors[k]));
     for (int n = 0; n < captured.size(); n++) begin
       bit sof_expected = (n % session_model.frame_len) == 0;
@@ -374,6 +400,7 @@
 
   always @(posedge core_clk) begin
     cycle++;
+    core_edge_time = $realtime;
 
     if (!core_rst_n) begin
       reset_edges++;
@@ -450,17 +477,26 @@
     if (session_open && !run_on && cycle >= output_quiet_from) close_session("run cleared");
   endtask
 
+  // Full-scale words at the east port, seen mid-cycle against the edge that loaded them.
+  // At the edge itself the order of the bench and a gated output register is open.
+  always @(negedge core_clk) begin
+    if (east_watch && fmt_valid === 1'b1 && full_scale({fmt_i, fmt_q})) east_full_scale.push_back(cycle);
+  end
+
   task automatic switch_step();
     int position = int'(cycle % 8);
     int s;
 
     // sample taken at this edge
     if (held_valid && sw_ready === 1'b1 && core_rst_n) begin
+      if (held_special) special_sent = cycle;
       if (held_legal) begin
         samples_out[held_slot]++;
         slot_stream[held_slot].data.push_back({{4{sw_i[11]}}, sw_i, {4{sw_q[11]}}, sw_q});
+        if (!session_open) clip_known = 1'b0;
       end
     end
+    held_special = 1'b0;
 
     // pools are zeroed while sw_ready is low
     if (sw_ready !== 1'b1 || !core_rst_n) begin
@@ -499,6 +535,16 @@
     sw_slot <= 3'(held_slot);
     sw_i <= held_valid ? 12'($urandom) : 12'h000;
     sw_q <= held_valid ? 12'($urandom) : 12'h000;
+    if (held_valid && fixed_on[held_slot]) begin
+      sw_i <= fixed_i[held_slot];
+      sw_q <= fixed_q[held_slot];
+    end
+    if (held_valid && held_slot == special_slot && cycle + 1 >= special_from) begin
+      sw_i <= special_i;
+      sw_q <= special_q;
+      held_special = 1'b1;
+      special_slot = -1;
+    end
   endtask
 
   // ===================================================================
@@ -508,6 +554,9 @@
   // Core reset clears the register file, the table select and the switch's pools
   always @(negedge core_rst_n) begin
     close_session("core reset");
+    clip_expected = '0;
+    clip_union = '0;
+    clip_known = 1'b1;
     run_on = 1'b0;
     run_stopping = 1'b0;
     mbist_window = 1'b0;
@@ -556,6 +605,7 @@
     reg_expect(MBIST_FAIL, 32'h0, 32'hFFF, what);
     reg_expect(SCHED_PTR, 32'h0, 32'h3FF, what);
     reg_expect(ROUND, 32'h0, 32'hFFFF, what);
+    reg_expect(CLIP, 32'h0, 32'hFFFF_FFFF, what);
     for (int s = 0; s < 8; s++) begin
       if (!skip_cfg[s]) reg_expect(SLOT_CFG + 8'(s), 32'h0, 32'h07FF_003F, what);
       reg_expect(SLOT_UNDERFLOW + 8'(s), 32'h0, 32'hFFFF, what);
@@ -667,6 +717,7 @@
   task automatic stop_run();
     reg_write(CTRL, 32'h0);
     core_clocks(OUTPUT_QUIET_CYCLES + 2);
+    check_clip_model();
   endtask
 
   // Each sending slot is offered in as many cycles of a round as it has units. Running
@@ -915,6 +966,159 @@
   endtask
 
   // ===================================================================
+  // CLIP REGISTER
+  // ===================================================================
+
+  task automatic read_clip(output logic [31:0] data);
+    reg_read(CLIP, data);
+    if (data[31:11] !== 21'h0) fail($sformatf("CLIP reads %08h, bits 31:11 are not 0", data));
+    clip_union |= data[10:0];
+  endtask
+
+  task automatic expect_clip(input logic [10:0] expected, input logic [10:0] mask, input string what);
+    logic [31:0] data;
+    read_clip(data);
+    if ((data[10:0] & mask) !== (expected & mask)) begin
+      fail($sformatf("%s: CLIP reads %03h, expected %03h under %03h", what, data[10:0], expected, mask));
+    end
+  endtask
+
+  // Between runs a clear also restarts the comparison with the model
+  task automatic clear_clip(input string what);
+    logic [31:0] data;
+    read_clip(data);
+    raw_write(CLIP, 32'h7FF);
+    expect_clip(11'h0, 11'h7FF, {what, ", after clearing"});
+    if (!session_open) begin
+      clip_expected = '0;
+      clip_union = '0;
+      clip_known = 1'b1;
+    end
+  endtask
+
+  // Every bit read since core reset against the model's sessions. A bit that was
+  // set and cleared without a read in between escapes this check.
+  task automatic check_clip_model();
+    logic [31:0] data;
+    if (!clip_known) return;
+    read_clip(data);
+    if (clip_union !== clip_expected) begin
+      fail($sformatf("CLIP has read %03h since core reset, the model gives %03h", clip_union, clip_expected));
+    end
+  endtask
+
+  task automatic send_special(input int s, input logic [11:0] value_i, input logic [11:0] value_q,
+                              input string what);
+    special_i = value_i;
+    special_q = value_q;
+    special_from = 0;
+    special_sent = -1;
+    special_slot = s;
+    for (int k = 0; k < 200 && special_sent < 0; k++) core_clocks(1);
+    if (special_sent < 0) fail($sformatf("bench: %s: the sample for slot %0d was never sent", what, s));
+  endtask
+
+  // Register access at a known core_clk edge, with a special sample of slot s taken
+  // `offset` edges from it, at an edge that is `phase` modulo 8. The core sees the
+  // request level through two flops, copies the request on the next edge and acts on
+  // the one after, the fourth core_clk edge after the cfg_clk edge that raises the
+  // level. At 7.518 ns no core_clk edge meets a cfg_clk edge, so the count is exact.
+  task automatic timed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                              input int s, input logic [11:0] value, input longint offset, input int phase,
+                              output longint access_edge, output logic [31:0] read_data);
+    int lead = 0;
+    realtime level_rise;
+    longint sample_edge;
+    cfg_edge();
+    for (int n = 2; n < 400 && lead == 0; n++) begin
+      level_rise = $realtime - 1.0 + CFG_PERIOD * n;
+      access_edge = cycle + longint'($floor((level_rise - core_edge_time) / core_period)) + 1 + ACCESS_EDGES;
+      sample_edge = access_edge + offset;
+      if (sample_edge > cycle + 2 && sample_edge % 8 == phase) lead = n;
+    end
+    special_i = value;
+    special_q = value;
+    special_from = sample_edge;
+    special_sent = -1;
+    special_slot = s;
+    repeat (lead - 1) cfg_edge();
+    reg_addr = address;
+    reg_we = write;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    cfg_edge();
+    reg_finish(address, read_data);
+    if (special_sent != sample_edge) begin
+      fail($sformatf("bench: timed sample for slot %0d taken at edge %0d, planned for %0d", s, special_sent,
+                     sample_edge));
+    end
+  endtask
+
+  // Edge at which the one full-scale word of the last special sample reached the east port
+  task automatic east_word(input longint latency, output longint word);
+    for (int k = 0; k < latency + 200 && east_full_scale.size() == 0; k++) core_clocks(1);
+    core_clocks(16);
+    if (east_full_scale.size() != 1) begin
+      fail($sformatf("bench: %0d full-scale words at the east port for one sample", east_full_scale.size()));
+    end
+    word = east_full_scale.size() > 0 ? east_full_scale[0] : 0;
+    east_full_scale.delete();
+  endtask
+
+  // CLIP[10] against the east-port word that sets it. Reads, one a trial, find the
+  // first access edge after the word at which the bit shows, which must be within 8
+  // cycles. A read cannot take the register before the edge at which a write to it
+  // acts, so a clear at the last edge where the bit did not yet show is no later than
+  // the set, and the bit must stay. Where the read takes the register at that very
+  // edge, this clear meets the set in its cycle.
+  task automatic check_clip_timing(input logic [11:0] value);
+    longint latency;
+    longint access_edge;
+    longint word;
+    logic [31:0] data;
+    int phase;
+    int offset;
+    int first_seen = 1000;
+    int last_unseen = -1000;
+
+    east_watch = 1'b1;
+    east_full_scale.delete();
+    send_special(0, value, value, "clip, east-port latency");
+    east_word(1000, word);
+    latency = word - special_sent;
+    phase = int'(special_sent % 8);
+    note($sformatf("clip: a slot 0 sample reaches the east port %0d cycles after it is taken", latency));
+
+    for (int target = 0; target <= 12; target++) begin
+      raw_write(CLIP, 32'h400);
+      timed_access(1'b0, CLIP, 32'h0, 0, value, -(latency + target), phase, access_edge, data);
+      clip_union |= data[10:0];
+      east_word(latency, word);
+      offset = int'(access_edge - word);
+      if (data[10] && offset < first_seen) first_seen = offset;
+      if (!data[10] && offset > last_unseen) last_unseen = offset;
+      if (target > first_seen) break;
+    end
+    note($sformatf("clip: CLIP[10] reads set from %0d edges after its east-port word", first_seen));
+    if (first_seen > 9) fail($sformatf("clip: CLIP[10] not read until %0d edges after its east-port word", first_seen));
+    if (last_unseen >= first_seen) begin
+      fail($sformatf("clip: CLIP[10] read set %0d edges after its east-port word, clear %0d edges after",
+                     first_seen, last_unseen));
+    end
+    if (last_unseen < 0) fail("bench: no read of CLIP[10] before its east-port word");
+
+    timed_access(1'b1, CLIP, 32'h400, 0, value, -(latency + first_seen - 1), phase, access_edge, data);
+    east_word(latency, word);
+    read_clip(data);
+    if (access_edge - word != first_seen - 1) begin
+      fail($sformatf("bench: clear planned %0d edges after the east-port word, made %0d after", first_seen - 1,
+                     access_edge - word));
+    end
+    if (data[10] !== 1'b1) fail("clip: a clear in the cycle of the set of CLIP[10] cleared it");
+    east_watch = 1'b0;
+  endtask
+
+  // ===================================================================
   // TESTS
   // ===================================================================
 
@@ -1175,7 +1379,7 @@
 
   // Quiet link after reset, register map, and a run with nothing enabled
   task automatic test_quiet();
-    logic [7:0] unused_addresses[6] = '{8'h09, 8'h0F, 8'h28, 8'h3F, 8'h80, 8'hFF};
+    logic [7:0] unused_addresses[6] = '{8'h0A, 8'h0F, 8'h28, 8'h3F, 8'h80, 8'hFF};
     logic [7:0] read_only[6] = '{STATUS, DRAINED, MBIST_FAIL, ROUND, SLOT_UNDERFLOW + 8'd3, SLOT_START + 8'd5};
     int units[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
     logic [31:0] first_round;
@@ -1545,12 +1749,193 @@
     check_error(32'h0, "review");
   endtask
 
+  // CLIP on every slot and level, drops, clear against set, resets and timing
+  task automatic test_clip();
+    int gains[8] = '{2047, 2047, 1024, 1029, 1500, 1100, 1032, 2047};
+    logic [11:0] full_i[8] = '{12'd2047, 12'd0, 12'h800, 12'd0, 12'(-2000), 12'd0, 12'd2047, 12'd2047};
+    logic [11:0] full_q[8] = '{12'd0, 12'h800, 12'd0, 12'd2038, 12'd0, 12'd2047, 12'd0, 12'h800};
+    int widths_2[8] = '{2, 2, 1, 1, 1, 1, 1, 1};
+    int bases_2[8] = '{0, 2, 0, 0, 0, 0, 0, 0};
+    int widths_4[8] = '{4, 4, 1, 1, 1, 1, 1, 1};
+    int bases_4[8] = '{0, 4, 0, 0, 0, 0, 0, 0};
+    int gains_wide[8] = '{1024, 1024, 0, 0, 0, 0, 0, 0};
+    logic [31:0] first;
+    logic [31:0] second;
+
+    // Zero data, with single samples that reach full scale at their slot's gain.
+    // Slot 2 lands on 0x8000 and slot 3 on 0x7FFF exactly, without saturating.
+    for (int s = 0; s < 8; s++) fixed_on[s] = 1'b1;
+    configure(widths_8x1, bases_8x1, gains, 8'hFF, 8, 1'b0, 0);
+    start_run();
+    begin_traffic(8'hFF);
+    traffic_rounds(10);
+    expect_clip(11'h0, 11'h7FF, "clip, zero traffic");
+
+    // 0x7FFE on one rail stays below full scale at every level
+    send_special(6, 12'd2032, 12'd0, "clip, one below full scale");
+    traffic_rounds(SETTLE_ROUNDS);
+    expect_clip(11'h0, 11'h7FF, "clip, a sample of 0x7FFE");
+
+    // 0x8001 sets no slot bit. A rotation turns it into 0x7FFF at a later level, so the
+    // node bits are left to the model.
+    send_special(3, 12'd0, 12'(-2038), "clip, 0x8001");
+    traffic_rounds(2);
+    expect_clip(11'h0, 11'hFF, "clip, a sample of 0x8001");
+
+    for (int s = 0; s < 8; s++) begin
+      send_special(s, full_i[s], full_q[s], $sformatf("clip, slot %0d", s));
+      traffic_rounds(2);
+      expect_clip(11'((2 << s) - 1), 11'hFF, $sformatf("clip, full scale on slot %0d", s));
+    end
+    traffic_rounds(SETTLE_ROUNDS);
+    read_clip(first);
+    read_clip(second);
+    if (second !== first) fail($sformatf("clip: CLIP read %08h, then %08h with nothing written", first, second));
+
+    // Level 1: slots 0 and 1 at 19990 overflow the sum of node 0
+    clear_clip("clip, 8x1");
+    fixed_i[0] = 12'd625;
+    fixed_i[1] = 12'd625;
+    traffic_rounds(20);
+    expect_clip(11'h100, 11'h1FF, "clip, level-1 sum");
+    fixed_i[0] = 12'd0;
+    fixed_i[1] = 12'd0;
+    traffic_rounds(SETTLE_ROUNDS);
+    drain_and_stop(8'hFF, 8'hFF, "clip, 8x1");
+    stop_run();
+
+    // sw_ready low: the switch offers slot 1 at full scale throughout MBIST
+    clear_clip("clip, before MBIST");
+    fixed_i[1] = 12'd2047;
+    fixed_q[1] = 12'h800;
+    run_mbist("clip, full-scale offers while sw_ready is low");
+    expect_clip(11'h0, 11'h7FF, "clip, full-scale offers while sw_ready was low");
+    check_error(32'h0, "clip, full-scale offers while sw_ready was low");
+
+    // Full leaf: every schedule word is invalid after MBIST, so nothing is read. Slot 1
+    // fills unit 1, and enabled again it is granted credits for the full unit.
+    for (int s = 0; s < 8; s++) begin
+      if (s == 1) continue;
+      disable_slot(s);
+      zero_pool(s);
+    end
+    fixed_i[1] = 12'd0;
+    fixed_q[1] = 12'd0;
+    start_run();
+    session_compare = 1'b0;
+    wait_pools(8'h02, 2000, "clip, grant for slot 1");
+    for (int k = 0; k < 8; k++) link_map[k] = 1;
+    send_left[1] = QUEUE_ENTRIES;
+    send_on[1] = 1'b1;
+    for (int k = 0; k < 2000 && send_left[1] != 0; k++) core_clocks(1);
+    core_clocks(8);
+    send_on[1] = 1'b0;
+    check_error(32'h0, "clip, unit 1 filled");
+    disable_slot(1);
+    zero_pool(1);
+    enable_slot(1, 1, 1, gains[1]);
+    for (int k = 0; k < 200 && pool[1] == 0; k++) core_clocks(1);
+    send_left[1] = 1;
+    send_on[1] = 1'b1;
+    send_special(1, 12'd2047, 12'h800, "clip, full leaf");
+    send_on[1] = 1'b0;
+    core_clocks(16);
+    check_error(ERR_LEAF_FULL, "clip, full-scale sample at a full leaf");
+    expect_clip(11'h0, 11'h7FF, "clip, full-scale sample at a full leaf");
+    stop_run();
+
+    // No credit: slots enabled with run at 0 hold none
+    core_rst_n = 1'b0;
+    core_clocks(3);
+    #1.9;
+    core_rst_n = 1'b1;
+    core_clocks(READY_RISE_CYCLES + 2);
+    configure(widths_2, bases_2, gains_wide, 8'h03, 8, 1'b0, 0);
+    stray_slot = 0;
+    send_special(0, 12'h800, 12'h800, "clip, no credit");
+    core_clocks(16);
+    check_error(ERR_NO_CREDIT, "clip, full-scale sample without credit");
+    expect_clip(11'h0, 11'h7FF, "clip, full-scale sample without credit");
+
+    // Level 2: two-unit slots 0 and 1 at 20000 on Q pass level 1 and overflow its sum
+    start_run();
+    begin_traffic(8'h03);
+    traffic_rounds(10);
+    fixed_q[0] = 12'd1250;
+    fixed_q[1] = 12'd1250;
+    traffic_rounds(30);
+    expect_clip(11'h200, 11'h3FF, "clip, level-2 sum");
+
+    // Core reset alone in this traffic, then an access in the first cfg_clk cycle after it
+    #13.1;
+    core_rst_n = 1'b0;
+    core_clocks(4);
+    #2.3;
+    core_rst_n = 1'b1;
+    expect_clip(11'h0, 11'h7FF, "clip, first access after a core reset in traffic");
+    raw_write(CLIP, 32'h7FF);
+    expect_clip(11'h0, 11'h7FF, "clip, after a core reset in traffic");
+
+    // Level 3: four-unit slots 0 and 1 at 20000 pass levels 1 and 2 and overflow the top sum
+    fixed_q[0] = 12'd0;
+    fixed_q[1] = 12'd0;
+    configure(widths_4, bases_4, gains_wide, 8'h03, 8, 1'b0, 0);
+    start_run();
+    begin_traffic(8'h03);
+    traffic_rounds(10);
+    expect_clip(11'h0, 11'h7FF, "clip, zero traffic on four-unit slots");
+    fixed_i[0] = 12'd1250;
+    fixed_i[1] = 12'd1250;
+    traffic_rounds(30);
+    expect_clip(11'h400, 11'h7FF, "clip, level-3 sum");
+    fixed_i[0] = 12'd0;
+    fixed_i[1] = 12'd0;
+    traffic_rounds(SETTLE_ROUNDS);
+    clear_clip("clip, four-unit slots");
+
+    // Slot 0 at 0x8000 on both rails gives one full-scale word at the east port
+    check_clip_timing(12'h800);
+
+    // cfg reset alone keeps CLIP; writing 0 clears nothing
+    read_clip(first);
+    #5.5;
+    cfg_rst_n = 1'b0;
+    cfg_clocks(2);
+    #3.0;
+    cfg_rst_n = 1'b1;
+    expect_clip(first[10:0], 11'h7FF, "clip, first access after a cfg reset");
+    raw_write(CLIP, 32'h0);
+    expect_clip(first[10:0], 11'h7FF, "clip, after writing 0");
+    raw_write(CLIP, 32'h1);
+    expect_clip(first[10:0] & 11'h7FE, 11'h7FF, "clip, after writing 1 to bit 0");
+
+    // Slot 1 at (20000, 20000) above slot 0 at (-20000, 20000) puts every east-port word at
+    // full scale on Q. Run is cleared in this traffic, so the last word written is one of
+    // them, and the idle level 3 must not set the bit again after a clear.
+    clear_clip("clip, before full scale on Q");
+    fixed_i[0] = 12'(-1250);
+    fixed_q[0] = 12'd1250;
+    fixed_i[1] = 12'd1250;
+    fixed_q[1] = 12'd1250;
+    traffic_rounds(20);
+    expect_clip(11'h400, 11'h7FF, "clip, full scale on Q in every output");
+    reg_write(CTRL, 32'h0);
+    for (int s = 0; s < 8; s++) send_on[s] = 1'b0;
+    core_clocks(OUTPUT_QUIET_CYCLES + 2);
+    check_clip_model();
+    clear_clip("clip, run cleared at full scale");
+    traffic_rounds(10);
+    expect_clip(11'h0, 11'h7FF, "clip, stopped combiners");
+    check_error(32'h0, "clip");
+  endtask
+
   // The scoreboard against the model's vectors
   logic [31:0] vector[VECTOR_WORDS];
 
   task automatic test_model();
     string files[4] = '{"tests/cases/model_8x1.hex", "tests/cases/model_mixed.hex",
                         "tests/cases/model_wide8.hex", "tests/cases/model_swap.hex"};
+    logic [10:0] clips[4] = '{11'h700, 11'h000, 11'h701, 11'h000};   // as model/gen_vectors.py prints them
     foreach (files[f]) begin
       sfb_model model = new();
       logic [31:0] expected[$];
@@ -1592,6 +1977,8 @@
 
       model.run(outputs, expected);
       foreach (model.errors[k]) fail($sformatf("model: %s: %s", files[f], model.errors[k]));
+      if (model.clip !== clips[f]) fail($sformatf("model: %s: CLIP %03h from the scoreboard, %03h from the model", files[f],
+                                                      model.clip, clips[f]));
       for (int n = 0; n < outputs; n++) begin
         logic [31:0] reference = vector[int'(vector[7]) + n];
         if (expected[n] !== reference) begin
@@ -1643,6 +2030,7 @@
       "credit": test_credit();
       "review": test_review();
       "model": test_model();
+      "clip": test_clip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     close_session("end of test");
--- a/model/sfb_model.py
+++ b/model/sfb_model.py
@@ -9,6 +9,7 @@
 LEVELS = 3
 ROUND = 8
 LEVEL_OFFSET = 3  # rounds between a level and the one below it
+OUTPUT_OFFSET = 2 * LEVEL_OFFSET * ROUND  # cycle of the level-3 read of output 0
 SAMPLE_MAX = 32767
 SAMPLE_MIN = -32768
 
@@ -23,6 +24,7 @@
     start_round: int
     samples: list  # (i, q) pairs, 12-bit two's complement values
     gaps: list = field(default_factory=list)  # (read rounds before, zero rounds)
+    number: int = None  # slot number for CLIP; default its place in the list
 
 
 def bitrev(value, bits):
@@ -47,6 +49,10 @@
     return saturate((value * gain + 32) >> 6)
 
 
+def full_scale(value):
+    return any(int(rail) in (SAMPLE_MAX, SAMPLE_MIN) for rail in value)
+
+
 def unit_of(slot, index):
     return slot.base + bitrev(index % slot.width, log2(slot.width))
 
@@ -175,6 +181,19 @@
     return leaf
 
 
+def ingress_clip(slots):
+    """CLIP bits 7:0. Every sample that the switch delivered is written to its
+    leaf queue, so a slot's bit follows from its samples and gain alone."""
+    bits = 0
+    for index, slot in enumerate(slots):
+        number = index if slot.number is None else slot.number
+        for i, q in slot.samples:
+            if full_scale((ingress(i, slot.gain), ingress(q, slot.gain))):
+                bits |= 1 << number
+                break
+    return bits
+
+
 # ENGINE AND COMBINER
 
 class Engine:
@@ -232,7 +251,22 @@
     tables holds the three active tables at t = 0. swaps lists (t, tables)
     where a swap takes effect; t must be a multiple of frame_len.
     """
-    cycles = outputs + 2 * LEVEL_OFFSET * ROUND + ROUND
+    return tree(slots, tables, frame_len, outputs, taps, swaps)[0]
+
+
+def clip_status(slots, tables, frame_len, outputs, taps, swaps=()):
+    """CLIP after a run that ended with output outputs-1, with run as for run().
+
+    Node bit 7+L is set by a full-scale word that level L writes in a cycle up
+    to the level-3 read of that last output. Forwarded words count, since the
+    combiner writes them.
+    """
+    return ingress_clip(slots) | tree(slots, tables, frame_len, outputs, taps, swaps)[1]
+
+
+def tree(slots, tables, frame_len, outputs, taps, swaps=()):
+    """East-port samples and CLIP bits 10:8 of one run."""
+    cycles = outputs + OUTPUT_OFFSET + ROUND
     rounds = cycles // ROUND + 1
     leaf = leaf_streams(slots, rounds)
     schedule = sorted([(0, tables)] + list(swaps), key=lambda item: item[0])
@@ -246,6 +280,7 @@
     result = np.zeros((outputs, 2), dtype=np.int64)
     pending = [None] * LEVELS
     active = 0
+    node_clip = 0
 
     for t in range(cycles):
         while active + 1 < len(schedule) and schedule[active + 1][0] <= t:
@@ -288,11 +323,13 @@
                     value = tuple(int(v) for v in (lower if phase == 0 else upper)[0])
                 else:
                     value = combine(lower[1 + phase], upper[1 + phase], index)
+                if t < outputs + OUTPUT_OFFSET and full_scale(value):
+                    node_clip |= 1 << (8 + level)
                 if level + 1 < LEVELS:
                     inputs[level + 1][node, index] = value
                 elif index < outputs:
                     result[index] = value
-    return result
+    return result, node_clip
 
 
 def pack(i, q, bits=16):
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -80,7 +80,8 @@
         previous = address
     pathlib.Path(path).write_text("\n".join(lines) + "\n")
     saturated = int(np.count_nonzero(np.abs(expected) >= 32767))
-    print(f"{path}: {outputs} outputs, {len(slots)} streams, {saturated} saturated rails")
+    clip = model.clip_status(slots, tables, frame_len, outputs, taps, swaps)
+    print(f"{path}: {outputs} outputs, {len(slots)} streams, {saturated} saturated rails, CLIP 0x{clip:03x}")
 
 
 def main():
@@ -121,6 +122,8 @@
     slots = [slot(rng, 1, 0, 64, 0, 270), slot(rng, 1, 1, 64, 1, 270)]
     slots += [slot(rng, 1, unit, 64, 2, 60) for unit in range(2, 8)]
     slots += [slot(rng, 2, 2, 64, 150, 110), slot(rng, 4, 4, 64, 152, 108)]
+    slots[8].number = 2
+    slots[9].number = 3
     write(out / "model_swap.hex", taps, 16, 2048, slots, before, (16 * 70, after))
 
 
