diff -ruN a/tb/nhu_tb_pkg.sv b/tb/nhu_tb_pkg.sv
--- a/tb/nhu_tb_pkg.sv
+++ b/tb/nhu_tb_pkg.sv
@@ -432,12 +432,18 @@
           mismatch($sformatf("lane %0d: lookup accepted in cycle %0d returned after %0d cycles", lane, item.accepted, latency));
         end
 
-        // the stamp is counted unless a core reset has cleared it, and the descriptor goes to the egress side
+        // the stamp is counted unless a core reset or a count clear has removed it, and the descriptor goes to the
+        // egress side unless its report is to be lost
         stamps[0] = 0;
         stamps[1] = 0;
-        stamps[last_epoch[lane]] = (edge_after_fall == 0) ? 1 : 0;
+        stamps[last_epoch[lane]] = (edge_after_fall == 0 && !stamp_cleared(item, last_epoch[lane])) ? 1 : 0;
         void'(model.count_cycle(none, stamps));
-        retire_ready_at[last_epoch[lane]].push_back(cycle + 1 + random.below(retire_delay_max + 1));
+        if (stamps[last_epoch[lane]] == 1 && lose_pending[last_epoch[lane]] > 0) begin
+          lose_pending[last_epoch[lane]]--;
+          model.lose_report(last_epoch[lane]);
+        end else begin
+          retire_ready_at[last_epoch[lane]].push_back(cycle + 1 + random.below(retire_delay_max + 1));
+        end
       end
     endfunction
 
@@ -496,6 +502,7 @@
       int keep;
       int retires [2];
       int none [2];
+      logic [1:0] clear;
       retire_valid = '0;
       retire_epoch = '0;
       if (scheduled_retire_at >= 0 && cycle == scheduled_retire_at) begin
@@ -553,12 +560,14 @@
         retired_discarded += chosen.size();
       end
       retired_total += chosen.size();
-      if (model.count_cycle(retires, none)) begin
+      clear = clear_due();
+      if (model.count_cycle(retires, none, clear)) begin
         underflow_cycles.push_back(cycle);
         if (expect_underflow == 0) begin
           mismatch("bench retired more descriptors than it was given");
         end
       end
+      clear_done(clear);
     endfunction
 
     function int pick_index(int lane);
@@ -691,6 +700,10 @@
         in_core_reset = 1'b1;
         lanes_state = READY_LOW;
         model.core_reset(cycle);
+        clear_at.delete();
+        clear_mask.delete();
+        lose_pending[0] = 0;
+        lose_pending[1] = 0;
         reset_bit_expect = 1;
         stop_since = -1;
         core_reset_at = -1;
