diff -ruN a/model/nhu_model.sv b/model/nhu_model.sv
--- a/model/nhu_model.sv
+++ b/model/nhu_model.sv
@@ -222,6 +222,8 @@
     bit abandoned;
     int upset_word;
     int upset_pass;
+    int stop_word;
+    int stop_pass;
 
     function new(int number);
       this.number = number;
@@ -231,6 +233,8 @@
       this.abandoned = 1'b0;
       this.upset_word = -1;
       this.upset_pass = 0;
+      this.stop_word = -1;
+      this.stop_pass = 0;
     endfunction
 
     function bit parity_ok();
@@ -307,6 +311,7 @@
     // sequencer
     nhu_step steps [$];
     bit replay_blocked;
+    bit check_blocked;
     nhu_image slot_image [SLOTS];
     nhu_era eras [$];
     nhu_write history [SLOTS][REPLICAS][TABLES][ENTRIES][$];
@@ -354,6 +359,7 @@
       loading_known = 1'b1;
       steps.delete();
       replay_blocked = 1'b0;
+      check_blocked = 1'b0;
     endfunction
 
     // after a core reset, entries of unfinished batches may be half written in any replica
@@ -481,6 +487,7 @@
       end
       if (underflow) begin
         error[ERR_RETIRE_UNDERFLOW] = 1'b1;
+        block_updates();
       end
       return underflow;
     endfunction
@@ -501,10 +508,11 @@
     endfunction
 
     // commit, 1 when refused
-    function bit commit(int now);
+    function bit commit(int now, bit checked = 1'b1);
       int other;
       nhu_batch batch;
-      if (loading < 0 || loading_entries() == 0 || error[ERR_STAGE_PARITY] || error[ERR_APPLY_PARITY]) begin
+      if (loading < 0 || loading_entries() == 0 || error[ERR_STAGE_PARITY] || error[ERR_APPLY_PARITY]
+          || error[ERR_RETIRE_UNDERFLOW]) begin
         error[ERR_COMMIT_REFUSED] = 1'b1;
         return 1'b1;
       end
@@ -518,7 +526,7 @@
       end else begin
         loading = -1;
       end
-      if (!batch.parity_ok()) begin
+      if (checked && !batch.parity_ok()) begin
         // refused in the check pass, and a batch queued behind it goes too
         error[ERR_STAGE_PARITY] = 1'b1;
         discard_pending();
@@ -532,6 +540,20 @@
       return 1'b0;
     endfunction
 
+    // commit just ahead of the underflow event
+    function bit commit_ahead(int now, bit parity_seen);
+      bit underflow;
+      bit refused;
+      underflow = error[ERR_RETIRE_UNDERFLOW];
+      error[ERR_RETIRE_UNDERFLOW] = 1'b0;
+      refused = commit(now, parity_seen);
+      if (underflow) begin
+        error[ERR_RETIRE_UNDERFLOW] = 1'b1;
+        block_updates();
+      end
+      return refused;
+    endfunction
+
     // a commit queued behind a batch refused for parity is discarded with it, and either buffer may then be loading
     function void commit_discarded();
       if (loading >= 0) begin
@@ -579,6 +601,60 @@
       buffer_batch[loading].upset_pass = pass;
     endfunction
 
+    // timed underflow, writes of the broadcast (pass 1) or of the replay (pass 2) that land
+    function void mark_stop(nhu_batch batch, int word, int pass);
+      batch.stop_word = word;
+      batch.stop_pass = pass;
+    endfunction
+
+    function void stop_batch(nhu_batch batch);
+      nhu_step kept [$];
+      int freed;
+      batch.applied = 1'b1;
+      foreach (steps[s]) begin
+        if (steps[s].batch != batch) begin
+          kept.push_back(steps[s]);
+        end
+      end
+      steps = kept;
+      freed = free_count_of(batch);
+      foreach (steps[s]) begin
+        freed += free_count_of(steps[s].batch);
+      end
+      steps.delete();
+      replay_blocked = 1'b0;
+      if (freed > 1) begin
+        loading_known = 1'b0;
+      end
+    endfunction
+
+    function int free_count_of(nhu_batch batch);
+      int freed;
+      freed = 0;
+      for (int b = 0; b < 2; b++) begin
+        if (buffer_batch[b] == batch) begin
+          freed++;
+        end
+      end
+      free_buffer_of(batch);
+      return freed;
+    endfunction
+
+    // underflow block, batches end where they wait
+    function void block_updates();
+      int freed;
+      tables_loaded = 1'b0;
+      freed = 0;
+      foreach (steps[s]) begin
+        freed += free_count_of(steps[s].batch);
+      end
+      steps.delete();
+      replay_blocked = 1'b0;
+      if (freed > 1) begin
+        loading_known = 1'b0;
+      end
+    endfunction
+
     function void apply_abort(nhu_batch batch);
       nhu_step kept [$];
       error[ERR_APPLY_PARITY] = 1'b1;
@@ -636,8 +712,16 @@
         if (step.kind == STEP_REPLAY && replay_blocked) begin
           return;
         end
+        if (step.kind == STEP_BROADCAST && check_blocked) begin
+          return;
+        end
         void'(steps.pop_front());
-        if (step.batch.upset_pass == ((step.kind == STEP_BROADCAST) ? 1 : 2)) begin
+        if (step.batch.stop_pass == ((step.kind == STEP_BROADCAST) ? 1 : 2)) begin
+          for (int w = 0; w < step.batch.stop_word; w++) begin
+            write_slot(!epoch, step.batch.words[w], step.batch);
+          end
+          stop_batch(step.batch);
+        end else if (step.batch.upset_pass == ((step.kind == STEP_BROADCAST) ? 1 : 2)) begin
           for (int w = 0; w < step.batch.upset_word; w++) begin
             write_slot(!epoch, step.batch.words[w], step.batch);
           end
@@ -669,6 +753,11 @@
       run_steps(now);
     endfunction
 
+    function void unblock_check(int now);
+      check_blocked = 1'b0;
+      run_steps(now);
+    endfunction
+
     // every committed batch is known to be applied in full
     function void all_applied(int now);
       foreach (batches[b]) begin
