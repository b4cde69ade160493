include = "signoff/cve_cascade.limits.toml"
design = "designs/cve_cascade.json"

# Memory model for simulation
[[macro]]
name = "fakeregfile_64x64"
model = ["tech/models/fakeregfile_64x64.v"]
