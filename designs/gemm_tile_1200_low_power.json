{
  "top": "gemm_tile",
  "files": [
    "build/gemm_core_1200_low_power/src/rtl/lib/clock_gate.v",
    "build/gemm_core_1200_low_power/src/rtl/tile/*.v"
  ],
  "inc": [
    "build/gemm_core_1200_low_power/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": null,
  "bench": {
    "top": "gemm_core_tb",
    "files": [
      "build/gemm_core_1200_low_power/src/rtl/lib/reset_sync.v",
      "build/gemm_core_1200_low_power/src/rtl/lib/sync_2ff.v",
      "build/gemm_core_1200_low_power/src/rtl/lib/sram_256x128.v",
      "build/gemm_core_1200_low_power/src/rtl/lib/sram_256x64.v",
      "build/gemm_core_1200_low_power/src/rtl/core/*.v",
      "build/gemm_core_1200_low_power/src/tb/ovp_model.sv",
      "build/gemm_core_1200_low_power/src/tb/gemm_core_tb.sv"
    ],
    "inc": [
      "build/gemm_core_1200_low_power/src/rtl"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_tile2",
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
      "+test=reset_done",
      "+test=progress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/gemm_core_1200_low_power/src/tb/ovp_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile_1200_low_power/settings.tcl",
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
