# Top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: about 40,000 synthesized cells of top logic; this is twice that, as a ceiling.
cells = 80000

[limits]
# Static drop: 3% per rail shared between levels, 2.0% from the bumps to the partition pins.
ir_drop_pct = 2.0

# Crossings between clk and pclk, and the asynchronous resets, are bounded by one core period.
[timing]
max_delay_ns = 0.740

# Core clock at 1.35 GHz and APB clock at 100 MHz in functional mode; every clock at 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets in functional mode, one figure for every signal of an interface.
[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load estimate for each 256x128 parameter-buffer macro; the models carry no power.
[power]
macro_mw.fakeram_256x128 = 4.0

# The sustained run holds the configured samples per cycle in every cascade.
[[goal]]
figure = "sustained_fraction"
value = "bench_sustained_samples_per_cycle / bench_configured_samples_per_cycle"
min = 0.99

# Samples per cycle per cascade: 4 to 16 accepted.
[[goal]]
figure = "bench_configured_samples_per_cycle"
min = 4
max = 16

# Outline, frozen with the RTL: a 3:2 rectangle whose height is two
# partitions (133.4 um each) and one 12 um channel, 278.8 um, so
# 418.2 x 278.8 um; the bound allows 0.4% above that.
[[goal]]
figure = "die_area_um2"
max = 117000
