# Fill, extract and time the spliced database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/threshold_util.tcl

read_db $::env(RESULTS_DIR)/6_0_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 977 "The spliced database has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on its own extraction
# Extraction orders every wire again, which a stream of the database then
# draws up to 6 nm short at some path ends, so nothing is written after it.
# The swaps below keep every wire, and apply_swaps.py makes them on the
# written database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
eco_figures "after the route"

# Mend slew by the super-low threshold-voltage twin of each driver
# A twin has the same footprint and pins, so the wiring and the extracted
# parasitics stay as they are. Only nets that the ECO routed can miss here.
set rerouted [read_names $::env(RESULTS_DIR)/6_0_rerouted.txt]
set swaps 0
set swap_list {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {![dict exists $rerouted [$net getName]]} {
        utl::error FLW 979 "[$net getName] misses its slew limit at $name, and the ECO did not route it."
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
            replace_cell [get_cells [string map {\\ ""} [$inst getName]]] ${stem}SL
            puts "ECO slew swap: [$inst getName] $master -> ${stem}SL"
            lappend swap_list [$inst getName] ${stem}SL
            incr swaps
        }
    }
}
if {$swaps > 0} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
    }
}

# Hold the new cones to the margins
# A new cone that misses hold takes slower threshold-voltage twins of its
# own cells on the short paths, which keep every wire. Nothing outside the
# new cones is touched.
set margin $::env(ECO_HOLD_MARGIN)
set cone_pins [get_pins -of_objects [get_cells $::env(ECO_REGISTERS)] -filter "direction == input"]
set new_cells [read_names $::env(RESULTS_DIR)/6_0_added.txt]
proc cone_slack {pins delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 100 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}
set hold_swaps 0
for {set round 1} {$round <= 3 && [cone_slack $cone_pins min] < $margin} {incr round} {
    # Note the new cells of each short path first, because a swap
    # invalidates the paths
    set short_paths {}
    foreach path [find_timing_paths -path_delay min -to $cone_pins -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
        set cells {}
        foreach pin [[$path path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && [$pin is_driver] && [dict exists $new_cells [get_full_name $inst]]} {
                lappend cells [get_full_name $inst]
            }
        }
        lappend short_paths $cells
    }
    set round_swaps 0
    foreach cells $short_paths {
        foreach name $cells {
            set inst [get_cells $name]
            set master [get_property [get_lib_cells -of_objects $inst] name]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} {
                continue
            }
            replace_cell $inst ${stem}R
            sta::delays_invalid
            if {[cone_slack $cone_pins max] < 0} {
                replace_cell $inst $master
                sta::delays_invalid
                continue
            }
            puts "ECO hold swap: $name $master -> ${stem}R"
            lappend swap_list [[sta::sta_to_db_inst $inst] getName] ${stem}R
            incr round_swaps
            break
        }
    }
    incr hold_swaps $round_swaps
    if {$round_swaps == 0} {
        break
    }
}
set out [open $::env(RESULTS_DIR)/6_0_swaps.txt w]
foreach {name master} $swap_list {
    puts $out "$name $master"
}
close $out
set setup [cone_slack $cone_pins max]
set hold [cone_slack $cone_pins min]
puts [format "ECO cones: setup %.1f ps, hold %.1f ps at the changed registers (margin %s ps), %d hold swaps" \
          $setup $hold $margin $hold_swaps]
report_checks -path_delay min -to $cone_pins -format full_clock_expanded -digits 1
eco_figures "after $swaps slew and $hold_swaps hold swaps"
if {$setup < 0 || $hold < $margin || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 978 "The new cones miss their margins after the route."
}
