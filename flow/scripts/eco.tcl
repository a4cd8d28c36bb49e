source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# constraints and parasitics
# The flow's constraints are read again, since the routed stage's copy predates the
# hold repair at the chain ends. Timing is read on wires extracted from the routed
# layout, at both corners with the platform's one set of rules.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_state {label} {
    puts "eco $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_$label.rpt
}

# pins, places and masters of every net, to find the nets that the repair touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

extract
report_state "routed"

# repair
# The cells that are already placed stay where they are, so that only new and
# resized cells move in legalization.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set before [net_shapes]
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# wires of the touched nets go, and the incremental global route gives them guides
set block [ord::get_db_block]
set touched 0
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# routing of the touched nets
# The incremental global route keeps the guides of the nets it did not change, and
# the detailed router rips up only what those guides and the new cells need.
set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend droute_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$droute_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
    error "eco: unrouted nets after the repair"
}

extract
report_state "repaired"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
