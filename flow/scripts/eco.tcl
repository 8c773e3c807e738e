# Routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Report the figures that the ECO repairs
proc eco_figures {when} {
    set figures [list \
        [format "setup WNS %.1f ps" [worst_slack -max]] \
        [format "setup TNS %.1f ps" [total_negative_slack -max]] \
        [format "hold WNS %.1f ps" [worst_slack -min]] \
        [format "hold TNS %.1f ps" [total_negative_slack -min]] \
        "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"]
    puts "ECO $when: [join $figures {, }]"
}

# Read the routed design with its extracted parasitics at both corners
set source $::env(ECO_SOURCE_DIR)
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Read the parasitics again, because the SDC's output loads came after them
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
eco_figures before

# Return the sorted pins of a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Repair, unless nothing fails
# ECO_HOLD_MARGIN raises the hold slack that counts as failing (ps).
set hold_margin 0
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_failing [expr {[worst_slack -max] < 0}]
set hold_failing [expr {[worst_slack -min] < $hold_margin}]
set design_failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
if {!$setup_failing && !$hold_failing && !$design_failing} {
    puts "ECO: nothing to repair, the database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Note every cell's master and status, and every net's pins
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair on incremental global routes
remove_fillers
global_route -start_incremental
if {$design_failing} {
    repair_design_helper
}

# Repair hold to a small margin only, because every buffer here is routed
# again. The flow's margin of 10 ps stands for the estimate's error, which
# the extracted parasitics no longer carry.
if {$setup_failing} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}
if {$hold_failing} {
    repair_timing -hold -hold_margin [expr {max(2, $hold_margin)}] -verbose
}

# Legalize only the new and resized cells
# Every other cell is locked while the legalizer runs, so that no routed
# neighbour moves.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
}
check_placement -verbose

# Destroy the wires of every net on an added or resized cell, and of every
# net whose pins changed, as where a buffer was removed
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
set removed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $nets] nets changed, $removed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route, fill and connect the supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 950 "The ECO left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on fresh parasitics, once the database is written,
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_figures after
