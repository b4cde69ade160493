include = "signoff/cve_top.limits.toml"
design = "designs/cve_top.json"

# Memory models for simulation
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tech/models/fakeram_256x128.v"]

# A tile whose last block is row 0 at four samples per cycle
[[extra_bench]]
top = "cve_tb"
files = ["tb/cve_ref_model.sv", "tb/cve_tb_scoreboard.sv", "tb/cve_tb_stimulus.sv", "tb/cve_tb_drivers.sv", "tb/cve_tb.sv"]
inc = ["rtl"]
defines = ["CVE_SAMPLES=4"]
plusargs = ["+test=row0 +seed=2", "+test=row0 +seed=3"]
