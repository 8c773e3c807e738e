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

# Return the slower or faster threshold-voltage twins of a cell, farthest
# first. ASAP7 names each flavour by its suffix: R (regular) is the slowest,
# then L (low) and SL (super-low). The twins share the footprint and every
# metal shape, so a swap needs no new wiring.
proc vt_twins {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
        return {}
    }
    if {$direction eq "slower"} {
        set order [dict get {SL {R L} L {R} R {}} $vt]
    } else {
        set order [dict get {R {SL L} L {SL} SL {}} $vt]
    }
    set twins {}
    foreach twin $order {
        if {[[ord::get_db] findMaster $stem$twin] ne "NULL" &&
            [get_lib_cells -quiet */$stem$twin] ne ""} {
            lappend twins $stem$twin
        }
    }
    return $twins
}

# Tell whether a cell drives a clock net, as the tree's buffers and the
# clock gates do
proc drives_clock {db_inst} {
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Tell whether the ECO may swap a cell: not an SRAM, not a cell that drives
# a clock net (the tree's buffers, the clock gates), and for a speed-up not a
# flop either, so that no flop becomes SLVT
proc swap_candidate {db_inst speed_up} {
    if {$db_inst eq "NULL" || [$db_inst isBlock] || [drives_clock $db_inst]} {
        return 0
    }
    if {$speed_up && ([[$db_inst getMaster] isSequential] ||
                      [string match ICG* [[$db_inst getMaster] getName]])} {
        return 0
    }
    return 1
}

# Return the worst setup slack on a cell's pins, leaving out its clock pin
proc cell_setup_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Raise hold slack to the margin by moving the cells of the short paths,
# launching flops included, to a slower threshold voltage where setup
# allows. The clock tree is left alone. A swap stands only if every path
# through the cell keeps setup_guard of setup slack, worst setup slack stays
# at the guard or above, and worst hold slack does not fall. Returns the
# number of cells swapped.
proc hold_vt_swap {margin setup_guard} {
    set block [ord::get_db_block]
    set swapped 0
    set setup_floor [expr {min([worst_slack -max], $setup_guard)}]
    for {set round 1} {$round <= 3} {incr round} {
        # Note the pins and cells first, because a swap invalidates paths
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set cells {}
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || ![$pin is_driver]} {
                    continue
                }
                if {![swap_candidate [sta::sta_to_db_inst $inst] 0]} {
                    continue
                }
                lappend cells $inst
            }
            lappend ends [[$path_end vertex] pin] $cells
        }
        if {$ends eq ""} {
            break
        }
        set round_swaps 0
        foreach {end_pin cells} $ends {
            foreach inst $cells {
                if {[get_property $end_pin slack_min] >= $margin} {
                    break
                }
                set name [get_full_name $inst]
                set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
                set hold_before [worst_slack -min]
                foreach twin [vt_twins $master slower] {
                    # Time in full after each swap: the incremental update
                    # left worst slack stale after a flop was swapped and
                    # swapped back, by some 900 ps.
                    replace_cell $inst $twin
                    sta::delays_invalid
                    set setup_here [cell_setup_slack $inst]
                    if {$setup_here >= $setup_guard &&
                        [worst_slack -max] >= $setup_floor &&
                        [worst_slack -min] >= $hold_before} {
                        puts "ECO swap: $name $master -> $twin"
                        incr round_swaps
                        break
                    }
                    replace_cell $inst $master
                    sta::delays_invalid
                    puts [format "ECO kept: %s %s, since %s gives %.1f ps of setup there" \
                              $name $master $twin $setup_here]
                }
            }
        }
        puts "ECO round $round: [expr {[llength $ends] / 2}] endpoints under $margin ps, $round_swaps cells swapped"
        incr swapped $round_swaps
        if {$round_swaps == 0} {
            break
        }
    }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        puts [format "ECO left under the margin: %s, %.1f ps" \
                  [get_full_name [[$path_end vertex] pin]] [expr {[$path_end slack] * 1e12}]]
    }
    return $swapped
}

# Return the cells that drive pins over their slew limit, leaving out the
# clock tree, the flops and the clock gates
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::error FLW 952 "The slew report names $name, which is no pin."
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [swap_candidate $inst 1]} {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    return [dict values $drivers]
}

# Raise setup slack by moving the combinational cells of the failing paths
# to a faster threshold voltage. A swap stands only if worst setup slack
# rises and worst hold slack does not fall under zero or its old value.
# Returns the number of cells swapped.
proc setup_vt_swap {} {
    set swapped 0
    for {set round 1} {$round <= 5 && [worst_slack -max] < 0} {incr round} {
        set cells [dict create]
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max 0] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || ![$pin is_driver]} {
                    continue
                }
                if {![swap_candidate [sta::sta_to_db_inst $inst] 1]} {
                    continue
                }
                dict set cells [get_full_name $inst] $inst
            }
        }
        set round_swaps 0
        dict for {name inst} $cells {
            set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
            set twin [lindex [vt_twins $master faster] 0]
            if {$twin eq "" || [worst_slack -max] >= 0} {
                continue
            }
            set setup_before [worst_slack -max]
            set hold_before [worst_slack -min]
            replace_cell $inst $twin
            sta::delays_invalid
            if {[worst_slack -max] > $setup_before && [worst_slack -min] >= min(0.0, $hold_before)} {
                puts "ECO setup swap: $name $master -> $twin"
                incr round_swaps
            } else {
                replace_cell $inst $master
                sta::delays_invalid
            }
        }
        incr swapped $round_swaps
        if {$round_swaps == 0} {
            break
        }
    }
    return $swapped
}

