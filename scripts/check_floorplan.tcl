# Floorplan and scan check

source scripts/util_scan.tcl

# Count passed and failed checks
source scripts/check_util.tcl

# Read a setting from the flow configuration
proc flow_setting {name} {
    set file [open flow/config.mk]
    set text [read $file]
    close $file
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
        error "flow/config.mk sets no $name"
    }
    return $value
}

# Read a quoted value from the locked limits
proc limit_setting {name} {
    set file [open signoff/majuro_adt.limits.toml]
    set text [read $file]
    close $file
    if {![regexp -line "^$name\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
        error "the limits file sets no $name"
    }
    return $value
}

# Convert database units to microns
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Read the placed database
set database build/flow/results/asap7/majuro_adt/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
}
puts "Checking $database"
if {[catch {read_db $database} message]} {
    puts "FAIL database: $message"
    puts "0 passed, 1 failed"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect the SRAMs by column
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column -1
        regexp {gen_column\\?\[(\d+)\\?\]} [$inst getName] -> column
        lappend srams [list $column $inst]
    }
}
set srams [lsort -integer -index 0 $srams]

# Die and core against the flow settings
check outline {
    set core_setting [flow_setting CORE_AREA]
    set die_setting [flow_setting DIE_AREA]
    set core_now [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    set die_now [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set ok 1
    foreach want [concat $core_setting $die_setting] have [concat $core_now $die_now] {
        if {abs($want - $have) > 0.3} {
            set ok 0
        }
    }
    set ratio [expr {double([$core dx]) / [$core dy]}]
    set ok [expr {$ok && $ratio > 1.9 && $ratio < 2.1}]
    record outline $ok [format "core %.2f x %.2f um (%.2f:1), settings %s" \
        [um [$core dx]] [um [$core dy]] $ratio $core_setting]
}

# Utilization of standard cells and SRAMs
check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    record utilization [expr {$percent >= 54.0 && $percent <= 72.0}] \
        [format "%.1f%% of the core (54%% to 72%%)" $percent]
}

# SRAM row: count, order, orientation, south edge, pairs and channels
check macros {
    set problems {}
    set slice [expr {double([$core dx]) / 8}]
    if {[llength $srams] != 8} {
        lappend problems "[llength $srams] SRAMs"
    }
    foreach entry $srams {
        lassign $entry column inst
        set box [$inst getBBox]
        set want [expr {$column % 2 == 0 ? "MX" : "R180"}]
        if {[$inst getOrient] ne $want} {
            lappend problems "column $column is [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "column $column is [$inst getPlacementStatus]"
        }
        if {[um [expr {[$box yMin] - [$core yMin]}]] > 0.1} {
            lappend problems "column $column stands off the south edge"
        }
        set left [expr {[$core xMin] + $column * $slice}]
        if {[$box xMin] < $left - 1 || [$box xMax] > $left + $slice + 1} {
            lappend problems "column $column lies outside its slice"
        }
        if {$column % 2 == 1} {
            set partner [[lindex $srams [expr {$column - 1}] 1] getBBox]
            if {[$partner xMax] != [$box xMin]} {
                lappend problems "columns [expr {$column - 1}] and $column do not stand back to back"
            }
        }
    }
    set channel [expr {[um $slice] - 16.72}]
    if {$channel < 8.0} {
        lappend problems [format "channels of %.2f um" $channel]
    }
    record macros [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : \
        [format "8 SRAMs, MX/R180 pairs on the south edge, %.2f um channels" $channel]}]
}

# Keep-outs: no row, no blockage gap and no cell within the halo of an SRAM
# A global placement still overlaps macros until it is legalized, so cells
# are judged only once every cell stands on a row.
check keepouts {
    set halo [expr {round([flow_setting MACRO_ROWS_HALO_X] * $dbu)}]
    set row_bottoms [dict create]
    foreach row [$block getRows] {
        dict set row_bottoms [[$row getBBox] yMin] 1
    }
    set legal 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
            set legal 0
            break
        }
    }
    set problems 0
    foreach entry $srams {
        set box [[lindex $entry 1] getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
                incr problems
            }
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= $y0 && [$area yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            incr problems
        }
        if {!$legal} {
            continue
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set area [$inst getBBox]
            if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
                incr problems
            }
        }
    }
    record keepouts [expr {$problems == 0}] [format "%d rows, gaps or cells inside the %.1f um SRAM halo%s" \
        $problems [um $halo] [expr {$legal ? "" : " (cells not yet legalized, not judged)"}]]
}

