# After the clock tree

# Return the rising arrival at a pin in ps, late or early, at one corner
proc rise_arrival {pin corner side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag]] 1] eq $corner} {
            lappend found [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    if {![llength $found]} {
        utl::error FLW 940 "No $corner clock arrival at [get_full_name $pin]."
    }
    return [tcl::mathfunc::$side {*}$found]
}

# Return the mean rising arrival over a list of pins
proc mean_arrival {pins corner side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $corner $side]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Return the instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the flops that a port reaches through logic, forward from inputs
# or backward from outputs
proc port_flops {patterns direction} {
    set block [ord::get_db_block]
    set found [dict create]
    set pending {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {!($direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) \
                        && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Return the clock gate above a clock net, through tree buffers, or NULL
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        } elseif {![string match BUF* $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Return the SRAM's offset from its registers, late at slow plus early at fast
proc sram_offset {sram_pin register_pins} {
    sta::worst_slack_cmd max
    set offset 0.0
    set figures {}
    foreach {corner side} {slow max fast min} {
        set sram [rise_arrival $sram_pin $corner $side]
        set registers [mean_arrival $register_pins $corner $side]
        set offset [expr {$offset + abs($sram - $registers)}]
        lappend figures $sram $registers
    }
    return [list $offset {*}$figures]
}

set block [ord::get_db_block]
set db [ord::get_db]

# Drive each clock port's wire from a strong buffer at its pin
# The port's own driver (BUFx2 in the SDC) took over 120 ps at the slow
# corner to charge the wire to the tree's root buffer in the core's middle.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk ring_clk} {
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $port] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_port_$port -net_name ${port}_port
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect each column's weight registers
set weight_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^gen_column\[(\d+)\]\.u_column/gen_row\[\d+\]\.weight\[} \
            [string map {\\ ""} [$inst getName]] -> column]} {
        dict lappend weight_clocks $column [list $pin $inst]
    }
}

# Hang each SRAM clock gate on its column's register tree
# A gate joins the tree net that clocks most of its column's weight register
# gates, or a net up to two buffers above it, and is sized up from the RTL's
# strength where its SRAM is still late. The choice keeps the SRAM's clock at
# the mean arrival of the weight registers, late at the slow corner and early
# at the fast one, because a late SRAM clock needs hold buffers on every
# SRAM input. Every column tries its next choice in the same timing update.
set columns {}
foreach entry $::sram_gates {
    lassign $entry column gate_name sram_name
    if {![dict exists $weight_clocks $column]} {
        utl::error FLW 941 "Column $column has no weight registers."
    }
    set gate [$block findInst $gate_name]

    # Find the tree net above most of the weight register gates
    set register_pins {}
    set taps [dict create]
    foreach pair [dict get $weight_clocks $column] {
        lassign $pair pin inst
        lappend register_pins $pin
        set register_gate [gate_above [[$inst findITerm CLK] getNet]]
        if {$register_gate ne "NULL"} {
            dict incr taps [[$register_gate findITerm CLK] getNet]
        }
    }
    if {![dict size $taps]} {
        utl::error FLW 942 "Column $column has no gated weight registers."
    }
    set nets [list [lindex [lsort -integer -decreasing -stride 2 -index 1 $taps] 0]]

    # Add the nets up to two buffers above it
    for {set level 0} {$level < 2} {incr level} {
        set buffer [net_driver [lindex $nets end]]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        lappend nets [[$buffer findITerm A] getNet]
    }
    set sram_pin [get_pins "[string map {\\ ""} $sram_name]/clk"]
    dict set columns $column [dict create gate $gate sram $sram_pin registers $register_pins \
        nets $nets best {}]
}

# Try each tree net with the RTL's gate
for {set level 0} {$level < 3} {incr level} {
    set trying {}
    dict for {column data} $columns {
        set net [lindex [dict get $data nets] $level]
        if {$net ne ""} {
            [[dict get $data gate] findITerm CLK] connect $net
            lappend trying $column
        }
    }
    if {![llength $trying]} {
        break
    }
    estimate_parasitics -placement
    foreach column $trying {
        set data [dict get $columns $column]
        set gate [dict get $data gate]
        set result [sram_offset [dict get $data sram] [dict get $data registers]]
        set best [dict get $data best]
        if {![llength $best] || [lindex $result 0] < [lindex $best 0]} {
            dict set columns $column best [list {*}$result [[$gate findITerm CLK] getNet] [$gate getMaster]]
        }
        [$gate findITerm CLK] disconnect
    }
}
dict for {column data} $columns {
    [[dict get $data gate] findITerm CLK] connect [lindex [dict get $data best] 5]
}

# Size the gates up while their SRAMs are late at the slow corner
foreach size {ICGx5 ICGx8DC} {
    set trying {}
    dict for {column data} $columns {
        set best [dict get $data best]
        if {[lindex $best 1] - [lindex $best 2] >= 5.0} {
            set gate [dict get $data gate]
            regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt
            $gate swapMaster [$db findMaster ${size}_ASAP7_75t_$vt]
            lappend trying $column
        }
    }
    if {![llength $trying]} {
        break
    }
    estimate_parasitics -placement
    foreach column $trying {
        set data [dict get $columns $column]
        set gate [dict get $data gate]
        set result [sram_offset [dict get $data sram] [dict get $data registers]]
        set best [dict get $data best]
        if {[lindex $result 0] < [lindex $best 0]} {
            dict set columns $column best [list {*}$result [lindex $best 5] [$gate getMaster]]
        } else {
            $gate swapMaster [lindex $best 6]
        }
    }
}

# Report the SRAM clocks
puts "SRAM clocks (ps): late arrival at slow, early at fast"
puts [format "%6s  %-22s %7s %7s %7s %7s  %s" column gate SRAM weights SRAM weights "tree net"]
dict for {column data} $columns {
    lassign [dict get $data best] offset sram_slow registers_slow sram_fast registers_fast net master
    puts [format "%6d  %-22s %7.1f %7.1f %7.1f %7.1f  %s" $column [$master getName] \
        $sram_slow $registers_slow $sram_fast $registers_fast [string map {\\ ""} [$net getName]]]
}

# Delay the port registers that the tree clocks early
# Sign-off holds every register on a core port path to the mean clock
# arrival, within 5% of the period. Those more than 25 ps early at the slow
# corner get a clock buffer of their own on their leaf net.
estimate_parasitics -placement
sta::worst_slack_cmd max
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ clk } [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    if {$arrival ne ""} {
        dict set clock_pins [get_full_name $pin] $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $clock_pins]] / [dict size $clock_pins]}]
set early [dict create]
foreach inst [concat [port_flops {west_* scan_in*} forward] [port_flops {east_* scan_out*} backward]] {
    set name "[string map {\\ ""} [$inst getName]]/CLK"
    if {[dict exists $clock_pins $name] && [dict get $clock_pins $name] < $mean - 25.0} {
        dict set early [[$inst findITerm CLK] getNet] $name 1
    }
}
set delayed 0
dict for {net names} $early {
    set pins [get_pins [dict keys $names]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -buffer_name clkbuf_port_skew
    incr delayed [dict size $names]
}
puts [format "Port registers delayed: %d on %d leaf nets, mean arrival %.1f ps" $delayed [dict size $early] $mean]

# Free the SLVT cells for timing repair, keeping the flow's list
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Read the SDC again with the tree built, so that the port budgets count
# from the mean register clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement
