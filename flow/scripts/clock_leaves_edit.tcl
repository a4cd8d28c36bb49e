# Edit of the routed repair (eco.tcl, ECO_INSERT): leaf buffers for the clock pins over
# the slew target, as listed by clock_leaves.tcl in CLOCK_LEAVES.
#
# The pins over the target on one net are grouped by distance: a pin within 12 um of a
# group's first pin joins it. Each group gets an SLVT buffer at its centre (BUFx4 for up
# to six pins, BUFx8 above), and legalization in eco.tcl places it on a free site.
# A net driven by a clock buffer feeds the new buffer from that buffer's own input net,
# so the pins keep their tree level; a net driven by a clock gate feeds it from the
# gate's output net, so that no pin leaves its gate. The feed and leaf nets change
# pins, so eco.tcl routes them again.

if {![info exists ::env(CLOCK_LEAVES)] || ![file isfile $::env(CLOCK_LEAVES)]} {
    error "clock_leaves_edit: no list of clock pins (CLOCK_LEAVES)"
}
set ::clock_leaves_block [ord::get_db_block]
set ::clock_leaves_pins {}
set stream [open $::env(CLOCK_LEAVES)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
        error "clock_leaves_edit: unparsed line: $line"
    }
    lassign $line pin net driver slew
    dict lappend ::clock_leaves_pins $net $pin
}
close $stream

proc clock_leaves_location {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set ::clock_leaves_index 0
set ::clock_leaves_reach [expr {12 * [$::clock_leaves_block getDbUnitsPerMicron]}]
dict for {net_name pin_names} $::clock_leaves_pins {
    set net [$::clock_leaves_block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock_leaves_edit: no net $net_name"
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
        error "clock_leaves_edit: net $net_name has no driver"
    }
    set driver_master [[$driver getInst] getMaster]
    if {[string match BUF* [$driver_master getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$driver_master getName]]} {
        set feed $net
    } else {
        error "clock_leaves_edit: net $net_name is driven by [$driver_master getName], neither a clock buffer nor a gate"
    }
    set iterms {}
    foreach pin_name $pin_names {
        set iterm [$::clock_leaves_block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "clock_leaves_edit: $pin_name is not on $net_name"
        }
        lappend iterms $iterm
    }
    while {[llength $iterms]} {
        set first [lindex $iterms 0]
        lassign [$first getAvgXY] found fx fy
        set group {}
        set rest {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $fx) + abs($y - $fy) <= $::clock_leaves_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        set size [expr {[llength $group] > 6 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        set name "clock_leaf_buffer_$::clock_leaves_index"
        if {[get_lib_cells -quiet */$size] eq ""} {
            error "clock_leaves_edit: no cell $size in the libraries"
        }
        # insert_buffer keeps the estimate of the parasitics in step with the change,
        # which edits of the database alone do not (EST-0104 in the repair after them).
        # With the loads on the leaf net and the feed another net, it takes them as
        # loads on a different net (-load_pins_on_diff_nets), which needs two of them: a
        # pin alone takes the nearest other load of its net along. A net of one load
        # gets its buffer on the net itself, one level deeper in the tree.
        set group_feed $feed
        if {[llength $group] == 1 && $group_feed ne $net} {
            lassign [[lindex $group 0] getAvgXY] found gx gy
            set partner ""
            set best ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || $iterm eq [lindex $group 0]} continue
                lassign [$iterm getAvgXY] found x y
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set partner $iterm
                }
            }
            if {$partner ne ""} {
                lappend group $partner
            } else {
                puts "clock_leaves_edit: [$net getName] has one load; its buffer hangs on the net itself"
                set group_feed $net
            }
        }
        set pins {}
        foreach iterm $group {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                error "clock_leaves_edit: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend pins $pin
        }
        lassign [clock_leaves_location $group] x y
        set micron [$::clock_leaves_block getDbUnitsPerMicron]
        set ::clock_leaves_count [llength [$::clock_leaves_block getInsts]]
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        if {$group_feed eq $net} {
            insert_buffer -buffer_cell $size -net [get_nets [$net getName]] -load_pins $pins \
                -location $location -buffer_name $name -net_name "${name}_net"
        } else {
            insert_buffer -buffer_cell $size -net [get_nets [$group_feed getName]] -load_pins $pins \
                -load_pins_on_diff_nets -location $location -buffer_name $name -net_name "${name}_net"
        }
        set driver [net_driver_iterm [[lindex $group 0] getNet]]
        if {$driver eq "" || [llength [$::clock_leaves_block getInsts]] != $::clock_leaves_count + 1 ||
            ![string match ${name}* [[$driver getInst] getName]] ||
            [[[$driver getInst] findITerm A] getNet] ne $group_feed} {
            error "clock_leaves_edit: no buffer $name from [$group_feed getName] to the pins of $net_name"
        }
        set buffer [$driver getInst]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts "clock_leaves_edit: $name ($size) drives [llength $group] pins of $net_name, fed from [$group_feed getName]"
        incr ::clock_leaves_index
    }
}
puts "clock_leaves_edit: $::clock_leaves_index leaf buffers"
