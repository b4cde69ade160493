include = "signoff/cve_cascade.limits.toml"
design = "designs/cve_cascade.json"

# Memory models for simulation; the bench builds the top's parameter buffer around the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tech/models/fakeram_256x128.v"]
