diff -ruN a/rtl/nhu_drain_tracker.sv b/rtl/nhu_drain_tracker.sv
--- a/rtl/nhu_drain_tracker.sv
+++ b/rtl/nhu_drain_tracker.sv
@@ -9,6 +9,7 @@
   input  logic [LANES*REPLICAS-1:0] retire_valid,
   input  logic [LANES*REPLICAS-1:0] retire_epoch,
   input  logic counting,
+  input  logic [1:0] count_clear_request,
 
   output logic [1:0] drain_met,
   output logic [COUNT_BITS-1:0] inflight0,
@@ -36,6 +37,7 @@
   logic [1:0][COUNT_BITS-1:0] count;
   logic [1:0][COUNT_BITS-1:0] next_count;
   logic [1:0] underflow;
+  logic [1:0] count_clear;
 
   // event registers at the south edge, retires are dropped here until counting starts
   always_ff @(posedge clk) begin
@@ -112,12 +114,30 @@
     end
   end
 
+  // clear strobes, one stage each beside the counts. They have no reset:
+  // the decoded write is low from the first clock of a core reset, and the
+  // counts' own reset wins.
+  always_ff @(posedge clk) begin
+    count_clear <= count_clear_request;
+  end
+
+  // a clear zeroes its epoch's count through the synchronous reset term, so
+  // that update's stamps and retires of the epoch are dropped, while its
+  // underflow is still reported
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < 2; e++) begin
+      if (!reset_n || count_clear[e]) begin
+        count[e] <= '0;
+      end else begin
+        count[e] <= next_count[e];
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      count <= '0;
       retire_underflow <= 1'b0;
     end else begin
-      count <= next_count;
       retire_underflow <= |underflow;
     end
   end
diff -ruN a/rtl/nhu_pkg.sv b/rtl/nhu_pkg.sv
--- a/rtl/nhu_pkg.sv
+++ b/rtl/nhu_pkg.sv
@@ -71,7 +71,9 @@
   localparam logic [7:0] REG_INFLIGHT0 = 8'h08;
   localparam logic [7:0] REG_INFLIGHT1 = 8'h09;
   localparam logic [7:0] REG_BATCH = 8'h0a;
+  localparam logic [7:0] REG_REVISION = 8'h0b;
   localparam logic [15:0] ID_VALUE = 16'h4e48;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
 
   // Hsiao (64,56) code: data bit i has the i-th byte of weight three, in ascending order
   localparam logic [7:0] ECC_COLUMN [WORD_DATA_BITS] = '{
diff -ruN a/rtl/nhu_status.sv b/rtl/nhu_status.sv
--- a/rtl/nhu_status.sv
+++ b/rtl/nhu_status.sv
@@ -34,6 +34,7 @@
   input  logic stopped,
   input  logic [COUNT_BITS-1:0] inflight0,
   input  logic [COUNT_BITS-1:0] inflight1,
+  output logic [1:0] count_clear_request,
   input  logic [1:0] buffer0_state,
   input  logic [1:0] buffer1_state,
   input  logic [8:0] loading_count,
@@ -72,6 +73,11 @@
     write_uncorrectable = register_write && register_address == REG_UNCORRECTABLE;
   end
 
+  // a write to the count of the epoch that is not live clears it; the
+  // same write to the live epoch's count is ignored
+  assign count_clear_request[0] = register_write && register_address == REG_INFLIGHT0 && epoch;
+  assign count_clear_request[1] = register_write && register_address == REG_INFLIGHT1 && !epoch;
+
   // lane enable takes effect here at once, and the partitions follow when
   // the pending operation reaches them. A later write replaces a pending value.
   always_ff @(posedge clk) begin
@@ -199,6 +205,7 @@
       REG_INFLIGHT0: read_value = inflight0;
       REG_INFLIGHT1: read_value = inflight1;
       REG_BATCH: read_value = {5'b0, no_loading_buffer, loading_buffer, loading_count};
+      REG_REVISION: read_value = REVISION_VALUE;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/nhu_top.sv b/rtl/nhu_top.sv
--- a/rtl/nhu_top.sv
+++ b/rtl/nhu_top.sv
@@ -96,6 +96,7 @@
   logic [STAGE_BITS-1:0] staging1_read_data;
 
   logic [1:0] drain_met;
+  logic [1:0] count_clear_request;
   logic hold;
 
   logic bus_valid;
@@ -211,6 +212,7 @@
     .stopped(hold),
     .inflight0(inflight0),
     .inflight1(inflight1),
+    .count_clear_request(count_clear_request),
     .buffer0_state(buffer0_state),
     .buffer1_state(buffer1_state),
     .loading_count(loading_count),
@@ -357,6 +359,7 @@
     .retire_valid(retire_valid),
     .retire_epoch(retire_epoch),
     .counting(counting),
+    .count_clear_request(count_clear_request),
     .drain_met(drain_met),
     .inflight0(inflight0),
     .inflight1(inflight1),
