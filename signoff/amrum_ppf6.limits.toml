# Amrum-PPF six-bank derivative sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size at six banks is about 88,000 placed instances; the ceiling is
# twice that, because synthesis settings alone move the count by half.
cells = 176000

[limits]
# Static drop must stay within 3% per rail at 1.25 times full-load power.
# Static drop scales with current, so at the workload's power the bar is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 1.904
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets outside the block, functional mode
[[timing.port]]
name      = "tri_*"
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "tile_*"
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 0.860]
output_ns = [0.0, 0.860]

# Test ports, scan shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.860]
output_ns = [0.0, 0.860]

# Drivers and loads, every port and mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Peak rate: one triangle per cycle with corners in three banks
[[goal]]
figure = "bench_peak_triangles_per_kcycle"
min    = 1000

# Outline fixed at release 1.2: the six-bank L sized for 62% utilization of
# the area left free by macros and halos. The figure is that of the bounding
# box, 288.090 x 247.860 um.
[[goal]]
figure = "die_area_um2"
max    = 71406.0
