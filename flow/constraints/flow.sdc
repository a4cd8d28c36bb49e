source $::env(CONSTRAINTS_DIR)/func.sdc

# scan for repair
# The flow leaves scan_en free so that hold repair also sees the shift paths
# into SI. Its own paths to SE pins and clock gates matter only in capture,
# which no mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
