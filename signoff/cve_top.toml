include = "signoff/cve_top.limits.toml"
design = "designs/cve_top.json"

# Memory models for simulation
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tech/models/fakeram_256x128.v"]

# Samples of the extra runs. The mutation runs simulate a netlist read at the header's
# four samples, so a bench built for sixteen fails there with no mutant on. The
# sixteen-sample configuration runs in coverage with -D extra_samples=16.
[vars]
extra_samples = "4"

# A tile ending on row 0, random traffic, and the sustained run, whose drain handovers
# only come close to a full port at sixteen samples
[[extra_bench]]
top = "cve_tb"
files = ["tb/cve_ref_model.sv", "tb/cve_tb_scoreboard.sv", "tb/cve_tb_stimulus.sv", "tb/cve_tb_drivers.sv", "tb/cve_tb.sv"]
inc = ["rtl"]
defines = ["CVE_SAMPLES=$extra_samples"]
plusargs = ["+test=row0 +seed=2", "+test=random +seed=4", "+test=workload +seed=2"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/cve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cve_top.shift.sdc"]

# Port budgets beyond the specification's: scan ports, and every interface in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan is stitched in the layout; equivalence compares functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the scan outputs differ from the RTL's tied-low outputs"

[files]
synth = "build/cve_top/synth/cve_top.v"
def = "build/cve_top/7_final.def"
gds = "build/cve_top/cve_top.gds"

# The hardened partition, by its hand-off views from the finished layout
[[macro]]
name = "cve_cascade"
lef = "build/handoff/cve_cascade/abstract/cve_cascade.lef"
gds = "build/handoff/cve_cascade/cve_cascade.gds"
lib = { slow = "build/handoff/cve_cascade/abstract/cve_cascade_SS.lib", typical = "build/handoff/cve_cascade/abstract/cve_cascade_TT.lib", fast = "build/handoff/cve_cascade/abstract/cve_cascade_FF.lib" }
