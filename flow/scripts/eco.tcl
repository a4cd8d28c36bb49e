source $::env(SCRIPTS_DIR)/load.tcl

# The database is loaded with no constraints, and the flow's constraints are read once,
# after the first extraction (below). With them read a second time over the routed
# stage's copy, whose port delays name other reference registers, the first report
# stopped with signal 11 in sta::ArrivalVisitor::enqueueRefPinInputDelays (run p14's
# routed repair, and once on run p10's kit update, whose later tries ran through). The
# cause is put down to port delays whose reference register changed; the timer's
# source was not read to confirm it.
set eco_no_sdc 5_4_eco_load.sdc
close [open $::env(RESULTS_DIR)/$eco_no_sdc w]
load_design 5_route.odb $eco_no_sdc

# threads
# The timer runs on one thread and only the detailed route on all of them. One thread
# did not stop the signal 11 above (run p14 met it so).
set eco_threads [ord::thread_count]
set_thread_count 1

# cells and parasitics
# Timing is read on wires extracted from the routed layout, at both corners with the
# platform's one set of rules.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# An ECO for a changed technology (the kit update) sets its own layer RC for the
# estimates of the repair; its extraction rules come in RCX_RULES.
if {[env_var_exists_and_non_empty ECO_SET_RC]} {
    source $::env(ECO_SET_RC)
}

# extract_parasitics drops the router's patches from the wires that it reads, which
# the database then keeps, so each extraction runs on a copy of the database in a
# session of its own. The cut layers there get the via resistances that sign-off
# sets (CUT_OHMS), which the technology LEF leaves out.
proc extract {} {
    foreach name {CUT_OHMS RCX_RULES} {
        if {![env_var_exists_and_non_empty $name]} {
            error "eco: $name is not set"
        }
    }
    set stem $::env(RESULTS_DIR)/5_4_eco_extract
    set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
    file delete -force $spef
    write_db $stem.odb
    set script [open $stem.tcl w]
    puts $script "read_db $stem.odb"
    puts $script "dict for {layer ohms} {$::env(CUT_OHMS)} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $script "write_spef $spef"
    close $script
    if {[catch {exec openroad -exit -no_init -threads 1 $stem.tcl > $stem.log 2>@1} message]} {
        error "eco: extraction failed ($stem.log): $message"
    }
    if {![file isfile $spef] || [file size $spef] == 0} {
        error "eco: extraction wrote no parasitics ($stem.log)"
    }
    file delete $stem.odb
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_state {label} {
    puts "eco $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "slew misses [sta::max_slew_violation_count]"
    puts "capacitance misses [sta::max_capacitance_violation_count]"
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_$label.rpt
}

# A pin counts by its shapes on the die, not by its cell's master: a swap that keeps
# every pin where it was (a change of threshold voltage, or the kit update's INVx2
# for INVx1, whose pins are those of INVx1 in a cell one site wider) leaves the
# wires of its nets valid.
proc pin_place {iterm} {
    set box [$iterm getBBox]
    return "[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Supply pins are left out: the rails of INVx2 are one site longer than those of INVx1,
# and counting them sent the signal wires at every swapped cell to the router again,
# 14,805 nets on run p12's kit update where only 2,794 swapped cells had moved.
proc cell_place {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [pin_place $iterm]
    }
    return "[$inst getLocation] [$inst getOrient] [lsort $pins]"
}

# pins of every net, to find the nets that the repair touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName] [pin_place $iterm]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Nets that the repair creates or changes are estimated from placement with the layer
# RC (ECO_SET_RC, else the platform's); every other net keeps the parasitics extracted
# from its routed wires, which each extraction reads back over the estimate. With no
# estimate the repair took a new net at its pin loads alone (EST-0027): on run p10 it
# left BUFx2 buffers driving 100 um, 5 of the 21 slew misses after the repair.
# The fillers go first: each edit of the database after the estimate marks the nets
# it touches for a new estimate, and the repair refuses to start with such marks left
# (EST-0104), which the fillers' supply pins would leave.
remove_fillers
estimate_parasitics -placement
extract

# constraints
# The flow's constraints are read here, once, and not the routed stage's copy, which
# predates the hold repair at the chain ends. They are read on the extracted wires, because the port
# delays take the register nearest the mean clock arrival as their reference when the
# file is read. Read before extraction, run p12's second repair round took another
# register and read setup 24 ps worse than its first round had read the same database.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
report_state "routed"

# repair
set block [ord::get_db_block]
set eco_masters {}
set eco_places {}
foreach inst [$block getInsts] {
    dict set eco_places [$inst getName] [cell_place $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    }
}

set eco_before [net_shapes]

# Edits are sourced at the top level of this script, so they keep their own state in
# names of their own (::clock_leaves_*, ::slew_leaves_*); the state of the stage is in
# eco_* names. A clock leaf edit that set 'before' once made every net of gcd look
# touched.

# edits ahead of the repair (the kit update's swaps), sourced from ECO_EDIT
# A cell whose master an edit changes is released for legalization below. Where it
# stays in place with the same pin shapes, its nets keep their wires.
if {[env_var_exists_and_non_empty ECO_EDIT]} {
    source $::env(ECO_EDIT)
    # The swaps edit the database directly, which the estimate does not follow
    # (EST-0104 at the next buffer insertion on gcd), so it is made again before the
    # extraction is read over it.
    estimate_parasitics -placement
    extract
    report_state "edited"
}
global_route -start_incremental
# edits that add cells and nets (the frozen run's clock and slew leaf buffers), sourced
# in order from the files listed in ECO_INSERT once the incremental global route has
# started, so that it routes their nets
if {[env_var_exists_and_non_empty ECO_INSERT]} {
    foreach edit $::env(ECO_INSERT) {
        source $edit
    }
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# legalization
# Cells that kept their master stay locked, so that only new and resized cells move.
dict for {name master} $eco_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
dict for {name master} $eco_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# signal pins of new and moved cells, and of cells whose pins changed, in bins of 1 um
# A reach of 100 nm around each pin (two M2 tracks) took in 20,525 held nets on the
# kit update of run p2, more than the whole cells had; the pin shapes alone are used.
set bins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_places $name] && [dict get $eco_places $name] eq [cell_place $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $pin x0 y0 x1 y1
        for {set x [expr {$x0 / 1000}]} {$x <= $x1 / 1000} {incr x} {
            for {set y [expr {$y0 / 1000}]} {$y <= $y1 / 1000} {incr y} {
                dict lappend bins "$x $y" $pin
            }
        }
    }
}

