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
files = ["tb/cve_ref_model.sv", "tb/cve_tb_scoreboard.sv", "tb/cve_tb_stimulus.sv", "tb/cve_tb_drivers.sv", "tb/cve_tb_rules.sv", "tb/cve_tb.sv"]
inc = ["rtl", "tb"]
defines = ["CVE_SAMPLES=$extra_samples"]
plusargs = ["+test=row0 +seed=2", "+test=random +seed=4", "+test=workload +seed=2"]

# The bench takes twelve runs at most, so the second random seed runs here, at
# the bench's own sample count
[[extra_bench]]
top = "cve_tb"
files = ["tb/cve_ref_model.sv", "tb/cve_tb_scoreboard.sv", "tb/cve_tb_stimulus.sv", "tb/cve_tb_drivers.sv", "tb/cve_tb_rules.sv", "tb/cve_tb.sv"]
inc = ["rtl", "tb"]
plusargs = ["+test=random +seed=2"]

# The saturation arms need 2^32 - 1 evaluations of one cascade, over 4 * 10^9
# clk cycles, where every bench run together must end within 40 seconds. A
# count deposited by the bench cannot stand in, because the mutation runs
# simulate the top as one flattened netlist in which no counter can be named.
[[coverage.exclude]]
module = "cve_apb_regs_counter"
text = ["eval_full ? eval_count", "elapsed_full ? elapsed"]
reason = "EVAL and SPAN saturate only after 2^32 - 1 counted cycles, over 4 * 10^9 clk cycles, far beyond any bench run"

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

# Reserved bits of the triangle word (15:10, 255:184) and the command word
# (63:17) are ignored by the interface's definition.
[[allow]]
what = "unread_input"
names = [
  "tri_data[10]", "tri_data[11]", "tri_data[12]", "tri_data[13]", "tri_data[14]", "tri_data[15]",
  "tri_data[184]", "tri_data[185]", "tri_data[186]", "tri_data[187]", "tri_data[188]", "tri_data[189]",
  "tri_data[190]", "tri_data[191]", "tri_data[192]", "tri_data[193]", "tri_data[194]", "tri_data[195]",
  "tri_data[196]", "tri_data[197]", "tri_data[198]", "tri_data[199]", "tri_data[200]", "tri_data[201]",
  "tri_data[202]", "tri_data[203]", "tri_data[204]", "tri_data[205]", "tri_data[206]", "tri_data[207]",
  "tri_data[208]", "tri_data[209]", "tri_data[210]", "tri_data[211]", "tri_data[212]", "tri_data[213]",
  "tri_data[214]", "tri_data[215]", "tri_data[216]", "tri_data[217]", "tri_data[218]", "tri_data[219]",
  "tri_data[220]", "tri_data[221]", "tri_data[222]", "tri_data[223]", "tri_data[224]", "tri_data[225]",
  "tri_data[226]", "tri_data[227]", "tri_data[228]", "tri_data[229]", "tri_data[230]", "tri_data[231]",
  "tri_data[232]", "tri_data[233]", "tri_data[234]", "tri_data[235]", "tri_data[236]", "tri_data[237]",
  "tri_data[238]", "tri_data[239]", "tri_data[240]", "tri_data[241]", "tri_data[242]", "tri_data[243]",
  "tri_data[244]", "tri_data[245]", "tri_data[246]", "tri_data[247]", "tri_data[248]", "tri_data[249]",
  "tri_data[250]", "tri_data[251]", "tri_data[252]", "tri_data[253]", "tri_data[254]", "tri_data[255]",
  "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]",
  "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
  "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
  "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
  "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
  "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]",
  "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]",
  "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]",
]
reason = "reserved bits of the triangle and command words, which the interface ignores"

# Crossings between pclk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs_core.acknowledge", "u_cmd_dispatch.config_needed"]
reason = "request and acknowledge levels of the configuration handshake, and the core's configuration-needed level, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cascade*.stat_busy"]
reason = "each cascade's busy level, a register in the partition, into a two-flop synchronizer of its own in pclk; the bits are read independently, as the interface states"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_commit", "u_apb_regs.commit_step", "u_apb_regs.commit_inv_step",
  "u_apb_regs.commit_origin", "u_apb_regs.commit_clear_depth"]
