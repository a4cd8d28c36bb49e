include = ["signoff/kdtree_builder.limits.toml", "signoff/kdtree_builder.power.toml",
    "signoff/kdtree_builder.design.toml"]
design = "design.json"
patience = 4

# flow run folder under build/flow (make RUN=...); "." is the default run
[vars]
run = "."

[files]
synth = "build/flow/$run/results/asap7/kdtree_builder/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/kdtree_builder/base/6_final.odb"
gds = "build/flow/$run/results/asap7/kdtree_builder/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement; the RTL ties scan_out low"
