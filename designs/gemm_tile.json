{
  "top": "gemm_tile",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/tile/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": null,
  "bench": {
    "top": "gemm_core_tb",
    "files": [
      "rtl/lib/reset_sync.v",
      "rtl/lib/sync_2ff.v",
      "rtl/lib/sram_256x128.v",
      "rtl/lib/sram_256x64.v",
      "rtl/core/*.v",
      "tb/ovp_model.sv",
      "tb/gemm_core_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=passes",
      "+test=regs",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_start",
      "+test=reset_done"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ovp_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile/settings.tcl",
    "sdc": [
      "constraints/gemm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
