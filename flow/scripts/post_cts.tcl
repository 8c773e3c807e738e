# After the clock tree

source scripts/util_clock.tcl

# Return {clock arrival} of the rising edge at a clock pin in ps, late or
# early, at one corner: the latest late or the earliest early of its clocks
proc rise_arrival_clock {pin corner side} {
    set found [lmap entry [clock_arrivals $pin $corner $side] {lrange $entry 0 1}]
    return [lindex [lsort -real -decreasing -index 1 $found] [expr {$side eq "max" ? 0 : "end"}]]
}

# Return the rising arrival at a pin in ps, late or early, at one corner
proc rise_arrival {pin corner side} {
    set found [rise_arrival_clock $pin $corner $side]
    if {![llength $found]} {
        utl::error FLW 940 "No $corner clock arrival at [get_full_name $pin]."
    }
    return [lindex $found 1]
}

# Return the mean rising arrival over a list of pins
proc mean_arrival {pins corner side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $corner $side]}]
    }
    return [expr {$sum / [llength $pins]}]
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

# Return 1 when an SRAM offset is better than the best so far: at or ahead
# of the registers at both corners before late, then nearer
proc sram_better {result best} {
    if {![llength $best]} {
        return 1
    }
    set ahead [expr {[lindex $result 1] <= [lindex $result 2] && [lindex $result 3] <= [lindex $result 4]}]
    set best_ahead [expr {[lindex $best 1] <= [lindex $best 2] && [lindex $best 3] <= [lindex $best 4]}]
    if {$ahead != $best_ahead} {
        return $ahead
    }
    return [expr {[lindex $result 0] < [lindex $best 0]}]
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

# Balance the branches below the clock gates
# Built without insertion delay, the tree reaches every clock gate within
# about 20 ps, but a gate's own branch takes 75 to 130 ps with its size, and
# the free registers come some 90 ps ahead of the gated ones. A branch whose
# latest flop is 13 ps or more ahead of the latest in the tree gets BUFx2
# delay buffers, of about 25 ps each at the slow corner, beside its leaf
# gate. Inside a column they go on the gate's output, where they stop with
# the gate. Other leaf gates take them in front of their clock input, as the
# enables of the capture, normalizer and configuration gates come from ports
# and distant registers and miss setup by up to 30 ps when the gate's clock
# runs ahead of its flops. A buffer shared by several gates took 45 ps to
# reach them, so each gate has its own. Registers without a leaf gate (free
# ones, and those right below a unit gate) get them in front of their clock
# pins, shared by the registers of one leaf net, because a leaf of the
# gates' tree can clock a few registers too; a buffer on a unit gate's
# output would delay every branch below it. A round counts against the
# first round's latest flop, rounding so that no branch passes it by more
# than 12 ps, and adds half of what a branch lacks, since long chains of
# 25 ps estimates overshot by 20 ps; the next round measures again.
set unit_gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        set gate [gate_above [[$inst findITerm CLK] getNet]]
        if {$gate ne "NULL"} {
            dict set unit_gates [$gate getName] 1
        }
    }
}
puts "Unit clock gates: [dict size $unit_gates]"
set heads [dict create]
set sinks [dict create]
set below [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set gate [gate_above [$clock_iterm getNet]]
    if {$gate ne "NULL" && ![dict exists $unit_gates [$gate getName]]} {
        set key [$gate getName]
        dict set heads $key [list [$gate findITerm CLK]]
        dict lappend sinks $key $pin
        set unit [gate_above [[$gate findITerm CLK] getNet]]
        if {$unit ne "NULL" && [string match *u_gate_column* [$unit getName]]} {
            dict set below $key 1
        }
    } else {
        set key "leaf [[$clock_iterm getNet] getName]"
        dict lappend heads $key $clock_iterm
        dict lappend sinks $key $pin
    }
}
puts "Gated branches balanced below their gate: [dict size $below]"
set balance_buffers 0
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latest [dict create]
    dict for {key pins} $sinks {
        set arrivals {}
        foreach pin $pins {
            lassign [rise_arrival_clock $pin slow max] clock arrival
            if {$clock eq "clk"} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals]} {
            dict set latest $key [tcl::mathfunc::max {*}$arrivals]
        }
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $latest]]
    }

    # Put each leaf gate's buffers beside it
    set counts [dict create]
    set added 0
    dict for {key arrival} $latest {
        set count [expr {int(($target - $arrival + 12.0) / 25.0)}]
        if {$count > 1} {
            set count [expr {($count + 1) / 2}]
        }
        if {$count <= 0} {
            continue
        }
        if {[string match "leaf *" $key]} {
            dict set counts $key $count
            continue
        }
        set gate [$block findInst $key]
        lassign [$gate getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set name [string map {\\ ""} $key]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            if {[dict exists $below $key]} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins $name/GCLK]] \
                    -location $location -buffer_name clkbuf_balance
            } else {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
                    -location $location -buffer_name clkbuf_balance
            }
            incr added
        }
    }

    # Put each leaf net's buffers at the middle of its registers
    dict for {key count} $counts {
        set iterms [dict get $heads $key]
        set pins [lmap iterm $iterms {get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"}]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + double($inst_x) / $dbu / [llength $iterms]}]
            set y [expr {$y + double($inst_y) / $dbu / [llength $iterms]}]
        }
        set cell [expr {[llength $iterms] > 1 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
                -load_pins $pins -location [list $x $y] -buffer_name clkbuf_balance
            incr added
        }
    }
    puts [format "Clock balance round %d: flops at %.1f to %.1f ps, %d delay buffers added" \
        $round [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $added]
    incr balance_buffers $added
    if {!$added} {
        break
    }
}
puts "Clock balance buffers: $balance_buffers"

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
# gates, or a net up to two buffers above it but below the column's unit
# gate, and is sized up from the RTL's strength where its SRAM is still late.
# The choice brings the SRAM's clock nearest to the mean arrival of the
# weight registers without passing it, late at the slow corner and early at
# the fast one, because a late SRAM clock needs hold buffers on every SRAM
# input. It comes after the delay buffers, which move the registers. Every
# column tries its next choice in the same timing update.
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
        if {[sram_better $result $best]} {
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
        if {[sram_better $result $best]} {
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

# Order each scan chain along the clock tree
# Chains were stitched by location before the tree existed, so neighbours
# often hang on different clock gates. The 5% derate on the unshared part
# of their clock paths, about 20 ps at the fast corner, then takes their
# shift path under the hold margin. Each chain keeps its flops and ports,
# but takes them in a walk of the tree that visits the branches in the
# order of their place in the old chain, so that neighbours share the
# deepest branch they can.
source scripts/util_scan.tcl

# Return the clock nets from the root down to a flop's clock pin
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set path [linsert $path 0 [$net getName]]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# Compare two flops by the place of each branch on their clock paths
proc compare_branches {first second} {
    foreach a [lindex $first 0] b [lindex $second 0] {
        if {$a eq "" || $b eq ""} {
            break
        }
        lassign $a a_place a_name
        lassign $b b_place b_name
        if {$a_name ne $b_name} {
            return [expr {$a_place < $b_place ? -1 : ($a_place > $b_place ? 1 : [string compare $a_name $b_name])}]
        }
    }
    return [expr {[lindex $first 1] - [lindex $second 1]}]
}

# Trace the chains from their scan inputs
set scan_buffers [dict create]
set chains {}
for {set index 0} {$index < 16} {incr index} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set next {}
        foreach load [scan_loads $net] {
            if {[lindex $load 0] eq "flop"} {
                lappend next [lindex $load 1]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set flop [lindex $next 0]
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] < 2} {
        utl::error FLW 943 "Scan chain $index traces to [llength $chain] flops."
    }
    lappend chains $chain
}

# Mark synchronizer first stages, which may not end a chain
set first_stages [dict create]
foreach chain $chains {
    foreach inst $chain {
        if {[scan_is_first_stage $inst [scan_clock_of $inst]]} {
            dict set first_stages $inst 1
        }
    }
}

# Sort each chain by its walk of the tree
set ordered {}
set shared_before 0
set shared_after 0
foreach chain $chains {
    set places [dict create]
    set paths [dict create]
    set position 0
    foreach inst $chain {
        set path [clock_path $inst]
        dict set paths $inst $path
        for {set depth 1} {$depth <= [llength $path]} {incr depth} {
            set key [lrange $path 0 [expr {$depth - 1}]]
            dict lappend places $key $position
        }
        incr position
    }
    set keys {}
    set position 0
    foreach inst $chain {
        set path [dict get $paths $inst]
        set branches {}
        for {set depth 1} {$depth <= [llength $path]} {incr depth} {
            set key [lrange $path 0 [expr {$depth - 1}]]
            set indices [dict get $places $key]
            lappend branches [list [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}] \
                [lindex $path [expr {$depth - 1}]]]
        }
        lappend keys [list $branches $position $inst]
        incr position
    }
    set order [lmap entry [lsort -command compare_branches $keys] {lindex $entry 2}]
    set order [scan_clear_chain_end $order $first_stages]
    foreach {list counter} [list $chain shared_before $order shared_after] {
        for {set position 1} {$position < [llength $list]} {incr position} {
            if {[[[lindex $list $position] findITerm CLK] getNet] eq [[[lindex $list [expr {$position - 1}]] findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }
    lappend ordered $order
}
puts "Scan neighbours on one leaf net: $shared_before before, $shared_after after ordering"

# Connect the chains again through their port buffers, and remove the scan
# nets and buffers left unloaded
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set order [lindex $ordered $index]
    set head [[[lindex $chain 0] findITerm SI] getNet]
    set tail [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_buffer [net_driver $tail]
    for {set position 1} {$position < [llength $order]} {incr position} {
        [[lindex $order $position] findITerm SI] connect [scan_output_net $block [lindex $order [expr {$position - 1}]]]
    }
    [[lindex $order 0] findITerm SI] connect $head
    if {$port_buffer ne "NULL" && [string match BUF* [[$port_buffer getMaster] getName]]} {
        [$port_buffer findITerm A] connect [scan_output_net $block [lindex $order end]]
    } else {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        $bterm connect [scan_output_net $block [lindex $order end]]
    }
}
set removed 1
set removed_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match SDFH* $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1 || [$net getSigType] eq "CLOCK"} {
                continue
            }
            odb::dbNet_destroy $net
            if {![string match SDFH* $master]} {
                odb::dbInst_destroy $inst
                incr removed_buffers
                set removed 1
            }
            break
        }
    }
}
puts "Scan buffers removed: $removed_buffers"

# Write the chain report again
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first flop / last flop"]
set index 0
foreach chain $ordered {
    puts $report [format "%-6d %-9s %7d  %s / %s" $index [scan_clock_of [lindex $chain 0]] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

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
