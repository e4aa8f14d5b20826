# ----------------------------------------------------------------------------
# gemm_tile_1200_low_power_trial.toml  Metal-only trial on the power-recovery tile
# ----------------------------------------------------------------------------
include = "signoff/gemm_tile_1200_low_power.limits.toml"
design  = "designs/gemm_tile_1200_low_power.json"

[files]
synth = "build/gemm_tile_1200_low_power/1_synth.v"
def   = "build/gemm_tile_1200_low_power_trial/7_1_metal.def"
gds   = "build/gemm_tile_1200_low_power_trial/7_1_metal.gds"

# ----------------------------------------------------------------------------
# Memories of the top, which the top's bench runs around the tile
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gemm_tile.sdc"]
vars = { SIGNOFF_MODE = "func", GRADE = "1200", ABUTMENT_HOLD = "credit" }

[[mode]]
name = "capture"
sdc  = ["constraints/gemm_tile.sdc"]
vars = { SIGNOFF_MODE = "capture", GRADE = "1200", ABUTMENT_HOLD = "credit" }

[[mode]]
name = "shift"
sdc  = ["constraints/gemm_tile.sdc"]
vars = { SIGNOFF_MODE = "shift", GRADE = "1200", ABUTMENT_HOLD = "credit" }

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------
# Derived from the core's budgets in Port Budgets, section 3, with the
# abutment hold budget of section 4.
[[timing.port]]
name      = ["act_code*", "act_first*", "array_en", "wgt_shift"]
modes     = ["func"]
input_ns  = [0.0, 0.380]

[[timing.port]]
name      = ["psum_in*", "wgt_in*"]
modes     = ["func"]
input_ns  = [-0.002, 0.422]

[[timing.port]]
name      = ["psum_out*", "wgt_out*"]
modes     = ["func"]
output_ns = [-0.036, 0.422]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["capture", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start  = "build/gemm_tile_1200_low_power/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a change after tape-out is made on the spare cells in metal alone, so every cell and fill cell of the power-recovery build keeps its master and place"
