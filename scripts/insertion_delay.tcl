# usage: ODB=final.odb SPEF_DIR=parasitics [MODE=func] [CORNER=SS] openroad -exit -no_init scripts/insertion_delay.tcl

set check insertion_delay
set limit_ps 350.0
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The insertion delay counts in functional mode at the slow corner. The tree's slew is
# measured only where the SDC limits it, then in every mode and at every corner.
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. flow constraints $mode.sdc]}]
if {[catch {set sdc_text [read [open $sdc_file]]}]} {
    puts "FAIL $check: cannot read $sdc_file"
    exit 1
}
set slew_limit ""
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $sdc_text -> slew_limit
set insertion [expr {$mode eq "func" && $corner eq "SS"}]
if {!$insertion && $slew_limit eq ""} {
    puts "insertion_delay: nothing to measure in $mode at $corner, since the SDC sets no clock-path transition limit"
    exit 0
}
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] load_layout.tcl]
sta::worst_slack_cmd max
set failures 0

# the rising core_clk edge at every register and SRAM clock pin, midway between its
# early and late arrival, so without the OCV derates
if {$insertion} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq "" || ![string match "* core_clk ^ (clock prop)*" [$path tag]]} {
                fail "no propagated core_clk arrival at [get_full_name $pin]"
            }
            lappend times [expr {[$path arrival] * 1e12}]
        }
        lassign $times early late
        lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin] [[[$pin instance] cell] name] $late]
    }
    if {[llength $arrivals] == 0} {
        fail "core_clk reaches no register"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sram_pins [llength [lsearch -all -index 2 $arrivals fakeram_256x64]]
    if {$sram_pins != 8} {
        fail "core_clk reaches $sram_pins SRAM clock pins, not 8"
    }
    set total 0.0
    foreach entry $arrivals {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $arrivals 0] earliest
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "insertion_delay %s %s: %d clock pins (8 SRAM), %.1f to %.1f ps, mean %.1f ps (limit %.0f ps)" \
        $mode $corner [llength $arrivals] $earliest $latest [expr {$total / [llength $arrivals]}] $limit_ps]
    foreach entry [lrange [lreverse $arrivals] 0 4] {
        puts [format "  %.1f ps (late %.1f ps) %s" [lindex $entry 0] [lindex $entry 3] [lindex $entry 1]]
    }
    if {$latest > $limit_ps} {
        puts [format "FAIL insertion_delay: %.1f ps at %s is over %.0f ps" $latest $latest_pin $limit_ps]
        incr failures
    }
}

# slew at every pin of the clock network: buffers, gates and clock pins
if {$slew_limit ne ""} {
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over 0
    foreach inst [get_cells *] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![sta::is_clock $pin]} continue
            incr pins
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            incr over [expr {$slew > $slew_limit}]
        }
    }
    if {$pins == 0} {
        fail "no clock network pin found"
    }
    puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, %d over %s ps" $mode $corner $pins $worst $worst_pin $over $slew_limit]
    if {$over} {
        puts "FAIL insertion_delay: $over clock network pins over $slew_limit ps in $mode at $corner"
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "insertion_delay: pass"
