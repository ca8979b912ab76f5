--- a/rtl/baldachin_sfb.sv
+++ b/rtl/baldachin_sfb.sv
@@ -99,6 +99,8 @@
   logic [127:0] start_round;
   logic         err_no_credit;
   logic         err_leaf_full;
+  logic [7:0]   clip_slot;
+  logic [2:0]   clip_node;
 
   sfb_regport u_regport (
     .cfg_clk       (cfg_clock),
@@ -139,7 +141,8 @@
     .started       (started),
     .start_round   (start_round),
     .err_no_credit (err_no_credit),
-    .err_leaf_full (err_leaf_full)
+    .err_leaf_full (err_leaf_full),
+    .clip_set      ({clip_node, clip_slot})
   );
 
   // ===================================================================
@@ -398,6 +401,7 @@
     .start_round     (start_round),
     .err_no_credit   (err_no_credit),
     .err_leaf_full   (err_leaf_full),
+    .clip_slot       (clip_slot),
     .hold_ready      (hold_ready),
     .clear_early     (clear_early),
     .l1_active       (l1_active),
@@ -760,4 +764,24 @@
     end
   end
 
+  // ===================================================================
+  // NODE CLIP FLAGS
+  // ===================================================================
+
+  // Taken from each combiner's registered output and, at level 3, from the
+  // east output registers, so only words that leave the level set a flag.
+  function automatic logic full_scale(input logic [15:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      clip_node <= '0;
+    end else begin
+      clip_node[0] <= wr_valid[0] && (full_scale(wr_data[31:16]) || full_scale(wr_data[15:0]));
+      clip_node[1] <= wr_valid[1] && (full_scale(wr_data[63:48]) || full_scale(wr_data[47:32]));
+      clip_node[2] <= fmt_valid && (full_scale(fmt_i) || full_scale(fmt_q));
+    end
+  end
+
 endmodule
--- a/rtl/sfb_ingress.sv
+++ b/rtl/sfb_ingress.sv
@@ -25,6 +25,7 @@
   output logic [127:0] start_round,
   output logic         err_no_credit,
   output logic         err_leaf_full,
+  output logic [7:0]   clip_slot,
 
   input  logic         hold_ready,
   input  logic         clear_early,
@@ -314,6 +315,7 @@
   // The write request leaves from flops, because the leaf macros lie across
   // the north band and the middle strip.
   logic request_clk;
+  logic [2:0] lq_wr_slot;
 
   sfb_clock_gate u_cg_request (
     .clk         (clk),
@@ -335,9 +337,11 @@
   always_ff @(posedge request_clk or negedge rst_n) begin
     if (!rst_n) begin
       lq_wr_unit <= 1'b0;
+      lq_wr_slot <= '0;
       lq_wr_data <= '0;
     end else begin
       lq_wr_unit <= unit2[0];
+      lq_wr_slot <= slot2;
       lq_wr_data <= {scale(high2_i, low2_i), scale(high2_q, low2_q)};
     end
   end
@@ -352,6 +356,23 @@
     end
   end
 
+  // Clip flags come from the written word a cycle after the write, so no
+  // logic is added in front of the leaf write registers.
+  function automatic logic full_scale(input logic [15:0] value);
+    return value == 16'h7fff || value == 16'h8000;
+  endfunction
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_slot <= '0;
+    end else begin
+      for (int s = 0; s < 8; s++) begin
+        clip_slot[s] <= (|lq_wr_en) && (lq_wr_slot == 3'(s))
+                        && (full_scale(lq_wr_data[31:16]) || full_scale(lq_wr_data[15:0]));
+      end
+    end
+  end
+
   // ===================================================================
   // UNIT OWNERS AND DRAINING
   // ===================================================================
--- a/rtl/sfb_regport.sv
+++ b/rtl/sfb_regport.sv
@@ -38,7 +38,8 @@
   input  logic [7:0]   started,
   input  logic [127:0] start_round,
   input  logic         err_no_credit,
-  input  logic         err_leaf_full
+  input  logic         err_leaf_full,
+  input  logic [10:0]  clip_set
 );
 
   localparam logic [7:0] ADDR_CTRL       = 8'h00;
@@ -50,6 +51,7 @@
   localparam logic [7:0] ADDR_SCHED_PTR  = 8'h06;
   localparam logic [7:0] ADDR_SCHED_DATA = 8'h07;
   localparam logic [7:0] ADDR_ROUND      = 8'h08;
+  localparam logic [7:0] ADDR_CLIP       = 8'h09;
   localparam logic [4:0] PAGE_SLOT_CFG   = 5'h02;   // 0x10 to 0x17
   localparam logic [4:0] PAGE_UNDERFLOW  = 5'h03;   // 0x18 to 0x1f
   localparam logic [4:0] PAGE_SLOT_START = 5'h04;   // 0x20 to 0x27
@@ -206,6 +208,9 @@
   logic [3:0] error_bits;       // ERROR register, bit 0 sched_refused to bit 3 leaf_full
   logic [3:0] error_set;
   logic [3:0] error_clear;
+  logic       write_clip;
+  logic [10:0] clip_bits;       // CLIP register, slots 0 to 7, then levels 1 to 3
+  logic [10:0] clip_clear;
 
   // access decode
   assign write_access = access & we_copy;
@@ -215,6 +220,7 @@
   assign write_frame = write_access && (addr_copy == ADDR_FRAME);
   assign write_sched_ptr = write_access && (addr_copy == ADDR_SCHED_PTR);
   assign write_sched_data = write_access && (addr_copy == ADDR_SCHED_DATA);
+  assign write_clip = write_access && (addr_copy == ADDR_CLIP);
 
   for (genvar slot = 0; slot < 8; slot++) begin : g_slot_decode
     assign slot_write[slot] = write_access && (addr_copy == {PAGE_SLOT_CFG, 3'(slot)});
@@ -257,6 +263,17 @@
     end
   end
 
+  // clip record, write 1 to clear
+  assign clip_clear = write_clip ? wdata_copy[10:0] : 11'd0;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clip_bits <= '0;
+    end else begin
+      clip_bits <= (clip_bits & ~clip_clear) | clip_set;
+    end
+  end
+
   // frame length
   assign frame_enable = write_frame & ~frame_refused;
 
@@ -336,6 +353,7 @@
   logic [15:0] read_misc;
   logic [16:0] read_slot;        // gain, base, width, enable
   logic [16:0] read_count;
+  logic        read_clip_page;
 
   assign read_done = access_done & ~we_copy;
 
@@ -362,6 +380,8 @@
       default: read_misc <= '0;
     endcase
     read_slot <= {slot_gain[11*addr_copy[2:0] +: 11], slot_base[3*addr_copy[2:0] +: 3], slot_width[2*addr_copy[2:0] +: 2], slot_enable[addr_copy[2:0]]};
+    // CLIP joins at the hold stage, so the page-0 select is left as it was
+    read_clip_page <= addr_copy == ADDR_CLIP;
     if (addr_copy[7:3] == PAGE_SLOT_START) begin
       read_count <= {started[addr_copy[2:0]], start_round[16*addr_copy[2:0] +: 16]};
     end else begin
@@ -379,7 +399,8 @@
   always_ff @(posedge hold_clk) begin
     read_hold <= ({16'd0, read_misc} & {32{read_page[0]}})
                  | ({5'd0, read_slot[16:6], 10'd0, read_slot[5:0]} & {32{read_page[1]}})
-                 | ({15'd0, read_count} & {32{read_page[2]}});
+                 | ({15'd0, read_count} & {32{read_page[2]}})
+                 | ({21'd0, clip_bits} & {32{read_clip_page}});
   end
 
 endmodule
