include = "signoff/cve_cascade.limits.toml"
design = "designs/cve_cascade.json"

# Memory models for simulation; the bench builds the top's parameter buffer around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tech/models/fakeram_256x128.v"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/cve_cascade.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cve_cascade.shift.sdc"]

# The partition's own port budgets, derived from the top's paths (see its constraints)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.030, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.030, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.030, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan is stitched in the layout; equivalence compares functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the scan outputs differ from the RTL's tied-low outputs"

[files]
synth = "build/cve_cascade/synth/cve_cascade.v"
def = "build/cve_cascade/7_final.def"
gds = "build/cve_cascade/cve_cascade.gds"
