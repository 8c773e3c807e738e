# Netlist for gate-level simulation

# Read the design from a database or a netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(NETLIST_DESIGN)
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_verilog $design
    link_design majuro_adt
}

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

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
