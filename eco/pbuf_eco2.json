{
  "top": "pbuf",
  "files": [
    "build/eco2/src/rtl/pbuf_icg.sv",
    "build/eco2/src/rtl/pbuf_sync.sv",
    "build/eco2/src/rtl/pbuf_reset_sync.sv",
    "build/eco2/src/rtl/pbuf_sram.sv",
    "build/eco2/src/rtl/pbuf_stage.sv",
    "build/eco2/src/rtl/pbuf_row_fifo.sv",
    "build/eco2/src/rtl/pbuf_bank.sv",
    "build/eco2/src/rtl/pbuf_tile.sv",
    "build/eco2/src/rtl/pbuf_alloc.sv",
    "build/eco2/src/rtl/pbuf_ring_node.sv",
    "build/eco2/src/rtl/pbuf_status.sv",
    "build/eco2/src/rtl/pbuf_ingress.sv",
    "build/eco2/src/rtl/pbuf_handle.sv",
    "build/eco2/src/rtl/pbuf_rdreq.sv",
    "build/eco2/src/rtl/pbuf_egress.sv",
    "build/eco2/src/rtl/pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "build/eco2/src/tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=block +seed=2",
      "+test=reset_packet +seed=3",
      "+test=reset_edge+core_reset +seed=4+6",
      "+test=ring_reset +seed=5",
      "+test=ring+deferrals +seed=7+15",
      "+test=test_mode+reuse +seed=11+8",
      "+test=findings +seed=9",
      "+test=partial_load +seed=10",
      "+test=short_reset +seed=12",
      "+test=ring_glitch +seed=13",
      "+test=ring_core_overlap +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pbuf_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/pbuf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-bank based Switch Architecture with Flexible Scheduled Buffering of Packets"
    ]
  }
}
