include = ["signoff/kdtree_builder.limits.toml", "signoff/kdtree_builder.power.toml",
    "signoff/kdtree_builder.design.toml"]
design = "design.json"
patience = 4

# flow run folders under build/flow: the frozen routed run (make's own, build/flow)
# and the ECO run on a copy of it (build/flow/eco); -D frozen=NAME -D run_eco=NAME_eco
# for a run made with RUN=NAME
[vars]
frozen = "."
run_eco = "eco"

# corners at the updated capacitance, built by make kit into build/kit

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# Equivalence is against the frozen routed netlist, which already holds the scan chains.
[files]
synth = "build/flow/$frozen/results/asap7/kdtree_builder/base/6_final.v"
odb = "build/flow/$run_eco/results/asap7/kdtree_builder/base/6_final.odb"
gds = "build/flow/$run_eco/results/asap7/kdtree_builder/base/6_final.gds"

[frozen]
start = "build/flow/$frozen/results/asap7/kdtree_builder/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = """The ports, pin shapes, pin order and outline are what the chip floorplan and the abutting blocks were \
built against, so they stay. The logic may change only by sizes, buffers and inverter pairs, since the update \
changes no function and every register keeps its name. The M8 and M9 supply mesh carries the bump feed points \
and stays as it is. The netlist and the clock tree are not kept, because every banned cell is swapped and the \
repair at the new capacitance sizes and buffers, also in the tree. Placement is not kept, because the \
replacement of an x1 inverter is one site wider, so legalization moves those that overlap a neighbour, and the \
repair adds and moves cells. M1 to M7 are not held, because the nets that the ECO touches are routed again on \
them."""

# Added and removed cells stay under 6% of the 54,713 frozen standard cells. Resized
# cells include the one-for-one swaps of banned cells, so the own count judges them.
[[goal]]
figure = "cells_added_removed"
value = "cells_added + cells_removed"
max = 3282

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and the chains stitched by location in the frozen flow, so the frozen netlist holds them; the RTL ties scan_out low"
