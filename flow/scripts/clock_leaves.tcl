# Clock pins of the routed database over the clock slew target at TT, for the routed
# repair.
# usage: ODB=5_route.odb OUT=clock_leaves.txt LIMIT_PS=50 CUT_OHMS='V1 17.2 ...' \
#            openroad -exit -no_init flow/scripts/clock_leaves.tcl
#
# The specification's clock-pin slew limit (60 ps) holds at TT on extracted wires, where
# the tree stage's estimate on M5 cannot see a leaf net that global routing sent around
# the SRAMs. The routed database is extracted with the platform's rules (the via
# resistances in CUT_OHMS, as sign-off sets them), timed at TT in functional mode, and every
# clock pin of a register, clock gate or SRAM whose slew exceeds LIMIT_PS is written
# to OUT, one Tcl list a line: the pin, its net, the net's driver, and its slew in ps.
# The edit of the routed repair (clock_leaves_edit.tcl) gives those pins leaf buffers
# of their own.

set check clock_leaves
foreach name {ODB OUT CUT_OHMS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $check: $name is not set"
        exit 1
    }
}
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 50.0}]
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir

# the database at TT in functional mode, then its extraction at the platform's rules,
# with the via resistances that sign-off sets, read as its parasitics
set ::env(CORNERS) TT
set ::env(MODE) func
set ::env(SPEF_DIR) estimate
source [file join [file dirname [info script]] .. .. scripts load_layout.tcl]
dict for {layer ohms} $::env(CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules
set spef [file join $out_dir clock_leaves_TT.spef]
write_spef $spef
read_spef -corner TT $spef
puts "clock_leaves: parasitics extracted from the routed wires replace the estimate"
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set stream [open $::env(OUT) w]
set count 0
set worst 0.0
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {!([$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]])} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "FAIL $check: no timing pin for $name"
            exit 1
        }
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        incr checked
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            puts $stream [list $name [$net getName] \
                "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [format %.1f $slew]]
            incr count
        }
    }
}
close $stream
if {$checked == 0} {
    puts "FAIL $check: no clock pin found"
    exit 1
}
puts [format "clock_leaves: %d clock pins read at TT, worst slew %.1f ps, %d over %.1f ps" \
    $checked $worst $count $limit]
