diff -ruN a/rtl/nhu_sequencer.sv b/rtl/nhu_sequencer.sv
--- a/rtl/nhu_sequencer.sv
+++ b/rtl/nhu_sequencer.sv
@@ -13,6 +13,8 @@
   output logic [7:0] read_address,
   input  logic [STAGE_BITS-1:0] read_data,
 
+  input  logic updates_blocked,
+
   input  logic [1:0] drain_met,
   input  logic [15:0] drain_limit,
   input  logic [15:0] inject,
@@ -61,6 +63,7 @@
   logic read_last;
   logic start_reads;
   logic abort;
+  logic halt;
 
   logic data_valid;
   logic data_last;
@@ -82,6 +85,7 @@
   logic restart_wait;
 
   logic parity_fault;
+  logic write_ready;
   logic write_issue;
   logic flip_issue;
   logic misc_allowed;
@@ -98,16 +102,18 @@
   // batch control
   always_comb begin
     parity_fault = code_valid && !code_parity_ok;
-    write_issue = code_valid && code_parity_ok && (state == SEQ_BROADCAST || state == SEQ_REPLAY);
-    flip_issue = state == SEQ_FLIP;
+    halt = updates_blocked && state != SEQ_IDLE;
+    write_ready = code_valid && code_parity_ok && (state == SEQ_BROADCAST || state == SEQ_REPLAY);
+    write_issue = write_ready && !halt;
+    flip_issue = state == SEQ_FLIP && !halt;
     waiting = (state == SEQ_CHECK || state == SEQ_DRAIN) && !drain_met[epoch];
     read_last = read_address == last_address;
 
     batch_take = state == SEQ_IDLE && batch_ready;
     stage_parity_error = state == SEQ_CHECK && parity_fault;
     apply_parity_error = (state == SEQ_BROADCAST || state == SEQ_REPLAY) && parity_fault;
-    batch_done = parity_fault || (state == SEQ_REPLAY && write_issue && code_last);
-    abort = parity_fault;
+    batch_done = parity_fault || halt || (state == SEQ_REPLAY && write_issue && code_last);
+    abort = parity_fault || halt;
     drain_timeout = waiting && !timeout_seen && wait_cycles == drain_limit;
     draining = waiting && timeout_seen;
     inject_applied = write_issue;
@@ -120,13 +126,13 @@
         restart_wait = 1'b1;
       end
       SEQ_CHECK: begin
-        start_reads = checked && drain_met[epoch];
+        start_reads = checked && drain_met[epoch] && !halt;
       end
       SEQ_FLIP: begin
         restart_wait = 1'b1;
       end
       SEQ_DRAIN: begin
-        start_reads = drain_met[epoch];
+        start_reads = drain_met[epoch] && !halt;
       end
       default: begin
       end
@@ -149,7 +155,7 @@
           end
         end
         SEQ_CHECK: begin
-          if (parity_fault) begin
+          if (parity_fault || halt) begin
             state <= SEQ_IDLE;
           end else if (start_reads) begin
             state <= SEQ_BROADCAST;
@@ -159,18 +165,24 @@
           end
         end
         SEQ_BROADCAST: begin
-          if (parity_fault) begin
+          if (parity_fault || halt) begin
             state <= SEQ_IDLE;
           end else if (write_issue && code_last) begin
             state <= SEQ_FLIP;
           end
         end
         SEQ_FLIP: begin
-          state <= SEQ_DRAIN;
-          epoch <= !epoch;
+          if (flip_issue) begin
+            state <= SEQ_DRAIN;
+            epoch <= !epoch;
+          end else begin
+            state <= SEQ_IDLE;
+          end
         end
         SEQ_DRAIN: begin
-          if (start_reads) begin
+          if (halt) begin
+            state <= SEQ_IDLE;
+          end else if (start_reads) begin
             state <= SEQ_REPLAY;
           end
         end
@@ -273,7 +285,8 @@
     end
   end
 
-  // update bus output register
+  // Bus fields follow the ready word and only bus_valid follows the issue,
+  // so a blocked write leaves the fields loaded but never valid.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       bus_valid <= 1'b0;
@@ -284,25 +297,25 @@
       bus_target <= '0;
     end else begin
       bus_valid <= write_issue || flip_issue || lane_enable_issued || read_issue;
-      if (write_issue) begin
+      if (write_ready) begin
         bus_op <= UPD_WRITE;
-      end else if (flip_issue) begin
+      end else if (state == SEQ_FLIP) begin
         bus_op <= UPD_FLIP;
       end else if (lane_enable_issued) begin
         bus_op <= UPD_LANE_ENABLE;
       end else begin
         bus_op <= UPD_READ;
       end
