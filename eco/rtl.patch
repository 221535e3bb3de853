diff --git a/rtl/top/top_ahb_counter.sv b/rtl/top/top_ahb_counter.sv
index b4de56f..346a523 100644
--- a/rtl/top/top_ahb_counter.sv
+++ b/rtl/top/top_ahb_counter.sv
@@ -1,12 +1,14 @@
 module top_ahb_counter (
   input  logic        clk,
   input  logic        rst,
+  input  logic        clear,
   input  logic        increment,
   output logic [15:0] count
 );
 
+  // the clear joins the reset, off the carry path, so an increment in its cycle is lost
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || clear) begin
       count <= 16'd0;
     end else if (increment && count != 16'hFFFF) begin
       count <= count + 16'd1;
diff --git a/rtl/top/top_ahb_reg_file.sv b/rtl/top/top_ahb_reg_file.sv
index ff6d6db..fbec23b 100644
--- a/rtl/top/top_ahb_reg_file.sv
+++ b/rtl/top/top_ahb_reg_file.sv
@@ -67,10 +67,16 @@ module top_ahb_reg_file
   logic [15:0]        discards [PORTS];
   logic [31:0]        count_word;
   logic [2:0]         count_port;
+  logic               write_count;
+  logic [PORTS-1:0]   clear_bursts;
+  logic [PORTS-1:0]   clear_state_bursts;
+  logic [PORTS-1:0]   clear_nodelim_bursts;
+  logic [PORTS-1:0]   clear_discards;
 
   assign write_delim = access_valid & access_write & (access_word == WORD_DELIM);
   assign write_acq = access_valid & access_write & (access_word == WORD_ACQ);
   assign write_cmd = access_valid & access_write & (access_word == WORD_CTX_CMD);
+  assign write_count = access_valid & access_write & access_word[4];
 
   // configuration
   always_ff @(posedge clk_core) begin
@@ -155,11 +161,17 @@ module top_ahb_reg_file
     end
   end
 
-  // counters
+  // counters, write one to clear: bit 0 the low counter of the word, bit 16 the high one
   for (genvar p = 0; p < PORTS; p++) begin : g_count
+    assign clear_bursts[p] = write_count & ~access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[0];
+    assign clear_state_bursts[p] = write_count & ~access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[16];
+    assign clear_nodelim_bursts[p] = write_count & access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[0];
+    assign clear_discards[p] = write_count & access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[16];
+
     top_ahb_counter u_bursts (
       .clk       (clk_core),
       .rst       (core_rst),
+      .clear     (clear_bursts[p]),
       .increment (count_burst[p]),
       .count     (bursts[p])
     );
@@ -167,6 +179,7 @@ module top_ahb_reg_file
     top_ahb_counter u_state_bursts (
       .clk       (clk_core),
       .rst       (core_rst),
+      .clear     (clear_state_bursts[p]),
       .increment (count_state[p]),
       .count     (state_bursts[p])
     );
@@ -174,6 +187,7 @@ module top_ahb_reg_file
     top_ahb_counter u_nodelim_bursts (
       .clk       (clk_core),
       .rst       (core_rst),
+      .clear     (clear_nodelim_bursts[p]),
       .increment (count_nodelim[p]),
       .count     (nodelim_bursts[p])
     );
@@ -181,6 +195,7 @@ module top_ahb_reg_file
     top_ahb_counter u_discards (
       .clk       (clk_core),
       .rst       (core_rst),
+      .clear     (clear_discards[p]),
       .increment (count_discard[p]),
       .count     (discards[p])
     );
