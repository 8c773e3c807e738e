# Inclusive-threshold ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/threshold_util.tcl

# Read the routed design, its parasitics and the constraints
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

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

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

eco_figures before

# Note every cell's placement status and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Route the changes incrementally
remove_fillers
global_route -start_incremental

# Read the new cones
# threshold_cone.tcl wrote them from the patched synthesis. Their inputs
# are register and port names, which the routed database keeps.
source $::env(CONE_FILE)

# Find the old cones, back from the same register inputs
set old_cone [dict create]
set queue {}
foreach load $cone_loads {
    lassign $load register pin
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        utl::error FLW 972 "The routed database has no register $register."
    }
    lappend queue [[$inst findITerm $pin] getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [cone_end $inst] || [dict exists $old_cone [$inst getName]]} {
            continue
        }
        dict set old_cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}
puts "ECO: the old cones hold [dict size $old_cone] cells"

# Name new objects after the synthesized ones, with eco_ ahead of the leaf
proc eco_name {name} {
    regexp {^(.*/)?([^/]*)$} $name -> path leaf
    if {![string match _* $leaf]} {
        set leaf _$leaf
    }
    return ${path}eco$leaf
}

# Make the new cone nets
set nets [dict create]
dict for {name source} $cone_nets {
    switch [lindex $source 0] {
        net {
            set net [odb::dbNet_create $block [eco_name $name]]
            if {$net eq "NULL"} {
                utl::error FLW 973 "Net [eco_name $name] exists already."
            }
        }
        pin {
            lassign $source - driver pin
            set inst [$block findInst $driver]
            if {$inst eq "NULL" || [set net [[$inst findITerm $pin] getNet]] eq "NULL"} {
                utl::error FLW 974 "The routed database has no net on $driver/$pin."
            }
        }
        port {
            set net [[$block findBTerm [lindex $source 1]] getNet]
        }
    }
    dict set nets $name $net
}

# Place the new cells unplaced, and wire them
set db [ord::get_db]
set added {}
dict for {name cell} $cone_cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 975 "Cell [eco_name $name] exists already."
    }
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    lappend added $inst
}

# Move the register inputs to the new cones
foreach load $cone_loads {
    lassign $load register pin net_name
    set iterm [[$block findInst $register] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
}

# Remove the old cells that drive nothing now
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    dict for {name inst} $old_cone {
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        dict unset old_cone $name
        lappend removed $name
        set sweeping 1
    }
}
puts "ECO: [llength $added] cells added, [llength $removed] old cells removed, [dict size $old_cone] kept for other loads"

# Start each new cell at the mean of its neighbours
# An input pin looks at its driver and an output pin at its loads, so a
# register that feeds many others does not pull the cones apart.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] $middle
}
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $new_cells [$other getName]]} {
                lassign [dict get $new_cells [$other getName]] x y
            } else {
                lassign [inst_center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set new_cells [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $new_cells [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set displacement 0.0
foreach inst $added {
    lassign [dict get $new_cells [$inst getName]] x y
    lassign [inst_center $inst] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO: new cells legalized within %.2f um of their start" [expr {$displacement / double([$block getDbUnitsPerMicron])}]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [dict get $before $name]
    }
}
check_placement -verbose

# Find the nets whose pins changed, and destroy their wires
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed_nets $net
    }
}
set destroyed 0
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [llength $changed_nets] nets changed, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_threshold.rpt
estimate_parasitics -global_routing
eco_figures "after the edit, global-route parasitics"
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
}
eco_figures "after the edit, extracted parasitics where kept"

# Report the new cones' worst paths before the route
set cone_pins {}
foreach load $cone_loads {
    lappend cone_pins [get_pins "[lindex $load 0]/[lindex $load 1]"]
}
report_checks -path_delay max -to $cone_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -to $cone_pins -format full_clock_expanded -digits 1

# Write the added and removed cells for the route and the sign-off's list
set out [open $::env(RESULTS_DIR)/6_0_added.txt w]
foreach inst $added {
    puts $out [$inst getName]
}
close $out
set out [open $::env(RESULTS_DIR)/6_0_removed.txt w]
foreach name [lsort $removed] {
    puts $out $name
}
close $out
orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_edited.sdc
