{
  "top": "biobio_sam",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/target_table.sv",
    "rtl/request_buffer.sv",
    "rtl/retry_buffer.sv",
    "rtl/egress_arbiter.sv",
    "rtl/credit_ctrl.sv",
    "rtl/agent_ingress.sv",
    "rtl/ingress_fifo_read.sv",
    "rtl/region_map.sv",
    "rtl/home_hash.sv",
    "rtl/config_regs.sv",
    "rtl/fill_pipe.sv",
    "rtl/biobio_sam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_agent",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_mesh_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_agent_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biobio_sam_tb",
    "files": [
      "tb/sync_cell_late_model.sv",
      "tb/ref_model.sv",
      "tb/mesh_model.sv",
      "tb/latency_model.sv",
      "tb/biobio_sam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": ["SYNC_CELL_LATE_MODEL"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +sync_late=20",
      "+test=bounds",
      "+test=one_target",
      "+test=config",
      "+test=credits",
      "+test=retry",
      "+test=resets",
      "+test=passthrough",
      "+test=random +seed=1 +sync_late=25",
      "+test=random +seed=2 +sync_late=25",
      "+test=random +seed=3 +sync_late=25"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
