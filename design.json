{
  "top": "gather_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/index_fifo.sv",
    "rtl/address_hash.sv",
    "rtl/bank_dispatch.sv",
    "rtl/bank_pipeline.sv",
    "rtl/waiter_store.sv",
    "rtl/miss_queue.sv",
    "rtl/return_stage.sv",
    "rtl/chain_walker.sv",
    "rtl/reorder_buffer.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/gather_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fclk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false},
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gather_engine_tb",
    "files": ["tb/gather_engine_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=coalesce",
      "+test=collide",
      "+test=missfull",
      "+test=window",
      "+test=contexts",
      "+test=returns",
      "+test=mreset",
      "+test=freset",
      "+test=rreset",
      "+test=resets_min",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gather_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gather_engine.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
