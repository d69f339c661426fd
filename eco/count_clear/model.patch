diff -ruN a/model/nhu_model.sv b/model/nhu_model.sv
--- a/model/nhu_model.sv
+++ b/model/nhu_model.sv
@@ -288,6 +288,11 @@
   localparam int ERR_LOAD_OVERRUN = 4;
   localparam int ERR_DRAIN_TIMEOUT = 5;
 
+  // REVISION of revision B1. The model keeps its own copy, so that the RTL's value is checked and the bench also
+  // builds on an RTL without the register.
+  localparam logic [7:0] REVISION_ADDRESS = 8'h0b;
+  localparam logic [15:0] REVISION_B1 = 16'h0001;
+
   class nhu_model;
     // registers
     bit lane_enable;
@@ -299,7 +304,9 @@
     int corrected;
     int uncorrectable;
     int count [2];
+    int lost [2];
     bit epoch;
+    bit draining;
 
     // staging
     nhu_batch buffer_batch [2];
@@ -350,7 +357,10 @@
       uncorrectable = 0;
       count[0] = 0;
       count[1] = 0;
+      lost[0] = 0;
+      lost[1] = 0;
       epoch = 1'b0;
+      draining = 1'b0;
       buffer_batch[0] = null;
       buffer_batch[1] = null;
       buffer_state[0] = BUFFER_LOADING;
@@ -425,7 +435,7 @@
       case (address)
         REG_ID: value = ID_VALUE;
         REG_CONTROL: value[0] = lane_enable;
-        REG_STATUS: value = status_value(busy(), 1'b0, 1'b0);
+        REG_STATUS: value = status_value(busy(), draining, 1'b0);
         REG_ERROR: value[5:0] = error;
         REG_DRAIN_LIMIT: value = drain_limit;
         REG_INJECT: value = inject;
@@ -438,6 +448,7 @@
           value[9] = (loading == 1);
           value[10] = (loading < 0);
         end
+        REVISION_ADDRESS: value = REVISION_B1;
         default: value = '0;
       endcase
       return value;
@@ -470,11 +481,20 @@
       end
     endfunction
 
-    // in-flight counts, retires first and clamped, then stamps
-    function bit count_cycle(int retires [2], int stamps [2]);
+    // in-flight counts, retires first and clamped, then stamps. A clear takes the whole update of its epoch, and
+    // only the underflow of its retires is kept.
+    function bit count_cycle(int retires [2], int stamps [2], logic [1:0] clear = 2'b00);
       bit underflow;
       underflow = 1'b0;
       for (int e = 0; e < 2; e++) begin
+        if (clear[e]) begin
+          if (counting && retires[e] > count[e]) begin
+            underflow = 1'b1;
+          end
+          count[e] = 0;
+          lost[e] = 0;
+          continue;
+        end
         if (counting) begin
           if (retires[e] > count[e]) begin
             underflow = 1'b1;
@@ -492,6 +512,51 @@
       return underflow;
     endfunction
 
+    // a write to INFLIGHT0 or INFLIGHT1 clears the count of that epoch unless it is the live one
+    function logic [1:0] clear_of_write(logic [7:0] address, bit live);
+      logic [1:0] clear;
+      clear = 2'b00;
+      if (address == REG_INFLIGHT0 && live != 1'b0) begin
+        clear[0] = 1'b1;
+      end
+      if (address == REG_INFLIGHT1 && live != 1'b1) begin
+        clear[1] = 1'b1;
+      end
+      return clear;
+    endfunction
+
+    // a retire report lost on the egress side leaves its epoch's count one high until a clear
+    function void lose_report(bit report_epoch);
+      lost[report_epoch]++;
+    endfunction
+
+    // a drain check or drain wait held by a lost report
+    function bit drain_stuck();
+      if (steps.size() == 0) begin
+        return 1'b0;
+      end
+      if (steps[0].kind == STEP_REPLAY && replay_blocked) begin
+        return 1'b0;
+      end
+      if (steps[0].kind == STEP_BROADCAST && check_blocked) begin
+        return 1'b0;
+      end
+      return lost[!epoch] > 0;
+    endfunction
+
+    // called once the wait has run past DRAIN_LIMIT
+    function void drain_overdue();
+      if (drain_stuck()) begin
+        error[ERR_DRAIN_TIMEOUT] = 1'b1;
+        draining = 1'b1;
+      end
+    endfunction
+
+    // the drain that a clear lets go
+    function void count_cleared(int now);
+      run_steps(now);
+    endfunction
+
     // entry load, 1 when dropped
     function bit entry_load(logic [127:0] word);
       if (loading < 0 || loading_entries() >= MACRO_DEPTH) begin
@@ -644,6 +709,7 @@
     function void block_updates();
       int freed;
       tables_loaded = 1'b0;
+      draining = 1'b0;
       freed = 0;
       foreach (steps[s]) begin
         freed += free_count_of(steps[s].batch);
@@ -715,6 +781,18 @@
         if (step.kind == STEP_BROADCAST && check_blocked) begin
           return;
         end
+        // the sequencer has taken a batch that waits in its drain check
+        if (lost[!epoch] > 0) begin
+          if (step.kind == STEP_BROADCAST) begin
+            for (int b = 0; b < 2; b++) begin
+              if (buffer_batch[b] == step.batch) begin
+                buffer_state[b] = BUFFER_APPLYING;
+              end
+            end
+          end
+          return;
+        end
+        draining = 1'b0;
         void'(steps.pop_front());
         if (step.batch.stop_pass == ((step.kind == STEP_BROADCAST) ? 1 : 2)) begin
           for (int w = 0; w < step.batch.stop_word; w++) begin
