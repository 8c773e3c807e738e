# Check the spliced wires against the kept ones

source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/threshold_util.tcl

read_db $::env(RESULTS_DIR)/6_0_routed.odb
set rerouted [read_names $::env(RESULTS_DIR)/6_0_rerouted.txt]

# Run the router's checker on each tile that a new wire crosses
# The scratch route held the kept wires as special wiring, and its checks
# leave out some rules between them and the new wires (corner spacing,
# end-of-line), which sign-off's routing check and the kit's deck find. A
# marker between two kept nets alone stays as it was in release 1.2, or lies
# on the checker's own tile edges, so only markers with a new wire among
# their sources are listed, with their nets, in 6_0_check.txt.
set named [dict create]
set counts [dict create new 0 kept 0]
set tile 0
foreach line [dict keys [read_names $::env(RESULTS_DIR)/6_0_tiles.txt]] {
    incr tile
    set report $::env(REPORTS_DIR)/6_0_check_$tile.rpt
    file delete $report
    drt::check_drc -output_file $report -box $line
    if {![file exists $report]} {
        continue
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        set nets {}
        foreach source [split $sources " "] {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        set new 0
        foreach net $nets {
            if {[dict exists $rerouted $net]} {
                set new 1
            }
        }
        if {!$new} {
            dict incr counts kept
            continue
        }
        dict incr counts new
        foreach net $nets {
            dict set named $net 1
        }
    }
}
set out [open $::env(RESULTS_DIR)/6_0_check.txt w]
foreach net [dict keys $named] {
    puts $out $net
}
close $out
puts "ECO check: $tile tiles, [dict get $counts new] markers on new wires, [dict get $counts kept] between kept wires alone, [dict size $named] nets named"
