include = ["signoff/kdtree_builder.limits.toml", "signoff/kdtree_builder.power.toml"]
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

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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

# ports that the interface fixes

[[allow]]
what = "constant_output"
names = ["node_out_data[10]", "node_out_data[11]", "node_out_data[12]", "node_out_data[13]", "node_out_data[14]", "node_out_data[15]", "node_out_data[16]", "node_out_data[17]", "node_out_data[18]", "node_out_data[19]", "node_out_data[30]", "node_out_data[31]", "node_out_data[32]", "node_out_data[33]", "node_out_data[34]", "node_out_data[35]", "node_out_data[36]", "node_out_data[37]", "node_out_data[38]", "node_out_data[39]", "node_out_data[51]", "node_out_data[52]", "node_out_data[53]", "node_out_data[54]", "node_out_data[55]", "node_out_data[62]"]
reason = "reserved descriptor bits, zero in both the leaf and the internal node format"

[[allow]]
what = "constant_output"
names = ["pt_out_keep[0]", "pt_out_data[62]"]
reason = "lane 0 of every point beat holds a record, so its keep bit and its record's valid bit are always 1"

[[allow]]
what = "constant_output"
names = ["pt_out_data[63]", "pt_out_data[127]"]
reason = "bit 63 of each record is zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "every transfer is taken as a single one, so SEQ and NONSEQ are treated alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 15"

[[allow]]
what = "unread_input"
names = ["pt_in_keep[0]"]
reason = "lane 0 of every input beat holds a point, so only pt_in_keep[1] is read"

# clock-domain crossings (interface specification, Crossings)

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.first_stage"]
modes = ["func", "shift"]
reason = "asynchronous reset pin into its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset.first_stage"]
modes = ["func", "shift"]
reason = "asynchronous reset pin into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.released", "fabric_reset.released"]
reason = "each domain's reset state, synchronized into the other domain for the joint-reset controller"

[[crossing]]
scheme = "synchroniser"
from = ["cdc.c_config_ack", "cdc.c_joint_request", "cdc.c_status_ack", "cdc.f_command", "cdc.f_config_request", "cdc.f_joint_ack", "cdc.f_status_request"]
reason = "request and acknowledge toggles of the configuration, status, command and joint-reset handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cdc.f_config_copy"]
to = ["cdc.c_config_staging"]
reason = "configuration copy held in the fabric domain until acknowledged, loaded in the core domain when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["cdc.f_status_busy", "cdc.f_status_tiles", "cdc.f_status_points", "cdc.f_status_last_cycles", "cdc.f_status_done", "cdc.f_status_overrun"]
reason = "status snapshot held in the core domain until the next request, loaded into the registers when the synchronized acknowledge arrives"
