set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# cell and macro area of the synthesized netlist
# Flops are counted at the size of their scan twin, since the swap follows right
# after the floorplan and the utilization is meant for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        set master $scan_master
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline fixed at RTL freeze (specification, RTL freeze)
# The frozen netlist sized the core at 54% and 3:2, with sides rounded up to 1.08 um.
# A later netlist keeps it, so that the die, the pins and the floorplan stay the
# frozen ones; its own area would round the height up by one step.
set core_width 189.00
set core_height 125.28

# two rows of margin keep the end caps and the outer rails inside the die
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