@@ -1683,11 +1696,12 @@
       for (int address = 0; address <= 10; address++) begin
         reg_model(8'(address));
       end
-      reg_expect(8'h0b, 16'h0000);
+      reg_expect(8'h0b, 16'h0001);
       reg_expect(8'h7f, 16'h0000);
       reg_expect(8'hff, 16'h0000);
 
-      // writes to read-only and unlisted addresses are ignored
+      // writes to read-only and unlisted addresses are ignored. The write to INFLIGHT0 meets the live epoch and is
+      // ignored too, and the one to INFLIGHT1 clears a count that is already zero.
       reg_write(REG_ID, 16'h1234);
       reg_write(REG_STATUS, 16'hffff);
       reg_write(REG_INFLIGHT0, 16'h0055);
@@ -3997,6 +4011,827 @@
       reg_model(REG_ERROR);
     endtask
 
+    // revision B1: the clear of an in-flight count
+
+    int lose_pending [2];
+    int clear_at [$];
+    logic [1:0] clear_mask [$];
+    int cleared_through [2];
+    int write_offset = -100;
+    int meet_flip = -1;
+    int drain_stall = 200;
+    int egress_wait = 64;
+
+    function int return_banks(int partition);
+      return (partition == 0 || partition == REPLICAS - 1) ? 2 : 1;
+    endfunction
+
+    // a stamp of a lookup accepted in cycle a is in the count update of cycle a + 3 + b, and is gone if a clear
+    // took that update or a later one
+    function bit stamp_cleared(nhu_lookup item, bit epoch);
+      return item.accepted + 3 + return_banks(partition_of(item.lane)) <= cleared_through[epoch];
+    endfunction
+
+    // The clear of a write in cycle w takes the count update of cycle w + 1, which also holds the retires driven in
+    // cycle w - 1, so the model takes it with them.
+    function void schedule_clear(int write_cycle, logic [7:0] address, bit live);
+      if (write_cycle - 1 <= cycle) begin
+        mismatch($sformatf("bench: clear of a write in cycle %0d placed too late", write_cycle));
+      end
+      clear_at.push_back(write_cycle - 1);
+      clear_mask.push_back(model.clear_of_write(address, live));
+    endfunction
+
+    function logic [1:0] clear_due();
+      logic [1:0] clear;
+      clear = 2'b00;
+      for (int n = clear_at.size() - 1; n >= 0; n--) begin
+        if (clear_at[n] == cycle) begin
+          clear = clear | clear_mask[n];
+          clear_at.delete(n);
+          clear_mask.delete(n);
+        end
+      end
+      return clear;
+    endfunction
+
+    function void clear_done(logic [1:0] clear);
+      for (int e = 0; e < 2; e++) begin
+        if (clear[e]) begin
+          cleared_through[e] = cycle + 2;
+        end
+      end
+      if (clear != 2'b00) begin
+        model.count_cleared(cycle);
+      end
+    endfunction
+
+    // lead idle flits go ahead of the write, so that events can be placed before it
+    task write_aligned(int lead, output int write_cycle);
+      int edge_cycle;
+      if (write_offset < -50) begin
+        mismatch("bench: the core cycle of a register write is not calibrated");
+      end
+      ring_align(lead + 2, edge_cycle);
+      write_cycle = edge_cycle + write_offset;
+    endtask
+
+    // sent at once, in the ring cycle that write_aligned found
+    task write_send(logic [7:0] address, logic [15:0] value, int lead, bit error);
+      logic [18:0] packet [$];
+      logic [15:0] payload [$];
+      logic [143:0] response;
+      for (int i = 0; i < lead; i++) begin
+        packet.push_back('0);
+      end
+      payload.push_back(value);
+      packet_of(ring_node_id, RING_REG_WRITE, address, payload, packet);
+      ring_sent_cycle = cycle;
+      ring_send(packet);
+      ring_idle(8);
+      response = '0;
+      for (int attempt = 0; attempt < RING_TRIES && !response[143]; attempt++) begin
+        ring_poll(response);
+        if (!response[143]) begin
+          ring_idle(4);
+        end
+      end
+      ring_received_cycle = cycle;
+      if (!response[143]) begin
+        mismatch($sformatf("ring: no response to the write of %h", address));
+      end
+      check_status(response[143:128], RING_REG_WRITE, address, error, 1'b0);
+      if (response[127:0] != '0) begin
+        mismatch($sformatf("ring: write of %h returned data %h", address, response[127:0]));
+      end
+      if (!error) begin
+        model.write_register(address, value);
+      end
+    endtask
+
+    task count_write(bit target, logic [15:0] value, bit live, output int write_cycle);
+      write_aligned(4, write_cycle);
+      schedule_clear(write_cycle, REG_INFLIGHT0 + 8'(target), live);
+      write_send(REG_INFLIGHT0 + 8'(target), value, 4, 1'b0);
+    endtask
+
+    // Outcome 1 when the underflow event of a retire in cycle edge + offset is in the cycle of a write of 1 to
+    // ERROR bit 0 or later, which keeps the bit. The event follows its retire by three cycles.
+    task write_trial(int offset, output bit kept);
+      logic [15:0] value;
+      int edge_cycle;
+      int retire_cycle;
+      bit empty;
+      empty = empty_epoch();
+      ring_align(6, edge_cycle);
+      retire_cycle = edge_cycle + offset;
+      expect_underflow++;
+      false_retire(retire_cycle, empty);
+      write_send(REG_ERROR, 16'h0001, 4, 1'b0);
+      wait_cycles(8);
+      expect_underflow--;
+      if (!underflow_in(retire_cycle)) begin
+        mismatch($sformatf("calibration: the false retire in cycle %0d did not underflow", retire_cycle));
+      end
+      reg_read(REG_ERROR, value);
+      kept = value[0];
+      model.error[ERR_RETIRE_UNDERFLOW] = kept;
+      reg_model(REG_ERROR);
+      if (kept) begin
+        reg_write(REG_ERROR, 16'h0001);
+      end
+    endtask
+
+    task calibrate_write();
+      int low;
+      int high;
+      int middle;
+      bit kept;
+      if (write_offset > -50) begin
+        return;
+      end
+      settle();
+      clear_errors();
+      low = -8;
+      high = 40;
+      write_trial(low, kept);
+      if (kept) begin
+        mismatch("calibration: the write met an underflow placed well before it");
+      end
+      write_trial(high, kept);
+      if (!kept) begin
+        mismatch("calibration: the write cleared an underflow placed well after it");
+      end
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        write_trial(middle, kept);
+        if (kept) begin
+          high = middle;
+        end else begin
+          low = middle;
+        end
+      end
+      write_offset = high + 3;
+      $display("calibration: a register write reaches the status unit %0d cycles after its ring edge", write_offset);
+      enable_lanes(1'b1);
+    endtask
+
+    // the next descriptors of an epoch are never retired
+    task lose_reports(bit epoch, int reports);
+      lose_pending[epoch] += reports;
+      for (int n = 0; n < 4000 && lose_pending[epoch] > 0; n++) begin
+        @(core_rise);
+      end
+      if (lose_pending[epoch] > 0) begin
+        mismatch($sformatf("bench: no descriptor of epoch %0d came back to lose", epoch));
+        lose_pending[epoch] = 0;
+      end
+    endtask
+
+    // lost reports of the live epoch hold the next batch in its drain wait
+    task stall_drain_wait(int reports, output logic [127:0] words [$]);
+      logic [127:0] fresh [$];
+      lose_reports(model.epoch, reports);
+      fresh_words(4, fresh);
+      apply_batch(fresh);
+      words = model.batches[model.batches.size() - 1].words;
+      wait_cycles(drain_stall + 100);
+      if (model.drain_limit <= drain_stall) begin
+        model.drain_overdue();
+      end
+      if (!model.drain_stuck()) begin
+        mismatch("bench: the model does not hold the batch in its drain wait");
+      end
+      reg_model(REG_STATUS);
+      reg_model(REG_ERROR);
+    endtask
+
+    // Software's recovery: the count of the epoch that is not live is read, read again once the egress pipelines
+    // can hold no descriptor of it, and cleared if it stayed the same and is not zero.
+    task recover(string label, output bit cleared);
+      logic [15:0] value;
+      logic [15:0] first;
+      logic [15:0] second;
+      int write_cycle;
+      bit live;
+      cleared = 1'b0;
+      reg_read(REG_STATUS, value);
+      live = value[0];
+      if (live != model.epoch) begin
+        mismatch($sformatf("%s: STATUS.EPOCH reads %0d, expected %0d", label, live, model.epoch));
+      end
+      reg_read(REG_INFLIGHT0 + 8'(!live), first);
+      wait_cycles(egress_wait);
+      reg_read(REG_INFLIGHT0 + 8'(!live), second);
+      if (second != 16'(model.count[!live])) begin
+        mismatch($sformatf("%s: INFLIGHT%0d reads %0d, expected %0d", label, !live, second, model.count[!live]));
+      end
+      if (second == first && second != 16'h0000) begin
+        count_write(!live, second, live, write_cycle);
+        cleared = 1'b1;
+        $display("%s: INFLIGHT%0d read %0d twice and was cleared in cycle %0d", label, !live, second, write_cycle);
+      end
+    endtask
+
+    // every lane looks up while a lost report holds a batch, and software's clear lets it finish
+    task lost_recovery(string label, int reports);
+      logic [127:0] words [$];
+      int both [2];
+      bit cleared;
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      stall_drain_wait(reports, words);
+      recover(label, cleared);
+      if (!cleared) begin
+        mismatch($sformatf("%s: software found no count to clear", label));
+      end
+      reg_model(REG_INFLIGHT0 + 8'(!model.epoch));
+      wait_batches();
+      both[0] = words.size();
+      both[1] = words.size();
+      check_batch_slots(words, both, label);
+      reg_model(REG_ERROR);
+      clear_errors();
+    endtask
+
+    task case_lost_wait();
+      calibrate_write();
+      settle();
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      lost_recovery("lost_wait", 1);
+      reg_write(REG_DRAIN_LIMIT, 16'hffff);
+      traffic_stop();
+      wait_quiet();
+      check_counts();
+    endtask
+
+    // The drain check waits on the count of the idle epoch, which a drain wait has taken to zero, so a lost report
+    // reaches it only when an underflow has stopped its batch in the drain wait.
+    task case_lost_check();
+      logic [127:0] first [$];
+      logic [127:0] second [$];
+      logic [127:0] fresh [$];
+      int expected [2];
+      bit cleared;
+      bit live;
+      calibrate_write();
+      settle();
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      live = model.epoch;
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      stall_drain_wait(1, first);
+
+      // traffic pauses until the live epoch has drained, so that a false retire of it underflows and stops the batch
+      traffic_stop();
+      wait_quiet();
+      underflow_now(!live);
+      check_blocked();
+      expected[live] = 0;
+      expected[!live] = first.size();
+      check_batch_slots(first, expected, "lost_check, stopped in its drain wait");
+      check_counts();
+      clear_errors();
+      enable_lanes(1'b1);
+
+      // the next batch waits in its drain check with every lane looking up
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      fresh_words(4, fresh);
+      apply_batch(fresh);
+      second = model.batches[model.batches.size() - 1].words;
+      wait_cycles(drain_stall + 100);
+      model.drain_overdue();
+      if (!model.drain_stuck() || model.epoch != !live) begin
+        mismatch("bench: the model does not hold the batch in its drain check");
+      end
+      reg_model(REG_STATUS);
+      reg_model(REG_ERROR);
+      recover("lost_check", cleared);
+      if (!cleared) begin
+        mismatch("lost_check: software found no count to clear");
+      end
+      wait_batches();
+      expected[0] = second.size();
+      expected[1] = second.size();
+      check_batch_slots(second, expected, "lost_check");
+      reg_model(REG_ERROR);
+      clear_errors();
+      reg_write(REG_DRAIN_LIMIT, 16'hffff);
+      traffic_stop();
+      wait_quiet();
+      check_counts();
+    endtask
+
+    // writes to the live epoch's count change nothing while a lost report holds the drain
+    task case_live_write();
+      logic [127:0] words [$];
+      logic [15:0] value;
+      int both [2];
+      int write_cycle;
+      bit cleared;
+      bit live;
+      calibrate_write();
+      settle();
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      stall_drain_wait(1, words);
+      live = model.epoch;
+      retire_hold[live] = 1'b1;
+      wait_cycles(40);
+      traffic_stop();
+      wait_returned();
+      reg_read(REG_INFLIGHT0 + 8'(live), value);
+      if (value == 16'h0000) begin
+        mismatch("live_write: the live epoch's count is zero with its retires held");
+      end
+      check_counts();
+      count_write(live, 16'h0000, live, write_cycle);
+      check_counts();
+      count_write(live, 16'hffff, live, write_cycle);
+      wait_cycles(20);
+      check_counts();
+      reg_model(REG_STATUS);
+      retire_hold[live] = 1'b0;
+      wait_quiet();
+      check_counts();
+
+      // the idle epoch's count is still the lost report
+      traffic_conflict_free(60);
+      recover("live_write", cleared);
+      if (!cleared) begin
+        mismatch("live_write: software found no count to clear");
+      end
+      wait_batches();
+      both[0] = words.size();
+      both[1] = words.size();
+      check_batch_slots(words, both, "live_write");
+      clear_errors();
+      reg_write(REG_DRAIN_LIMIT, 16'hffff);
+      traffic_stop();
+      wait_quiet();
+      check_counts();
+    endtask
+
+    // the idle epoch keeps two lost reports while the sequencer is idle
+    task idle_count();
+      logic [127:0] words [$];
+      settle();
+      traffic_conflict_free(60);
+      wait_cycles(60);
+      stall_drain_wait(2, words);
+      traffic_stop();
+      wait_quiet();
+      underflow_now(model.epoch);
+      wait_batches(30);
+      reg_model(REG_ERROR);
+      clear_errors();
+      enable_lanes(1'b1);
+      check_counts();
+    endtask
+
+    // Retires of the idle epoch against a count of two, in the count update of the clear (delta 0), or delta updates
+    // from it. The clear drops the retires of its own update, and they still underflow if they exceed the count.
+    task retire_meet(int retires, int delta);
+      logic [15:0] value;
+      int write_cycle;
+      int seen;
+      bit idle;
+      bit underflow;
+      idle_count();
+      idle = !model.epoch;
+      seen = underflow_cycles.size();
+      write_aligned(8, write_cycle);
+      schedule_clear(write_cycle, REG_INFLIGHT0 + 8'(idle), model.epoch);
+      expect_underflow++;
+      for (int n = 0; n < retires; n++) begin
+        false_retire(write_cycle - 1 + delta, idle);
+      end
+      write_send(REG_INFLIGHT0 + 8'(idle), 16'h0002, 8, 1'b0);
+      wait_cycles(8);
+      expect_underflow--;
+      underflow = (delta > 0) ? (retires > 0) : (retires > 2);
+      reg_read(REG_ERROR, value);
+      $display("update_meet: %0d retires in update %0d of the clear, ERROR %h, %0d underflows in the model", retires,
+               delta, value, underflow_cycles.size() - seen);
+      if (value[0] != underflow) begin
+        mismatch($sformatf("update_meet: RETIRE_UNDERFLOW is %0d for %0d retires in update %0d of the clear", value[0],
+                           retires, delta));
+      end
+      reg_model(REG_ERROR);
+      check_counts();
+      clear_errors();
+      enable_lanes(1'b1);
+    endtask
+
+    // Batch A waits in its drain wait for one held lookup of epoch x, and batch B is queued behind it. Every lane
+    // looks up, so stamps of A's epoch e are on their way when B flips back to x in cycle f. The write to INFLIGHTe
+    // is in cycle f + offset, and every retire of e is held. The count of e that is left is returned.
+    task flip_meet(int offset, bit calibration, output int count_left);
+      logic [127:0] first [$];
+      logic [127:0] words [$];
+      logic [15:0] value;
+      nhu_batch batch;
+      int both [2];
+      int release_cycle;
+      int write_cycle;
+      int eras_before;
+      int flip_cycle;
+      int seen;
+      int lead;
+      bit refused;
+      bit x;
+      bit e;
+      settle();
+      x = model.epoch;
+      e = !x;
+      fresh_words(2, first);
+      load_batch(first);
+      first = model.buffer_batch[model.loading].words;
+      retire_hold[x] = 1'b1;
+      schedule_lookup(cycle + 2, 0, adjacency_pool[0][0][0]);
+      wait_cycles(24);
+      model.replay_blocked = 1'b1;
+      commit(refused);
+      wait_cycles(200);
+      reg_expect(REG_STATUS, 16'h0008 | 16'(e), 16'h0009);
+      fresh_words(6, words);
+      load_batch(words);
+      batch = model.buffer_batch[model.loading];
+      words = batch.words;
+      commit(refused);
+      retire_hold[e] = 1'b1;
+      traffic_conflict_free(100);
+      wait_cycles(20);
+
+      // the release is placed from the write, so the write waits behind idle flits
+      lead = calibration ? 4 : (meet_flip + offset + 40) / 4 + 2;
+      write_aligned(lead, write_cycle);
+      release_cycle = calibration ? write_cycle + 10 : write_cycle - offset - meet_flip;
+      if (release_cycle <= cycle + 2) begin
+        mismatch("bench: release placed too early");
+      end
+      release_at[x] = release_cycle;
+
+      // STATUS.EPOCH reads x from cycle f + 1
+      schedule_clear(write_cycle, REG_INFLIGHT0 + 8'(e), (offset >= 1 && !calibration) ? x : e);
+      fork
+        write_send(REG_INFLIGHT0 + 8'(e), 16'h5555, lead, 1'b0);
+        begin
+          wait_cycles(release_cycle - cycle);
+          eras_before = model.eras.size();
+          model.unblock_replay(cycle);
+        end
+      join
+      if (write_cycle + 80 > cycle) begin
+        wait_cycles(write_cycle + 80 - cycle);
+      end
+
+      // flip seen by partition 0
+      flip_cycle = -1;
+      if (!era_first_accept[0].exists(eras_before) || !era_last_accept[0].exists(eras_before - 1)
+          || era_first_accept[0][eras_before] != era_last_accept[0][eras_before - 1] + 1) begin
+        mismatch("update_meet: lane 0 did not take lookups in consecutive cycles across the flip");
+      end else begin
+        flip_cycle = era_first_accept[0][eras_before] - 4;
+        if (calibration) begin
+          meet_flip = flip_cycle - release_cycle;
+        end else if (flip_cycle != release_cycle + meet_flip) begin
+          mismatch($sformatf("update_meet: flip issued in cycle %0d, expected %0d", flip_cycle,
+                             release_cycle + meet_flip));
+        end
+      end
+
+      // count of e left with its retires held
+      reg_read(REG_INFLIGHT0 + 8'(e), value);
+      count_left = int'(value);
+      $display("update_meet: write in cycle %0d, %0d from the flip, leaves INFLIGHT%0d at %0d of %0d lookups held",
+               write_cycle, write_cycle - flip_cycle, e, count_left, retire_ready_at[e].size());
+      if (value != 16'(model.count[e])) begin
+        mismatch($sformatf("update_meet: INFLIGHT%0d reads %0d, expected %0d", e, value, model.count[e]));
+      end
+
+      // B finishes once e is drained or cleared
+      if (offset >= 1 && !calibration) begin
+        if (count_left > 0) begin
+          reg_read(REG_STATUS, value);
+          if (!value[3]) begin
+            mismatch("update_meet: the drain ended while stamps of the old epoch were counted after the clear");
+          end
+          count_write(e, 16'h0001, x, write_cycle);
+        end
+        wait_batches();
+        seen = underflow_cycles.size();
+        expect_underflow++;
+        retire_hold[e] = 1'b0;
+        traffic_stop();
+        wait_quiet();
+        expect_underflow--;
+        if (underflow_cycles.size() == seen) begin
+          mismatch("update_meet: the retires of the cleared lookups did not underflow");
+        end
+        reg_model(REG_ERROR);
+        clear_errors();
+        enable_lanes(1'b1);
+      end else begin
+        retire_hold[e] = 1'b0;
+        wait_batches();
+        traffic_stop();
+        wait_quiet();
+        reg_model(REG_ERROR);
+      end
+      both[0] = words.size();
+      both[1] = words.size();
+      check_batch_slots(words, both, "update_meet");
+      both[0] = first.size();
+      both[1] = first.size();
+      check_batch_slots(first, both, "update_meet, batch ahead");
+      check_counts();
+    endtask
+
+    task case_update_meet();
+      int count_left [int];
+      int left;
+      int total;
+      int offsets [6] = '{0, 1, 5, 9, 10, 14};
+      calibrate_write();
+      retire_meet(1, -1);
+      retire_meet(1, 0);
+      retire_meet(1, 1);
+      retire_meet(3, 0);
+      flip_meet(0, 1'b1, total);
+      foreach (offsets[i]) begin
+        flip_meet(offsets[i], 1'b0, left);
+        count_left[offsets[i]] = left;
+      end
+      if (count_left[0] == 0 || count_left[1] == 0 || count_left[1] >= count_left[0] || count_left[9] == 0
+          || count_left[10] != 0 || count_left[14] != 0) begin
+        mismatch("update_meet: the counts left do not fall from the flip to zero once every stamp of the epoch is in");
+      end
+    endtask
+
+    // A lookup of the old epoch still waits for its retire when software clears the count, so the drain ends. The
+    // retire underflows later and stops the next batch in its drain wait.
+    task case_early_clear();
+      logic [127:0] words [$];
+      logic [127:0] second [$];
+      logic [15:0] first_value;
+      logic [15:0] value;
+      int expected [2];
+      int write_cycle;
+      int seen;
+      bit refused;
+      bit live;
+      calibrate_write();
+      settle();
+      live = model.epoch;
+      retire_hold[live] = 1'b1;
+      schedule_lookup(cycle + 2, 0, adjacency_pool[0][0][0]);
+      wait_cycles(24);
+      fresh_words(2, words);
+      load_batch(words);
+      words = model.buffer_batch[model.loading].words;
+      model.replay_blocked = 1'b1;
+      commit(refused);
+      wait_cycles(100);
+      reg_expect(REG_STATUS, 16'h0008 | 16'(!live), 16'h0009);
+      reg_read(REG_INFLIGHT0 + 8'(live), first_value);
+      wait_cycles(egress_wait);
+      reg_read(REG_INFLIGHT0 + 8'(live), value);
+      if (value != 16'h0001 || first_value != value) begin
+        mismatch($sformatf("early_clear: INFLIGHT%0d reads %0d and %0d with one retire held", live, first_value,
+                           value));
+      end
+      model.replay_blocked = 1'b0;
+      count_write(live, value, !live, write_cycle);
+      wait_batches();
+      expected[0] = words.size();
+      expected[1] = words.size();
+      check_batch_slots(words, expected, "early_clear");
+      check_counts();
+
+      // the next batch waits in its drain wait for a lookup of the other epoch
+      retire_hold[!live] = 1'b1;
+      schedule_lookup(cycle + 2, 2, adjacency_pool[1][1][0]);
+      wait_cycles(24);
+      fresh_words(2, second);
+      load_batch(second);
+      second = model.buffer_batch[model.loading].words;
+      model.replay_blocked = 1'b1;
+      commit(refused);
+      wait_cycles(100);
+      reg_expect(REG_STATUS, 16'h0008 | 16'(live), 16'h0009);
+
+      // the held retire finds the count at zero
+      seen = underflow_cycles.size();
+      expect_underflow++;
+      retire_hold[live] = 1'b0;
+      wait_cycles(20);
+      expect_underflow--;
+      if (underflow_cycles.size() != seen + 1) begin
+        mismatch("early_clear: the retire of the lookup in flight at the clear did not underflow");
+      end
+      check_blocked();
+      expected[live] = second.size();
+      expected[!live] = 0;
+      check_batch_slots(second, expected, "early_clear, stopped in its drain wait");
+      retire_hold[!live] = 1'b0;
+      wait_quiet();
+      check_counts();
+      clear_errors();
+      apply_loading("early_clear");
+      enable_lanes(1'b1);
+    endtask
+
+    // The core reset reaches the tracker in the cycle of the clear strobe, and the write is answered with an error.
+    // The counts read zero either way, so the case goes on to show a clear at the first reach after a reset and a
+    // recovery on the reloaded tables.
+    task case_reset_clear();
+      logic [127:0] words [$];
+      logic [15:0] status;
+      int write_cycle;
+      int release_cycle;
+      int first_carried;
+      int last_refused;
+      bit old;
+      calibrate_write();
+      settle();
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      stall_drain_wait(1, words);
+      old = !model.epoch;
+      write_aligned(4, write_cycle);
+      core_reset_at = write_cycle - 1;
+      release_cycle = write_cycle + 200;
+      core_release_at = release_cycle;
+      write_send(REG_INFLIGHT0 + 8'(old), 16'h0001, 4, 1'b1);
+      if (cycle >= release_cycle) begin
+        mismatch("bench: the write's response came after the core reset ended");
+      end
+      wait_cycles(release_cycle - cycle + 40);
+      check_counts();
+      reg_model(REG_STATUS);
+      reg_model(REG_ERROR);
+      reg_model(REG_DRAIN_LIMIT);
+
+      // the write to INFLIGHT1, the idle epoch's count, sent ever later after a short reset until it is carried out
+      first_carried = -1;
+      last_refused = -100;
+      for (int delay = 0; delay <= 60 && first_carried < 0; delay += 2) begin
+        release_cycle = cycle + 22;
+        core_reset_at = cycle + 2;
+        core_release_at = release_cycle;
+        wait_cycles(release_cycle - cycle + delay);
+        reset_bit_expect = 2;
+        write_status(REG_INFLIGHT1, 16'h0001, status);
+        if (!status[14]) begin
+          first_carried = ring_sent_cycle - release_cycle;
+        end else begin
+          last_refused = ring_sent_cycle - release_cycle;
+        end
+      end
+      if (first_carried < 0) begin
+        mismatch("reset_clear: no write was carried out within 60 cycles after a core reset");
+      end else begin
+        $display("reset_clear: after core_rst_n rose, a write sent at %0d was refused and one at %0d carried out",
+                 last_refused, first_carried);
+      end
+      check_counts();
+      reg_model(REG_STATUS);
+      reg_model(REG_ERROR);
+
+      // reload both slots, then the clear works as before the reset
+      traffic_stop();
+      wait_quiet();
+      words.delete();
+      reload_words(words);
+      apply_batch(words);
+      wait_batches();
+      enable_lanes(1'b1);
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      lost_recovery("reset_clear", 1);
+      reg_write(REG_DRAIN_LIMIT, 16'hffff);
+      traffic_stop();
+      wait_quiet();
+      check_counts();
+    endtask
+
+    // a write sent at once, answered with or without an error
+    task write_status(logic [7:0] address, logic [15:0] value, output logic [15:0] status);
+      logic [18:0] packet [$];
+      logic [15:0] payload [$];
+      logic [143:0] response;
+      payload.push_back(value);
+      packet_of(ring_node_id, RING_REG_WRITE, address, payload, packet);
+      ring_sent_cycle = cycle;
+      ring_send(packet);
+      ring_idle(8);
+      response = '0;
+      for (int attempt = 0; attempt < RING_TRIES && !response[143]; attempt++) begin
+        ring_poll(response);
+        if (!response[143]) begin
+          ring_idle(4);
+        end
+      end
+      status = response[143:128];
+      if (!response[143]) begin
+        mismatch($sformatf("ring: no response to the write of %h", address));
+      end
+      check_status(status, RING_REG_WRITE, address, status[14], 1'b0);
+      if (!status[14]) begin
+        model.write_register(address, value);
+      end
+    endtask
+
+    // a ring reset on the value flit of a write to INFLIGHT0 abandons it
+    task case_ring_cut();
+      logic [127:0] words [$];
+      logic [18:0] packet [$];
+      logic [15:0] payload [$];
+      logic [15:0] none [$];
+      logic [143:0] response;
+      bit cleared;
+      calibrate_write();
+      settle();
+      if (model.epoch != 1'b0) begin
+        fresh_words(2, words);
+        apply_batch(words);
+        wait_batches();
+      end
+      reg_write(REG_DRAIN_LIMIT, 16'(drain_stall));
+      traffic_conflict_free(60);
+      wait_cycles(100);
+      stall_drain_wait(1, words);
+      if (model.epoch != 1'b1) begin
+        mismatch("bench: the batch held for ring_cut did not flip to epoch 1");
+      end
+
+      // flits 1 to 5 are lost to the reset, and the read in flit 6 is taken
+      ring_reset_length = 3;
+      payload.push_back(16'h0001);
+      packet_of(ring_node_id, RING_REG_WRITE, REG_INFLIGHT0, payload, packet);
+      packet[1][18] = 1'b1;
+      for (int i = 0; i < 4; i++) begin
+        packet.push_back('0);
+      end
+      packet_of(ring_node_id, RING_REG_READ, REG_INFLIGHT0, none, packet);
+      ring_send(packet);
+      ring_idle(40);
+      ring_poll(response);
+      check_status(response[143:128], RING_REG_READ, REG_INFLIGHT0, 1'b0, 1'b0);
+      if (response[127:112] != 16'(model.count[0]) || model.count[0] == 0) begin
+        mismatch($sformatf("ring_cut: INFLIGHT0 reads %0d after the cut write, expected %0d", response[127:112],
+                           model.count[0]));
+      end
+      wait_cycles(40);
+      reg_model(REG_STATUS);
+      reg_model(REG_INFLIGHT0);
+
+      recover("ring_cut", cleared);
+      if (!cleared) begin
+        mismatch("ring_cut: software found no count to clear");
+      end
+      wait_batches();
+      reg_model(REG_ERROR);
+      clear_errors();
+      reg_write(REG_DRAIN_LIMIT, 16'hffff);
+      traffic_stop();
+      wait_quiet();
+      check_counts();
+    endtask
+
+    task case_revision();
+      reg_expect(8'h0b, 16'h0001);
+      reg_write(8'h0b, 16'hfffe);
+      reg_expect(8'h0b, 16'h0001);
+      reg_write(8'h0b, 16'h0000);
+      for (int address = 0; address <= 12; address++) begin
+        reg_model(8'(address));
+      end
+    endtask
+
+    task run_count_clear();
+      power_up();
+      start_lookups(3, 3, 0);
+      wait_cycles(40);
+      if (wanted("revision")) case_revision();
+      if (wanted("lost_wait")) case_lost_wait();
+      if (wanted("lost_check")) case_lost_check();
+      if (wanted("live_write")) case_live_write();
+      if (wanted("update_meet")) case_update_meet();
+      if (wanted("early_clear")) case_early_clear();
+      if (wanted("ring_cut")) case_ring_cut();
+      if (wanted("reset_clear")) case_reset_clear();
+      if (!case_matched) begin
+        mismatch($sformatf("unknown case %s", case_name));
+      end
+      settle();
+      check_counts();
+      reg_model(REG_ERROR);
+    endtask
+
     virtual task run_test();
       case (test_name)
         "workload": run_workload();
@@ -4010,6 +4845,7 @@
         "ring": run_ring();
         "underflow": run_underflow();
         "underflow_meet": run_underflow_meet();
+        "count_clear": run_count_clear();
         default: mismatch($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -4106,6 +4942,10 @@
       forced_retire[1] = 0;
       release_at[0] = -1;
       release_at[1] = -1;
+      lose_pending[0] = 0;
+      lose_pending[1] = 0;
+      cleared_through[0] = -1;
+      cleared_through[1] = -1;
       void'($value$plusargs("case=%s", case_name));
       forget_lookups();
       ring_node_id = 4'(1 + seed % 14);
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -21,6 +21,7 @@
   "+test=ring +seed=9"
   "+test=underflow +seed=10"
   "+test=underflow_meet +seed=11"
+  "+test=count_clear +seed=12"
 )
 
 if ! command -v verilator > /dev/null; then
diff -ruN a/tb/unit/nhu_drain_tracker_tb.sv b/tb/unit/nhu_drain_tracker_tb.sv
--- a/tb/unit/nhu_drain_tracker_tb.sv
+++ b/tb/unit/nhu_drain_tracker_tb.sv
@@ -26,6 +26,7 @@
     .retire_valid(retire_valid),
     .retire_epoch(retire_epoch),
     .counting(counting),
+    .count_clear_request(2'b00),
     .drain_met(drain_met),
     .inflight0(inflight0),
     .inflight1(inflight1),
