package nhu_tb_pkg;

  import nhu_pkg::*;
  import nhu_model::*;

  localparam int LATENCY = 8;
  localparam int LOOSE_LATENCY = 48;
  localparam int ALL_LANES = LANES * REPLICAS;

  class nhu_lookup;
    int lane;
    int index;
    logic [15:0] tag;
    int accepted;
    int era_low;
    int era_high;
    int adjacency_bank;
    int encap_bank;
    int adjacency_ready;
    int encap_ready;
    int predicted;
    bit exact;

    function new(int lane, int index, logic [15:0] tag, int accepted);
      this.lane = lane;
      this.index = index;
      this.tag = tag;
      this.accepted = accepted;
      this.era_low = 0;
      this.era_high = 0;
      this.adjacency_bank = index % BANKS;
      this.encap_bank = -1;
      this.adjacency_ready = accepted + 1;
      this.encap_ready = 0;
      this.predicted = 0;
      this.exact = 1'b0;
    endfunction
  endclass

  // bank arbitration of one partition, cycle by cycle, for the expected response cycle
  class nhu_arbitration;
    nhu_lookup adjacency_wait [LANES][$];
    nhu_lookup encap_wait [LANES][$];
    bit adjacency_turn;
    bit encap_turn;
    bit exact;

    function new();
      clear();
      adjacency_turn = 1'b0;
      encap_turn = 1'b0;
    endfunction

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        adjacency_wait[lane].delete();
        encap_wait[lane].delete();
      end
      exact = 1'b1;
    endfunction

    function void reset();
      clear();
      adjacency_turn = 1'b0;
      encap_turn = 1'b0;
    endfunction

    // lookups in flight lose their prediction
    function void disturb();
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (adjacency_wait[lane][i]) begin
          adjacency_wait[lane][i].exact = 1'b0;
        end
        foreach (encap_wait[lane][i]) begin
          encap_wait[lane][i].exact = 1'b0;
        end
      end
      exact = 1'b0;
    endfunction

    function void push(nhu_lookup item);
      if (!exact || item.encap_bank < 0) begin
        item.exact = 1'b0;
        if (item.encap_bank < 0) begin
          disturb();
        end
        return;
      end
      item.exact = 1'b1;
      adjacency_wait[item.lane % LANES].push_back(item);
    endfunction

    function void step(int cycle);
      bit present [LANES];
      bit wins [LANES];
      nhu_lookup item;

      // adjacency arbiter
      for (int lane = 0; lane < LANES; lane++) begin
        present[lane] = adjacency_wait[lane].size() > 0 && adjacency_wait[lane][0].adjacency_ready <= cycle;
        wins[lane] = present[lane];
      end
      if (present[0] && present[1] && adjacency_wait[0][0].adjacency_bank == adjacency_wait[1][0].adjacency_bank) begin
        wins[!adjacency_turn] = 1'b0;
        adjacency_turn = !adjacency_turn;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (wins[lane]) begin
          item = adjacency_wait[lane].pop_front();
          item.encap_ready = cycle + 3;
          encap_wait[lane].push_back(item);
        end
      end

      // encapsulation arbiter
      for (int lane = 0; lane < LANES; lane++) begin
        present[lane] = encap_wait[lane].size() > 0 && encap_wait[lane][0].encap_ready <= cycle;
        wins[lane] = present[lane];
      end
      if (present[0] && present[1] && encap_wait[0][0].encap_bank == encap_wait[1][0].encap_bank) begin
        wins[!encap_turn] = 1'b0;
        encap_turn = !encap_turn;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (wins[lane]) begin
          item = encap_wait[lane].pop_front();
          item.predicted = cycle + 4;
        end
      end
    endfunction
  endclass

  // the bench itself, which the module calls at every falling edge
  class nhu_bench;

    localparam int COUNT_LIMIT = 64640;
    localparam int RING_TRIES = 60;
    localparam int READY_FREE = 0;
    localparam int READY_CREDIT = 1;
    localparam int READY_LOW = 2;
    localparam int READ_LOOSE = 0;
    localparam int READ_QUIET = 1;
    localparam int READ_MACRO_FREE = 2;

    // rising clock edges, triggered by the bench module
    event core_rise;
    event ring_rise;

    // port copies, exchanged with the bench module at the falling edges
    logic core_rst_n = 1'b0;
    logic [ALL_LANES-1:0] lane_req_valid = '0;
    logic [ALL_LANES-1:0] lane_req_ready = '0;
    logic [9*ALL_LANES-1:0] lane_req_index = '0;
    logic [16*ALL_LANES-1:0] lane_req_tag = '0;
    logic [ALL_LANES-1:0] lane_rsp_valid = '0;
    logic [ALL_LANES-1:0] lane_rsp_epoch = '0;
    logic [160*ALL_LANES-1:0] lane_rsp_desc = '0;
    logic [16*ALL_LANES-1:0] lane_rsp_tag = '0;
    logic [7:0] retire_valid = '0;
    logic [7:0] retire_epoch = '0;
    logic ring_rst_n = 1'b0;
    logic ring_in_valid = 1'b0;
    logic ring_in_sop = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_out_valid = 1'b0;
    logic ring_out_sop = 1'b0;
    logic [15:0] ring_out_data = '0;
    logic [3:0] ring_node_id = 4'h6;

    // run settings
    string test_name = "workload";
    real core_period = 1.0;
    nhu_model model;
    nhu_random random;
    int errors = 0;
    bit trace_ring = 1'b0;

    // lookups
    int cycle = 0;
    nhu_lookup outstanding [ALL_LANES][$];
    int accepted_total [ALL_LANES];
    int returned_total [ALL_LANES];
    logic [159:0] last_desc [ALL_LANES];
    logic last_epoch [ALL_LANES];
    logic [15:0] last_tag [ALL_LANES];
    int era_seen_time [ALL_LANES][$];
    int era_seen [ALL_LANES][$];
    int era_first_accept [REPLICAS][int];
    int era_last_accept [REPLICAS][int];
    nhu_arbitration arbitration [REPLICAS];
    int loose_until [REPLICAS];

    // traffic
    int offer_percent [ALL_LANES];
    int lane_index_bank [ALL_LANES];
    int lane_pointer_bank [ALL_LANES];
    int lane_fixed_index [ALL_LANES];
    // every fourth offer of such a lane goes to the other bank of one table
    int gap_phase [ALL_LANES];
    bit gap_table [ALL_LANES];
    int forced_index [ALL_LANES][$];
    int lookups_accepted = 0;
    int responses_seen = 0;
    int max_latency = 0;
    int window_start = -1;
    int window_end = -1;
    int window_accepted = 0;
    int partition_accepted [REPLICAS];

    // ready of each lane
    int lanes_state = READY_LOW;
    int lanes_settle = 0;
    int ready_mode_history [ALL_LANES][16];
    logic ready_history [ALL_LANES][16];
    int accepted_history [ALL_LANES][16];
    bit single_epoch_traffic = 1'b0;
    int stop_since = -1;
    int stop_clear_since = 0;

    // core reset
    int core_reset_at = -1;
    int core_release_at = 12;
    int reset_fall = 0;
    int reset_release = -1;
    bit in_core_reset = 1'b1;
    bit power_up_reset = 1'b1;

    // retires
    int retire_ready_at [2][$];
    bit retire_hold [2];
    bit retire_keep_last [2];
    int retire_delay_max = 12;
    int retire_rate_percent = 100;
    int forced_retire [2];
    int scheduled_retire_at = -1;
    bit scheduled_retire_epoch = 1'b0;
    int schedule_at [$];
    int schedule_lane [$];
    int schedule_index [$];
    int expect_underflow = 0;
    int retired_total = 0;
    int retired_discarded = 0;

    // ring
    int ring_cycle = 0;
    logic [18:0] ring_tx [$];
    logic [17:0] ring_expect = '0;
    bit ring_expect_capture = 1'b0;
    int ring_expect_slot = 0;
    logic [15:0] ring_capture [9];
    logic [143:0] ring_responses [$];
    bit parse_in_packet = 1'b0;
    bit parse_own = 1'b0;
    logic [3:0] parse_command = '0;
    int parse_flit = 0;
    int ring_reset_length = 3;
    int ring_reset_left = 0;
    int ring_release_count = 99;
    bit ring_check = 1'b0;
    int poll_gap [16];
    int reset_bit_expect = 2;
    int ring_sent_cycle = 0;
    int ring_received_cycle = 0;

    // table contents that lookups may read
    int encap_pool [BANKS][$];
    int adjacency_pool [BANKS][BANKS][$];
    int adjacency_pointer_bank [ENTRIES];

    function void mismatch(string text);
      errors++;
      $display("MISMATCH in cycle %0d: %s", cycle, text);
      if (errors == 1) begin
        $display("BENCH FAIL");
      end
      $error("%s", text);
    endfunction

    function logic [159:0] desc_of(int lane);
      return lane_rsp_desc[160*lane +: 160];
    endfunction

    function logic [15:0] tag_of(int lane);
      return lane_rsp_tag[16*lane +: 16];
    endfunction

    function int partition_of(int lane);
      return lane / LANES;
    endfunction

    function int inflight_unreturned();
      int total;
      total = 0;
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        total += outstanding[lane].size();
      end
      return total;
    endfunction

    function int inflight_total();
      return model.count[0] + model.count[1] + inflight_unreturned();
    endfunction

    // era of a returned lookup, the earliest that fits the epoch, the data and the order within the partition
    function int choose_era(nhu_lookup item, logic epoch, logic [159:0] desc, output expect_t chosen);
      int low;
      int high;
      int other;
      bit found_epoch;
      expect_t candidate;
      low = item.era_low;
      high = item.era_high;
      if (era_seen[item.lane].size() > 0 && era_seen[item.lane][$] > low) begin
        low = era_seen[item.lane][$];
      end
      other = item.lane ^ 1;
      for (int i = 0; i < era_seen[other].size(); i++) begin
        if (era_seen_time[other][i] <= item.accepted && era_seen[other][i] > low) begin
          low = era_seen[other][i];
        end
        if (era_seen_time[other][i] >= item.accepted && era_seen[other][i] < high) begin
          high = era_seen[other][i];
        end
      end
      found_epoch = 1'b0;
      chosen = '{default: 0};
      for (int k = low; k <= high; k++) begin
        if (model.eras[k].epoch == epoch) begin
          candidate = model.eras[k].lookup(partition_of(item.lane), item.index);
          if (!found_epoch) begin
            chosen = candidate;
            found_epoch = 1'b1;
          end
          if (candidate.known && candidate.desc == desc) begin
            chosen = candidate;
            return k;
          end
        end
      end
      return found_epoch ? -1 : -2;
    endfunction

    function void note_era(int lane, int accepted, int era);
      era_seen_time[lane].push_back(accepted);
      era_seen[lane].push_back(era);
      if (era_seen[lane].size() > 24) begin
        void'(era_seen_time[lane].pop_front());
        void'(era_seen[lane].pop_front());
      end
      if (!era_first_accept[partition_of(lane)].exists(era) || era_first_accept[partition_of(lane)][era] > accepted) begin
        era_first_accept[partition_of(lane)][era] = accepted;
      end
      if (!era_last_accept[partition_of(lane)].exists(era) || era_last_accept[partition_of(lane)][era] < accepted) begin
        era_last_accept[partition_of(lane)][era] = accepted;
      end
    endfunction

    // responses of one cycle
    function void check_responses(int edge_after_fall);
      nhu_lookup item;
      expect_t expected;
      int era;
      int latency;
      int stamps [2];
      int none [2];
      none[0] = 0;
      none[1] = 0;
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        if (!lane_rsp_valid[lane]) begin
          if (edge_after_fall >= 4) begin
            if (desc_of(lane) != '0 || tag_of(lane) != '0 || lane_rsp_epoch[lane] != 1'b0) begin
              mismatch($sformatf("lane %0d: response fields are not zero after core reset", lane));
            end
          end else if (edge_after_fall == 0) begin
            if (desc_of(lane) != last_desc[lane] || tag_of(lane) != last_tag[lane] || lane_rsp_epoch[lane] != last_epoch[lane]) begin
              mismatch($sformatf("lane %0d: response fields changed while lane_rsp_valid is low", lane));
            end
          end
          continue;
        end
        if (edge_after_fall >= 3) begin
          mismatch($sformatf("lane %0d: response at edge %0d after core reset", lane, edge_after_fall));
          continue;
        end
        responses_seen++;
        returned_total[lane]++;
        last_desc[lane] = desc_of(lane);
        last_tag[lane] = tag_of(lane);
        last_epoch[lane] = lane_rsp_epoch[lane];
        if (outstanding[lane].size() == 0) begin
          mismatch($sformatf("lane %0d: response without a request (tag %h)", lane, last_tag[lane]));
          continue;
        end
        item = outstanding[lane].pop_front();
        if (last_tag[lane] != item.tag) begin
          mismatch($sformatf("lane %0d: tag %h, expected %h of the lookup accepted in cycle %0d", lane, last_tag[lane], item.tag, item.accepted));
        end

        // data and epoch
        era = choose_era(item, last_epoch[lane], last_desc[lane], expected);
        if (era == -2) begin
          mismatch($sformatf("lane %0d: epoch %0d is not possible for index %0d accepted in cycle %0d (eras %0d to %0d)",
                             lane, last_epoch[lane], item.index, item.accepted, item.era_low, item.era_high));
        end else if (era == -1) begin
          if (!expected.known) begin
            mismatch($sformatf("lane %0d: index %0d was looked up but is not loaded", lane, item.index));
          end else begin
            mismatch($sformatf("lane %0d: descriptor of index %0d, epoch %0d, accepted in cycle %0d is %h, expected %h",
                               lane, item.index, last_epoch[lane], item.accepted, last_desc[lane], expected.desc));
          end
        end else begin
          note_era(lane, item.accepted, era);
          model.count_response(expected.corrected, expected.uncorrectable);
        end

        // timing
        latency = int'(cycle - item.accepted);
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (item.exact && arbitration[partition_of(lane)].exact) begin
          if (cycle != item.predicted) begin
            mismatch($sformatf("lane %0d: lookup of index %0d accepted in cycle %0d returned after %0d cycles, expected %0d",
                               lane, item.index, item.accepted, latency, item.predicted - item.accepted));
          end
        end else if (latency < LATENCY || latency > LOOSE_LATENCY) begin
          mismatch($sformatf("lane %0d: lookup accepted in cycle %0d returned after %0d cycles", lane, item.accepted, latency));
        end

        // the stamp is counted unless a core reset has cleared it, and the descriptor goes to the egress side
        stamps[0] = 0;
        stamps[1] = 0;
        stamps[last_epoch[lane]] = (edge_after_fall == 0) ? 1 : 0;
        void'(model.count_cycle(none, stamps));
        retire_ready_at[last_epoch[lane]].push_back(cycle + 1 + random.below(retire_delay_max + 1));
      end
    endfunction

    // ready of cycle x is checked at x + 3, when the credits returned before x are known
    function void check_ready();
      int slot;
      int taken;
      bit expected;
      if (cycle < 8) begin
        return;
      end
      slot = int'((cycle - 3) % 16);
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        taken = accepted_history[lane][(slot + 15) % 16] - returned_total[lane];
        case (ready_mode_history[lane][slot])
          READY_CREDIT: begin
            expected = taken < LANE_CREDITS;
            if (ready_history[lane][slot] != expected) begin
              mismatch($sformatf("lane %0d: lane_req_ready is %0d in cycle %0d with %0d credits taken",
                                 lane, ready_history[lane][slot], cycle - 3, taken));
            end
          end
          READY_LOW: begin
            if (ready_history[lane][slot] != 1'b0) begin
              mismatch($sformatf("lane %0d: lane_req_ready is high in cycle %0d", lane, cycle - 3));
            end
          end
          default: ;
        endcase
      end
    endfunction

    function int ready_mode(int edge_after_fall);
      if (power_up_reset || edge_after_fall == 1 || edge_after_fall == 2) begin
        return READY_FREE;
      end
      if (edge_after_fall >= 3 || in_core_reset) begin
        return READY_LOW;
      end
      if (stop_since >= 0 && cycle > stop_since + 16) begin
        return READY_LOW;
      end
      if (inflight_total() >= int'(COUNT_STOP) - 512 || cycle < stop_clear_since + 64 || cycle < lanes_settle) begin
        return READY_FREE;
      end
      return lanes_state;
    endfunction

    // retire reports of one cycle
    function void drive_retires();
      int chosen [$];
      int slots [8];
      int limit;
      int first;
      int pick;
      int keep;
      int retires [2];
      int none [2];
      retire_valid = '0;
      retire_epoch = '0;
      if (scheduled_retire_at >= 0 && cycle == scheduled_retire_at) begin
        forced_retire[scheduled_retire_epoch]++;
        scheduled_retire_at = -1;
      end
      for (int e = 0; e < 2; e++) begin
        for (int n = 0; n < forced_retire[e]; n++) begin
          chosen.push_back(e);
        end
        forced_retire[e] = 0;
      end
      limit = random.chance(retire_rate_percent) ? 8 : random.below(8);
      first = random.below(2);
      for (int turn = 0; turn < 16 && chosen.size() < limit; turn++) begin
        pick = (first + turn) % 2;
        if (!retire_hold[pick] && retire_ready_at[pick].size() > (retire_keep_last[pick] ? 1 : 0)
            && retire_ready_at[pick][0] <= cycle) begin
          void'(retire_ready_at[pick].pop_front());
          chosen.push_back(pick);
        end
      end
      for (int s = 0; s < 8; s++) begin
        slots[s] = s;
      end
      for (int s = 7; s > 0; s--) begin
        pick = random.below(s + 1);
        keep = slots[s];
        slots[s] = slots[pick];
        slots[pick] = keep;
      end
      retires[0] = 0;
      retires[1] = 0;
      none[0] = 0;
      none[1] = 0;
      for (int n = 0; n < chosen.size(); n++) begin
        retire_valid[slots[n]] = 1'b1;
        retire_epoch[slots[n]] = chosen[n][0];
        retires[chosen[n]]++;
      end
      if (!model.counting) begin
        retired_discarded += chosen.size();
      end
      retired_total += chosen.size();
      if (model.count_cycle(retires, none) && expect_underflow == 0) begin
        mismatch("bench retired more descriptors than it was given");
      end
    endfunction

    function int pick_index(int lane);
      int index_bank;
      int pointer_bank;
      if (lane_fixed_index[lane] >= 0) begin
        return lane_fixed_index[lane];
      end
      index_bank = (lane_index_bank[lane] < 0) ? random.below(BANKS) : lane_index_bank[lane];
      pointer_bank = (lane_pointer_bank[lane] < 0) ? random.below(BANKS) : lane_pointer_bank[lane];
      if (gap_phase[lane] >= 0 && (cycle + gap_phase[lane]) % 4 == 0) begin
        if (gap_table[lane] == TABLE_ADJ) begin
          index_bank = (index_bank + 1) % BANKS;
        end else begin
          pointer_bank = (pointer_bank + 1) % BANKS;
        end
      end
      return adjacency_pool[index_bank][pointer_bank][random.below(adjacency_pool[index_bank][pointer_bank].size())];
    endfunction

    // lookup requests of one cycle
    function void drive_lanes();
      int index;
      bit offer;
      while (schedule_at.size() > 0 && schedule_at[0] <= cycle) begin
        forced_index[schedule_lane[0]].push_back(schedule_index[0]);
        void'(schedule_at.pop_front());
        void'(schedule_lane.pop_front());
        void'(schedule_index.pop_front());
      end
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        offer = 1'b0;
        index = random.below(ENTRIES);
        if (forced_index[lane].size() > 0) begin
          offer = 1'b1;
          index = forced_index[lane][0];
        end else if (offer_percent[lane] > 0 && random.chance(offer_percent[lane])) begin
          offer = 1'b1;
          index = pick_index(lane);
        end
        lane_req_valid[lane] = offer;
        lane_req_index[9*lane +: 9] = index[8:0];
        lane_req_tag[16*lane +: 16] = random.bits16();
      end
    endfunction

    // encapsulation bank of a lookup, when every era it may belong to agrees
    function int encap_bank_of(nhu_lookup item);
      int bank;
      expect_t entry;
      bank = -1;
      for (int k = item.era_low; k <= item.era_high; k++) begin
        entry = model.eras[k].lookup(partition_of(item.lane), item.index);
        if (!entry.known) begin
          continue;
        end
        if (bank >= 0 && bank != entry.pointer % BANKS) begin
          return -1;
        end
        bank = entry.pointer % BANKS;
      end
      return bank;
    endfunction

    function void record_accepts(int edge_after_fall);
      nhu_lookup item;
      int partition;
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        if (!(lane_req_valid[lane] && lane_req_ready[lane])) begin
          continue;
        end
        if (forced_index[lane].size() > 0) begin
          void'(forced_index[lane].pop_front());
        end
        partition = partition_of(lane);
        lookups_accepted++;
        accepted_total[lane]++;
        partition_accepted[partition]++;
        if (window_start >= 0 && window_end < 0) begin
          window_accepted++;
        end
        if (edge_after_fall >= 1 || power_up_reset) begin
          continue;
        end
        item = new(lane, int'(lane_req_index[9*lane +: 9]), lane_req_tag[16*lane +: 16], cycle);
        item.era_low = model.era_low(cycle);
        item.era_high = model.era_high(cycle);
        item.encap_bank = encap_bank_of(item);
        outstanding[lane].push_back(item);
        arbitration[partition].push(item);
        if (!arbitration[partition].exact && loose_until[partition] < cycle + 40) begin
          loose_until[partition] = cycle + 40;
        end
      end
    endfunction

    // what a core reset takes away
    function void forget_lookups();
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        outstanding[lane].delete();
        accepted_total[lane] = 0;
        returned_total[lane] = 0;
        last_desc[lane] = '0;
        last_tag[lane] = '0;
        last_epoch[lane] = 1'b0;
        era_seen[lane].delete();
        era_seen_time[lane].delete();
        for (int s = 0; s < 16; s++) begin
          accepted_history[lane][s] = 0;
          ready_mode_history[lane][s] = READY_FREE;
        end
      end
      for (int p = 0; p < REPLICAS; p++) begin
        arbitration[p].reset();
      end
    endfunction

    // core clock, sampled and driven at the falling edge
    function void core_step();
      int edge_after_fall;
      int mode;
      int slot;
      cycle++;

      // core reset
      if (core_reset_at >= 0 && cycle == core_reset_at) begin
        core_rst_n = 1'b0;
        reset_fall = cycle;
        reset_release = -1;
        in_core_reset = 1'b1;
        lanes_state = READY_LOW;
        model.core_reset(cycle);
        reset_bit_expect = 1;
        stop_since = -1;
        core_reset_at = -1;
      end
      if (core_release_at >= 0 && cycle == core_release_at) begin
        core_rst_n = 1'b1;
        reset_release = cycle;
        core_release_at = -1;
      end
      edge_after_fall = 0;
      if (reset_fall >= 0) begin
        edge_after_fall = int'(cycle - reset_fall) + 1;
        if (reset_release >= 0 && cycle >= reset_release + 4) begin
          in_core_reset = 1'b0;
          edge_after_fall = 0;
          reset_fall = -1;
          power_up_reset = 1'b0;
        end
      end
      if (edge_after_fall == 3 || (power_up_reset && cycle < 8)) begin
        forget_lookups();
      end

      // responses, the timing model and ready
      if (!(power_up_reset && cycle < 8)) begin
        check_responses(edge_after_fall);
      end
      for (int p = 0; p < REPLICAS; p++) begin
        if (!arbitration[p].exact && cycle > loose_until[p]) begin
          arbitration[p].clear();
        end
        arbitration[p].step(cycle);
      end
      check_ready();

      // stop level
      if (single_epoch_traffic && stop_since < 0 && inflight_total() >= COUNT_STOP) begin
        stop_since = cycle;
      end
      if (stop_since >= 0 && inflight_total() < COUNT_STOP) begin
        stop_since = -1;
        stop_clear_since = cycle;
      end

      // inputs of this cycle
      mode = ready_mode(edge_after_fall);
      drive_lanes();
      drive_retires();
      record_accepts(edge_after_fall);
      slot = int'(cycle % 16);
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        ready_history[lane][slot] = lane_req_ready[lane];
        ready_mode_history[lane][slot] = mode;
        accepted_history[lane][slot] = accepted_total[lane];
      end
    endfunction

    // ring clock, where every flit leaves the node one cycle after it is taken
    function void ring_step();
      logic [18:0] flit;
      logic [17:0] seen;
      bit dropped;
      ring_cycle++;

      // what the node sent for the flit of the previous cycle
      seen = {ring_out_valid, ring_out_sop, ring_out_data};
      if (trace_ring) begin
        $display("ring %0d: in %b %b %h, out %b %b %h, reset %b", ring_cycle, ring_in_valid, ring_in_sop,
                 ring_in_data, seen[17], seen[16], seen[15:0], ring_rst_n);
      end
      if (ring_check) begin
        if (ring_expect_capture) begin
          if (seen[17:16] != 2'b10) begin
            mismatch($sformatf("ring: response flit %0d has valid %b and sop %b", ring_expect_slot, seen[17], seen[16]));
          end
          ring_capture[ring_expect_slot - 1] = seen[15:0];
          if (ring_expect_slot == 9) begin
            ring_responses.push_back({ring_capture[0], ring_capture[1], ring_capture[2], ring_capture[3], ring_capture[4],
                                      ring_capture[5], ring_capture[6], ring_capture[7], ring_capture[8]});
          end
        end else if (seen != ring_expect) begin
          mismatch($sformatf("ring: output valid %b sop %b data %h, expected valid %b sop %b data %h",
                             seen[17], seen[16], seen[15:0], ring_expect[17], ring_expect[16], ring_expect[15:0]));
        end
      end

      // next flit, which may carry a ring reset with it
      flit = '0;
      if (ring_tx.size() > 0) begin
        flit = ring_tx.pop_front();
      end
      if (ring_reset_left > 0) begin
        ring_reset_left--;
        if (ring_reset_left == 0) begin
          ring_rst_n = 1'b1;
          ring_release_count = 0;
        end
      end else if (ring_release_count < 99) begin
        ring_release_count++;
      end
      if (flit[18]) begin
        ring_rst_n = 1'b0;
        ring_reset_left = ring_reset_length;
        ring_release_count = 99;
      end
      ring_in_valid = flit[17];
      ring_in_sop = flit[16];
      ring_in_data = flit[15:0];

      // what the node must send for it
      ring_expect = '0;
      ring_expect_capture = 1'b0;
      dropped = !ring_rst_n || ring_release_count < 2;
      if (dropped) begin
        parse_in_packet = 1'b0;
      end else if (flit[17]) begin
        if (flit[16]) begin
          parse_in_packet = 1'b1;
          parse_own = flit[15:12] == ring_node_id;
          parse_command = flit[11:8];
          parse_flit = 0;
        end else begin
          parse_flit++;
        end
        if (parse_in_packet) begin
          if (!parse_own) begin
            ring_expect = flit[17:0];
          end else if (parse_command == RING_RESPONSE) begin
            if (parse_flit == 0 || parse_flit > 9) begin
              ring_expect = flit[17:0];
            end else begin
              ring_expect_capture = 1'b1;
              ring_expect_slot = parse_flit;
            end
          end
        end
      end
    endfunction

    // ring master
    function logic [18:0] flit_of(bit sop, logic [15:0] data);
      return {2'b01, sop, data};
    endfunction

    function logic [15:0] header(logic [3:0] node, logic [3:0] command, logic [7:0] address);
      return {node, command, address};
    endfunction

    task ring_send(logic [18:0] flits [$]);
      foreach (flits[i]) begin
        ring_tx.push_back(flits[i]);
      end
      while (ring_tx.size() > 0) begin
        @(ring_rise);
      end
    endtask

    task ring_idle(int cycles);
      logic [18:0] gap [$];
      for (int i = 0; i < cycles; i++) begin
        gap.push_back('0);
      end
      ring_send(gap);
    endtask

    function void packet_of(logic [3:0] node, logic [3:0] command, logic [7:0] address,
                                      logic [15:0] payload [$], ref logic [18:0] packet [$]);
      packet.push_back(flit_of(1'b1, header(node, command, address)));
      foreach (payload[i]) begin
        packet.push_back(flit_of(1'b0, payload[i]));
      end
    endfunction

    // collect whatever response is waiting
    task ring_poll(output logic [143:0] response);
      logic [18:0] packet [$];
      logic [15:0] empty [$];
      int waiting;
      for (int i = 0; i < 9; i++) begin
        empty.push_back(16'h0000);
      end
      packet_of(ring_node_id, RING_RESPONSE, 8'h00, empty, packet);
      packet.push_back('0);
      packet.push_back('0);
      waiting = ring_responses.size();
      ring_send(packet);
      for (int n = 0; n < 8 && ring_responses.size() == waiting; n++) begin
        @(ring_rise);
      end
      response = '0;
      if (ring_responses.size() == waiting) begin
        mismatch("ring: own RESPONSE packet did not come back");
        return;
      end
      response = ring_responses.pop_front();
      if (!response[143] && response != '0) begin
        mismatch($sformatf("ring: an empty response carries %h", response));
      end
    endtask

    task ring_request(logic [3:0] command, logic [7:0] address, logic [15:0] payload [$],
                      output logic [15:0] status, output logic [127:0] data);
      logic [18:0] packet [$];
      logic [143:0] response;
      packet_of(ring_node_id, command, address, payload, packet);
      ring_sent_cycle = cycle;
      ring_send(packet);
      ring_idle(poll_gap[command]);
      response = '0;
      for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
        ring_poll(response);
        if (response[143]) begin
          if (attempt == 0 && poll_gap[command] > 1) begin
            poll_gap[command]--;
          end
          break;
        end
        poll_gap[command]++;
      end
      ring_received_cycle = cycle;
      status = response[143:128];
      data = response[127:0];
      if (!response[143]) begin
        mismatch($sformatf("ring: no response to command %0d, address %h", command, address));
      end
    endtask

    function void check_status(logic [15:0] status, logic [3:0] command, logic [7:0] address, bit error, bit dropped);
      logic [15:0] expected;
      logic [15:0] mask;
      expected = {1'b1, error, 1'b0, dropped, command, address};
      mask = 16'hffff;
      if (reset_bit_expect == 1) begin
        expected[13] = 1'b1;
      end else if (reset_bit_expect == 2) begin
        mask[13] = 1'b0;
      end
      if ((status & mask) != (expected & mask)) begin
        mismatch($sformatf("ring: status %h for command %0d, address %h, expected %h", status, command, address, expected));
      end
      // a response given while the core is still in reset is followed by another that reports the reset
      if (status[15]) begin
        reset_bit_expect = in_core_reset ? 1 : 0;
      end
    endfunction

    task reg_read(logic [7:0] address, output logic [15:0] value, input bit error = 1'b0);
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] none [$];
      ring_request(RING_REG_READ, address, none, status, data);
      check_status(status, RING_REG_READ, address, error, 1'b0);
      value = data[127:112];
      if (data[111:0] != '0 || (error && data != '0)) begin
        mismatch($sformatf("ring: read of %h returned data %h", address, data));
      end
    endtask

    task reg_write(logic [7:0] address, logic [15:0] value, input bit error = 1'b0);
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] payload [$];
      payload.push_back(value);
      ring_request(RING_REG_WRITE, address, payload, status, data);
      check_status(status, RING_REG_WRITE, address, error, 1'b0);
      if (data != '0) begin
        mismatch($sformatf("ring: write of %h returned data %h", address, data));
      end
      if (!error) begin
        model.write_register(address, value);
      end
    endtask

    task reg_expect(logic [7:0] address, logic [15:0] expected, logic [15:0] mask = 16'hffff);
      logic [15:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask)) begin
        mismatch($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
    endtask

    task reg_model(logic [7:0] address);
      reg_expect(address, model.read_register(address));
    endtask

    task entry_load(logic [127:0] word);
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] payload [$];
      bit dropped;
      for (int i = 7; i >= 0; i--) begin
        payload.push_back(word[16*i +: 16]);
      end
      ring_request(RING_ENTRY_LOAD, 8'h00, payload, status, data);
      dropped = model.entry_load(word);
      check_status(status, RING_ENTRY_LOAD, 8'h00, dropped, 1'b0);
    endtask

    task commit(output bit refused);
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] none [$];
      refused = model.commit(cycle);
      ring_request(RING_COMMIT, 8'h00, none, status, data);
      check_status(status, RING_COMMIT, 8'h00, refused, 1'b0);
    endtask

    task load_batch(logic [127:0] words [$]);
      foreach (words[i]) begin
        entry_load(words[i]);
      end
    endtask

    task apply_batch(logic [127:0] words [$]);
      bit refused;
      load_batch(words);
      commit(refused);
      if (refused) begin
        mismatch("a batch was refused");
      end
    endtask

    // wait until every committed batch is applied
    task wait_batches(int polls = 400);
      logic [15:0] value;
      logic [15:0] expected;
      for (int attempt = 0; attempt < polls; attempt++) begin
        reg_read(REG_STATUS, value);
        if (!value[3]) begin
          model.all_applied(ring_received_cycle);
          if (!model.loading_known && value[9:8] != value[11:10]) begin
            model.loading_is(value[9:8] == 2'(BUFFER_LOADING) ? 0 : 1);
          end
          expected = model.status_value(1'b0, 1'b0, 1'b0);
          if (value[11:0] != expected[11:0] || value[15:12] != 4'h0) begin
            mismatch($sformatf("STATUS is %h after the batches, expected %h", value, expected));
          end
          return;
        end
        ring_idle(8);
      end
      mismatch("the batches did not complete");
    endtask

    // no lookup of the partition can still read the slot
    function bit slot_quiet(int replica, bit slot);
      if (!arbitration[replica].exact || model.eras[model.eras.size() - 1].certain == NEVER) begin
        return 1'b0;
      end
      for (int lane = LANES * replica; lane < LANES * (replica + 1); lane++) begin
        foreach (outstanding[lane][i]) begin
          for (int k = outstanding[lane][i].era_low; k <= outstanding[lane][i].era_high; k++) begin
            if (model.eras[k].epoch == slot) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    // READ_QUIET waits until no lookup can read the slot. READ_MACRO_FREE is for traffic that leaves the macro free
    // at least one cycle in four, in which the readback must go without holding a lookup.
    task entry_read(bit table_select, bit slot, int replica, int index, output logic [127:0] codeword,
                    input int mode = READ_LOOSE);
      logic [15:0] status;
      logic [15:0] payload [$];
      logic [127:0] candidates [$];
      bit matched;
      payload.push_back({table_select, slot, 2'(replica), 3'b000, 9'(index)});
      if (mode == READ_QUIET) begin
        for (int n = 0; n < 200 && !slot_quiet(replica, slot); n++) begin
          @(core_rise);
        end
        if (!slot_quiet(replica, slot)) begin
          mismatch($sformatf("replica %0d: lookups of slot %0d still in flight before its readback", replica, slot));
        end
      end else if (mode == READ_LOOSE) begin
        arbitration[replica].disturb();
        loose_until[replica] = NEVER;
      end
      ring_request(RING_ENTRY_READ, 8'h00, payload, status, codeword);
      if (mode == READ_LOOSE) begin
        loose_until[replica] = cycle + 24;
      end
      check_status(status, RING_ENTRY_READ, 8'h00, 1'b0, 1'b0);
      model.readback_candidates(slot, replica, table_select, index, ring_sent_cycle, ring_received_cycle, candidates);
      matched = candidates.size() == 0;
      foreach (candidates[i]) begin
        if (candidates[i] == codeword) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        mismatch($sformatf("readback of table %0d, slot %0d, replica %0d, index %0d is %h, expected %h",
                           table_select, slot, replica, index, codeword, candidates[$]));
      end
    endtask

    // table contents
    function logic [127:0] encap_word(int index);
      return make_stage_word(TABLE_ENCAP, index, random.bits112());
    endfunction

    function logic [127:0] adjacency_word(int index, int pointer_bank);
      logic [111:0] bits;
      int pointer;
      bits = random.bits112();
      pointer = encap_pool[pointer_bank][random.below(encap_pool[pointer_bank].size())];
      return make_stage_word(TABLE_ADJ, index, adjacency_data(bits[46:0], pointer));
    endfunction

    function bit encap_loaded(int index);
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (encap_pool[bank][i]) begin
          if (encap_pool[bank][i] == index) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function int fresh_index(int bank, bit table_select);
      int index;
      for (int attempt = 0; attempt < 4096; attempt++) begin
        index = random.below(ENTRIES / BANKS) * BANKS + bank;
        if (table_select == TABLE_ENCAP ? !encap_loaded(index) : adjacency_pointer_bank[index] < 0) begin
          return index;
        end
      end
      return 0;
    endfunction

    // a few entries of every bank and every pointer bank, written to both slots
    task load_tables(int per_class, int encap_per_bank);
      logic [127:0] words [$];
      int index;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int n = 0; n < encap_per_bank; n++) begin
          index = fresh_index(bank, TABLE_ENCAP);
          encap_pool[bank].push_back(index);
          words.push_back(encap_word(index));
        end
      end
      for (int index_bank = 0; index_bank < BANKS; index_bank++) begin
        for (int pointer_bank = 0; pointer_bank < BANKS; pointer_bank++) begin
          for (int n = 0; n < per_class; n++) begin
            index = fresh_index(index_bank, TABLE_ADJ);
            adjacency_pointer_bank[index] = pointer_bank;
            adjacency_pool[index_bank][pointer_bank].push_back(index);
            words.push_back(adjacency_word(index, pointer_bank));
          end
        end
      end
      apply_batch(words);
      wait_batches();
    endtask

    task look_up_everywhere(int index, int cycles);
      int offered [ALL_LANES];
      offered = offer_percent;
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        lane_fixed_index[lane] = index;
        offer_percent[lane] = 100;
      end
      wait_cycles(cycles);
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        lane_fixed_index[lane] = -1;
      end
      offer_percent = offered;
    endtask

    // adjacency entry to its new pointer bank
    function void pool_adjacency(int index, int pointer_bank);
      int old_bank;
      old_bank = adjacency_pointer_bank[index];
      if (old_bank >= 0) begin
        foreach (adjacency_pool[index % BANKS][old_bank][i]) begin
          if (adjacency_pool[index % BANKS][old_bank][i] == index) begin
            adjacency_pool[index % BANKS][old_bank].delete(i);
            break;
          end
        end
      end
      adjacency_pointer_bank[index] = pointer_bank;
      adjacency_pool[index % BANKS][pointer_bank].push_back(index);
    endfunction

    // entries at macro address zero and every power of two, in every bank of both tables, so that a stuck address
    // or bank bit makes two of them share a word. The banks of an address are written upwards and downwards by turns.
    task address_walk();
      logic [127:0] words [$];
      logic [127:0] codeword;
      logic [111:0] bits;
      int walk [$];
      int address;
      int bank;
      for (int step = 0; step <= MACRO_ADDR_BITS; step++) begin
        address = (step == 0) ? 0 : 1 << (step - 1);
        for (int n = 0; n < BANKS; n++) begin
          bank = (step % 2 == 0) ? n : BANKS - 1 - n;
          walk.push_back(address * BANKS + bank);
        end
      end
      foreach (walk[i]) begin
        words.push_back(encap_word(walk[i]));
      end
      foreach (walk[i]) begin
        bits = random.bits112();
        words.push_back(make_stage_word(TABLE_ADJ, walk[i], adjacency_data(bits[46:0], walk[i])));
      end
      apply_batch(words);
      wait_batches();

      // traffic may pick them only once both slots hold them
      foreach (walk[i]) begin
        if (!encap_loaded(walk[i])) begin
          encap_pool[walk[i] % BANKS].push_back(walk[i]);
        end
        pool_adjacency(walk[i], walk[i] % BANKS);
      end

      // both slots, every lane
      for (int round = 0; round < 2; round++) begin
        foreach (walk[i]) begin
          look_up_everywhere(walk[i], 8);
        end
        words.delete();
        update_words(2, 50, words);
        apply_batch(words);
        wait_batches();
      end
      for (int replica = 0; replica < REPLICAS; replica++) begin
        entry_read(TABLE_ENCAP, 1'(replica % 2), replica, walk[0], codeword);
        entry_read(TABLE_ADJ, 1'(replica / 2), replica, walk[0], codeword);
      end
    endtask

    // every loaded entry again, with new contents
    function void reload_words(ref logic [127:0] words [$]);
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (encap_pool[bank][i]) begin
          words.push_back(encap_word(encap_pool[bank][i]));
        end
      end
      for (int index = 0; index < ENTRIES; index++) begin
        if (adjacency_pointer_bank[index] >= 0) begin
          words.push_back(adjacency_word(index, adjacency_pointer_bank[index]));
        end
      end
    endfunction

    // updates of loaded entries, each pointer staying in its bank
    function void update_words(int count, int encap_percent, ref logic [127:0] words [$]);
      int bank;
      int pointer_bank;
      int index;
      for (int n = 0; n < count; n++) begin
        bank = random.below(BANKS);
        if (random.chance(encap_percent)) begin
          words.push_back(encap_word(encap_pool[bank][random.below(encap_pool[bank].size())]));
        end else begin
          pointer_bank = random.below(BANKS);
          index = adjacency_pool[bank][pointer_bank][random.below(adjacency_pool[bank][pointer_bank].size())];
          words.push_back(adjacency_word(index, pointer_bank));
        end
      end
    endfunction

    task enable_lanes(bit enable);
      write_control({15'b0, enable});
    endtask

    // retires wait while the write is under way, because it may start the counting of retires
    task write_control(logic [15:0] value);
      bit held [2];
      held = retire_hold;
      retire_hold[0] = 1'b1;
      retire_hold[1] = 1'b1;
      lanes_state = READY_FREE;
      lanes_settle = NEVER;
      reg_write(REG_CONTROL, value);
      retire_hold = held;
      lanes_state = value[0] ? READY_CREDIT : READY_LOW;
      lanes_settle = cycle + 64 + (model.eras[model.eras.size() - 1].certain == NEVER ? 2 * MACRO_DEPTH : 0);
    endtask

    function void traffic_conflict_free(int percent);
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        offer_percent[lane] = percent;
        lane_index_bank[lane] = lane % LANES;
        lane_pointer_bank[lane] = lane % LANES;
        lane_fixed_index[lane] = -1;
      end
    endfunction

    function void traffic_stop();
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        offer_percent[lane] = 0;
      end
    endfunction

    task wait_cycles(int cycles);
      repeat (cycles) @(core_rise);
    endtask

    // nothing outstanding and every descriptor retired
    task wait_quiet(int limit = 300000);
      for (int n = 0; n < limit; n++) begin
        if (inflight_unreturned() == 0 && retire_ready_at[0].size() == 0 && retire_ready_at[1].size() == 0
            && forced_index[0].size() == 0 && forced_index[ALL_LANES - 2].size() == 0
          && forced_index[ALL_LANES - 1].size() == 0 && schedule_at.size() == 0) begin
          wait_cycles(32);
          return;
        end
        @(core_rise);
      end
      mismatch("lookups or retires did not drain");
    endtask

    task check_counts();
      reg_model(REG_INFLIGHT0);
      reg_model(REG_INFLIGHT1);
    endtask

    task core_reset(int delay, int length);
      core_reset_at = cycle + delay;
      core_release_at = cycle + delay + length;
      wait_cycles(delay + length + 44);
    endtask

    task power_up();
      ring_tx.push_back({1'b1, 18'b0});
      wait_cycles(16);
      ring_check = 1'b1;
      wait_cycles(24);
      ring_idle(4);
    endtask

    task start_lookups(int per_class, int encap_per_bank, int percent);
      load_tables(per_class, encap_per_bank);
      enable_lanes(1'b1);
      traffic_conflict_free(percent);
    endtask

    task hold_replay(bit epoch);
      retire_hold[epoch] = 1'b1;
      model.replay_blocked = 1'b1;
    endtask

    // the drain waits for one descriptor only, so that the release is quickly followed by the replay
    task hold_replay_last(bit epoch);
      retire_keep_last[epoch] = 1'b1;
      model.replay_blocked = 1'b1;
    endtask

    task release_replay();
      retire_hold[0] = 1'b0;
      retire_hold[1] = 1'b0;
      retire_keep_last[0] = 1'b0;
      retire_keep_last[1] = 1'b0;
      model.unblock_replay(cycle);
    endtask

    // runs

    task run_workload();
      logic [127:0] first [$];
      logic [127:0] second [$];
      logic [127:0] codeword;
      bit refused;
      real rate;
      power_up();
      start_lookups(6, 4, 100);
      retire_delay_max = 16;
      wait_cycles(80);

      // full offer on every lane while two batches are loaded, broadcast and replayed
      window_start = cycle;
      update_words(24, 40, first);
      load_batch(first);
      commit(refused);
      update_words(24, 40, second);
      load_batch(second);
      commit(refused);
      wait_batches();
      reg_model(REG_ERROR);
      reg_model(REG_CORRECTED);
      wait_cycles(64);
      window_end = cycle;
      rate = real'(window_accepted) / real'(window_end - window_start);

      // drain and look at the tables
      traffic_stop();
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
      for (int replica = 0; replica < REPLICAS; replica++) begin
        entry_read(TABLE_ADJ, model.epoch, replica, adjacency_pool[replica % BANKS][0][0], codeword);
        entry_read(TABLE_ENCAP, !model.epoch, replica, encap_pool[replica % BANKS][0], codeword);
      end
      $display("full offer over %0d cycles, %0d lookups", window_end - window_start, window_accepted);
      $display("FIGURE window_start_ns %0d", int'(window_start * core_period));
      $display("FIGURE window_end_ns %0d", int'(window_end * core_period));
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (rate < 8.0) begin
        mismatch($sformatf("throughput %0.3f lookups per cycle under full offer", rate));
      end
    endtask

    task run_conflicts();
      logic [127:0] words [$];
      int start;
      int counted [REPLICAS];
      power_up();
      start_lookups(6, 4, 100);
      wait_cycles(40);

      // both lanes on one adjacency bank, with every encapsulation case
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        case (partition_of(lane))
          0: begin lane_index_bank[lane] = 0; lane_pointer_bank[lane] = lane % LANES; end
          1: begin lane_index_bank[lane] = 1; lane_pointer_bank[lane] = lane % LANES; end
          2: begin lane_index_bank[lane] = 0; lane_pointer_bank[lane] = 0; end
          default: begin lane_index_bank[lane] = -1; lane_pointer_bank[lane] = -1; end
        endcase
      end
      start = cycle;
      for (int p = 0; p < REPLICAS; p++) begin
        counted[p] = partition_accepted[p];
      end
      wait_cycles(3000);
      for (int p = 0; p < REPLICAS; p++) begin
        $display("partition %0d: %0.3f lookups per cycle with adjacency bank conflicts", p,
                 real'(partition_accepted[p] - counted[p]) / real'(cycle - start));
      end
      for (int p = 0; p < 3; p++) begin
        if (partition_accepted[p] - counted[p] < (cycle - start) * 95 / 100) begin
          mismatch($sformatf("partition %0d took fewer than one lookup per cycle under conflicts", p));
        end
      end

      // both lanes on one encapsulation bank only
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        lane_index_bank[lane] = lane % LANES;
        lane_pointer_bank[lane] = (partition_of(lane) == 3) ? -1 : partition_of(lane) % 2;
      end
      wait_cycles(2000);

      // random offers and banks
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        offer_percent[lane] = 40 + 15 * (lane % 4);
        lane_index_bank[lane] = -1;
        lane_pointer_bank[lane] = -1;
      end
      wait_cycles(1500);

      // a batch committed afterwards must complete
      update_words(16, 40, words);
      apply_batch(words);
      wait_batches();
      wait_cycles(200);
      traffic_stop();
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    task run_batches();
      logic [127:0] words [$];
      logic [127:0] second [$];
      logic [127:0] codeword;
      bit refused;
      bit live;
      int index;
      int encap_index;
      power_up();
      start_lookups(5, 4, 70);
      retire_delay_max = 20;
      wait_cycles(40);

      // one batch, then two back to back in both staging buffers
      update_words(12, 40, words);
      apply_batch(words);
      wait_batches();
      words.delete();
      update_words(10, 30, words);
      update_words(10, 60, second);
      load_batch(words);
      commit(refused);
      load_batch(second);
      commit(refused);
      wait_batches();

      // one entry written twice in a batch, so the last write wins
      words.delete();
      index = adjacency_pool[1][0][0];
      encap_index = encap_pool[0][1];
      words.push_back(adjacency_word(index, 0));
      words.push_back(encap_word(encap_index));
      words.push_back(adjacency_word(index, 0));
      words.push_back(encap_word(encap_index));
      words.push_back(adjacency_word(index, 0));
      apply_batch(words);
      wait_batches();
      for (int replica = 0; replica < REPLICAS; replica++) begin
        entry_read(TABLE_ADJ, 1'b0, replica, index, codeword);
        entry_read(TABLE_ADJ, 1'b1, replica, index, codeword);
        entry_read(TABLE_ENCAP, 1'(replica % 2), replica, encap_index, codeword);
      end
      address_walk();

      // a commit while the previous batch waits to replay, with no buffer left for loading
      live = model.epoch;
      hold_replay(live);
      words.delete();
      update_words(6, 40, words);
      apply_batch(words);
      wait_cycles(300);
      reg_expect(REG_STATUS, 16'h0008 | 16'(!live), 16'h0009);
      second.delete();
      update_words(4, 40, second);
      load_batch(second);
      commit(refused);
      reg_expect(REG_BATCH, 16'h0400);
      reg_expect(REG_STATUS, model.status_value(1'b1, 1'b0, 1'b0), 16'h0f08);
      words.delete();
      update_words(1, 40, words);
      entry_load(words[0]);
      commit(refused);
      release_replay();
      wait_batches();
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'h0018);
      reg_model(REG_ERROR);

      // a full staging buffer and one entry more
      traffic_stop();
      words.delete();
      update_words(256, 30, words);
      load_batch(words);
      reg_model(REG_BATCH);
      entry_load(words[0]);
      reg_model(REG_BATCH);
      traffic_conflict_free(70);
      commit(refused);
      wait_batches();
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'h003f);

      // both slots of every replica agree
      traffic_stop();
      wait_quiet();
      for (int replica = 0; replica < REPLICAS; replica++) begin
        index = adjacency_pool[replica % BANKS][replica % BANKS][0];
        entry_read(TABLE_ADJ, 1'b0, replica, index, codeword);
        entry_read(TABLE_ADJ, 1'b1, replica, index, codeword);
      end
      check_counts();
      reg_model(REG_ERROR);
    endtask

    task run_readback();
      logic [127:0] words [$];
      logic [127:0] codeword;
      bit refused;
      bit live;
      int delay;
      int read_sent;
      int replica;
      int index;
      power_up();
      start_lookups(4, 4, 100);
      wait_cycles(40);

      // live and idle slots of every replica under full offer
      for (int r = 0; r < REPLICAS; r++) begin
        entry_read(TABLE_ADJ, model.epoch, r, adjacency_pool[0][0][r % 4], codeword);
        entry_read(TABLE_ENCAP, model.epoch, r, encap_pool[1][r % 4], codeword);
        entry_read(TABLE_ADJ, !model.epoch, r, adjacency_pool[1][1][r % 4], codeword);
        entry_read(TABLE_ENCAP, !model.epoch, r, encap_pool[0][r % 4], codeword);
      end

      // readbacks of the idle slot must not delay a lookup. A pause in traffic first lets the timing model start
      // again from empty queues.
      for (int round = 0; round < 2; round++) begin
        traffic_stop();
        wait_cycles(60);
        traffic_conflict_free(100);
        wait_cycles(20);
        for (int r = 0; r < REPLICAS; r++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            entry_read(TABLE_ADJ, !model.epoch, r, adjacency_pool[bank][(bank + r) % BANKS][0], codeword, READ_QUIET);
            entry_read(TABLE_ENCAP, !model.epoch, r, encap_pool[bank][r % 4], codeword, READ_QUIET);
          end
        end
        live_slot_reads();
        words.delete();
        update_words(2, 50, words);
        apply_batch(words);
        wait_batches();
      end

      // readback of the old slot right behind a flip, which follows the release of a held replay
      for (int trial = 0; trial < 8; trial++) begin
        live = model.epoch;
        hold_replay_last(live);
        words.delete();
        update_words(1, 0, words);
        apply_batch(words);
        words.delete();
        update_words(2, 50, words);
        load_batch(words);
        commit(refused);
        wait_cycles(40);
        delay = 8 * trial - 48;
        replica = trial % REPLICAS;
        index = adjacency_pool[replica % BANKS][replica % BANKS][trial % 4];
        read_sent = cycle + ((delay < 0) ? -delay : 0);
        fork
          begin
            wait_cycles((delay > 0) ? delay : 0);
            release_replay();
          end
          begin
            wait_cycles((delay < 0) ? -delay : 0);
            entry_read((trial % 2 == 0) ? TABLE_ADJ : TABLE_ENCAP, !live, replica,
                       (trial % 2 == 0) ? index : encap_pool[replica % BANKS][0], codeword);
          end
        join
        wait_batches();
        if (era_first_accept[replica].exists(model.eras.size() - 1)) begin
          $display("trial %0d: readback sent in cycle %0d, flip seen by replica %0d from cycle %0d", trial, read_sent,
                   replica, era_first_accept[replica][model.eras.size() - 1]);
        end
      end

      traffic_stop();
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    // Readbacks of the live slot while the lanes keep the other bank busy, or the read macro busy three cycles in four.
    // The readback goes in a free cycle and holds no lookup, so the timing model stays exact. Lookups give way only
    // after four blocked cycles. The phase of the free cycle moves from one readback to the next.
    task live_slot_reads();
      logic [127:0] codeword;
      int first;
      int bank;
      for (int r = 0; r < REPLICAS; r++) begin
        first = LANES * r;
        for (int b = 0; b < BANKS; b++) begin
          for (int lane = first; lane < first + LANES; lane++) begin
            lane_index_bank[lane] = lane % LANES;
            lane_pointer_bank[lane] = (b + 1) % BANKS;
          end
          wait_cycles(20);
          entry_read(TABLE_ENCAP, model.epoch, r, encap_pool[b][r % 4], codeword, READ_MACRO_FREE);
        end
        offer_percent[first + 1] = 0;
        for (int trial = 0; trial < 8; trial++) begin
          bank = (trial / 4 + r) % BANKS;
          lane_index_bank[first] = bank;
          lane_pointer_bank[first] = bank;
          gap_table[first] = (trial % 2 == 0) ? TABLE_ADJ : TABLE_ENCAP;
          gap_phase[first] = trial / 2;
          wait_cycles(20);
          if (gap_table[first] == TABLE_ADJ) begin
            entry_read(TABLE_ADJ, model.epoch, r, adjacency_pool[bank][bank][0], codeword, READ_MACRO_FREE);
          end else begin
            entry_read(TABLE_ENCAP, model.epoch, r, encap_pool[bank][r % 4], codeword, READ_MACRO_FREE);
          end
        end
        gap_phase[first] = -1;
        traffic_conflict_free(100);
      end
    endtask

    task run_registers();
      logic [127:0] words [$];
      logic [15:0] value;
      bit refused;
      bit live;
      power_up();

      // values after reset
      for (int address = 0; address <= 10; address++) begin
        reg_model(8'(address));
      end
      reg_expect(8'h0b, 16'h0000);
      reg_expect(8'h7f, 16'h0000);
      reg_expect(8'hff, 16'h0000);

      // writes to read-only and unlisted addresses are ignored
      reg_write(REG_ID, 16'h1234);
      reg_write(REG_STATUS, 16'hffff);
      reg_write(REG_INFLIGHT0, 16'h0055);
      reg_write(REG_INFLIGHT1, 16'h00aa);
      reg_write(REG_BATCH, 16'h0155);
      reg_write(8'h0b, 16'hffff);
      reg_write(8'hff, 16'hffff);
      for (int address = 0; address <= 11; address++) begin
        reg_model(8'(address));
      end

      // read-write registers
      reg_write(REG_DRAIN_LIMIT, 16'h1234);
      reg_model(REG_DRAIN_LIMIT);
      reg_write(REG_DRAIN_LIMIT, 16'hedcb);
      reg_model(REG_DRAIN_LIMIT);
      reg_write(REG_INJECT, 16'ha5c3);
      reg_model(REG_INJECT);
      reg_write(REG_INJECT, 16'h5a3c);
      reg_model(REG_INJECT);
      reg_write(REG_INJECT, 16'h0000);
      reg_model(REG_INJECT);
      reg_write(REG_DRAIN_LIMIT, 16'hffff);
      reg_write(REG_CORRECTED, 16'h0000);
      reg_write(REG_UNCORRECTABLE, 16'hffff);
      reg_model(REG_CORRECTED);
      reg_model(REG_UNCORRECTABLE);

      // empty batch refused, and error bits cleared only where a one is written
      commit(refused);
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'hfff7);
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'h0008);
      reg_model(REG_ERROR);

      // the loading buffer fills and moves
      load_tables(3, 3);
      reg_model(REG_BATCH);
      reg_model(REG_STATUS);
      words.delete();
      update_words(3, 50, words);
      load_batch(words);
      reg_model(REG_BATCH);
      reg_model(REG_STATUS);
      commit(refused);
      wait_batches();
      reg_model(REG_BATCH);

      // lanes on and off, with the tables staying loaded
      enable_lanes(1'b1);
      reg_model(REG_STATUS);
      reg_model(REG_CONTROL);
      write_control(16'hfffe);
      reg_model(REG_CONTROL);
      reg_model(REG_STATUS);
      enable_lanes(1'b1);
      traffic_conflict_free(60);
      wait_cycles(100);

      // drain limit, with the replay waiting for held retires
      reg_write(REG_DRAIN_LIMIT, 16'd40);
      live = model.epoch;
      hold_replay(live);
      words.delete();
      update_words(2, 50, words);
      apply_batch(words);
      wait_cycles(200);
      reg_expect(REG_STATUS, 16'h0018 | 16'(!live), 16'h0019);
      reg_expect(REG_ERROR, 16'h0020);
      model.error[ERR_DRAIN_TIMEOUT] = 1'b1;
      reg_read(REG_INFLIGHT0 + 8'(live), value);
      if (value == 16'h0000) begin
        mismatch("the held epoch reads an in-flight count of zero");
      end

      // no loading buffer, so an entry load and a commit are refused
      words.delete();
      update_words(2, 50, words);
      load_batch(words);
      commit(refused);
      reg_expect(REG_BATCH, 16'h0400);
      words.delete();
      update_words(1, 50, words);
      entry_load(words[0]);
      commit(refused);
      reg_model(REG_ERROR);
      release_replay();
      wait_batches();
      reg_expect(REG_STATUS, 16'h0000, 16'h0010);
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'h0038);
      reg_model(REG_ERROR);
      reg_write(REG_DRAIN_LIMIT, 16'hffff);

      // in-flight counts with every retire held at the end of traffic
      retire_hold[0] = 1'b1;
      retire_hold[1] = 1'b1;
      wait_cycles(150);
      traffic_stop();
      wait_cycles(40);
      check_counts();
      reg_model(REG_STATUS);
      retire_hold[0] = 1'b0;
      retire_hold[1] = 1'b0;
      wait_quiet();
      check_counts();
      for (int address = 0; address <= 10; address++) begin
        if (8'(address) != REG_STATUS) begin
          reg_model(8'(address));
        end
      end
    endtask

    // one error injection, carried by the first write of a batch
    task inject_case(bit table_select, int bit_a, int bit_b, int cycles);
      logic [127:0] words [$];
      logic [127:0] extra [$];
      logic [127:0] codeword;
      int index;
      int bank;
      int replica;
      logic [15:0] inject;
      inject = '0;
      if (bit_a >= 0) begin
        inject[7:0] = {1'b1, 7'(bit_a)};
      end
      if (bit_b >= 0) begin
        inject[15:8] = {1'b1, 7'(bit_b)};
      end
      bank = random.below(LANES);
      if (table_select == TABLE_ADJ) begin
        index = adjacency_pool[bank][bank][0];
        words.push_back(adjacency_word(index, bank));
      end else begin
        index = encap_pool[bank][0];
        words.push_back(encap_word(index));
      end
      while (words.size() < 3) begin
        update_words(1, 50, extra);
        if (stage_table(extra[0]) != table_select || stage_index(extra[0]) != index) begin
          words.push_back(extra[0]);
        end
        extra.delete();
      end
      traffic_conflict_free(100);
      reg_write(REG_INJECT, inject);
      apply_batch(words);
      wait_batches();
      reg_model(REG_INJECT);
      replica = random.below(REPLICAS);
      entry_read(table_select, model.epoch, replica, index, codeword);
      entry_read(table_select, !model.epoch, replica, index, codeword);
      wait_cycles(cycles);
      traffic_stop();
      wait_quiet();
      reg_model(REG_CORRECTED);
      reg_model(REG_UNCORRECTABLE);
    endtask

    // one batch whose broadcast and replay carry one injection each (zero for none), with every lane looking up both
    // adjacency entries in between, and the injected words read back from both slots
    task inject_batch(logic [127:0] words [$], logic [15:0] broadcast, logic [15:0] replay, int lookups [2]);
      logic [127:0] codeword;

      // a held lookup keeps the replay waiting for the second injection
      hold_replay(model.epoch);
      schedule_lookup(cycle + 1, 0, lookups[0]);
      if (broadcast != '0) begin
        reg_write(REG_INJECT, broadcast);
      end
      apply_batch(words);
      look_up_everywhere(lookups[0], 12);
      look_up_everywhere(lookups[1], 12);
      if (replay != '0) begin
        reg_write(REG_INJECT, replay);
      end
      release_replay();
      wait_batches();

      // a correctable error beside another in the same lookup changes nothing at the lanes, so only a readback shows it
      if (broadcast != '0) begin
        entry_read(stage_table(words[0]), model.epoch, broadcast[3:2], stage_index(words[0]), codeword);
      end
      if (replay != '0) begin
        entry_read(stage_table(words[0]), !model.epoch, replay[5:4], stage_index(words[0]), codeword);
      end
    endtask

    // a single error on every bit of every stored word, seen by every lane, and each bit of both INJECT fields once.
    // Consecutive batches write different entries, so the replay's error is live after the next flip.
    task ecc_positions();
      logic [127:0] words [$];
      logic [111:0] bits;
      logic [15:0] adjacency_inject [$];
      logic [15:0] encap_inject [$];
      logic [15:0] first;
      logic [15:0] second;
      int adjacency [2];
      int encap [2];
      int entry;
      adjacency[0] = adjacency_pool[1][0][0];
      adjacency[1] = adjacency_pool[0][1][0];
      encap[0] = encap_pool[0][0];
      encap[1] = encap_pool[1][0];

      // field A takes the even adjacency bits and field B the odd ones, the encapsulation injections the rest
      for (int position = 0; position < WORD_BITS; position++) begin
        if (position % 2 == 0) begin
          adjacency_inject.push_back({8'h00, 1'b1, 7'(position)});
          encap_inject.push_back({1'b1, 7'(position), 1'b1, 7'(WORD_BITS + position)});
        end else begin
          adjacency_inject.push_back({1'b1, 7'(position), 8'h00});
          encap_inject.push_back({1'b1, 7'(WORD_BITS + position), 1'b1, 7'(position)});
        end
      end
      for (int position = 0; position < WORD_BITS; position += 2) begin
        encap_inject.push_back({1'b1, 7'(WORD_BITS + position), 1'b1, 7'(WORD_BITS + position + 1)});
      end

      // each adjacency entry points to its own encapsulation entry
      traffic_stop();
      wait_quiet();
      foreach (adjacency[n]) begin
        bits = random.bits112();
        words.push_back(make_stage_word(TABLE_ADJ, adjacency[n], adjacency_data(bits[46:0], encap[n])));
      end
      inject_batch(words, '0, '0, adjacency);

      entry = -1;
      while (adjacency_inject.size() > 0 || encap_inject.size() > 0) begin
        words.delete();
        if (entry != 0 && adjacency_inject.size() >= encap_inject.size()) begin
          entry = 0;
          bits = random.bits112();
          words.push_back(make_stage_word(TABLE_ADJ, adjacency[0], adjacency_data(bits[46:0], encap[0])));
          first = adjacency_inject.pop_front();
          second = (adjacency_inject.size() > 0) ? adjacency_inject.pop_front() : '0;
        end else begin
          entry = (entry == 1) ? 2 : 1;
          words.push_back(encap_word(encap[entry - 1]));
          first = encap_inject.pop_front();
          second = (encap_inject.size() > 0) ? encap_inject.pop_front() : '0;
        end
        inject_batch(words, first, second, adjacency);
      end

      // the last replay's error goes live, then both slots are written clean
      words.delete();
      bits = random.bits112();
      words.push_back(make_stage_word(TABLE_ADJ, adjacency[1], adjacency_data(bits[46:0], encap[1])));
      inject_batch(words, '0, '0, adjacency);
      words.delete();
      foreach (adjacency[n]) begin
        bits = random.bits112();
        words.push_back(make_stage_word(TABLE_ADJ, adjacency[n], adjacency_data(bits[46:0], encap[n])));
        words.push_back(encap_word(encap[n]));
      end
      inject_batch(words, '0, '0, adjacency);
      wait_quiet();
      reg_model(REG_CORRECTED);
      reg_model(REG_UNCORRECTABLE);
    endtask

    task run_ecc();
      logic [127:0] words [$];
      logic [127:0] queued [$];
      logic [127:0] codeword;
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] none [$];
      bit refused;
      bit live;
      int index;
      int other_index;
      int pointer;
      logic [111:0] bits;
      power_up();
      start_lookups(2, 2, 100);
      wait_cycles(40);

      // single errors are corrected and counted, double errors are flagged and returned as read
      inject_case(TABLE_ADJ, 3, -1, 300);
      inject_case(TABLE_ADJ, 60, -1, 300);
      inject_case(TABLE_ENCAP, 100, -1, 300);
      inject_case(TABLE_ENCAP, 20, -1, 300);
      reg_write(REG_CORRECTED, 16'h0001);
      reg_model(REG_CORRECTED);
      inject_case(TABLE_ADJ, 20, 40, 300);
      inject_case(TABLE_ENCAP, 70, 120, 300);
      inject_case(TABLE_ENCAP, 5, 70, 300);
      inject_case(TABLE_ADJ, 70, 100, 300);
      inject_case(TABLE_ADJ, 12, 61, 300);

      // a pointer with an uncorrectable error is followed as read, to an entry that is loaded
      index = adjacency_pool[0][0][0];
      pointer = encap_pool[0][0];
      words.delete();
      if (!encap_loaded(pointer ^ 2)) begin
        words.push_back(encap_word(pointer ^ 2));
        apply_batch(words);
        wait_batches();
      end
      words.delete();
      bits = random.bits112();
      words.push_back(make_stage_word(TABLE_ADJ, index, adjacency_data(bits[46:0], pointer)));
      traffic_conflict_free(100);
      reg_write(REG_INJECT, 16'h9e81);
      apply_batch(words);
      wait_batches();
      wait_cycles(300);
      traffic_stop();
      wait_quiet();
      reg_model(REG_UNCORRECTABLE);
      reg_model(REG_UNCORRECTABLE);
      reg_write(REG_UNCORRECTABLE, 16'h0000);
      reg_model(REG_UNCORRECTABLE);

      // an error injected into the replay reaches the old slot
      traffic_conflict_free(100);
      live = model.epoch;
      hold_replay(live);
      index = adjacency_pool[0][0][1];
      words.delete();
      words.push_back(adjacency_word(index, 0));
      apply_batch(words);
      wait_cycles(100);
      reg_write(REG_INJECT, 16'h0089);
      release_replay();
      wait_batches();
      entry_read(TABLE_ADJ, live, 0, index, codeword);

      // the next broadcast writes that slot, so a corrected and an uncorrectable entry are live after it
      other_index = adjacency_pool[1][1][1];
      words.delete();
      words.push_back(adjacency_word(other_index, 1));
      reg_write(REG_INJECT, 16'h9e91);
      apply_batch(words);
      wait_batches();

      // both error counters saturate, with the lanes of each partition on the two entries
      reg_write(REG_CORRECTED, 16'h0000);
      reg_write(REG_UNCORRECTABLE, 16'h0000);
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        lane_fixed_index[lane] = (lane % LANES == 0) ? index : other_index;
      end
      wait_cycles(16500);
      traffic_stop();
      wait_quiet();
      reg_model(REG_CORRECTED);
      reg_model(REG_UNCORRECTABLE);
      reg_write(REG_CORRECTED, 16'h0000);
      reg_write(REG_UNCORRECTABLE, 16'h0000);
      reg_model(REG_CORRECTED);
      reg_model(REG_UNCORRECTABLE);
      traffic_conflict_free(100);

      // staging parity error, which refuses the batch before any write and discards the one behind it
      // the bad word comes last in a full buffer, so that the check pass is still running when the next commit arrives
      traffic_stop();
      words.delete();
      update_words(MACRO_DEPTH, 50, words);
      words[MACRO_DEPTH - 1][0] = !words[MACRO_DEPTH - 1][0];
      load_batch(words);
      traffic_conflict_free(100);
      commit(refused);
      queued.delete();
      update_words(1, 50, queued);
      entry_load(queued[0]);
      ring_request(RING_COMMIT, 8'h00, none, status, data);
      if (status[14]) begin
        void'(model.commit(ring_sent_cycle));
        check_status(status, RING_COMMIT, 8'h00, 1'b1, 1'b0);
        $display("the second commit arrived after the refusal and was refused");
      end else begin
        model.commit_discarded();
        check_status(status, RING_COMMIT, 8'h00, 1'b0, 1'b0);
        $display("the second commit was queued behind the refused batch and discarded");
      end
      wait_batches();
      reg_model(REG_ERROR);
      for (int replica = 0; replica < REPLICAS; replica++) begin
        entry_read(stage_table(words[replica]), 1'b0, replica, stage_index(words[replica]), codeword);
        entry_read(stage_table(words[replica]), 1'b1, replica, stage_index(words[replica]), codeword);
      end
      entry_read(stage_table(queued[0]), model.epoch, 0, stage_index(queued[0]), codeword);

      // commits stay refused until the error bit is cleared
      words.delete();
      update_words(1, 50, words);
      entry_load(words[0]);
      commit(refused);
      reg_expect(REG_BATCH, model.read_register(REG_BATCH), 16'hfdff);
      reg_write(REG_ERROR, 16'h0008);
      commit(refused);
      reg_model(REG_ERROR);
      reg_write(REG_ERROR, 16'h000a);
      reg_model(REG_ERROR);
      commit(refused);
      if (refused) begin
        mismatch("commit refused after the parity error was cleared");
      end
      wait_batches();
      reg_model(REG_ERROR);
      traffic_stop();
      wait_quiet();
      check_counts();
      ecc_positions();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    task run_core_reset();
      logic [127:0] words [$];
      logic [127:0] codeword;
      logic [127:0] other;
      logic [15:0] value;
      int index;
      bit live;
      power_up();
      start_lookups(4, 2, 100);
      retire_delay_max = 30;
      wait_cycles(100);

      // a batch stops before its replay, and the core is reset with retires still held
      reg_write(REG_DRAIN_LIMIT, 16'h1234);
      reg_write(REG_INJECT, 16'h8181);
      live = model.epoch;
      hold_replay(live);
      words.delete();
      update_words(8, 40, words);
      apply_batch(words);
      wait_cycles(50);
      retire_hold[!live] = 1'b1;
      wait_cycles(30);
      fork
        core_reset(2, 400);
        begin
          wait_cycles(60);
          reg_read(REG_ID, value, 1'b1);
        end
      join
      model.replay_blocked = 1'b0;

      // lookups are refused, retires from before the reset are discarded
      reg_model(REG_INJECT);
      reg_model(REG_STATUS);
      reg_model(REG_ERROR);
      reg_model(REG_CONTROL);
      reg_model(REG_DRAIN_LIMIT);
      reg_model(REG_BATCH);
      check_counts();

      // a CONTROL write that leaves the lanes off must not start the counting of retires
      write_control(16'hfffe);
      reg_model(REG_STATUS);
      retire_hold[0] = 1'b0;
      retire_hold[1] = 1'b0;
      wait_quiet();
      reg_model(REG_ERROR);
      check_counts();
      reg_model(REG_STATUS);

      // reload both slots of every loaded entry, then enable
      words.delete();
      reload_words(words);
      apply_batch(words);
      wait_batches();
      enable_lanes(1'b1);
      wait_cycles(400);
      traffic_stop();
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
      reg_model(REG_STATUS);

      // both slots agree in every replica
      for (int index_value = 0; index_value < ENTRIES; index_value++) begin
        if (adjacency_pointer_bank[index_value] >= 0) begin
          for (int replica = 0; replica < REPLICAS; replica++) begin
            entry_read(TABLE_ADJ, 1'b0, replica, index_value, codeword);
            entry_read(TABLE_ADJ, 1'b1, replica, index_value, other);
            if (codeword != other) begin
              mismatch($sformatf("adjacency entry %0d of replica %0d differs between the slots", index_value, replica));
            end
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (encap_pool[bank][i]) begin
          index = encap_pool[bank][i];
          for (int replica = 0; replica < REPLICAS; replica++) begin
            entry_read(TABLE_ENCAP, 1'b0, replica, index, codeword);
            entry_read(TABLE_ENCAP, 1'b1, replica, index, other);
            if (codeword != other) begin
              mismatch($sformatf("encapsulation entry %0d of replica %0d differs between the slots", index, replica));
            end
          end
        end
      end
    endtask

    // a lookup and a false retire of its epoch, the retire placed at an offset from the lookup
    task duplicate_retire(int offset, output bit underflow, output int count);
      logic [15:0] value;
      bit live;
      live = model.epoch;
      retire_hold[live] = 1'b1;
      expect_underflow = 1;
      schedule_lookup(cycle + 8, 0, adjacency_pool[0][0][0]);
      scheduled_retire_epoch = live;
      scheduled_retire_at = cycle + 8 + offset;
      wait_cycles(40 + offset);
      reg_read(REG_ERROR, value);
      underflow = value[0];
      reg_read(REG_INFLIGHT0 + 8'(live), value);
      count = int'(value);
      retire_hold[live] = 1'b0;
      wait_quiet();
      reg_expect(REG_ERROR, 16'h0001);
      reg_expect(REG_INFLIGHT0 + 8'(live), 16'h0000);
      reg_write(REG_ERROR, 16'h0001);
      expect_underflow = 0;
      model.count[live] = 0;
    endtask

    function void schedule_lookup(int at, int lane, int index);
      schedule_at.push_back(at);
      schedule_lane.push_back(lane);
      schedule_index.push_back(index);
    endfunction

    // a batch whose replay rewrites an encapsulation entry first, and the adjacency entry that points to it
    function void race_words(int index, ref logic [127:0] words [$]);
      words.delete();
      words.push_back(encap_word(model.eras[model.eras.size() - 1].lookup(REPLICAS - 1, index).pointer));
      words.push_back(adjacency_word(index, 0));
    endfunction

    // a few lookups on the east partition, accepted just before the flip reaches it, must still read their old slot;
    // both lanes need one encapsulation bank, so the later lookups read it while the replay may already write it
    task flip_race();
      logic [127:0] words [$];
      bit refused;
      int index;
      int other;
      int lane;
      int committed;
      int reach;
      lane = ALL_LANES - 2;
      index = adjacency_pool[0][0][1];
      other = adjacency_pool[1][0][0];

      // the flip reaches the east partition at a fixed distance from the commit, found with lookups every cycle
      offer_percent[lane] = 100;
      lane_index_bank[lane] = 0;
      lane_pointer_bank[lane] = 0;
      race_words(index, words);
      load_batch(words);
      committed = cycle;
      commit(refused);
      wait_batches();
      offer_percent[lane] = 0;
      wait_quiet();
      reach = int'(era_first_accept[REPLICAS - 1][model.eras.size() - 1] - committed);
      $display("flip reaches the east partition %0d cycles after the commit starts", reach);

      // a burst per batch, swept across the cycles before the flip arrives
      for (int offset = reach - 12; offset <= reach + 2; offset += 2) begin
        race_words(index, words);
        load_batch(words);
        for (int n = 0; n < 4; n++) begin
          schedule_lookup(cycle + offset + n, lane, index);
          schedule_lookup(cycle + offset + n, lane + 1, other);
        end
        commit(refused);
        wait_batches();
        wait_quiet();
      end
    endtask

    // the east partition takes a lookup every cycle across a flip, and the retire of the one accepted as the flip
    // arrived is held back. Until it comes, the old count reads one, the batch stays busy and the old slot keeps
    // its data.
    task flip_race_held();
      logic [127:0] words [$];
      logic [127:0] codeword;
      int lane;
      int index;
      int pointer;
      int era;
      bit live;
      lane = ALL_LANES - 2;
      index = adjacency_pool[0][0][2];
      traffic_stop();
      wait_quiet();
      live = model.epoch;
      hold_replay_last(live);
      offer_percent[lane] = 100;
      lane_fixed_index[lane] = index;
      race_words(index, words);
      pointer = stage_index(words[0]);
      apply_batch(words);
      wait_cycles(40);
      offer_percent[lane] = 0;
      lane_fixed_index[lane] = -1;
      wait_cycles(40);

      era = model.eras.size() - 1;
      if (!era_last_accept[REPLICAS - 1].exists(era - 1) || !era_first_accept[REPLICAS - 1].exists(era)
          || era_first_accept[REPLICAS - 1][era] != era_last_accept[REPLICAS - 1][era - 1] + 1) begin
        mismatch("the east partition did not take lookups in consecutive cycles across the flip");
      end
      reg_expect(REG_INFLIGHT0 + 8'(live), 16'h0001);
      check_counts();
      reg_expect(REG_STATUS, 16'h0008 | 16'(!live), 16'h0009);
      entry_read(TABLE_ADJ, live, REPLICAS - 1, index, codeword);
      entry_read(TABLE_ENCAP, live, REPLICAS - 1, pointer, codeword);
      reg_expect(REG_STATUS, 16'h0008, 16'h0008);
      release_replay();
      wait_batches();
      entry_read(TABLE_ADJ, live, REPLICAS - 1, index, codeword);
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    // eight retires of one epoch in one cycle, false ones against counts of zero and three, then real ones
    task retire_bursts();
      bit live;
      traffic_stop();
      wait_quiet();
      live = model.epoch;
      expect_underflow = 1;
      for (int e = 0; e < 2; e++) begin
        forced_retire[e] = 8;
        wait_cycles(8);
        reg_model(REG_ERROR);
        check_counts();
        reg_model(REG_STATUS);
        reg_write(REG_ERROR, 16'h0001);
      end

      retire_hold[live] = 1'b1;
      for (int n = 0; n < 3; n++) begin
        schedule_lookup(cycle + 1 + n, 2 * n, adjacency_pool[0][0][0]);
      end
      wait_cycles(24);
      check_counts();
      forced_retire[live] = 8;
      wait_cycles(8);
      reg_model(REG_ERROR);
      check_counts();
      retire_hold[live] = 1'b0;
      wait_quiet();
      check_counts();
      reg_write(REG_ERROR, 16'h0001);
      expect_underflow = 0;

      retire_hold[live] = 1'b1;
      for (int n = 0; n < 12; n++) begin
        schedule_lookup(cycle + 1 + n / ALL_LANES, n % ALL_LANES, adjacency_pool[n % BANKS][n % BANKS][0]);
      end
      wait_cycles(24);
      check_counts();
      retire_hold[live] = 1'b0;
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    task inflight_stop();
      int stopped_at;
      int released_at;
      single_epoch_traffic = 1'b1;
      retire_hold[0] = 1'b1;
      retire_hold[1] = 1'b1;
      traffic_conflict_free(100);
      stopped_at = -1;
      for (int n = 0; n < 12000 && stopped_at < 0; n++) begin
        wait_cycles(1);
        if (stop_since >= 0) begin
          stopped_at = stop_since;
        end
      end
      if (stopped_at < 0) begin
        mismatch("the in-flight count never reached the stop level");
      end
      wait_cycles(200);
      if (inflight_total() > COUNT_LIMIT) begin
        mismatch($sformatf("%0d lookups of one epoch in flight, more than %0d", inflight_total(), COUNT_LIMIT));
      end
      $display("stop level reached in cycle %0d, %0d lookups in flight", stopped_at, inflight_total());
      check_counts();
      reg_expect(REG_STATUS, 16'h0020, 16'h0020);
      traffic_stop();
      retire_hold[0] = 1'b0;
      retire_hold[1] = 1'b0;
      released_at = -1;
      for (int n = 0; n < 20000 && released_at < 0; n++) begin
        wait_cycles(1);
        if (inflight_total() < int'(COUNT_STOP) - 1024) begin
          released_at = cycle;
        end
      end
      wait_cycles(64);
      if (lane_req_ready != '1) begin
        mismatch($sformatf("lane_req_ready is %b after the counts fell below the stop level", lane_req_ready));
      end
      reg_expect(REG_STATUS, 16'h0000, 16'h0020);
      single_epoch_traffic = 1'b0;
      wait_quiet();
      check_counts();
      reg_model(REG_ERROR);
    endtask

    task run_review();
      logic [127:0] words [$];
      logic [15:0] value;
      bit underflow;
      int count;
      int steps;
      bit seen_underflow;
      bit seen_cancel;
      bit previous;
      bit live;
      power_up();
      start_lookups(4, 4, 0);
      wait_cycles(40);

      // a false retire against a stamp of its epoch, swept across the cycle in which they meet
      steps = 0;
      seen_underflow = 1'b0;
      seen_cancel = 1'b0;
      previous = 1'b1;
      for (int offset = 0; offset <= 14; offset++) begin
        duplicate_retire(offset, underflow, count);
        $display("false retire %0d cycles after the lookup: RETIRE_UNDERFLOW %0d, count %0d", offset, underflow, count);
        if (!((underflow && count == 1) || (!underflow && count == 0))) begin
          mismatch($sformatf("false retire at offset %0d: RETIRE_UNDERFLOW %0d with a count of %0d", offset, underflow, count));
        end
        if (underflow != previous) begin
          steps++;
        end
        previous = underflow;
        seen_underflow |= underflow;
        seen_cancel |= !underflow;
      end
      if (!seen_underflow || !seen_cancel || steps != 1) begin
        mismatch("false retires do not change from underflow to cancel exactly once over the offsets");
      end
      retire_bursts();
      flip_race();
      check_counts();
      reg_model(REG_ERROR);
      flip_race_held();
      words.delete();
      update_words(4, 50, words);
      apply_batch(words);
      wait_batches();

      // lanes disabled in mid-traffic, with retires held until a batch committed meanwhile waits for them
      traffic_conflict_free(100);
      wait_cycles(300);
      live = model.epoch;
      retire_hold[live] = 1'b1;
      enable_lanes(1'b0);
      wait_cycles(100);
      check_counts();
      hold_replay(live);
      words.delete();
      update_words(3, 50, words);
      apply_batch(words);
      wait_cycles(100);
      reg_expect(REG_STATUS, 16'h004c | 16'(!live), 16'h004f);
      release_replay();
      wait_batches();
      wait_quiet();
      check_counts();
      reg_expect(REG_STATUS, 16'h0044, 16'h0046);
      enable_lanes(1'b1);
      wait_cycles(200);
      words.delete();
      update_words(6, 50, words);
      apply_batch(words);
      wait_batches();
      traffic_stop();
      wait_quiet();
      check_counts();

      // in-flight stop in each epoch, with no retires until a count reaches the stop level
      inflight_stop();
      words.delete();
      update_words(2, 50, words);
      apply_batch(words);
      wait_batches();
      inflight_stop();
    endtask

    task run_ring();
      logic [18:0] packet [$];
      logic [15:0] payload [$];
      logic [15:0] none [$];
      logic [15:0] brief [$];
      logic [143:0] response;
      logic [15:0] status;
      logic [127:0] data;
      logic [15:0] value;
      logic [3:0] foreign;
      power_up();
      foreign = ring_node_id ^ 4'h9;

      // lookups run throughout, since a ring reset leaves the core domain alone
      start_lookups(2, 2, 50);

      // foreign packets pass unchanged, one cycle later
      for (int n = 0; n < 12; n++) begin
        payload.delete();
        for (int i = 0; i < random.range(0, 11); i++) begin
          payload.push_back(random.bits16());
        end
        packet.delete();
        packet_of(ring_node_id ^ 4'(1 + n % 15), 4'(random.below(16)), 8'(random.below(256)), payload, packet);
        if (n % 3 == 0) begin
          packet.push_back('0);
        end
        ring_send(packet);
      end
      reg_model(REG_ID);

      // a RESPONSE packet for another node passes while a response waits here
      payload.delete();
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_DRAIN_LIMIT, none, packet);
      ring_send(packet);
      ring_idle(40);
      for (int i = 0; i < 9; i++) begin
        payload.push_back(random.bits16());
      end
      packet.delete();
      packet_of(foreign, RING_RESPONSE, 8'h00, payload, packet);
      ring_send(packet);
      ring_idle(2);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_DRAIN_LIMIT, 1'b0, 1'b0);
      if (response[127:112] != 16'hffff) begin
        mismatch($sformatf("DRAIN_LIMIT read as %h", response[127:112]));
      end

      // foreign packets back to back while a response becomes ready, which the node must pass unchanged
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_ID, none, packet);
      for (int n = 0; n < 8; n++) begin
        payload.delete();
        for (int i = 0; i < 9; i++) begin
          payload.push_back(random.bits16());
        end
        packet_of(foreign ^ 4'(n % 2), (n == 3) ? RING_RESPONSE : 4'(random.below(16)), 8'(random.below(256)), payload, packet);
      end
      ring_send(packet);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_ID, 1'b0, 1'b0);
      if (response[127:112] != ID_VALUE) begin
        mismatch($sformatf("ID read as %h among foreign packets", response[127:112]));
      end

      // a request while one is outstanding is dropped and recorded
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_ID, none, packet);
      payload.delete();
      payload.push_back(16'h0042);
      packet_of(ring_node_id, RING_REG_WRITE, REG_DRAIN_LIMIT, payload, packet);
      ring_send(packet);
      ring_idle(40);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_ID, 1'b0, 1'b1);
      ring_poll(response);
      if (response != '0) begin
        mismatch("a dropped request was answered");
      end

      // and so is a request while a response waits
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_ID, none, packet);
      ring_send(packet);
      ring_idle(40);
      packet.delete();
      packet_of(ring_node_id, RING_REG_WRITE, REG_DRAIN_LIMIT, payload, packet);
      ring_send(packet);
      ring_idle(4);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_ID, 1'b0, 1'b1);
      reg_model(REG_DRAIN_LIMIT);

      // a packet cut brief by a new sop is abandoned
      packet.delete();
      brief = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};
      packet_of(ring_node_id, RING_ENTRY_LOAD, 8'h00, brief, packet);
      ring_send(packet);
      reg_model(REG_BATCH);
      packet.delete();
      packet_of(ring_node_id, RING_REG_WRITE, REG_DRAIN_LIMIT, none, packet);
      ring_send(packet);
      reg_model(REG_DRAIN_LIMIT);

      // an unknown command is removed without a response, extra flits are ignored
      packet.delete();
      brief = '{16'h0001, 16'h0002};
      packet_of(ring_node_id, 4'h7, 8'h01, brief, packet);
      ring_send(packet);
      ring_idle(40);
      ring_poll(response);
      if (response != '0) begin
        mismatch("a packet with an unknown command was answered");
      end
      packet.delete();
      brief = '{16'h0321, 16'hdead, 16'hbeef};
      packet_of(ring_node_id, RING_REG_WRITE, REG_DRAIN_LIMIT, brief, packet);
      ring_send(packet);
      ring_idle(40);
      ring_poll(response);
      check_status(response[143:128], RING_REG_WRITE, REG_DRAIN_LIMIT, 1'b0, 1'b0);
      model.write_register(REG_DRAIN_LIMIT, 16'h0321);
      reg_model(REG_DRAIN_LIMIT);

      // ring reset in the middle of an entry load, and a packet in the first cycle after it
      ring_reset_length = 3;
      packet.delete();
      payload.delete();
      for (int i = 0; i < 8; i++) begin
        payload.push_back(random.bits16());
      end
      packet_of(ring_node_id, RING_ENTRY_LOAD, 8'h00, payload, packet);
      packet[4][18] = 1'b1;
      packet_of(ring_node_id, RING_REG_READ, REG_BATCH, none, packet);
      ring_send(packet);
      ring_idle(40);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_BATCH, 1'b0, 1'b0);
      if (response[127:112] != model.read_register(REG_BATCH)) begin
        mismatch($sformatf("BATCH reads %h after the ring reset, expected %h", response[127:112], model.read_register(REG_BATCH)));
      end
      reg_model(REG_DRAIN_LIMIT);

      // ring reset while the core holds a request, whose response is lost
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_ID, none, packet);
      packet.push_back('0);
      packet.push_back({1'b1, 18'b0});
      ring_send(packet);
      ring_idle(60);
      ring_poll(response);
      if (response != '0) begin
        mismatch("a response survived the ring reset");
      end
      reg_model(REG_ID);

      // flits that arrive during a ring reset are dropped, foreign ones too
      packet.delete();
      brief = '{16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005};
      packet_of(foreign, RING_REG_WRITE, 8'h01, brief, packet);
      packet[2][18] = 1'b1;
      ring_send(packet);
      ring_idle(4);
      reg_model(REG_ID);

      // a core reset of one cycle ends an outstanding request with an error
      packet.delete();
      packet_of(ring_node_id, RING_REG_READ, REG_DRAIN_LIMIT, none, packet);
      ring_send(packet);
      core_reset_at = cycle + 5;
      core_release_at = cycle + 6;
      ring_idle(30);
      ring_poll(response);
      check_status(response[143:128], RING_REG_READ, REG_DRAIN_LIMIT, 1'b1, 1'b0);
      if (response[127:0] != '0) begin
        mismatch("an error response carries data");
      end
      wait_cycles(60);
      reg_model(REG_DRAIN_LIMIT);
      reg_model(REG_STATUS);
    endtask

    virtual task run_test();
      case (test_name)
        "workload": run_workload();
        "conflicts": run_conflicts();
        "batches": run_batches();
        "readback": run_readback();
        "registers": run_registers();
        "ecc": run_ecc();
        "core_reset": run_core_reset();
        "review": run_review();
        "ring": run_ring();
        default: mismatch($sformatf("unknown test %s", test_name));
      endcase
    endtask

    // the design package and the model must agree on the code and the parity
    function void self_check_code();
      logic [111:0] bits;
      logic [127:0] word;
      logic [63:0] codeword;
      decoded_t decoded;
      int first;
      int second;
      for (int n = 0; n < 64; n++) begin

        // the model's own decoder corrects one flipped bit and flags two
        bits = random.bits112();
        codeword = encode_word(bits[55:0]);
        first = random.below(64);
        second = (first + 1 + random.below(63)) % 64;
        codeword[first] = !codeword[first];
        decoded = decode_word(codeword);
        if (!decoded.corrected || decoded.uncorrectable || decoded.data != bits[55:0]) begin
          mismatch($sformatf("model decoder: bit %0d flipped in %h not corrected", first, encode_word(bits[55:0])));
        end
        codeword[second] = !codeword[second];
        decoded = decode_word(codeword);
        if (decoded.corrected || !decoded.uncorrectable || decoded.data != codeword[55:0]) begin
          mismatch($sformatf("model decoder: bits %0d and %0d flipped in %h not flagged", first, second, encode_word(bits[55:0])));
        end

        bits = random.bits112();
        if (ecc_encode(bits[55:0]) != encode_word(bits[55:0])) begin
          mismatch($sformatf("the design package encodes %h as %h, expected %h", bits[55:0], ecc_encode(bits[55:0]), encode_word(bits[55:0])));
        end
        word = {bits[63:0], random.next()};
        if (stage_parity(word) != parity_of(word)) begin
          mismatch($sformatf("the design package gives parity %h for %h, expected %h", stage_parity(word), word, parity_of(word)));
        end
      end
    endfunction

    task finish_run();
      traffic_stop();
      wait_quiet();
      if (!in_core_reset) begin
        reg_model(REG_CORRECTED);
        reg_model(REG_UNCORRECTABLE);
      end
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        if (outstanding[lane].size() != 0) begin
          mismatch($sformatf("lane %0d: %0d lookups never returned", lane, outstanding[lane].size()));
        end
      end
      $display("%0d lookups, %0d responses, %0d retires (%0d discarded), worst latency %0d cycles, %0d ns",
               lookups_accepted, responses_seen, retired_total, retired_discarded, max_latency, int'($realtime / 1ns));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    function new(string test_name, int seed, real core_period);
      this.test_name = test_name;
      this.core_period = core_period;
      trace_ring = $test$plusargs("trace_ring");
      random = new(seed);
      model = new();
      for (int p = 0; p < REPLICAS; p++) begin
        arbitration[p] = new();
        loose_until[p] = 0;
        partition_accepted[p] = 0;
      end
      for (int lane = 0; lane < ALL_LANES; lane++) begin
        offer_percent[lane] = 0;
        lane_index_bank[lane] = lane % LANES;
        lane_pointer_bank[lane] = lane % LANES;
        lane_fixed_index[lane] = -1;
        gap_phase[lane] = -1;
        gap_table[lane] = TABLE_ADJ;
      end
      for (int index = 0; index < ENTRIES; index++) begin
        adjacency_pointer_bank[index] = -1;
      end
      for (int command = 0; command < 16; command++) begin
        poll_gap[command] = 4;
      end
      retire_hold[0] = 1'b0;
      retire_hold[1] = 1'b0;
      retire_keep_last[0] = 1'b0;
      retire_keep_last[1] = 1'b0;
      forced_retire[0] = 0;
      forced_retire[1] = 0;
      forget_lookups();
      ring_node_id = 4'(1 + seed % 14);
    endfunction

    task run();
      self_check_code();
      run_test();
      finish_run();
    endtask

  endclass

endpackage
