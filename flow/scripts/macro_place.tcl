# Weight SRAM placement

# Find the SRAMs and order them by column
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {gen_column\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
            utl::error FLW 901 "Macro [$inst getName] belongs to no column."
        }
        lappend srams [list $column $inst]
    }
}
set srams [lsort -integer -index 0 $srams]
puts "Placing [llength $srams] SRAMs"

# Give each SRAM its column's slice of the core
# SRAM j sits at the south core edge in slice j. Pairs stand back to back:
# the even one (MX) faces its pins west, the odd one (R180) east, and both
# put rd_out at the upper end of the pin edge, next to the array. The rest of
# each slice is the logic channel in front of the pin edge.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set slice [expr {double([$core dx]) / $dbu / [llength $srams]}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach entry $srams {
    lassign $entry column inst
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$column % 2 == 0} {
        set x [expr {$core_x + ($column + 1) * $slice - $width}]
        set orientation MX
    } else {
        set x [expr {$core_x + $column * $slice}]
        set orientation R180
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]

    # Keep cells out of the halo, where tapcell also cuts the rows
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
        [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
    puts [format "  column %d: %s %s at (%.3f, %.3f), channel %.2f um" $column [$inst getName] \
        $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {$slice - $width}]]
}
