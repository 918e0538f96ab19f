{
  "top": "mshr",
  "files": [
    "rtl/mshr_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_line.sv",
    "rtl/sram_context.sv",
    "rtl/sram_chain.sv",
    "rtl/mshr_entry.sv",
    "rtl/mshr_bank.sv",
    "rtl/mesh_ingress.sv",
    "rtl/alloc_intake.sv",
    "rtl/mesh_egress.sv",
    "rtl/fill_replay_arb.sv",
    "rtl/cfg_regs.sv",
    "rtl/mshr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mshr_tb",
    "files": [
      "model/mshr_ref.sv",
      "tb/home_directory.sv",
      "tb/axi_lite_master.sv",
      "tb/mesh_router_model.sv",
      "tb/l2_side_model.sv",
      "tb/mshr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=ordering",
      "+test=alloc",
      "+test=resources",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=router_late",
      "+test=fill_wait",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mshr_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
