# usage: ODB=final.odb openroad -exit -no_init scripts/slvt_share.tcl

proc fail {message} {
    puts "FAIL slvt_share: $message"
    exit 1
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    fail "no database at '[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}]'"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}

# standard cells only: macros, taps, fill and decap are left out
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    incr cells
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {[llength $unknown]} {
    fail "cells of no known threshold flavor: [lsort -unique $unknown]"
}
if {$cells == 0} {
    fail "no standard cell in $::env(ODB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.2f%% (limit 25%%)" $slvt $cells $share]
if {$share > 25.0} {
    fail [format "SLVT share %.2f%% is over 25%%" $share]
}
puts "slvt_share: pass"
