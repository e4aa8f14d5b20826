{
  "top": "gemm_core",
  "files": [
    "build/gemm_core_1200_metal_mend/src/rtl/lib/*.v",
    "build/gemm_core_1200_metal_mend/src/rtl/tile/*.v",
    "build/gemm_core_1200_metal_mend/src/rtl/core/*.v"
  ],
  "inc": [
    "build/gemm_core_1200_metal_mend/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemm_core_tb",
    "files": [
      "build/gemm_core_1200_metal_mend/src/tb/ovp_model.sv",
      "build/gemm_core_1200_metal_mend/src/tb/gemm_core_tb.sv"
    ],
    "inc": [
      "build/gemm_core_1200_metal_mend/src/rtl"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=passes",
      "+test=regs",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_start",
      "+test=reset_done",
      "+test=progress",
      "+test=hosts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/gemm_core_1200_metal_mend/src/tb/ovp_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_core_1200_metal_mend/settings.tcl",
    "sdc": [
      "constraints/gemm_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": 96.3
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
