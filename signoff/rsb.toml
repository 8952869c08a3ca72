include = "signoff/rsb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rsb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Memory models with a stuck-at hook for the BIST tests
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
