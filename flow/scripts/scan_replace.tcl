# Scan flop replacement

# Collect the flops that have a scan twin
# Every DFFHQNx* becomes the SDFHx* of the same size and Vt. The reset
# synchronizers (DFFASRHQNx1) have no twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst "SDFH${size}_ASAP7_75t_$vt"]
    }
}

# Find the shift enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "Port scan_en has no net."
}

# Swap each flop, keeping its name and nets
set count [dict create]
foreach entry $flops {
    lassign $entry inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "No scan twin $twin_name for [$inst getName]."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr count $twin_name
}

# Report the swap and the flops left out
puts "Scan replacement: [llength $flops] flops"
dict for {name number} $count {
    puts [format "  %-24s %6d" $name $number]
}
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
        dict incr left [$master getName]
    }
}
dict for {name number} $left {
    puts [format "  not scanned: %-24s %6d" $name $number]
}