-      bus_table <= write_issue ? code_table : readback_table;
-      bus_slot <= write_issue ? !epoch : readback_slot;
-      bus_index <= write_issue ? code_index : readback_index;
+      bus_table <= write_ready ? code_table : readback_table;
+      bus_slot <= write_ready ? !epoch : readback_slot;
+      bus_index <= write_ready ? code_index : readback_index;
       bus_target <= readback_replica;
     end
   end
 
   nhu_clock_gate u_bus_word_gate (
     .clk(clk),
-    .enable(write_issue || lane_enable_issued || !reset_n),
+    .enable(write_ready || lane_enable_issued || !reset_n),
     .test_enable(scan_en),
     .gated_clk(bus_word_clk)
   );
@@ -310,7 +323,7 @@
   always_ff @(posedge bus_word_clk) begin
     if (!reset_n) begin
       bus_word <= '0;
-    end else if (write_issue) begin
+    end else if (write_ready) begin
       bus_word <= code_word ^ inject_mask;
     end else begin
       bus_word <= {{(CODE_BITS-1){1'b0}}, lane_enable_value};
diff -ruN a/rtl/nhu_staging.sv b/rtl/nhu_staging.sv
--- a/rtl/nhu_staging.sv
+++ b/rtl/nhu_staging.sv
@@ -7,7 +7,7 @@
   input  logic entry_load,
   input  logic commit,
   input  logic [STAGE_BITS-1:0] entry_word,
-  input  logic parity_blocked,
+  input  logic updates_blocked,
   output logic staging_done,
   output logic staging_error,
   output logic commit_refused,
@@ -62,7 +62,7 @@
     no_loading_buffer = !loading_found;
     loading_count = loading_found ? buffer_length[loading_buffer] : '0;
     load_accepted = entry_load && loading_found && !loading_count[8];
-    commit_accepted = commit && loading_found && loading_count != '0 && !parity_blocked;
+    commit_accepted = commit && loading_found && loading_count != '0 && !updates_blocked;
   end
 
   // oldest committed batch goes first
@@ -75,7 +75,7 @@
     batch_ready = buffer_state[offered_buffer] == BUFFER_COMMITTED
                   && buffer_state[0] != BUFFER_APPLYING
                   && buffer_state[1] != BUFFER_APPLYING
-                  && !parity_blocked;
+                  && !updates_blocked;
     batch_length = buffer_length[offered_buffer];
   end
 
@@ -94,7 +94,7 @@
           end
         end
         BUFFER_COMMITTED: begin
-          if (parity_blocked) begin
+          if (updates_blocked) begin
             next_state[b] = BUFFER_FREE;
           end else if (batch_take && offered_buffer == b[0]) begin
             next_state[b] = BUFFER_APPLYING;
diff -ruN a/rtl/nhu_status.sv b/rtl/nhu_status.sv
--- a/rtl/nhu_status.sv
+++ b/rtl/nhu_status.sv
@@ -15,7 +15,7 @@
   output logic lane_enable_value,
   input  logic lane_enable_issued,
   output logic counting,
-  output logic parity_blocked,
+  output logic updates_blocked,
   output logic [15:0] drain_limit,
   output logic [15:0] inject,
   input  logic inject_applied,
@@ -88,7 +88,7 @@
         lane_enable_request <= 1'b0;
       end
 
-      if (apply_parity_error) begin
+      if (apply_parity_error || retire_underflow) begin
         tables_loaded <= 1'b0;
       end else if (write_control && register_write_data[0]) begin
         tables_loaded <= 1'b1;
@@ -115,7 +115,7 @@
     end
   end
 
-  assign parity_blocked = error_bits[1] || error_bits[2];
+  assign updates_blocked = error_bits[0] || error_bits[1] || error_bits[2];
 
   // plain read-write registers
   always_ff @(posedge clk) begin
diff -ruN a/rtl/nhu_top.sv b/rtl/nhu_top.sv
--- a/rtl/nhu_top.sv
+++ b/rtl/nhu_top.sv
@@ -57,7 +57,7 @@
   logic lane_enable_value;
   logic lane_enable_issued;
   logic counting;
-  logic parity_blocked;
+  logic updates_blocked;
   logic [15:0] drain_limit;
   logic [15:0] inject;
   logic inject_applied;
@@ -194,7 +194,7 @@
     .lane_enable_value(lane_enable_value),
     .lane_enable_issued(lane_enable_issued),
     .counting(counting),
-    .parity_blocked(parity_blocked),
+    .updates_blocked(updates_blocked),
     .drain_limit(drain_limit),
     .inject(inject),
     .inject_applied(inject_applied),
@@ -225,7 +225,7 @@
     .entry_load(entry_load),
     .commit(commit),
     .entry_word(request_data),
-    .parity_blocked(parity_blocked),
+    .updates_blocked(updates_blocked),
     .staging_done(staging_done),
     .staging_error(staging_error),
     .commit_refused(commit_refused),
@@ -284,6 +284,7 @@
     .read_enable(read_enable),
     .read_address(read_address),
     .read_data(read_data),
+    .updates_blocked(updates_blocked),
     .drain_met(drain_met),
     .drain_limit(drain_limit),
     .inject(inject),
