# Edit of the routed repair (eco.tcl, ECO_INSERT): buffers for the data pins whose slew on
# the extracted wires exceeds SLEW_TARGET_PS.
#
# The repair sizes a net on its estimate from placement, so it leaves alone a net whose
# routed wire is longer or more resistive than that estimate. On run p10, a BUFx16f net
# with 15 loads and 60 um between its pins was routed over 194 um with 164 vias, two
# thirds of it on M2 and M3, and its loads read 370 to 390 ps at SS against the limit of
# 320 ps. Every input pin of a signal net whose slew (the worst over the loaded corners)
# is over the target is listed. The pins over the target on one net are grouped by
# distance, as for the clock leaves: a pin within 12 um of a group's first pin joins it.
# Each group gets a buffer at its centre, or halfway to the driver where the centre lies
# further than 12 um from it, fed from the net itself (LVT BUFx4f for up to six pins,
# BUFx8 above), and legalization in eco.tcl places it on a free site. The net and
# the new one change pins, so eco.tcl routes both again, and the repair that follows
# judges them on their estimates.

if {![info exists ::env(SLEW_TARGET_PS)] || ![string is double -strict $::env(SLEW_TARGET_PS)]} {
    error "slew_leaves_edit: no slew target (SLEW_TARGET_PS)"
}
# the buffers' threshold flavor: L, as the repair's buffers, unless SLEW_LEAF_FLAVOR says
set ::slew_leaves_flavor [expr {[info exists ::env(SLEW_LEAF_FLAVOR)] ? $::env(SLEW_LEAF_FLAVOR) : "L"}]
set ::slew_leaves_block [ord::get_db_block]
set ::slew_leaves_target [expr {$::env(SLEW_TARGET_PS) * 1.0}]
set ::slew_leaves_pins {}
set ::slew_leaves_checked 0
set ::slew_leaves_worst 0.0

foreach net [$::slew_leaves_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew_leaves_edit: no timing pin for $name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "slew_leaves_edit: unparsed slew '$slew' at $name"
        }
        incr ::slew_leaves_checked
        set ::slew_leaves_worst [expr {max($::slew_leaves_worst, $slew)}]
        if {$slew > $::slew_leaves_target} {
            dict lappend ::slew_leaves_pins [$net getName] $iterm
        }
    }
}
if {$::slew_leaves_checked == 0} {
    error "slew_leaves_edit: no data pin found"
}
puts [format "slew_leaves_edit: %d data pins read, worst slew %.1f ps, %d nets with pins over %.1f ps" \
    $::slew_leaves_checked $::slew_leaves_worst [dict size $::slew_leaves_pins] $::slew_leaves_target]

proc slew_leaves_location {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc slew_leaves_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

set ::slew_leaves_index 0
set ::slew_leaves_reach [expr {12 * [$::slew_leaves_block getDbUnitsPerMicron]}]
dict for {net_name iterms} $::slew_leaves_pins {
    set net [$::slew_leaves_block findNet $net_name]
    while {[llength $iterms]} {
        set first [lindex $iterms 0]
        lassign [$first getAvgXY] found fx fy
        set group {}
        set rest {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $fx) + abs($y - $fy) <= $::slew_leaves_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        set size [expr {[llength $group] > 6 ? "BUFx8" : "BUFx4f"}]_ASAP7_75t_$::slew_leaves_flavor
        set name "slew_leaf_buffer_$::slew_leaves_index"
        if {[get_lib_cells -quiet */$size] eq ""} {
            error "slew_leaves_edit: no cell $size in the libraries"
        }
        # insert_buffer keeps the estimate of the parasitics in step with the change,
        # which edits of the database alone do not (EST-0104 in the repair after them)
        # each pin is looked up by its own name, since a list of names would escape the
        # backslashes of a name such as out\[3\] a second time
        set pins {}
        foreach iterm $group {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                error "slew_leaves_edit: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend pins $pin
        }
        # A group far from its driver gets its buffer halfway along, so that the wire is
        # split. At the group itself the buffer's input took the slew of the group's own
        # pin (run p12: slew_leaf_buffer_15 at a lone pin 85 um from a BUFx2 read 343 ps).
        lassign [slew_leaves_location $group] x y
        set driver [slew_leaves_driver $net]
        if {[llength $driver] == 2} {
            lassign $driver dx dy
            if {abs($x - $dx) + abs($y - $dy) > $::slew_leaves_reach} {
                set x [expr {($x + $dx) / 2}]
                set y [expr {($y + $dy) / 2}]
            }
        }
        set micron [$::slew_leaves_block getDbUnitsPerMicron]
        set sta_net [get_nets -quiet $net_name]
        if {$sta_net eq ""} {
            error "slew_leaves_edit: no timing net for $net_name"
        }
        insert_buffer -buffer_cell $size -net $sta_net -load_pins $pins \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name $name -net_name "${name}_net"
        puts "slew_leaves_edit: $name ($size) drives [llength $group] pins of $net_name"
        incr ::slew_leaves_index
    }
}
puts "slew_leaves_edit: $::slew_leaves_index buffers"
