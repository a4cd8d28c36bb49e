include = "signoff/kdtree_builder.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[files]
synth = "build/flow/results/asap7/kdtree_builder/base/1_synth.v"
