# usage: ODB=final.odb SPEF_DIR=parasitics IDLE_VCD=idle.vcd REPORT=report.json openroad -exit -no_init scripts/idle_power.tcl

set check idle_power
set limit_pct 15.0
foreach name {IDLE_VCD REPORT} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL $check: $name does not name a file"
        exit 1
    }
}

# full load: the sign-off power of the workload run, standard cells only
package require json
set figures [dict get [json::json2dict [read [open $::env(REPORT)]]] figures]
foreach figure {power_mw macro_power_mw pad_power_mw} {
    if {![dict exists $figures $figure]} {
        puts "FAIL $check: $::env(REPORT) has no figure $figure, so the workload's power is not known"
        exit 1
    }
}
set full_mw [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw] - [dict get $figures pad_power_mw]}]

# idle: the typical corner, as for the workload
set ::env(CORNERS) TT
set ::env(SDC) none
source [file join [file dirname [info script]] load_layout.tcl]

# Only the port drivers and loads are taken from the SDC. With its clocks, OpenSTA would
# run every clock net at the SDC's rate even behind a closed gate, and deleting them
# leaves input delays that refer to a clock pin, on which the timer crashes.
set sdc_file [file join [file dirname [info script]] .. flow constraints func.sdc]
foreach line [split [read [open $sdc_file]] "\n"] {
    if {[regexp {^\s*(set\s+\w+\s+\[get_ports\s|set_driving_cell\s|set_load\s)} $line]} {
        eval $line
    }
}

# every pin takes the toggle rate and duty of its net in the idle run
set activity_file [file rootname $::env(IDLE_VCD)]_activity.tcl
if {[catch {exec python3 [file join [file dirname [info script]] vcd_activity.py] $::env(IDLE_VCD) $activity_file} message]} {
    fail "no activity from $::env(IDLE_VCD): $message"
}
puts $message
set activity {}
source $activity_file
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [dict exists $activity $name]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
}

set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {[dict exists $activity $net]} {
            sta::set_power_pin_activity $pin {*}[dict get $activity $net]
            incr annotated
        }
    }
}
set coverage [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "idle_power: %d of %d pins annotated from the idle run (%.1f%%)" $annotated $pins $coverage]
if {$coverage < 95.0} {
    puts "FAIL $check: the idle run annotates under 95% of the pins"
    exit 1
}

# each group gives internal, switching, leakage and total: design, sequential,
# combinational, clock, macro, pad
report_power
set groups [sta::design_power [sta::cmd_scene]]
set total_w [lindex $groups 3]
set macro_w [lindex $groups 19]
set pad_w [lindex $groups 23]
set idle_mw [expr {($total_w - $macro_w - $pad_w) * 1e3}]
set share [expr {100.0 * $idle_mw / $full_mw}]
puts [format "idle_power: idle %.3f mW, full load %.3f mW (standard cells), %.1f%% (limit %.0f%%)" $idle_mw $full_mw $share $limit_pct]
if {$share > $limit_pct} {
    puts [format "FAIL $check: idle power is %.1f%% of full load" $share]
    exit 1
}
puts "idle_power: pass"
