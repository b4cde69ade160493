# Cascade partition: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: about 45,000 synthesized cells at SAMPLES = 16; this is twice that, as a ceiling.
cells = 90000

[limits]
# Static drop: 3% per rail shared between levels, 1.0% inside the partition.
ir_drop_pct = 1.0

# Core clock at 1.35 GHz in functional mode; scan shift at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Partitions route on M1 to M6.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Full-load estimate for each 64x64 depth macro; the models carry no power.
[power]
macro_mw.fakeregfile_64x64 = 1.5

# Outline at 62% utilization, frozen with the RTL: the scan-swapped cells
# and twelve depth macros (11,290 um2) over 0.62 give 18,210 um2; the bound
# allows 0.6 points of utilization below the target.
[[goal]]
figure = "die_area_um2"
max = 18400
