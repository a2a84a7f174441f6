{
  "top": "pbuf",
  "files": [
    "rtl/pbuf_icg.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_sram.sv",
    "rtl/pbuf_stage.sv",
    "rtl/pbuf_row_fifo.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_tile.sv",
    "rtl/pbuf_alloc.sv",
    "rtl/pbuf_ring_node.sv",
    "rtl/pbuf_status.sv",
    "rtl/pbuf_ingress.sv",
    "rtl/pbuf_handle.sv",
    "rtl/pbuf_rdreq.sv",
    "rtl/pbuf_egress.sv",
    "rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pbuf_tb",
    "files": ["tb/pbuf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=block +seed=2",
      "+test=reset_packet +seed=3",
      "+test=reset_edge +seed=4",
      "+test=ring_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring +seed=7",
      "+test=reuse +seed=8",
      "+test=findings +seed=9",
      "+test=partial_load +seed=10",
      "+test=test_mode +seed=11",
      "+test=short_reset +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pbuf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["flow/constraints/pbuf_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Multi-bank based Switch Architecture with Flexible Scheduled Buffering of Packets"]}
}
