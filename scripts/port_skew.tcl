# usage: ODB=4_cts.odb SPEF_DIR=estimate openroad -exit -no_init scripts/port_skew.tcl

set check port_skew
set ::env(CORNERS) "SS FF"
source [file join [file dirname [info script]] load_layout.tcl]
sta::worst_slack_cmd max

# {corner seconds}: the arrival of the rising clock edge at a clock pin, midway between early and late
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend found $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}}]
}

# registers on port paths, found through the combinational cells next to each data port
proc is_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

proc port_registers {net direction} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            set toward [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$toward} continue
            if {[is_register $master]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set skipped {core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_in* scan_out*}
set at_ports {}
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set skip 0
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set registers [port_registers [$bterm getNet] $direction]
    if {![llength $registers]} {
        lappend unread $name
    }
    foreach register $registers {
        dict set at_ports [string map {\\ {}} $register] $name
    }
}
puts "port_skew: [dict size $at_ports] registers on port paths, none behind [llength $unread] ports ([join $unread { }])"

set failures 0
foreach clock {core_clk fabric_clk} {
    set period [expr {[get_property [get_clocks $clock] period] * 1.0}]
    set bar [expr {max(0.05 * $period, 30.0)}]
    set sums {}
    set port_pins {}
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[$pin instance] cell] name] eq "fakeram_256x64"} continue
        set times [arrivals $pin]
        if {![dict size $times]} {
            fail "no propagated clock at [get_full_name $pin]"
        }
        incr count
        dict for {corner time} $times {
            dict lappend sums $corner $time
        }
        set register [string map {\\ {}} [get_full_name [$pin instance]]]
        if {[dict exists $at_ports $register]} {
            lappend port_pins [list "[get_full_name $pin] ([dict get $at_ports $register])" $times]
        }
    }
    if {![llength $port_pins]} {
        fail "no port register on $clock"
    }
    dict for {corner times} $sums {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach entry $port_pins {
            lassign $entry name times
            set off [expr {abs([dict get $times $corner] * 1e12 - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_pin $name
            }
            incr over [expr {$off > $bar}]
        }
        puts [format "port_skew %s %s: mean arrival %.1f ps over %d registers, %d port registers, worst %.1f ps off at %s, %d over %.0f ps" \
            $clock $corner $mean $count [llength $port_pins] $worst $worst_pin $over $bar]
        if {$over} {
            puts "FAIL port_skew: $over port registers on $clock at $corner are more than [format %.0f $bar] ps from the mean"
            incr failures
        }
    }
}

# utilization as the floorplan check counts it: cells and macros over the core, taps and fill aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "utilization: %.1f%% of a %.2f x %.2f um core" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

if {$failures} {
    exit 1
}
puts "port_skew: pass"
