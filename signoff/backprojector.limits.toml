# Slice backprojector: the specification's limits for the one flat level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; this is the ceiling, twice the estimate.
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. The register clock is divided by two outside the block and edge-aligned.
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 20 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Sample stream from the abutting line hub.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Slice stream to the abutting line hub.
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Register port; the fabric is across the die.
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]

# Eight 1024x32 two-port SRAMs, 264,167 um2 each.
[[goal]]
figure = "macro_area_um2"
min = 2113000

# Sustained run: one belt line within 11,000 cycles at 8 lanes, scaled by 8/6 for the
# six lanes set after trial synthesis.
[[goal]]
figure = "bench_line_cycles"
max = 14666

# Sustained run: grants per lane per cycle while lanes hold requests.
[[goal]]
figure = "bench_grants_per_lane"
min = 0.8

# Outline fixed at RTL freeze: 3:2 die of 3,407.04 x 2,271.36 um, 46% utilization.
[[goal]]
figure = "die_area_um2"
min = 7738600
max = 7738630
