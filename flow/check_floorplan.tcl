# usage: ODB=placed.odb CONFIG=flow/config.mk openroad -exit -no_init flow/check_floorplan.tcl

set platform /opt/orfs/flow/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# flow settings, as the config file gives them
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# routing layers
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
        fail "$name is '[expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}]', not $wanted"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach wire_layer {M8 M9} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $wire_layer} {
                        fail "signal pin [$bterm getName] on $wire_layer"
                    }
                }
            }
        }
    }
}

# supply pins on M9, straps on M8 and M9
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $layers] ne {M9}} {
        fail "$name block pins on layers '[dict keys $layers]', not M9"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr straps [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $straps $layer]} {
            fail "$name has no straps on $layer"
        }
    }
}

# outline and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
puts [format "core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $aspect $utilization]
if {$aspect < 1.4 || $aspect > 1.6} {
    fail [format "core aspect %.2f is not near 3:2" $aspect]
}
if {$utilization < 52.0 || $utilization > 60.0} {
    fail [format "utilization %.1f%% is not near 54%% (52 to 60 once placed)" $utilization]
}

# frozen outline (specification, RTL freeze)
set die_box [$block getDieArea]
set die_size [format "%.2f x %.2f" [um [$die_box dx]] [um [$die_box dy]]]
if {$die_size ne "191.16 x 127.44"} {
    fail "die is $die_size um, not the frozen 191.16 x 127.44 um"
}

# SRAM sets: banks 0 to 3 left of centre, 4 to 7 right, two columns of two each,
# west column mirrored and east column upright, pin edges facing the channel
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        fail "unexpected macro [$inst getName]"
        continue
    }
    if {![regexp {banks\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        fail "no bank index in [$inst getName]"
        continue
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    fail "[dict size $banks] record SRAMs, not 8"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {set first} {A 0 B 4} {
    set columns {}
    foreach offset {0 1 2 3} {
        if {![dict exists $banks [expr {$first + $offset}]]} continue
        set inst [dict get $banks [expr {$first + $offset}]]
        set box [$inst getBBox]
        set wanted [expr {$offset < 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            fail "set $set bank [expr {$first + $offset}] is [$inst getOrient], not $wanted"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "set $set bank [expr {$first + $offset}] is [$inst getPlacementStatus], not fixed"
        }
        dict lappend columns [expr {$offset < 2 ? "west" : "east"}] $box
    }
    if {[dict size $columns] != 2} {
        fail "set $set does not have two columns"
        continue
    }
    set west [dict get $columns west]
    set east [dict get $columns east]
    foreach {side boxes} [list west $west east $east] {
        if {[llength $boxes] != 2 || [[lindex $boxes 0] xMin] != [[lindex $boxes 1] xMin]} {
            fail "set $set $side column is not two SRAMs one above the other"
        }
    }
    set channel [expr {[um [[lindex $east 0] xMin]] - [um [[lindex $west 0] xMax]]}]
    if {$channel < 10.0} {
        fail [format "set %s channel is %.2f um wide" $set $channel]
    }
    set set_left [[lindex $west 0] xMin]
    set set_right [[lindex $east 0] xMax]
    if {$set eq "A" && $set_right >= $centre_x || $set eq "B" && $set_left <= $centre_x} {
        fail "set $set is on the wrong side of the centre"
    }
    set bottom [tcl::mathfunc::min {*}[lmap box [concat $west $east] {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box [concat $west $east] {$box yMax}]]
    if {abs(($bottom + $top) / 2 - $centre_y) > $dbu} {
        fail [format "set %s is %.2f um off the vertical centre" $set [um [expr {($bottom + $top) / 2 - $centre_y}]]]
    }
    puts [format "set %s: x %.2f to %.2f um, channel %.2f um" $set [um $set_left] [um $set_right] $channel]
}

# manufacturing grid, core and overlaps
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] is outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-outs: no row and no standard cell within the halo of an SRAM
set halo_x [expr {int(round([dict get $settings MACRO_ROWS_HALO_X] * $dbu))}]
set halo_y [expr {int(round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu))}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders standard cells inside SRAM keep-outs"
}

# pin sides and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match pt_in_* $name]} {
        set wanted {left M4}
    } elseif {[string match pt_out_* $name] || [string match node_out_* $name]} {
        set wanted {right M4}
    } else {
        set wanted {bottom M5}
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
                            [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : "inside"}]
            if {[list $side $layer] ne $wanted} {
                fail "$name is on the $side edge on $layer, not [lindex $wanted 0] on [lindex $wanted 1]"
            }
        }
    }
}

# scan chains: scan_in[k] through SI and QN, across buffers, to scan_out[k]
# The port behind an input pin, through clock gates, buffers and inverters.
proc driving_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# The next scan input or port after a net, through buffers and inverters.
proc chain_next {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    set found [chain_next [$output getNet]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
}
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set last ""
    set end ""
    while {1} {
        set step [chain_next $net]
        if {![llength $step]} {
            fail "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign $step kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set last $object
        incr length
        if {[dict get $scan_flops [$last getName]]} {
            fail "chain $chain meets [$last getName] twice"
            break
        }
        dict set scan_flops [$last getName] 1
        set port [driving_port [$last findITerm CLK]]
        if {$port ne $domain} {
            fail "chain $chain holds [$last getName] on $port"
        }
        if {[driving_port [$last findITerm SE]] ne "scan_en"} {
            fail "[$last getName] SE is not on scan_en"
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $domain"
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
    fail "$missing scan flops are on no chain"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
