set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register behind a data pin, through buffers and inverters.
proc driving_register {iterm} {
    set driver [net_driver [$iterm getNet]]
    while {$driver ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set driver [net_driver [$input getNet]]
    }
    return ""
}

# SRAM clocks ahead of their port registers
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net two
# tree levels above the leaf net of most of its port registers. It then arrives about
# one clock buffer (some 30 ps) ahead of them, which covers the SRAM's 50 ps input hold
# at the fast corner without hold buffers in the channels, and its slew stays that of
# a short net.
proc tree_input {net} {
    set driver [[net_driver $net] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    return [[$driver findITerm $input] getNet]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name original} $::sram_clocks {
    set sram [$block findInst $name]
    set leaves {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set register [driving_register $iterm]
        if {$register eq ""} continue
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
    if {![dict size $leaves]} {
        error "post_cts: no port registers found for $name"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set feed [tree_input [tree_input [$block findNet $leaf]]]
    set clock [$sram findITerm clk]
    set pin [$clock getBBox]
    set buffer_name "sram_clock_buffer_[regsub -all {[^0-9]} [lindex [split $name .] 0] {}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $buffer_name]
    $buffer setLocation [expr {([$pin xMin] / $site_width) * $site_width}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock connect $net
    puts "post_cts: $name clock from [$feed getName] through $buffer_name, leaf $leaf (was $original)"
}

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# new buffers join the supplies
global_connect
