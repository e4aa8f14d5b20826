# Garret-GEMM tile, 1200 MHz grade, power-recovery build, limits of the specification

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 5.0

# Outline of release 1.0, kept so that the grade takes its place
[[goal]]
figure = "die_area_um2"
max = 3625.0
