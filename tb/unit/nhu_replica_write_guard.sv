module nhu_replica_write_guard
  import nhu_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic [LANES-1:0] lane_req_valid,
  input logic [LANES*INDEX_BITS-1:0] lane_req_index,
  input logic [LANES*TAG_BITS-1:0] lane_req_tag,
  input logic upd_valid,
  input logic [1:0] upd_op,
  input logic upd_table,
  input logic upd_slot,
  input logic [INDEX_BITS-1:0] upd_index,
  input logic [CODE_BITS-1:0] upd_word,
  input logic stamp_hold
);
  logic [LANES-1:0] lane_req_ready;
  logic [LANES-1:0] lane_rsp_valid;
  logic [LANES-1:0] lane_rsp_epoch;
  logic [LANES*TAG_BITS-1:0] lane_rsp_tag;

  nhu_replica u_replica (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_index(lane_req_index),
    .lane_req_tag(lane_req_tag),
    .lane_rsp_valid(lane_rsp_valid),
    .lane_rsp_epoch(lane_rsp_epoch),
    .lane_rsp_desc(),
    .lane_rsp_tag(lane_rsp_tag),
    .upd_valid(upd_valid),
    .upd_op(upd_op),
    .upd_table(upd_table),
    .upd_slot(upd_slot),
    .upd_index(upd_index),
    .upd_word(upd_word),
    .stamp_valid(),
    .stamp_epoch(),
    .stamp_hold(stamp_hold),
    .rdbk_valid(),
    .rdbk_data(),
    .err_corrected(),
    .err_uncorrectable(),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  // reset first
  logic [1:0] edges = 2'd0;
  logic started;

  always @(posedge core_clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges >= 2'd2;

  always @(*) begin
    if (!started) begin
      assume(!core_rst_n);
    end
  end

  // epoch as seen at the update port
  logic reset_seen;
  logic flip_seen;
  logic epoch_seen;

  always @(posedge core_clk) begin
    reset_seen <= !core_rst_n;
    if (reset_seen) begin
      flip_seen <= 1'b0;
      epoch_seen <= 1'b0;
    end else begin
      flip_seen <= upd_valid && upd_op == UPD_FLIP;
      if (flip_seen) begin
        epoch_seen <= !epoch_seen;
      end
    end
  end

  // One lookup after each reset is watched, chosen freely and marked by bit 0 of its tag, which no other lookup
  // carries. Every lookup can be the watched one, so what holds for it holds for all.
  logic [LANES-1:0] accept;
  logic [LANES-1:0] marked;
  logic [LANES-1:0] returned;
  logic chosen;
  logic watched;
  logic watched_lane;
  logic watched_epoch;

  always @(*) begin
    for (int l = 0; l < LANES; l++) begin
      accept[l] = lane_req_valid[l] && lane_req_ready[l];
      marked[l] = accept[l] && lane_req_tag[TAG_BITS * l];
      returned[l] = lane_rsp_valid[l] && lane_rsp_tag[TAG_BITS * l];
    end
  end

  always @(*) begin
    if (started) begin
      assume(!(marked[0] && marked[1]));
      if (chosen) begin
        assume(marked == '0);
      end
    end
  end

  always @(posedge core_clk) begin
    if (reset_seen) begin
      chosen <= 1'b0;
      watched <= 1'b0;
      watched_lane <= 1'b0;
      watched_epoch <= 1'b0;
    end else if (marked != '0) begin
      chosen <= 1'b1;
      watched <= 1'b1;
      watched_lane <= marked[1];
      watched_epoch <= epoch_seen;
    end else if (watched && returned[watched_lane]) begin
      watched <= 1'b0;
    end
  end

  // The epoch protocol writes a slot only while no lookup of its epoch is in flight, and a lookup is in flight
  // until its response at the latest. The write reaches the macros one cycle after the port.
  always @(*) begin
    if (started && upd_valid && upd_op == UPD_WRITE) begin
      assume(!(watched && upd_slot == watched_epoch));
      assume(!(marked != '0 && upd_slot == epoch_seen));
    end
  end

  // an entry write never meets the watched lookup at a queue head in the slot it reads
  always @(*) begin
    if (started) begin
      assert(!(u_replica.write_valid && u_replica.adj_valid[0] && u_replica.gen_lane[0].u_lane.adj_head_tag[0]
               && u_replica.upd_slot_q == u_replica.adj_slot[0]));
      assert(!(u_replica.write_valid && u_replica.adj_valid[1] && u_replica.gen_lane[1].u_lane.adj_head_tag[0]
               && u_replica.upd_slot_q == u_replica.adj_slot[1]));
      assert(!(u_replica.write_valid && u_replica.enc_valid[0] && u_replica.gen_lane[0].u_lane.enc_head_tag[0]
               && u_replica.upd_slot_q == u_replica.enc_slot[0]));
      assert(!(u_replica.write_valid && u_replica.enc_valid[1] && u_replica.gen_lane[1].u_lane.enc_head_tag[0]
               && u_replica.upd_slot_q == u_replica.enc_slot[1]));
    end
  end

  // the watched lookup meets a write of the other slot at each head, and returns
  always @(*) begin
    if (started) begin
      cover(watched && u_replica.write_valid && u_replica.adj_valid[1] && u_replica.gen_lane[1].u_lane.adj_head_tag[0]);
      cover(watched && u_replica.write_valid && u_replica.enc_valid[0] && u_replica.gen_lane[0].u_lane.enc_head_tag[0]);
      cover(watched && returned[watched_lane]);
    end
  end

  // Induction helpers: the mirrors follow the partition, each queue keeps its pointers apart by its count, the
  // credits count the lookups ahead of the encapsulation arbiter, and the watched lookup stands in exactly one
  // place with its epoch until its response.
  function automatic logic spare_valid(logic [3:0] read_select, logic [2:0] count, int entry);
    logic valid;
    valid = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < count && read_select[(entry - j + 4) % 4]) begin
        valid = 1'b1;
      end
    end
    return valid;
  endfunction

  function automatic logic pointers_apart(logic [3:0] read_select, logic [3:0] write_select, logic [2:0] count);
    logic [7:0] doubled;
    doubled = {read_select, read_select} << count;
    return (read_select != 4'b0) && ((read_select & (read_select - 4'd1)) == 4'b0) && count <= 3'd4 && write_select == doubled[7:4];
  endfunction

  always @(*) begin
    if (started) begin
      assert(reset_seen == u_replica.reset && reset_seen == u_replica.port_reset);
      assert(flip_seen == u_replica.flip_valid || reset_seen);
      assert(epoch_seen == u_replica.epoch || reset_seen);
      assert(chosen || !watched);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_helper
    logic [2:0] adj_spares;
    logic [2:0] enc_spares;
    logic [3:0] adj_read_select;
    logic [3:0] enc_read_select;
    logic [4:0] waiting;
    logic [4:0] places;
    logic [4:0] epochs_wrong;
    logic mine;

    assign adj_spares = u_replica.gen_lane[l].u_lane.u_adj_queue.spare_count;
    assign enc_spares = u_replica.gen_lane[l].u_lane.u_enc_queue.spare_count;
    assign adj_read_select = u_replica.gen_lane[l].u_lane.u_adj_queue.read_select;
    assign enc_read_select = u_replica.gen_lane[l].u_lane.u_enc_queue.read_select;
    assign mine = watched && watched_lane == 1'(l);

    always @(*) begin
      waiting = 5'(u_replica.gen_lane[l].u_lane.u_adj_queue.head_valid) + 5'(adj_spares)
                + 5'(u_replica.gen_lane[l].u_lane.adj_read_valid) + 5'(u_replica.gen_lane[l].u_lane.adj_data_valid)
                + 5'(u_replica.gen_lane[l].u_lane.u_enc_queue.head_valid) + 5'(enc_spares);

      places = '0;
      epochs_wrong = '0;
      if (u_replica.gen_lane[l].u_lane.u_adj_queue.head_valid && u_replica.gen_lane[l].u_lane.u_adj_queue.head_data[9]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.u_adj_queue.head_data[25] != watched_epoch);
      end
      for (int e = 0; e < 4; e++) begin
        if (spare_valid(adj_read_select, adj_spares, e) && u_replica.gen_lane[l].u_lane.u_adj_queue.spare[e][9]) begin
          places = places + 5'd1;
          epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.u_adj_queue.spare[e][25] != watched_epoch);
        end
        if (spare_valid(enc_read_select, enc_spares, e) && u_replica.gen_lane[l].u_lane.u_enc_queue.spare[e][58]) begin
          places = places + 5'd1;
          epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.u_enc_queue.spare[e][74] != watched_epoch);
        end
      end
      if (u_replica.gen_lane[l].u_lane.adj_read_valid && u_replica.gen_lane[l].u_lane.adj_read_tag[0]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.adj_read_epoch != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.adj_data_valid && u_replica.gen_lane[l].u_lane.adj_data_tag[0]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.adj_data_epoch != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.u_enc_queue.head_valid && u_replica.gen_lane[l].u_lane.u_enc_queue.head_data[58]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.u_enc_queue.head_data[74] != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.enc_read_valid && u_replica.gen_lane[l].u_lane.enc_read_meta[49]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.enc_read_meta[65] != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.enc_data_valid && u_replica.gen_lane[l].u_lane.enc_data_meta[49]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.enc_data_meta[65] != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.assembly_valid && u_replica.gen_lane[l].u_lane.assembly_tag[0]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.assembly_epoch != watched_epoch);
      end
      if (u_replica.gen_lane[l].u_lane.rsp_valid_q && u_replica.gen_lane[l].u_lane.rsp_tag[0]) begin
        places = places + 5'd1;
        epochs_wrong = epochs_wrong + 5'(u_replica.gen_lane[l].u_lane.rsp_epoch != watched_epoch);
      end
    end

    always @(*) begin
      if (started && !reset_seen) begin
        assert(pointers_apart(adj_read_select, u_replica.gen_lane[l].u_lane.u_adj_queue.write_select, adj_spares));
        assert(pointers_apart(enc_read_select, u_replica.gen_lane[l].u_lane.u_enc_queue.write_select, enc_spares));
        assert(5'(u_replica.gen_lane[l].u_lane.credits_used) == waiting);
        assert(u_replica.gen_lane[l].u_lane.credits_used <= 3'd5);
        assert(!u_replica.gen_lane[l].u_lane.ready_q || u_replica.gen_lane[l].u_lane.credits_used <= 3'd4);
        assert(places == 5'(mine));
        assert(epochs_wrong == 5'd0);
      end
    end
  end

endmodule