# touched nets
# Every net that gained, lost or moved a pin, or whose pin shapes changed, loses its
# wires and gets new guides from the incremental global route.
set touched {}
dict for {name pins} [net_shapes] {
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Segments and patches come as {layer direction x0 y0 x1 y1}, vias as {via x y}.
# Patch offsets (RECT) are read from the raw wire data, since the decoder gives them
# only through reference arguments. A patch that is odd both ways is taken 1 nm
# taller, which the extents below do not notice.
proc wire_shapes {wire decoder} {
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set shapes {}
    $decoder begin $wire
    set layer NULL
    set point {}
    set ext 0
    set width 0
    set virtual 0
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set virtual [expr {$op == 3}]
                set point {}
            }
            11 {
                set width [[$decoder getRule] getWidth]
            }
            4 - 5 {
                if {$op == 5} {
                    lassign [$decoder getPoint_ext] x y e
                } else {
                    lassign [$decoder getPoint] x y
                    set e [expr {$width / 2}]
                }
                if {!$virtual && [llength $point] == 2 && [list $x $y] ne $point} {
                    lassign $point x0 y0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        set lo [expr {min($x0, $x) - ($x0 < $x ? $ext : $e)}]
                        set hi [expr {max($x0, $x) + ($x0 < $x ? $e : $ext)}]
                        lappend shapes [list $layer $odb::dbSBox_HORIZONTAL \
                            $lo [expr {$y - $half}] $hi [expr {$y + $half}]]
                    } else {
                        set lo [expr {min($y0, $y) - ($y0 < $y ? $ext : $e)}]
                        set hi [expr {max($y0, $y) + ($y0 < $y ? $e : $ext)}]
                        lappend shapes [list $layer $odb::dbSBox_VERTICAL \
                            [expr {$x - $half}] $lo [expr {$x + $half}] $hi]
                    }
                }
                set point [list $x $y]
                set ext $e
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $point x y
                lappend shapes [list $via $x $y]
                if {[$via getTopLayer] eq $layer} {
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$via getTopLayer]
                }
                set width [$layer getWidth]
            }
            8 {
                lassign $point x y
                lassign [lindex $patches 0] x1 y1 x2 y2
                set patches [lrange $patches 1 end]
                if {($y2 - $y1) % 2 == 0} {
                    set direction $odb::dbSBox_HORIZONTAL
                } elseif {($x2 - $x1) % 2 == 0} {
                    set direction $odb::dbSBox_VERTICAL
                } else {
                    set direction $odb::dbSBox_HORIZONTAL
                    incr y2
                }
                lappend shapes [list $layer $direction [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# extent of a shape, with a via taken as 100 nm square, and its lowest layer
proc shape_box {shape} {
    if {[llength $shape] == 3} {
        lassign $shape via x y
        return [list [expr {$x - 50}] [expr {$y - 50}] [expr {$x + 50}] [expr {$y + 50}] \
            [[$via getBottomLayer] getRoutingLevel]]
    }
    lassign $shape layer direction x0 y0 x1 y1
    return [list $x0 $y0 $x1 $y1 [$layer getRoutingLevel]]
}

proc over_cells {bins x0 y0 x1 y1} {
    for {set x [expr {$x0 / 1000}]} {$x <= $x1 / 1000} {incr x} {
        for {set y [expr {$y0 / 1000}]} {$y <= $y1 / 1000} {incr y} {
            if {![dict exists $bins "$x $y"]} continue
            foreach cell [dict get $bins "$x $y"] {
                lassign $cell cx0 cy0 cx1 cy1
                if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# One decoder serves every net: a decoder deleted from Tcl can be freed again when a
# new one takes its address.
set decoder [odb::dbWireDecoder]

# A wire on M1 or M2, or a via down to them, at a pin of a new or moved cell cannot
# give way to the pin's access, so its net is routed again. Run p2's kit update
# rerouted 16,584 such nets when the whole cell counted rather than its pins. Where
# a kept wire still blocks a pin, the router stops in pin access (DRT-1231) and the
# net is routed again below.
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $touched [$net getName]]} continue
    foreach shape [wire_shapes [$net getWire] $decoder] {
        lassign [shape_box $shape] x0 y0 x1 y1 level
        if {$level <= 2 && [over_cells $bins $x0 $y0 $x1 $y1]} {
            odb::dbWire_destroy [$net getWire]
            dict set touched [$net getName] 1
            incr crossing
            break
        }
    }
}
puts "eco: $crossing more nets at pins of new or moved cells routed again"

# routing of the touched nets
# Every other net keeps its wires, its patches and its guides, and the router takes
# them as they are. The router can stop in pin access (DRT-1231) on a pin of a net
# that was not touched, next to a new or moved cell. That net then loses its wires
# and is routed again on its guides as well.
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
}

# pins joined away from their access
# The router works out every pin's access points at the start of each detailed route,
# and in its later passes it takes up a kept net in each tile where the net's wire ends
# on a pin of it. If none of that pin's access points lies in the same tile, it stops
# (DRT-1231). Runs p13 to p15 stopped so in the third pass of the kit update's ECO, on
# the scan input (SI) of tile_ctrl.lfsr[12]: that pin's access is on M2, at x = 44.937
# um, while the kept wire of its net ends on the pin's M2 shape at x = 45.030 um, on a
# line of the global-route grid, where a tile of the third pass begins (run p16's
# repaired database). A pin whose preferred access point is on the second routing
# level has only its short M2 shape and few access points. So, once the access points
# are worked out here, each kept net that ends on such a pin on the far side of a
# grid line from that pin's preferred access point loses its wires and is routed
# again, as does a kept net with a pin whose preferred access point changed.
proc pref_points {iterm} {
    set points {}
    foreach ap [$iterm getPrefAccessPoints] {
        lappend points [list {*}[$ap getPoint] [[$ap getLayer] getRoutingLevel]]
    }
    return $points
}
proc wire_ends {wire decoder} {
    set ends {}
    $decoder begin $wire
    set level 0
    set point {}
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 - 3 {
                set level [[$decoder getLayer] getRoutingLevel]
                set point {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                lappend ends [list {*}$point $level]
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getRoutingLevel]
                set top [[$via getTopLayer] getRoutingLevel]
                lappend ends [list {*}$point $bottom]
                set level [expr {$level == $top ? $bottom : $top}]
            }
        }
    }
    return $ends
}
proc grid_between {lines a b} {
    set lo [expr {min($a, $b)}]
    set hi [expr {max($a, $b)}]
    set i [lsearch -sorted -integer -bisect $lines $lo]
    if {$i >= 0 && [lindex $lines $i] == $lo} {
        return 1
    }
    set next [lindex $lines [expr {$i + 1}]]
    return [expr {$next ne "" && $next <= $hi}]
}
set prefs {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [dict exists $touched [$net getName]]} continue
    foreach iterm [$net getITerms] {
        dict set prefs $iterm [pref_points $iterm]
    }
}
set_thread_count $eco_threads
pin_access
set_thread_count 1
set gcell_grid [$block getGCellGrid]
set grid_x [lsort -integer -unique [$gcell_grid getGridX]]
set grid_y [lsort -integer -unique [$gcell_grid getGridY]]
set access_nets {}
dict for {iterm points} $prefs {
    set net [$iterm getNet]
    set name [$net getName]
    if {[dict exists $access_nets $name]} continue
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set now [pref_points $iterm]
    if {$now ne $points} {
        dict set access_nets $name "$pin access point changed"
        continue
    }
    if {[llength $now] != 1 || [lindex $now 0 2] != 2} continue
    lassign [$inst getLocation] x0 y0
    lassign [lindex $now 0] ax ay
    set ax [expr {$ax + $x0}]
    set ay [expr {$ay + $y0}]
    set box [$iterm getBBox]
    foreach end [wire_ends [$net getWire] $decoder] {
        lassign $end x y level
        if {$level > 2 || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {($x != $ax || $y != $ay) && ([grid_between $grid_x $x $ax] || [grid_between $grid_y $y $ay])} {
            dict set access_nets $name "$pin ends at $x $y, access point at $ax $ay"
            break
        }
    }
}
set stream [open $::env(REPORTS_DIR)/5_4_eco_access_nets.txt w]
dict for {name why} $access_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set touched $name 1
    puts $stream "$name $why"
}
close $stream
puts "eco: [dict size $access_nets] more nets that end on a pin away from its access routed again"
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    dict set kept [$net getName] [wire_data $net]
}
set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend droute_args -or_seed $::env(OR_SEED)
}

