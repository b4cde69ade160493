include = "signoff/cve_cascade.limits.toml"
design = "designs/cve_cascade.json"

# Memory models for simulation; the bench builds the top's parameter buffer around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tech/models/fakeram_256x128.v"]

# The partitions' stat_busy, which no port of the top shows in release 1.0, is
# checked at the instances' ports. The top's netlists have no such names, so
# this bench stays out of the design's own and counts for coverage and
# mutation alone.
[[extra_bench]]
top = "cve_tb"
files = [
  "rtl/cve_apb_regs.v", "rtl/cve_apb_regs_core.v", "rtl/cve_apb_regs_counter.v", "rtl/cve_cmd_dispatch.v",
  "rtl/cve_crossbar.v", "rtl/cve_crossbar_shadow.v", "rtl/cve_drain_arb.v", "rtl/cve_param_buffer.v",
  "rtl/cve_reset_pipe.v", "rtl/cve_reset_sync.v", "rtl/cve_sram_param.v", "rtl/cve_sync.v",
  "rtl/cve_top.v", "rtl/cve_tri_setup.v", "rtl/cve_tri_setup_dot.v", "rtl/cve_tri_setup_grad.v",
  "rtl/cve_tri_setup_recip.v", "tb/cve_ref_model.sv", "tb/cve_tb_scoreboard.sv", "tb/cve_tb_stimulus.sv",
  "tb/cve_tb_drivers.sv", "tb/cve_tb_rules.sv", "tb/cve_tb.sv",
]
inc = ["rtl", "tb"]
defines = ["CVE_PARTITION_STATUS"]
plusargs = ["+test=rules +seed=1"]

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

# Record bits 255:223 are reserved in the record format, and the cascade
# field of the tile command (bits 1:0) only steers the command to its
# partition at the top. Neither has a load inside the partition.
[[allow]]
what = "unread_input"
names = [
  "record_data[223]", "record_data[224]", "record_data[225]", "record_data[226]", "record_data[227]", "record_data[228]",
  "record_data[229]", "record_data[230]", "record_data[231]", "record_data[232]", "record_data[233]", "record_data[234]",
  "record_data[235]", "record_data[236]", "record_data[237]", "record_data[238]", "record_data[239]", "record_data[240]",
  "record_data[241]", "record_data[242]", "record_data[243]", "record_data[244]", "record_data[245]", "record_data[246]",
  "record_data[247]", "record_data[248]", "record_data[249]", "record_data[250]", "record_data[251]", "record_data[252]",
  "record_data[253]", "record_data[254]", "record_data[255]", "tcmd_data[0]", "tcmd_data[1]",
]
reason = "reserved record bits and the tile command's cascade field, which the partition never reads"

[files]
synth = "build/cve_cascade/synth/cve_cascade.v"
def = "build/cve_cascade/7_final.def"
gds = "build/cve_cascade/cve_cascade.gds"

# Faults of the partition's own hazards

# An unwritten row must drain as the clear depth that its buffer latched at
# tile start, even after a new clear depth is applied (design review S1)
[[fault]]
patch = "tests/faults/drain_clear_not_latched.patch"
fails = "bench:run/test=second,seed=1"

# Release 1.2: standard-cell area at most 97% of release 1.1's (9,536.4 um2)
[[goal]]
figure = "cell_area_um2"
max = 9250
