diff -ru a/rtl/armyworm_core.v b/rtl/armyworm_core.v
--- a/rtl/armyworm_core.v	2026-12-27 14:15:58.491217167 +0000
+++ b/rtl/armyworm_core.v	2026-12-27 14:15:58.640245663 +0000
@@ -51,7 +51,7 @@
     wire         reg_write;
     wire [4:0]   reg_addr;
     wire [15:0]  reg_wdata;
-    wire [25:0]  reg_rdata;
+    wire [26:0]  reg_rdata;
     wire         bad_packet;
 
     wire         cfg_enable;
@@ -99,6 +99,7 @@
     wire [7:0]   stat_refused;
     wire         stat_ready;
     wire         stat_busy;
+    wire         stat_stale;
 
     wire         head_valid;
     wire         head_tag;
@@ -247,6 +248,7 @@
         .stat_refused  (stat_refused),
         .stat_ready    (stat_ready),
         .stat_busy     (stat_busy),
+        .stat_stale    (stat_stale),
         .cfg_enable    (cfg_enable),
         .cfg_law_first (cfg_law_first),
         .cfg_law_last  (cfg_law_last),
@@ -336,6 +338,7 @@
         .stat_refused     (stat_refused),
         .stat_ready       (stat_ready),
         .stat_busy        (stat_busy),
+        .stat_stale       (stat_stale),
         .bist_en          (bist_en),
         .bist_a_en        (bist_a_en),
         .bist_a_write     (bist_a_write),
diff -ru a/rtl/beam_engine.v b/rtl/beam_engine.v
--- a/rtl/beam_engine.v	2026-12-27 14:15:58.491259777 +0000
+++ b/rtl/beam_engine.v	2026-12-27 14:15:58.640203684 +0000
@@ -46,6 +46,7 @@
     output wire [7:0]   stat_refused,
     output wire         stat_ready,
     output wire         stat_busy,
+    output wire         stat_stale,
 
     input  wire         bist_en,
     input  wire         bist_a_en,
@@ -63,6 +64,7 @@
     reg  [15:0]  write_pointer;
     reg  [7:0]   delay_load;
     reg  [31:0]  delay_start;
+    reg          stale_flag;
     integer      pair;
 
     wire [7:0]   write_busy;
@@ -88,6 +90,7 @@
     wire [15:0]  aperture;
     wire [15:0]  step;
     wire [15:0]  zone_advance;
+    wire [15:0]  stale_read;
 
     wire [2:0]   slot_valid;
     wire [11:0]  slot_channel;
@@ -167,6 +170,20 @@
         end
     end
 
+    // Hold a stale read until the next accepted trigger.
+    // A read in the clear cycle still sets the flag.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stale_flag <= 1'b0;
+        end else if (|stale_read) begin
+            stale_flag <= 1'b1;
+        end else if (fire_start) begin
+            stale_flag <= 1'b0;
+        end
+    end
+
+    assign stat_stale = stale_flag;
+
     // Load the receive delays a cycle after their law word.
     // Word 4 + k holds the delays of trackers 2k and 2k+1. Registering the
     // word decode keeps it off the position inputs of the 16 trackers.
@@ -234,7 +251,9 @@
         end
 
         for (index = 0; index < 16; index = index + 1) begin : u_track
-            delay_tracker u_tracker (
+            delay_tracker #(
+                .TAPS (TAPS)
+            ) u_tracker (
                 .clk           (clk),
                 .rx_load       (delay_load[index/2]),
                 .rx_start      (delay_start[16*(index%2) +: 16]),
@@ -246,10 +265,12 @@
                 .zone_preload  (zone_preload),
                 .zone_field    (zone_rd_data[4*index +: 4]),
                 .write_pointer (write_pointer),
+                .arrival       (arrival_count),
                 .sample        (sample[8*index +: 8]),
                 .phase         (phase[4*index +: 4]),
                 .aperture      (aperture[index]),
-                .ready         (ready[index])
+                .ready         (ready[index]),
+                .stale_read    (stale_read[index])
             );
         end
     endgenerate
diff -ru a/rtl/cfg_decode.v b/rtl/cfg_decode.v
--- a/rtl/cfg_decode.v	2026-12-27 14:15:58.491406812 +0000
+++ b/rtl/cfg_decode.v	2026-12-27 14:15:58.640091003 +0000
@@ -13,7 +13,7 @@
     output wire        reg_write,
     output wire [4:0]  reg_addr,
     output wire [15:0] reg_wdata,
-    input  wire [25:0] reg_rdata,
+    input  wire [26:0] reg_rdata,
     output wire        bad_packet,
 
     output wire        law_en,
@@ -171,7 +171,7 @@
         end else if (entry_pop && !first_word) begin
             data <= {data[47:0], entry_word};
         end else if ((state == STATE_ACCESS) && !is_write && access_done) begin
