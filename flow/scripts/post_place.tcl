# After detailed placement

# Connect the supplies of cells that placement added
global_connect

# Reduce a pin name to its register or port, without bit indices
proc path_class {pin} {
    set name [string map {\\ ""} $pin]
    if {[string first / $name] >= 0} {
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    regsub {\$.*$} $name "" name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

# Count cells by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 scan 0 clock_gates 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match SDF* $name]} {
        dict incr counts scan
        dict incr counts flops
    } elseif {[$master isSequential]} {
        dict incr counts flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Rank the worst path classes, by start and end register
proc worst_classes {count} {
    set classes [dict create]
    set ends [find_timing_paths -path_delay max -corner slow \
        -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set key "[path_class [get_full_name [get_property $path_end startpoint]]] -> [path_class [get_full_name [get_property $path_end endpoint]]]"
        if {![dict exists $classes $key]} {
            dict set classes $key [list $slack 0]
        }
        lassign [dict get $classes $key] worst number
        dict set classes $key [list [expr {min($worst, $slack)}] [incr number]]
    }
    set ranked {}
    dict for {key value} $classes {
        lappend ranked [list {*}$value $key]
    }
    set lines {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend lines [format "%8.1f %6d  %s" {*}$entry]
    }
    return $lines
}

# Time the slow corner in the flow's view, scan ports free
set lines [list \
    [format "core            %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    [format "cells           %d (%.1f um2)" [dict get $counts cells] $cell_area] \
    [format "flops           %d (%d scan)" [dict get $counts flops] [dict get $counts scan]] \
    [format "clock gates     %d" [dict get $counts clock_gates]] \
    [format "buffers         %d" [dict get $counts buffers]] \
    [format "SLVT cells      %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
    [format "macros          %d (%.1f um2)" [dict get $counts macros] $macro_area] \
    [format "utilization     %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    "" \
    "Flow view, scan_en and scan_mode free" \
    [format "setup WNS slow  %.1f ps" [worst_slack -corner slow -max]] \
    [format "setup TNS slow  %.1f ps" [total_negative_slack -corner slow -max]] \
    [format "hold WNS fast   %.1f ps" [worst_slack -corner fast -min]] \
    "Worst path classes (slack ps, endpoints, start -> end)" \
    {*}[worst_classes 10]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_paths.rpt

# Time the functional mode as sign-off does, scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
lappend lines "" \
    "Functional view, scan_en and scan_mode at 0" \
    [format "setup WNS slow  %.1f ps" [worst_slack -corner slow -max]] \
    [format "setup TNS slow  %.1f ps" [total_negative_slack -corner slow -max]] \
    [format "hold WNS fast   %.1f ps" [worst_slack -corner fast -min]] \
    "Worst path classes (slack ps, endpoints, start -> end)" \
    {*}[worst_classes 10]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded >> $::env(REPORTS_DIR)/3_place_paths.rpt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Write the summary
set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach line $lines {
    puts $summary $line
    puts $line
}
close $summary
