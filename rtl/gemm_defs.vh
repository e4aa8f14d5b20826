// ----------------------------------------------------------------------------
// gemm_defs.vh  Core-wide sizing and version constants
// ----------------------------------------------------------------------------
`ifndef GEMM_DEFS_VH
`define GEMM_DEFS_VH

`define GEMM_COLS     12
`define GEMM_VERSION  8'h01

`endif