-            data <= in_regs ? {38'd0, reg_rdata} : 64'd0;
+            data <= in_regs ? {37'd0, reg_rdata} : 64'd0;
         end else if ((state == STATE_WAIT) && read_pipe[1]) begin
             data <= in_law ? law_rdata : zone_rd_data;
         end else if ((state == STATE_SEND) && rb_ready && (sent != 3'd0)) begin
diff -ru a/rtl/cfg_regs.v b/rtl/cfg_regs.v
--- a/rtl/cfg_regs.v	2026-12-27 14:15:58.491430997 +0000
+++ b/rtl/cfg_regs.v	2026-12-27 14:15:58.640127682 +0000
@@ -8,13 +8,14 @@
     input  wire         reg_write,
     input  wire [4:0]   reg_addr,
     input  wire [15:0]  reg_wdata,
-    output reg  [25:0]  reg_rdata,
+    output reg  [26:0]  reg_rdata,
     input  wire         bad_packet,
 
     input  wire [7:0]   stat_shots,
     input  wire [7:0]   stat_refused,
     input  wire         stat_ready,
     input  wire         stat_busy,
+    input  wire         stat_stale,
 
     output reg          cfg_enable,
     output reg  [4:0]   cfg_law_first,
@@ -133,15 +134,15 @@
     // Read back
     always @(*) begin
         if (reg_addr[4])
-            reg_rdata = {16'd0, cfg_offset[10*reg_addr[3:0] +: 10]};
+            reg_rdata = {17'd0, cfg_offset[10*reg_addr[3:0] +: 10]};
         else begin
             case (reg_addr)
-                ADDR_CTRL:     reg_rdata = {25'd0, cfg_enable};
-                ADDR_LAW_SEQ:  reg_rdata = {13'd0, cfg_law_last, 3'd0, cfg_law_first};
-                ADDR_ZONE_LEN: reg_rdata = {18'd0, cfg_zone_len};
-                ADDR_PHASE:    reg_rdata = {10'd0, cfg_half_adc, cfg_ratio};
-                ADDR_STATUS:   reg_rdata = {stat_busy, stat_ready, bad_packets, stat_refused, stat_shots};
-                default:       reg_rdata = 26'd0;
+                ADDR_CTRL:     reg_rdata = {26'd0, cfg_enable};
+                ADDR_LAW_SEQ:  reg_rdata = {14'd0, cfg_law_last, 3'd0, cfg_law_first};
+                ADDR_ZONE_LEN: reg_rdata = {19'd0, cfg_zone_len};
+                ADDR_PHASE:    reg_rdata = {11'd0, cfg_half_adc, cfg_ratio};
+                ADDR_STATUS:   reg_rdata = {stat_stale, stat_busy, stat_ready, bad_packets, stat_refused, stat_shots};
+                default:       reg_rdata = 27'd0;
             endcase
         end
     end
diff -ru a/rtl/delay_tracker.v b/rtl/delay_tracker.v
--- a/rtl/delay_tracker.v	2026-12-27 14:15:58.491509534 +0000
+++ b/rtl/delay_tracker.v	2026-12-27 14:16:13.589425382 +0000
@@ -1,6 +1,8 @@
 // Receive delay tracker
 
-module delay_tracker (
+module delay_tracker #(
+    parameter TAPS = 3
+) (
     input  wire        clk,
 
     input  wire        rx_load,
@@ -15,11 +17,13 @@
     input  wire [3:0]  zone_field,
 
     input  wire [15:0] write_pointer,
+    input  wire [15:0] arrival,
 
     output wire [7:0]  sample,
     output wire [3:0]  phase,
     output wire        aperture,
-    output reg         ready
+    output reg         ready,
+    output reg         stale_read
 );
 
     reg  [9:0]  position_low;
@@ -30,9 +34,14 @@
     reg  [4:0]  advance;
     reg         next_aperture;
     reg  [4:0]  next_advance;
+    reg         lead_borrow;
+    reg         lead_high;
+    reg         lead_high_borrowed;
 
     wire [4:0]  field_advance = 5'd16 + {{2{zone_field[2]}}, zone_field[2:0]};
     wire [15:0] lead          = write_pointer - {position_high, position_low[9:4]};
+    wire [15:0] read_position = {position_high, position_low[9:4]};
+    wire [15:0] reach         = (TAPS > 3) ? arrival + 16'd3 : arrival;
 
     // Step the read position, or add the time origin at the start.
     // The origin input is zero outside the start cycle and one step short in it,
@@ -89,6 +98,24 @@
         ready   <= !lead[15] && !started;
     end
 
+    // Compare the arrival count with the position a cycle ahead of the read.
+    // The lead is over the limit when its high byte is not zero. The high bytes
+    // are compared with and without the low bytes' borrow, and the borrow picks
+    // one in the read cycle, so no cycle holds the whole subtraction. With more
+    // than three taps the far word m-3 is the oldest one taken, hence the 3.
+    always @(posedge clk) begin
+        lead_borrow        <= reach[7:0] < read_position[7:0];
+        lead_high          <= reach[15:8] != read_position[15:8];
+        lead_high_borrowed <= reach[15:8] != read_position[15:8] + 8'd1;
+    end
+
+    // Flag a read of a word the memory no longer holds.
+    // The position of the step cycle is still that of the cycle before, since
+    // a channel steps at most every fifth cycle.
+    always @(posedge clk) begin
+        stale_read <= step && zone_aperture && (lead_borrow ? lead_high_borrowed : lead_high);
+    end
+
     assign sample   = {position_high[1:0], position_low[9:4]};
     assign phase    = position_low[3:0];
     assign aperture = zone_aperture;
diff -ru a/rtl/tap_ctrl.v b/rtl/tap_ctrl.v
--- a/rtl/tap_ctrl.v	2026-12-27 14:15:58.492110930 +0000
+++ b/rtl/tap_ctrl.v	2026-12-27 14:15:58.640166324 +0000
@@ -49,7 +49,7 @@
     localparam [3:0] INSTR_MBIST_STATUS = 4'b0110;
     localparam [3:0] INSTR_BYPASS       = 4'b1111;
 
-    localparam [31:0] IDCODE = 32'h1A3B1001;
+    localparam [31:0] IDCODE = 32'h2A3B1001;
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
