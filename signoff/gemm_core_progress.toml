# ----------------------------------------------------------------------------
# gemm_core_progress.toml  Sign-off of the release 1.1 ECO
# ----------------------------------------------------------------------------
include  = "signoff/gemm_core.limits.toml"
design   = "designs/gemm_core_progress.json"
patience = 4

[files]
synth = "build/gemm_core_progress/1_synth.v"
def   = "build/gemm_core_progress/6_final.def"
gds   = "build/gemm_core_progress/6_final.gds"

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
lef  = "build/gemm_core/tile_views/gemm_tile.lef"
gds  = "build/gemm_tile/6_final.gds"
lib  = { slow = "build/gemm_core/tile_views/gemm_tile_ss.lib", typical = "build/gemm_core/tile_views/gemm_tile_tt.lib", fast = "build/gemm_core/tile_views/gemm_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_core.sdc"]
vars = { SIGNOFF_MODE = "shift" }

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
# ECO on release 1.0
# ----------------------------------------------------------------------------
# The removed cells are those that the netlist patch lists (patch.rpt of the
# ECO's run folder), all in the released read data and response cones. The
# added clock sinks are the patch's new registers. M6 and M7, with the vias
# that reach them, are held: every net with wires there is held while the
# router runs, and the changed nets route on M2 to M5 (run progress_hold).
[frozen]
start  = "build/gemm_core_progress/6_release.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
except = [
    "hold45255", "hold45743", "hold45745", "hold49980", "hold49993", "hold50013", "u_control.u_ahb_regs._180_",
    "u_control.u_ahb_regs._181_", "u_control.u_ahb_regs._191_", "u_control.u_ahb_regs._195_",
    "u_control.u_ahb_regs._205_", "u_control.u_ahb_regs._207_", "u_control.u_ahb_regs._208_",
    "u_control.u_ahb_regs._209_", "u_control.u_ahb_regs._214_", "u_control.u_ahb_regs._217_",
    "u_control.u_ahb_regs._221_", "u_control.u_ahb_regs._224_", "u_control.u_ahb_regs._228_",
    "u_control.u_ahb_regs._231_", "u_control.u_ahb_regs._233_", "u_control.u_ahb_regs._235_",
    "u_control.u_ahb_regs._237_", "u_control.u_ahb_regs._239_", "u_control.u_ahb_regs._241_",
    "u_control.u_ahb_regs._244_", "u_control.u_ahb_regs._246_", "u_control.u_ahb_regs._271_",
    "u_control.u_ahb_regs._272_", "u_control.u_ahb_regs._273_", "u_control.u_ahb_regs._274_",
    "u_control.u_ahb_regs._275_", "u_control.u_ahb_regs._276_", "u_control.u_ahb_regs._277_",
    "u_control.u_ahb_regs._278_",
    "u_control.u_pass_crossing.*",
    "u_control.u_reset_control.u_count_reset.*",
    "u_control.u_ahb_regs.progress_*",
    "u_control.u_ahb_regs.hrdata_q[16]*",
    "u_control.u_ahb_regs.data_select_q[6]*",
    "u_drain.write_last*",
]
reason = "the PROGRESS patch removes the old read data and response gates that drive nothing once their registers take the new cones, and adds 108 registers on the hclk and clk trees"

# The patch was estimated at 400 cells: its 108 registers, about 250 gates of
# the new read data, response, Gray count and decode cones, and about 60
# buffers, ties and hold cells of the repair. At most twice that may be added.
[[goal]]
figure = "cells_added"
max    = 800.0

[[goal]]
figure = "cells_moved"
max    = 0.0
