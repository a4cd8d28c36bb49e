# usage: ODB=routed.odb OUT=places.json openroad -exit -no_init -threads 1 flow/scripts/drc_places.tcl

read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc box {values} {
    global dbu
    set microns {}
    foreach value $values {
        lappend microns [format %.4f [expr {double($value) / $dbu}]]
    }
    return "\[[join $microns {, }]\]"
}

proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(OUT) w]
puts $out "\{"
puts $out "  \"design\": [quote [$block getName]],"
puts $out "  \"die\": [box [corners [$block getDieArea]]],"
puts $out "  \"core\": [box [corners [$block getCoreArea]]],"

# layers a marker can name
set layers {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend layers [quote [$layer getName]]
    }
}
puts $out "  \"layers\": \[[join $layers {, }]\],"

# sram boxes and signal pin boxes
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [corners [$iterm getBBox]] x0 y0 x1 y1
        if {$pins eq ""} {
            set pins [list $x0 $y0 $x1 $y1]
        } else {
            set pins [list [expr {min([lindex $pins 0], $x0)}] [expr {min([lindex $pins 1], $y0)}] \
                          [expr {max([lindex $pins 2], $x1)}] [expr {max([lindex $pins 3], $y1)}]]
        }
    }
    if {$pins eq ""} {
        error "drc_places: [$inst getName] has no signal pins"
    }
    lappend srams "    \{\"name\": [quote [$inst getName]], \"master\": [quote $master], \"box\": [box [corners [$inst getBBox]]], \"pins\": [box $pins]\}"
}
puts $out "  \"srams\": \[\n[join $srams ,\n]\n  \],"

# net flags
set supplies {}
set nets {}
set counts [dict create clock 0 hold 0 ndr 0]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [quote $name]
        continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet* $name]}]
    set hold 0
    foreach iterm [$net getITerms] {
        if {[string match hold* [[$iterm getInst] getName]]} {
            set hold 1
        }
    }
    set rule [$net getNonDefaultRule]
    set ndr [expr {$rule eq "NULL" ? "null" : [quote [$rule getName]]}]
    dict incr counts clock $clock
    dict incr counts hold $hold
    dict incr counts ndr [expr {$rule ne "NULL"}]
    lappend nets "    [quote $name]: \{\"clock\": [expr {$clock ? "true" : "false"}], \"hold\": [expr {$hold ? "true" : "false"}], \"ndr\": $ndr\}"
}
puts $out "  \"supplies\": \[[join $supplies {, }]\],"
puts $out "  \"nets\": \{\n[join $nets ,\n]\n  \}"
puts $out "\}"
close $out

puts "drc_places: [llength $srams] srams, [llength $nets] signal nets ([dict get $counts clock] clock, [dict get $counts hold] hold, [dict get $counts ndr] with a rule), supplies [join $supplies { }]"
