# Garret-GEMM core, 1200 MHz grade, power-recovery build, limits of the specification

kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 5.0

[[timing.port]]
name = ["act_*", "wgt_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["capture", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_accept_pct"
min = 95.0

# Outline of release 1.0, kept so that the grade takes its place
[[goal]]
figure = "die_area_um2"
max = 84900.0

# Power on the workload at TT, about 10% below release 1.4 counted on an active tile
[[goal]]
figure = "power_mw"
max = 156.0
