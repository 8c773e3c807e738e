# Pin sides

# Sort the signal ports by name into sides
# Objects come in from the west and results leave to the east. Clocks,
# resets, the parameter ring and scan enter from the north.
set west {}
set east {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    } elseif {[string match west_* $name]} {
        lappend west $name
    } elseif {[string match east_* $name]} {
        lappend east $name
    } else {
        lappend north $name
    }
}
puts "Pin sides: [llength $west] west, [llength $east] east, [llength $north] north"

# Constrain each side
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north