# Held nets (ECO_HOLD_NETS=1). The router's first passes cover the whole die whatever
# it routes: in run p10's first round, with 847 nets to route, the first two took 30
# and 32 minutes at 12 threads, over half of the round. With every other signal net
# handed to it as special wiring, the router takes their shapes as fixed and has
# little to rip up and route in each tile: on a copy of p10's repaired database with
# 798 nets to route, the first pass reached 70% of its tiles after 13 min 24 s on 2
# threads, against 20 min 50 s on 12 threads in that round (about a ninth of the
# processor time), and held 21 GB where the round held 25 GB. On the platform's gcd
# design, a kit update with 161 nets to route went to 0 markers in six passes with
# its 273 other nets held. On the whole design (run p12's first round, 1,027 nets to
# route, 54,764 held) the first two passes took as long as without held nets and the
# router stalled at 74 markers against the held wires, so make leaves the option off
# (ECO_HOLD_NETS). A held net keeps its wire object, detached, and its guides, and
# gets both back after the route. Its instance pins are taken off the net meanwhile,
# since the router's write-back of pin access stops with signal 11 on the pins of a
# special net; they are joined again after. A net with a non-default rule is not
# held, since a special net's shapes keep only the default spacing to new wires.
proc hold_nets {block touched decoder} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
            || [dict exists $touched [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [wire_shapes $wire $decoder]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        set iterms [$net getITerms]
        $wire detach
        $net clearGuides
        foreach iterm $iterms {
            $iterm disconnect
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[llength $shape] == 3} {
                lassign $shape via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer direction x0 y0 x1 y1
                set width [expr {$direction == $odb::dbSBox_HORIZONTAL ? $y1 - $y0 : $x1 - $x0}]
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE $direction $width
            }
        }
        $net setSpecial
        dict set held [$net getName] [list $wire $guides $iterms]
    }
    return $held
}
proc release_nets {block held} {
    set wired 0
    dict for {name kept} $held {
        lassign $kept wire guides iterms
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wired
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
    }
    return $wired
}
set hold [expr {[env_var_exists_and_non_empty ECO_HOLD_NETS] && $::env(ECO_HOLD_NETS)}]
for {set attempt 1} {1} {incr attempt} {
    if {$hold} {
        set held [hold_nets $block $touched $decoder]
        puts "eco: [dict size $held] nets held as special wiring"
    }
    set_thread_count $eco_threads
    set droute_log ""
    set failed [catch {tee -variable droute_log [list detailed_route {*}$droute_args]} message]
    set_thread_count 1
    if {$hold} {
        set wired [release_nets $block $held]
        if {$wired > 0} {
            error "eco: the router gave wires to $wired held nets"
        }
    }
    if {!$failed} break

    # A pin without access point (DRT-1231) is named only in the router's log, not in
    # the error that it raises. Its net and every net with an M1 or M2 wire within
    # 300 nm of it are routed again in the next attempt. Run p13's kit update stopped
    # so in the third pass, on a scan input whose net the router had not been handed.
    set neighbours {}
    set reach [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $droute_log] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: detailed route failed at pin $pin, which the database does not hold"
        }
        if {[$iterm getNet] ne "NULL" && ![dict exists $touched [[$iterm getNet] getName]]} {
            lappend neighbours [[$iterm getNet] getName]
        }
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set x [expr {$x0 / 1000}]} {$x <= $x1 / 1000} {incr x} {
            for {set y [expr {$y0 / 1000}]} {$y <= $y1 / 1000} {incr y} {
                dict lappend blocked "$x $y" [list $x0 $y0 $x1 $y1]
            }
        }
    }
    if {[dict size $blocked]} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            foreach shape [wire_shapes [$net getWire] $decoder] {
                lassign [shape_box $shape] sx0 sy0 sx1 sy1 level
                if {$level <= 2 && [over_cells $blocked $sx0 $sy0 $sx1 $sy1]} {
                    lappend neighbours [$net getName]
                    break
                }
            }
        }
    }
    if {$attempt > 3 || [llength $neighbours] == 0} {
        error "eco: detailed route failed: $message"
    }
    foreach name [lsort -unique $neighbours] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched $name 1
        puts "eco: net $name rerouted as well"
    }
}
set stream [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "eco: [dict size $touched] nets routed"

# nets that the router changed although they were not handed to it
set changed {}
dict for {name data} $kept {
    if {[dict exists $touched $name]} continue
    if {[wire_data [$block findNet $name]] ne $data} {
        lappend changed $name
    }
}
set stream [open $::env(REPORTS_DIR)/5_4_eco_changed_nets.txt w]
puts $stream [join [lsort $changed] \n]
close $stream
puts "eco: [llength $changed] of [dict size $kept] other nets changed by the router"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if {![design_is_routed]} {
    error "eco: unrouted nets after the repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract
report_state "repaired"
