set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && $net ne ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# scan swap
set plain_flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

# This hook runs after the floorplan, where it swaps the flops, and again after global
# placement, where it finds no plain flop left and stitches the chains.
if {[llength $plain_flops]} {
    # odb can't swap masters with different pins, so each flop is made again under
    # its own name (the register names must survive for equivalence).
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    foreach inst $plain_flops {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
    }
    puts "scan: [llength $plain_flops] flops replaced by SDFHx1"
    return
}

# chains by location
# Flops are split by clock domain, the core domain into seven strips of equal count
# from west to east. Each chain runs north through the west half of its strip and
# back south through the east half, so that both ends lie near the south edge.
set domains {core_clk {} fabric_clk {}}
foreach flop [scan_flops $block] {
    set port [clock_port [$flop findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan: [$flop getName] is clocked from '$port'"
    }
    dict lappend domains $port [list [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] $flop]
}

proc serpentine {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set strip [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [serpentine [lrange $core_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]]
}
lappend chains [serpentine [dict get $domains fabric_clk]]

# A chain must not end on the first stage of a synchronizer, whose output may feed
# nothing but the second stage; such a flop is moved one place up its chain.
proc chain_end_allowed {flop} {
    set qn [[$flop findITerm QN] getNet]
    return [expr {![string match *first_stage* [$flop getName]] && [llength [$qn getBTerms]] == 0}]
}

for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {![chain_end_allowed [lindex $flops $end]]} {
        incr end -1
    }
    if {$end != $last} {
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
    }

    # stitch: scan_in, SI from the previous QN, scan_out from the last QN
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }

    # scan_out is tied low in the RTL: its tie cell goes, and the port joins the last QN
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    puts "scan: chain $chain [llength $flops] flops on [clock_port [[lindex $flops 0] findITerm CLK]], ends at [[lindex $flops end] getName]"
}