# The ECO's aims
# ECO_HOLD_MARGIN is the hold slack that the ECO aims for (ps). Slack under
# it is raised first by threshold-voltage swaps, which leave the wiring as
# it is. With ECO_HOLD_BUFFERS = 1, what the swaps leave under the margin
# gets hold buffers and a new route; with 0, only negative slack does. A
# swap keeps ECO_SETUP_GUARD of setup slack on the cell's paths (ps).
set hold_margin 0
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_buffers 0
if {[env_var_exists_and_non_empty ECO_HOLD_BUFFERS]} {
    set hold_buffers $::env(ECO_HOLD_BUFFERS)
}
set setup_guard 20
if {[env_var_exists_and_non_empty ECO_SETUP_GUARD]} {
    set setup_guard $::env(ECO_SETUP_GUARD)
}

# Trim the clock skew by threshold-voltage swaps of the tree's cells
# ECO_CLOCK_SKEW is the spread of clk at the flops that the trim aims for at
# the slow corner (ps); empty, the tree is left as it is. The trim belongs
# after the last route, on its extracted parasitics.
source [file dirname [info script]]/eco_clock.tcl
set clock_swaps 0
if {[env_var_exists_and_non_empty ECO_CLOCK_SKEW]} {
    set clock_swaps [clock_vt_balance $::env(ECO_CLOCK_SKEW) $setup_guard $hold_margin]
    eco_figures "after the clock trim ($clock_swaps swaps)"
}

# Mend setup and slew by faster threshold voltages
# Only threshold voltages change here, so the wiring stays. Flops, clock
# gates and the tree's cells keep theirs, so that none becomes SLVT. A cell
# that drives pins over their slew limit moves to its fastest twin.
set setup_swaps [setup_vt_swap]
set slew_swaps 0
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    foreach inst [slew_drivers] {
        set master [[$inst getMaster] getName]
        set twin [lindex [vt_twins $master faster] 0]
        if {$twin ne ""} {
            replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $twin
            puts "ECO slew swap: [$inst getName] $master -> $twin"
            incr slew_swaps
        }
    }
    sta::delays_invalid
}
if {$clock_swaps + $setup_swaps + $slew_swaps > 0} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $source/6_final.spef
    }
}
eco_figures "after the speed-up swaps ($setup_swaps for setup, $slew_swaps for slew)"

# Repair, unless nothing fails
set setup_before [worst_slack -max]
set setup_failing [expr {$setup_before < 0}]
set design_failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set swapped 0
if {!$setup_failing && !$design_failing && [worst_slack -min] < $hold_margin} {
    set swapped [hold_vt_swap $hold_margin $setup_guard]
    # Time the swapped design again in full on the routed parasitics, which
    # a swap leaves valid since no net changes
    if {$swapped > 0} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $source/6_final.spef
        }
    }
    eco_figures "after the swaps"
    if {$swapped > 0 && [worst_slack -max] < min($setup_guard, $setup_before)} {
        utl::error FLW 951 "The threshold-voltage swaps took setup slack under the guard."
    }
}
set hold_failing [expr {[worst_slack -min] < ($hold_buffers ? $hold_margin : 0)}]
if {!$setup_failing && !$hold_failing && !$design_failing} {
    set all_swaps [expr {$clock_swaps + $setup_swaps + $slew_swaps + $swapped}]
    if {$all_swaps == 0} {
        puts "ECO: nothing to repair, the database is written unchanged"
    } else {
        puts "ECO: $all_swaps cells moved to another threshold voltage, the wiring is unchanged"
    }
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

# Repair slew and capacitance on the extracted figures without the flow's
# margin, which stands for the estimate's error before routing
if {$design_failing} {
    repair_design -verbose
}

# Repair hold to the ECO's margin, not the flow's 10 ps, which stands for
# the estimate's error that the extracted parasitics no longer carry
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

# Count the nets on an added or resized cell, and those whose pins changed,
# as where a buffer was removed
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

# Destroy every signal wire, and keep the guides
# Read back from the database, a layout that the router finished without a
# marker shows it some 800 (drt::check_drc on release-1), and its ECO on
# the kept wires left 1,800 to 3,400 markers that its passes did not clear,
# also with the wires of every marked net destroyed (eco-5, eco-6). From
# the guides alone it routes the whole design as the flow's route did.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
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
set markers [drt::detailed_route_num_drvs]
puts "ECO: the router ended with $markers markers"
if {$markers != 0} {
    utl::error FLW 955 "The ECO's route ended with $markers markers."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on fresh parasitics, once the database is written,
# because extraction drops the router's patches. The extraction is read back
# at each corner, since the timer keeps the SPEF read at the start and
# ignores extract_parasitics (release-3's pass 1 showed setup +3.0 ps here,
# the old route's figure, against -9.0 ps on its final report).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_figures after
