source $::env(CONSTRAINTS_DIR)/func.sdc

# scan for repair
# The flow leaves scan_en free so that hold repair also sees the shift paths
# into SI. Its own paths to SE pins and clock gates have the 10 ns setup budget
# of shift mode, which times them, and no setup path at this period. Their hold
# is that of shift mode: a minimum delay of 0 at the mean clock arrival of each
# clock. With the whole port cut, run p9 missed hold in shift by 20 ps at FF at
# one SE pin 25 um from the port's input buffer, which no repair had seen.
# A stage's saved SDC can still carry an older cut of the whole port, which reading
# this file on top of it would keep (read_sdc adds exceptions and removes none; run
# p10's stage SDCs kept one), so every exception from the port is dropped first.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Hold is repaired at the chain ends too, since shift mode times the scan ports
# with a minimum delay of 0 at the mean clock arrival. Their setup budgets are
# those of shift at 100 MHz, which this period can't show.
unset_path_exceptions -from [get_ports scan_in[*]]
unset_path_exceptions -to [get_ports scan_out[*]]
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]

# fanout for repair
# On run p2 a placement buffer drove 36 loads at 168 ps of slew on the worst setup
# path, and two more with 35 and 45 loads broke the slew limit after extraction.
set_max_fanout 24 [current_design]
