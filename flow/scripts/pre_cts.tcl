# Before the clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, against 19 ohm/um on M5,
# in the middle of the clock's M4 to M7 layers.
set_wire_rc -clock -layer M5

# Keep SLVT cells out of the tree
# The tree builder's net repair and dummy loads pick from every Vt, not from
# CTS_BUF_LIST. Timing repair frees these again after the tree is built.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Take each SRAM's clock branch off the clock
# The tree builder would put the SRAM clock gates on its macro tree, apart
# from the column registers. Each gate's clock input is disconnected here
# and joined to the register tree after the tree is built.
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^gen_column\[(\d+)\]} $name -> column]} {
        utl::error FLW 930 "SRAM $name belongs to no column."
    }
    set gate NULL
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        utl::error FLW 931 "SRAM $name has no clock gate of its own."
    }
    [$gate findITerm CLK] disconnect
    lappend ::sram_gates [list $column [$gate getName] [$inst getName]]
}
set ::sram_gates [lsort -integer -index 0 $::sram_gates]
puts "Clock gates taken off the tree: [llength $::sram_gates]"
