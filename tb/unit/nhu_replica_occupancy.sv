module nhu_replica_occupancy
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

  nhu_replica u_replica (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_index(lane_req_index),
    .lane_req_tag(lane_req_tag),
    .lane_rsp_valid(),
    .lane_rsp_epoch(),
    .lane_rsp_desc(),
    .lane_rsp_tag(),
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

  // no entry write meets a lookup of its slot at a queue head, which the write guard proof shows from the ports
  always @(*) begin
    if (started) begin
      for (int l = 0; l < LANES; l++) begin
        assume(!(u_replica.write_valid && u_replica.adj_valid[l] && u_replica.upd_slot_q == u_replica.adj_slot[l]));
        assume(!(u_replica.write_valid && u_replica.enc_valid[l] && u_replica.upd_slot_q == u_replica.enc_slot[l]));
      end
    end
  end

  // a queue never holds all five entries, so the spare entry that the next push takes is always free
  always @(*) begin
    if (started) begin
      assert(u_replica.gen_lane[0].u_lane.u_adj_queue.spare_count < 3'd4);
      assert(u_replica.gen_lane[1].u_lane.u_adj_queue.spare_count < 3'd4);
      assert(u_replica.gen_lane[0].u_lane.u_enc_queue.spare_count < 3'd4);
      assert(u_replica.gen_lane[1].u_lane.u_enc_queue.spare_count < 3'd4);
    end
  end

  // the assumptions leave queues of four lookups and writes beside waiting lookups reachable
  always @(*) begin
    if (started) begin
      cover(u_replica.gen_lane[1].u_lane.u_adj_queue.spare_count == 3'd3);
      cover(u_replica.gen_lane[0].u_lane.u_enc_queue.spare_count == 3'd3);
      cover(u_replica.write_valid && u_replica.adj_valid[0] && u_replica.enc_valid[1]);
    end
  end

endmodule