reason = "the committed set is held in the pclk domain while the request level is up, and the core loads it only on the synchronized request. preset_n resets the set and the commit flag at the first pclk edge after it falls, and a load under way ends at most 0.74 ns and four clk periods after the pclk edge that raised the request, so before the next pclk edge while the clk period is 2.3 ns or less. With a slower clk, preset_n is asserted only together with rst_n, as the interface states, so the set stays stable through every load that the core keeps"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs_core.counters"]
reason = "the core copies the counts into hold registers at the request and keeps them while the acknowledge level is up, and the APB side copies them only on the synchronized acknowledge"

[files]
synth = "build/cve_top/synth/cve_top.v"
def = "build/cve_top/7_final.def"
gds = "build/cve_top/cve_top.gds"

# The hardened partition, by its hand-off views from the finished layout. Its
# GDS is named where the partition's own sign-off judged it, which the levels
# check looks for; the hand-off folder holds an equal copy.
[[macro]]
name = "cve_cascade"
lef = "build/handoff/cve_cascade/abstract/cve_cascade.lef"
gds = "build/cve_cascade/cve_cascade.gds"
lib = { slow = "build/handoff/cve_cascade/abstract/cve_cascade_SS.lib", typical = "build/handoff/cve_cascade/abstract/cve_cascade_TT.lib", fast = "build/handoff/cve_cascade/abstract/cve_cascade_FF.lib" }

# Faults of the top's own hazards

# No netlist may name the withdrawn 128x64 register file. The build renames
# one depth macro in the partition's synthesized netlist, and the
# withdrawn-macro check runs as a script, since its make target would first
# remake the netlists. It runs with the top, when both levels' netlists
# exist: the check wants a netlist of each.
[[fault]]
name = "withdrawn_macro_in_netlist"
build = "tests/faults/withdrawn_macro_in_netlist.sh"
needs = ["build/cve_cascade/synth/cve_cascade.v", "build/cve_top/synth/cve_top.v",
  "build/cve_cascade/7_final.v", "build/cve_top/7_final.v"]
command = "scripts/check_withdrawn_macro.sh build"
says = "names fakeregfile_128x64"

# A fetch accepted after a triangle for its slot must wait for that
# triangle's write (slot ordering, design review S5)
[[fault]]
patch = "tests/faults/newer_fetch_not_held.patch"
fails = "bench:run/test=hazard,seed=1"

# Idle power is a figure of the whole engine, the top with its four
# partitions, so it is planted here. The build ties the root clock gate's
# enable high in the partition's finished netlist. The make options keep the
# platform and both layouts as built, and no pending row is read. Each of
# the clean and the faulty measurement takes about half an hour and 8 GB, so
# the fault is planted at a release only.
[[fault]]
name = "root_gate_open"
build = "tests/faults/root_gate_open.sh"
needs = ["build/cve_top/7_final.v", "build/cve_top/7_final.spef",
  "build/cve_cascade/7_final.v", "build/cve_cascade/7_final.spef",
  "build/platform/lib/merged/asap7sc7p5t_LVT_TT.lib", "build/platform/lib/merged/asap7sc7p5t_RVT_TT.lib",
  "build/platform/lib/merged/asap7sc7p5t_SLVT_TT.lib"]
command = "make -o build/platform/ready -o build/cve_top/7_final.odb -o build/cve_cascade/7_final.odb check-idle-power POWER_PENDING=/dev/null"
says = "idle_power FAIL: idle"
release = true

# A RECORD accepted in the same cycle as a triangle for its slot is the older,
# so the triangle must wait for its fetch (slot ordering, design review S5)
[[fault]]
patch = "tests/faults/same_cycle_record_not_marked.patch"
fails = "bench:run/test=hazard,seed=1"

# Faults of the cascade status bits (release 1.1); the status run must fail
[[fault]]
patch = "tests/faults/busy_sync_bypassed.patch"
fails = "bench:run/test=status,seed=1"

[[fault]]
patch = "tests/faults/busy_bits_swapped.patch"
fails = "bench:run/test=status,seed=1"

# Release 1.2: standard-cell area at most 97% of release 1.1's (8,682.8 um2)
[[goal]]
figure = "cell_area_um2"
max = 8422
