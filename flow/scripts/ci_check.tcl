# Flow check after global placement

source $::env(SCRIPTS_DIR)/load.tcl

# Count passed and failed checks
source scripts/check_util.tcl

# Read the placed design with the flow's libraries, without its SDC
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
puts "Checking $database"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Make every object query fail when it matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::flow_check_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Endpoints: every one constrained in the flow's view of the functional SDC
check endpoints {
    read_sdc $::env(FLOW_SDC_FILE)
    set clean [check_setup -verbose -unconstrained_endpoints]
    record endpoints $clean [expr {$clean ? "no unconstrained endpoint" : "unconstrained endpoints, listed above"}]
}

# Constraints: every query of both modes matches something
check constraints {
    read_sdc flow/constraints/majuro_adt_shift.sdc
    record constraints [expr {[llength $unmatched] == 0}] [expr {[llength $unmatched] ? \
        "[llength $unmatched] queries match nothing: [join [lrange $unmatched 0 4] {; }]" : \
        "every query in both SDCs matches"}]
}

# Macros: placed, fixed, inside the core and apart
check macros {
    set problems {}
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name leaves the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    record macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        [join [lrange $problems 0 4] {; }] : "[llength $boxes] macros legal"}]
}

# Supplies: every supply pin on its net, and each grid in one piece
# Placement has added cells since the grid was built, so they are connected
# first by the grid's own rules; a pin left open has no rule. Cells are not
# yet on their rows, so the grid is checked without them. M8 and M9 get the
# extraction rules' resistance, which the platform leaves out.
check supplies {
    global_connect
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    set grids 1
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
            set grids 0
        }
    }
    record supplies [expr {$open == 0 && $grids}] "$open open supply pins, grids [expr {$grids ? {connected} : {broken}}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
