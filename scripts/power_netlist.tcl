# Netlist for gate-level simulation

read_db $::env(POWER_DESIGN)

# Leave out cells without signal pins (taps, fill, decaps)
set physical [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict set physical [$master getName] 1
    }
}
puts "Left out: [join [dict keys $physical] {, }]"

write_verilog -remove_cells [dict keys $physical] $::env(POWER_NETLIST)
