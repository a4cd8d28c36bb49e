# usage: ODB=placed.odb MODE=func UNCONSTRAINED=file openroad -exit -no_init flow/scripts/ci_checks.tcl

set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
    if {![string match *SRAM* $library]} {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)

set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# constraints of the mode: every name matches, no unconstrained endpoint
set ::clock_tree_built 0
utl::redirectStringBegin
read_sdc flow/constraints/$mode.sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [utl::redirectStringEnd]

foreach line [split $report "\n"] {
    if {[regexp {STA-036\d\].*not found} $line]} {
        fail "$mode.sdc: $line"
    }
}
# A mode may leave endpoints untimed that the other mode times (scan inputs in
# functional mode, data inputs in shift), so the lists of both modes are compared
# afterwards and only endpoints untimed in every mode fail.
set endpoints {}
set listing 0
foreach line [split $report "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
    } else {
        set listing 0
    }
}
set listing [open $::env(UNCONSTRAINED) w]
foreach endpoint [lsort $endpoints] {
    puts $listing $endpoint
}
close $listing
puts "ci_checks $mode: [llength $endpoints] endpoints untimed in this mode"
if {[regexp {There (?:are|is) (\d+) (?:register|sequential)[^\n]*no clock} $report -> count]} {
    fail "$mode: $count unclocked register pins"
}
if {[regexp {There (?:are|is) (\d+) combinational loops?} $report -> count]} {
    fail "$mode: $count combinational loops"
}

# Ports that the specification calls asynchronous or test-only go without a port delay.
set exempt {core_clk fabric_clk core_rst_n fabric_rst_n scan_en}
if {$mode eq "func"} {
    lappend exempt {scan_in\[\d\]} {scan_out\[\d\]}
}
set listing ""
foreach line [split $report "\n"] {
    if {[regexp {ports missing set_(input|output)_delay} $line]} {
        set listing $line
        continue
    }
    if {$listing ne "" && [regexp {^\s+(\S+)$} $line -> port]} {
        set allowed 0
        foreach pattern $exempt {
            if {[regexp "^${pattern}$" $port]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            fail "$mode: $port has no port delay"
        }
    } else {
        set listing ""
    }
}

# SRAMs: placed, fixed, inside the core, clear of one another
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# placement legality, once detailed placement has run
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# supplies: every supply pin on its net, each net a connected grid
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    fail "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "ci_checks $mode: $failures failures"
    exit 1
}
puts "ci_checks $mode: pass"
