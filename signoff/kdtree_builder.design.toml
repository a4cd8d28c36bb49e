# The block's modes, memory model, allowed port constants and listed crossings, which
# the frozen database and the kit update's ECO share: both configurations include this
# file, so that the two cannot drift apart (the ECO's copy once listed the reset pins'
# crossings in func alone, and its first sign-off failed on that).

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
