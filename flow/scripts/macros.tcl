set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# record banks by set, bank index from the instance name
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {banks\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "macros: no bank index in [$inst getName]"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    error "macros: found [dict size $banks] record SRAMs, expected 8"
}

set sram [[dict get $banks 0] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# set geometry
# Each set is two columns of two SRAMs with their pin edges facing a shared channel,
# which holds the port and read registers and the four queues of the set. The width
# left over is shared out between the ingest strip, the scatter and counter region
# between the sets, and the emitter strip.
set channel 21.6
set stack_gap 2.16
set set_width [expr {2 * $sram_width + $channel}]
set free_width [expr {$core_width - 2 * $set_width}]
set west_gap [expr {0.22 * $free_width}]
set middle_gap [expr {0.48 * $free_width}]
set set_left(A) [expr {$core_left + $west_gap}]
set set_left(B) [expr {$set_left(A) + $set_width + $middle_gap}]
set stack_bottom [expr {$core_bottom + ($core_height - 2 * $sram_height - $stack_gap) / 2}]

# Locations are kept on the site grid in x and on the M4 track pitch in y, so
# that every SRAM pin lands on an M4 track.
proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

# placement: banks 0 to 3 form set A, 4 to 7 set B; the west column is mirrored
foreach {set first} {A 0 B 4} {
    set west_x [snap $set_left($set) 0.054]
    set east_x [snap [expr {$set_left($set) + $sram_width + $channel}] 0.054]
    foreach {offset x orient} [list 0 $west_x MY 1 $west_x MY 2 $east_x R0 3 $east_x R0] {
        set inst [dict get $banks [expr {$first + $offset}]]
        set y [snap [expr {$stack_bottom + ($offset % 2) * ($sram_height + $stack_gap)}] 0.048]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        puts [format "macros: set %s bank %d %s at (%.3f, %.3f) %s" $set [expr {$first + $offset}] \
            [$inst getName] $x $y $orient]
    }
}
