# Anhydrite-SRE slice: the specification's limits for the hardened partition.
# Port budgets of the partition follow from the top's and are kept with the implementation.
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells, as a ceiling on the synthesized size
cells = 48000

[limits]
# 3% of static drop at 1.25 times the heavier workload is 2.4% at that workload,
# shared as 0.5% inside the slice and 1.9% from the bumps to the slice pins
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional and at-speed MBIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.84
uncertainty_ns = [0.008, 0.025]

# Core clock tree during scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Table-write ring
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: the slice's rectangle at 53% utilization of its placed cells and macros
[[goal]]
figure = "die_area_um2"
max = 14200

# Height over width of the slice's die, by the run's own figures
[[goal]]
figure = "slice_aspect"
value = "die_height_um / die_width_um"
min = 1.0
max = 1.3
