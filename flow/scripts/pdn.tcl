# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and an M8/M9 ring in the die margin
# M8, the rails and the SRAMs' M4 supply bars all run east-west, so only
# vertical M9 straps reach down to them, through via stacks. An M8 strap
# over the rows would block every stack of the rails beneath it, so M8
# stays in the margin, north and south of the core, and ties the M9 straps
# together there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid core -layers {M8 M9} -widths {0.6 0.6} -spacings {0.5 0.5} -core_offsets {0.7 0.7}

# Find the SRAM row and the channels between its macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set srams {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        if {[lsearch -exact $sram_masters [$master getName]] < 0} {
            lappend sram_masters [$master getName]
        }
    }
}
set srams [lsort -real -index 0 $srams]
set spans {}
set edge $core_x
foreach sram $srams {
    lassign $sram left right
    if {$left - $edge > 1.0} {
        lappend spans [list channel $edge $left]
    }
    lappend spans [list sram $left $right]
    set edge $right
}
lappend spans [list channel $edge [expr {double([$core xMax]) / $dbu}]]

# Lay M9 straps by span
# Every SRAM gets exactly two straps per net, at its eighths, clear of the
# pin edge. Every channel gets at least one per net, so that its short rows
# have their own stacks; wide channels get one more pair per 8 um.
set strap_width 1.0
set straps 0
foreach span $spans {
    lassign $span kind left right
    set width [expr {$right - $left}]
    if {$kind eq "sram"} {
        set count 4
    } else {
        set count [expr {2 * max(1, int($width / 8.0))}]
    }
    for {set index 0} {$index < $count} {incr index} {
        set center [expr {$left + $width * (2 * $index + 1) / (2.0 * $count)}]
        set offset [expr {$center - $strap_width / 2 - $core_x}]
        set net [expr {$index % 2 == 0 ? "VDD" : "VSS"}]
        add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -offset $offset \
            -pitch [expr {4 * $strap_width}] -number_of_straps 1 -nets $net -extend_to_core_ring
        incr straps
    }
}
puts "Power grid: [llength $srams] SRAMs, [expr {[llength $spans] - [llength $srams]}] channels, $straps M9 straps"

# Connect the core grid
# Keep the rail stacks two cuts wide, so that they block few signal tracks
# on M3 to M7. Space stacked cuts 0.1 um apart, because pdngen's default V6
# arrays stand 34 nm apart where the deck wants 45, and the M8 to M9 cuts
# 0.114 um apart for the same reason.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M9 straps onto the SRAMs' M4 supply bars, cuts spaced likewise
# Keep these stacks four cuts wide. Across the full 1 um strap their M7
# pads broke the deck's 0.64 um limit on an M7 shape's width (M7.W.2).
define_pdn_grid -name sram -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0} \
    -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 4 -cut_pitch 0.1
