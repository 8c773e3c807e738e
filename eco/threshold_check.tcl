# Check the spliced wires against the kept ones

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/6_0_routed.odb
set units [[ord::get_db_block] getDbUnitsPerMicron]
set rerouted [dict create]
foreach name [split [string trim [read [open $::env(RESULTS_DIR)/6_0_rerouted.txt]]] "\n"] {
    dict set rerouted $name 1
}

# Run the router's checker on each tile that a new wire crosses
# The scratch route held the kept wires as special wiring, and its checks
# leave out some rules between them and the new wires (corner spacing,
# end-of-line). A marker between two kept nets alone stays as it was in
# release 1.2, or lies on the checker's own tile edges, so only markers
# with a new wire among their sources count.
set release [dict create]
set boxes {}
set counts [dict create new 0 kept 0]
set tile 0
foreach line [split [string trim [read [open $::env(RESULTS_DIR)/6_0_tiles.txt]]] "\n"] {
    incr tile
    set report $::env(REPORTS_DIR)/6_0_check_$tile.rpt
    file delete $report
    drt::check_drc -output_file $report -box $line
    if {![file exists $report]} {
        continue
    }
    set text [read [open $report]]
    foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set nets {}
        foreach source [split $sources " "] {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        set new {}
        set kept {}
        foreach net $nets {
            if {[dict exists $rerouted $net]} {
                lappend new $net
            } else {
                lappend kept $net
            }
        }
        if {[llength $new] == 0} {
            dict incr counts kept
            continue
        }
        # Route every net of the marker again, and every kept net within
        # 0.5 um of it, since the router can't move a held wire out of the
        # way
        dict incr counts new
        foreach net $nets {
            dict set release $net 1
        }
        lappend boxes [expr {round(($x1 - 0.5) * $units)}] [expr {round(($y1 - 0.5) * $units)}] \
            [expr {round(($x2 + 0.5) * $units)}] [expr {round(($y2 + 0.5) * $units)}]
    }
}
set out [open $::env(RESULTS_DIR)/6_0_release.txt w]
foreach net [dict keys $release] {
    puts $out $net
}
close $out
set out [open $::env(RESULTS_DIR)/6_0_release_boxes.txt w]
foreach {x1 y1 x2 y2} $boxes {
    puts $out "$x1 $y1 $x2 $y2"
}
close $out
puts "ECO check: $tile tiles, [dict get $counts new] markers on new wires, [dict get $counts kept] between kept wires alone, [dict size $release] nets to route again"
