# ----------------------------------------------------------------------------
# gemm_core_1200_metal_mend.toml  Release 1.7: the data-port ready and
#                                pass-count mend, metal-only, on the tape-out
#                                core
# ----------------------------------------------------------------------------
include  = "signoff/gemm_core_1200_spare.limits.toml"
design   = "designs/gemm_core_1200_metal_mend.json"
patience = 4

[files]
synth = "build/gemm_core_1200_metal_mend/1_synth.v"
def   = "build/gemm_core_1200_metal_mend/6_final.def"
gds   = "build/gemm_core_1200_metal_mend/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "gemm_tile"
lef  = "build/gemm_core_1200_spare/tile_views/gemm_tile.lef"
gds  = "build/gemm_tile_1200_spare/6_final.gds"
lib  = { slow = "build/gemm_core_1200_spare/tile_views/gemm_tile_ss.lib", typical = "build/gemm_core_1200_spare/tile_views/gemm_tile_tt.lib", fast = "build/gemm_core_1200_spare/tile_views/gemm_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "func", GRADE = "1200" }

[[mode]]
name = "capture"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "capture", GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "shift", GRADE = "1200" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_control.u_ahb_regs.data_read_q", "u_control.u_ahb_regs.data_write_q", "u_control.u_ahb_regs.data_select_q*",
          "u_control.u_ahb_regs.hreadyout_q", "u_control.u_ahb_regs.hresp_q"]
modes  = ["func"]
reason = "AHB-Lite releases hresetn after a rising edge of hclk, so these flops clear at once and leave reset in step with hclk, and an address phase in the first cycle after the release is kept while the synchronizer still holds the rest"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["spare_0_reset_flop_hclk"]
modes  = ["func"]
reason = "STATUS.ERROR, which the layout holds in the spare flop spare_0_reset_flop_hclk, clears with hresetn itself like the response flops that set it, and leaves reset in step with hclk as AHB-Lite releases hresetn after a rising edge, so that an error whose first cycle ends while the fabric reset synchronizer still holds is recorded"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
to     = ["u_act_write.act_ready", "u_weight_loader.wgt_ready", "u_result.res_valid"]
modes  = ["func"]
reason = "the port ready and valid flops must drop at once, so the compute reset synchronizer's asynchronous assertion clears them, and its synchronized release lets them go"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_control.u_job_crossing.*"]
modes  = ["func"]
reason = "the compute reset, asserted asynchronously to hclk, clears the fabric side of the start and done crossings; a flop that settles late on the first hclk edge of that clear is masked by the two cleared stages behind the done detector (test=reset_compute, test=reset_done)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in every domain it reaches"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_job_crossing.request_toggle_q"]
reason = "START request toggle from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_job_crossing.done_toggle_q"]
reason = "DONE event toggle from clk into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_pass_crossing.pass_gray_q"]
reason = "Gray-coded count of written passes from clk into hclk, one bit changing at each written pass (assertion in the pass crossing)"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ahb_regs.pass_len_q", "u_control.u_ahb_regs.pass_count_q"]
reason = "PASS_LEN and PASS_COUNT are held while BUSY and captured once when the START request arrives"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test and held"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["capture"]
reason = "in test mode the reset synchronizers are bypassed, so each reset reaches its flops directly, and the tester holds both resets still while it captures"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and each top chain runs through the four chains of one tile"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]",
          "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]",
          "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register is wider than 17 bits, so hrdata[31:17] read 0"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]",
          "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
          "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a transfer is taken on htrans[1] alone, as NONSEQ and SEQ are served alike, and no register holds hwdata[31:16]"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start  = "build/gemm_core_1200_metal/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is a change after tape-out on release 1.4's layout, made on the spare cells in metal alone, so every cell and fill cell of release 1.4, which are those of release 1.3, keeps its master and place"

# No cell is added, removed, moved or resized (Garret-GEMM core
# specification, metal-only change).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
