{
  "top": "nhu_replica",
  "files": [
    "build/mend/release_1_0/src/rtl/nhu_pkg.sv",
    "build/mend/release_1_0/src/rtl/nhu_clock_gate.sv",
    "build/mend/release_1_0/src/rtl/nhu_sram_256x64.sv",
    "build/mend/release_1_0/src/rtl/nhu_sram_256x128.sv",
    "build/mend/release_1_0/src/rtl/nhu_ecc_decoder.sv",
    "build/mend/release_1_0/src/rtl/nhu_replica_arbiter.sv",
    "build/mend/release_1_0/src/rtl/nhu_replica_queue.sv",
    "build/mend/release_1_0/src/rtl/nhu_replica_stage.sv",
    "build/mend/release_1_0/src/rtl/nhu_replica_lane.sv",
    "build/mend/release_1_0/src/rtl/nhu_replica.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nhu_tb",
    "files": [
      "build/mend/release_1_0/src/rtl/nhu_sync.sv",
      "build/mend/release_1_0/src/rtl/nhu_core_reset.sv",
      "build/mend/release_1_0/src/rtl/nhu_ring_node.sv",
      "build/mend/release_1_0/src/rtl/nhu_ring_core_side.sv",
      "build/mend/release_1_0/src/rtl/nhu_ring_interface.sv",
      "build/mend/release_1_0/src/rtl/nhu_request_dispatch.sv",
      "build/mend/release_1_0/src/rtl/nhu_status.sv",
      "build/mend/release_1_0/src/rtl/nhu_staging.sv",
      "build/mend/release_1_0/src/rtl/nhu_ecc_encoder.sv",
      "build/mend/release_1_0/src/rtl/nhu_sequencer.sv",
      "build/mend/release_1_0/src/rtl/nhu_update_bank.sv",
      "build/mend/release_1_0/src/rtl/nhu_update_trunk.sv",
      "build/mend/release_1_0/src/rtl/nhu_event_count.sv",
      "build/mend/release_1_0/src/rtl/nhu_drain_tracker.sv",
      "build/mend/release_1_0/src/rtl/nhu_top.sv",
      "build/mend/release_1_0/src/model/nhu_model.sv",
      "build/mend/release_1_0/src/tb/nhu_tb_pkg.sv",
      "build/mend/release_1_0/src/tb/nhu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflicts +seed=2",
      "+test=batches +seed=3",
      "+test=readback +seed=4",
      "+test=registers +seed=5",
      "+test=ecc +seed=6",
      "+test=core_reset +seed=7",
      "+test=review +seed=8",
      "+test=ring +seed=9",
      "+test=mend +seed=14"
    ],
    "instance": "dut.u_replica0"
  },
  "spec": "doc/specification.rst",
  "model": "build/mend/release_1_0/src/model/nhu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhu_replica/config.mk",
    "sdc": [
      "constraints/nhu_replica_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