# Pin sides by port group
check pins {
    set counts [dict create west 0 east 0 north 0]
    set problems {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match west_* $name]} {
            set side west
        } elseif {[string match east_* $name]} {
            set side east
        } else {
            set side north
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend problems "$name unplaced"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set on [dict create \
            west [expr {[$box xMin] == [$die xMin]}] \
            east [expr {[$box xMax] == [$die xMax]}] \
            north [expr {[$box yMax] == [$die yMax]}]]
        if {[dict get $on $side]} {
            dict incr counts $side
        } else {
            lappend problems "$name off the $side edge"
        }
    }
    record pins [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        [join [lrange $problems 0 4] "; "] : "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"}]
}

# Scan chains: stitched, complete and clock-pure
check chains {
    set problems {}
    set on_chain [dict create]
    set lengths {}
    for {set index 0} {$index < 16} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            set next {}
            foreach load [scan_loads $net] {
                if {[lindex $load 0] eq "flop" || [lindex $load 1] eq "scan_out\[$index\]"} {
                    lappend next $load
                }
            }
            if {[llength $next] != 1} {
                lappend problems "chain $index breaks after $length flops"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                break
            }
            if {[dict exists $on_chain $item]} {
                lappend problems "chain $index loops"
                break
            }
            dict set on_chain $item $index
            set clock [scan_clock_of $item]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set last $item
            incr length
            set net [[$item findITerm QN] getNet]
        }
        set want [expr {$index == 15 ? "ring_clk" : "clk"}]
        if {$clocks ne [list $want]} {
            lappend problems "chain $index on clocks {$clocks}"
        }
        if {$last ne "" && [scan_is_first_stage $last $want]} {
            lappend problems "chain $index ends on a synchronizer first stage"
        }
        lappend lengths $length
    }
    set total 0
    set enable_problems 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total
            set source [scan_trace_back [$inst findITerm SE]]
            if {$source ne [list port scan_en]} {
                incr enable_problems
            }
        }
    }
    if {[dict size $on_chain] != $total} {
        lappend problems "[expr {$total - [dict size $on_chain]}] of $total scan flops on no chain"
    }
    if {$enable_problems} {
        lappend problems "$enable_problems scan enables not from scan_en"
    }
    record chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        [join [lrange $problems 0 4] "; "] : "16 chains, $total flops, lengths $lengths"}]
}

# Routing layers: signals up to M7, supplies on M8 and M9
check layers {
    set problems {}
    set top [flow_setting MAX_ROUTING_LAYER]
    set supply_top [limit_setting top_supply_layer]
    if {$top ne [limit_setting top_layer]} {
        lappend problems "MAX_ROUTING_LAYER is $top"
    }
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $supply_top} {
                        lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
                    }
                }
            }
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set layers [dict create]
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                        dict set layers [[$box getTechLayer] getName] 1
                    }
                }
            }
            set wanted [list M1 M2 M8 M9]
            if {[lsort [dict keys $layers]] ne [lsort $wanted]} {
                lappend problems "[$net getName] straps on [lsort [dict keys $layers]]"
            }
        }
    }
    record layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        [join [lrange $problems 0 4] "; "] : "signals to $top, supplies on M1, M2, M8 and $supply_top with pins on $supply_top"}]
}

# Two M9 straps per net across every SRAM
check straps {
    set problems {}
    foreach entry $srams {
        lassign $entry column inst
        set box [$inst getBBox]
        foreach net {VDD VSS} {
            set count 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" \
                            && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] \
                            && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                        incr count
                    }
                }
            }
            if {$count != 2} {
                lappend problems "column $column has $count $net straps"
            }
        }
    }
    record straps [expr {[llength $problems] == 0}] [expr {[llength $problems] ? \
        [join $problems "; "] : "two M9 straps of each net across each of [llength $srams] SRAMs"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
