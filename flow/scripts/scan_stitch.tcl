# Scan chain stitching

source scripts/util_scan.tcl
set block [ord::get_db_block]

# Sort the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_of $inst]
    if {$clock eq ""} {
        utl::error FLW 920 "Scan flop [$inst getName] has no clock port."
    }
    dict lappend domains $clock $inst
}
dict for {clock insts} $domains {
    puts "Scan flops on $clock: [llength $insts]"
}

# Mark synchronizer first stages
# No chain may end on one, or its scan output would become a second load on
# the crossing.
set first_stages [dict create]
dict for {clock insts} $domains {
    foreach inst $insts {
        if {[scan_is_first_stage $inst $clock]} {
            dict set first_stages $inst 1
        }
    }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Order a group of flops down its west half and back up its east half
# The chain then starts and ends at the north edge, near its scan pins.
proc order_down_and_up {insts} {
    set points {}
    foreach inst $insts {
        set location [$inst getLocation]
        lappend points [list $inst [lindex $location 0] [lindex $location 1]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $points $half end]]
    set order {}
    foreach point [concat $down $up] {
        lappend order [lindex $point 0]
    }
    return $order
}

# Split the core clock's flops into 15 strips by x, and give the ring clock
# its own chain 15
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
    utl::error FLW 922 "Scan flops on clocks [dict keys $domains], expected clk and ring_clk."
}
set core_flops {}
foreach inst [dict get $domains clk] {
    lappend core_flops [list $inst [lindex [$inst getLocation] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set core_chains 15
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * $total / $core_chains}]
    set to [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip {}
    foreach entry [lrange $core_flops $from $to] {
        lappend strip [lindex $entry 0]
    }
    lappend chains [list clk [scan_clear_chain_end [order_down_and_up $strip] $first_stages]]
}
lappend chains [list ring_clk [scan_clear_chain_end [order_down_and_up [dict get $domains ring_clk]] $first_stages]]

# Connect a port's net, creating it if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 923 "No port $name."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain: scan_in, SI through QN, scan_out
# scan_out comes tied low from synthesis. Its tie cell is removed, and the
# port moves onto the last flop's QN net.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first flop / last flop"]
set index 0
foreach entry $chains {
    lassign $entry clock chain
    [[lindex $chain 0] findITerm SI] connect [port_net $block "scan_in\[$index\]"]
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SI] connect [scan_output_net $block $previous]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect [scan_output_net $block [lindex $chain end]]
    set line [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $report $line
    puts "Chain $line"
    incr index
}
close $report
