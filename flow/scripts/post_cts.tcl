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

# an SLVT clock buffer at x y, fed from the net feed, driving a new clock net
proc clock_buffer {master name net_name feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    return $net
}

# root gate straight from the clock pin
# The tree builder buffers the pin's net to the root gate as an H-tree although the
# gate is its only gated sink, and then pads the ungated registers (tile control and
# crossings) with a chain of delay buffers to match. The buffers in front of the gate
# go, and as much padding as they delayed, so both sides stay balanced.
proc arrival {pin_name} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    return [dict get $times core_clk slow]
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement
set gate [$block findInst $::root_gate]
set gate_pin "[get_full_name [get_cells $::root_gate]]/CLK"
set before [arrival $gate_pin]
set port_net [[$block findBTerm core_clk] getNet]
set net [[$gate findITerm CLK] getNet]
while {$net ne $port_net && [llength [$net getITerms]] == 2} {
    set buffer [[net_driver $net] getInst]
    set input [[$buffer findITerm A] getNet]
    [$gate findITerm CLK] connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
}
estimate_parasitics -placement
set saved [expr {$before - [arrival $gate_pin]}]

set removed 0.0
while {1} {
    set padding ""
    foreach iterm [$port_net getITerms] {
        if {[string match delaybuf_* [[$iterm getInst] getName]]} {
            set padding [$iterm getInst]
        }
    }
    if {$padding eq ""} break
    set output [[$padding findITerm Y] getNet]
    set step [expr {[arrival "[$padding getName]/Y"] - [arrival "[$padding getName]/A"]}]
    if {$removed + $step / 2 > $saved} break
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $padding
    foreach load $loads {
        $load connect $port_net
    }
    odb::dbNet_destroy $output
    set removed [expr {$removed + $step}]
    estimate_parasitics -placement
}
puts [format "post_cts: root gate %.1f ps earlier, padding %.1f ps shorter" [expr {$saved * 1e12}] [expr {$removed * 1e12}]]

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
    set net [clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] $buffer_name "${buffer_name}_net" $feed \
        [expr {([$pin xMin] / $site_width) * $site_width}] [$pin yMin]]
    $clock connect $net
    puts "post_cts: $name clock from [$feed getName] through $buffer_name, leaf $leaf (was $original)"
}

# wide tree nets
# Clusters of 40 registers within 60 um keep the emitter's subtree one level short,
# but such a leaf net, and a branch net that feeds leaves far apart, is too long for
# the 60 ps clock slew at TT. A net of the tree whose sinks span more than 40 um is
# split in two across its longer side, and the second half gets a buffer of the
# driver's own size at its centre, fed from the same net as the driver, so the tree
# keeps its levels. Splitting adds load one level up, so the passes repeat.
proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

set dbu [$block getDbUnitsPerMicron]
set wide_limit [expr {40 * $dbu}]
set split 0
for {set pass 0} {$pass < 4} {incr pass} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lappend leaves $net
    }
    set before $split
    while {[llength $leaves]} {
        set net [lindex $leaves 0]
        set leaves [lrange $leaves 1 end]
        set driver [net_driver $net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lappend sinks $iterm
            }
        }
        lassign [sink_box $sinks] x0 y0 x1 y1
        if {[llength $sinks] < 4 || max($x1 - $x0, $y1 - $y0) <= $wide_limit} continue
        set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        set ranked {}
        foreach iterm $sinks {
            lappend ranked [list [lindex [$iterm getAvgXY] $axis] $iterm]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set half [expr {[llength $ranked] / 2}]
        set first {}
        set second {}
        foreach entry [lrange $ranked 0 [expr {$half - 1}]] { lappend first [lindex $entry 1] }
        foreach entry [lrange $ranked $half end] { lappend second [lindex $entry 1] }

        set leaf [$driver getInst]
        lassign [sink_box $second] x0 y0 x1 y1
        set new_net [clock_buffer [$leaf getMaster] "clkbuf_split_$split" "clknet_split_$split" \
            [[$leaf findITerm A] getNet] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $new_net
        }
        lassign [sink_box $first] x0 y0 x1 y1
        $leaf setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $leaf setPlacementStatus PLACED
        lappend leaves $net $new_net
        incr split
    }
    if {$split == $before} break
}
puts "post_cts: $split wide tree nets split"

# far registers
# A register that the builder clustered with sinks far away (emitter.done hung 100 um
# from its buffer on run p2, at 237 ps of clock slew) gets a leaf buffer of its own
# beside it, fed from the net that feeds its leaf buffer (or from its own net, where
# that is a branch net), so it keeps the leaf level.
set far_limit [expr {40 * $dbu}]
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set buffer_sinks 0
    foreach iterm [$net getITerms] {
        incr buffer_sinks [string match BUF* [[[$iterm getInst] getMaster] getName]]
    }
    set feed [expr {$buffer_sinks > 1 ? $net : [[[$driver getInst] findITerm A] getNet]}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far_sinks [list $iterm $feed]
        }
    }
}
set index 0
foreach entry $far_sinks {
    lassign $entry iterm feed
    set sink [$iterm getInst]
    set buffer_name "far_clock_buffer_$index"
    lassign [$sink getLocation] x y
    set net [clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $buffer_name "${buffer_name}_net" $feed $x $y]
    $iterm disconnect
    $iterm connect $net
    puts "post_cts: [$sink getName] clock from [$feed getName] through $buffer_name"
    incr index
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
