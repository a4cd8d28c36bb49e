# usage: source scripts/load_layout.tcl, with ODB, SPEF_DIR (a folder of CORNER.spef, or
# estimate before routing), CORNERS (default SS), MODE (default func) and optionally SDC set

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

foreach name {ODB SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(ODB)]} {
    fail "no database at $::env(ODB)"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file normalize [file join [file dirname [info script]] .. flow constraints $mode.sdc]]}]
if {$sdc ne "none" && ![file isfile $sdc]} {
    fail "no SDC for mode $mode at $sdc"
}

# liberty by corner
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    set libraries {}
    foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        foreach flavor {LVT RVT SLVT} {
            set library $platform/lib/NLDM/asap7sc7p5t_${part}_${flavor}_${corner}_nldm_$release
            if {![file isfile $library]} {
                fail "no Liberty file $library"
            }
            lappend libraries $library
        }
    }
    # the SRAM has a typical view only
    lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ODB)

# parasitics
if {$::env(SPEF_DIR) eq "estimate"} {
    puts "note: parasitics estimated from placement, so no figure below is a sign-off figure"
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    foreach corner $corners {
        set spef [file join $::env(SPEF_DIR) $corner.spef]
        if {![file isfile $spef]} {
            fail "no parasitics at $spef"
        }
        # sign-off writes '|' as the divider where names hold a slash
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        utl::teeStringBegin
        read_spef -corner $corner $spef
        set messages [utl::teeStringEnd]
        sta::set_path_divider /
        if {[regexp {[^\n]* not found[^\n]*} $messages missing]} {
            fail "$spef does not fit the database: $missing"
        }
    }
}

# constraints of the mode, after the clock tree
if {$sdc ne "none"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
