# Cell power by part of the design, sourced by scripts/power_report.tcl
#
# Each standard cell falls in one class: a part of the clock network or of
# the design, and a unit. The clock network is traced from each clock port
# through buffers, inverters and clock gates:
#   clk trunk L<n>  buffers above every clock gate, n tree cells below the port,
#                   but for the two kinds that the flow adds after the tree:
#   clk balance above gates  delay buffers that balance branches
#   clk port register delay  delay buffers of port registers
#   clk gates G<n>  clock gates, n-1 clock gates above them
#   clk below gates buffers that hang below a clock gate
#   clk loads       the tree builder's dummy loads (clkload*)
#   ring_clk tree   every tree cell of ring_clk
# Flops are gated (a clock gate above their clock pin) or ungated; other
# cells are logic. A cell's unit comes from its name, or for tree cells from
# the flops below them ("shared" where they serve several units), or for
# cells without a unit name (repair, hold and port buffers) from a cell
# that they drive or that drives them.

# Return the unit of an instance name, or "" for a name without one
proc breakdown_unit {name} {
    if {[regexp {^gen_column\\?\[(\d+)\\?\]} $name -> column]} {
        return "column $column"
    }
    foreach {prefix unit} {
        u_normalizer "normalizer and capture" u_capture "normalizer and capture"
        u_score score u_config "configuration and ring" u_ring "configuration and ring"
        u_activation activation u_sequencer sequencer u_core_reset "reset synchronizers"
        u_ring_reset "reset synchronizers"
    } {
        if {[string match $prefix/* $name]} {
            return $unit
        }
    }
    return ""
}

# Return the clock input of a tree cell, or "" for a cell that is not one
proc breakdown_tree_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return CLK
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return A
    }
    return ""
}

# Trace the clock network down from one net
# Sets tree(name) {kind level gates clock} for each tree cell, and
# flop(name) {gates clock} for each flop reached at its clock pin. Returns the units of the flops below.
proc breakdown_trace {net level gates clock} {
    upvar #0 breakdown_tree tree breakdown_flop flop breakdown_below below
    set units {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend units [breakdown_unit $name]
            continue
        }
        set input [breakdown_tree_input $inst]
        if {$input ne "" && [[$iterm getMTerm] getName] eq $input} {
            if {[regexp {(^|/)clkload} $name]} {
                set tree($name) [list load $level $gates $clock]
                lappend loads $name
                continue
            }
            set is_gate [string match ICG* [$master getName]]
            set kind [expr {$is_gate ? "gate" : "buffer"}]
            set tree($name) [list $kind [expr {$level + 1}] [expr {$gates + $is_gate}] $clock]
            set out ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set out [$other getNet]
                }
            }
            set below($name) {}
            if {$out ne ""} {
                set below($name) [lsort -unique [breakdown_trace $out [expr {$level + 1}] \
                    [expr {$gates + $is_gate}] $clock]]
            }
            lappend units {*}$below($name)
        } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set flop($name) [list $gates $clock]
            lappend units [breakdown_unit $name]
        }
    }
    # A dummy load counts with the unit of the sinks beside it
    set units [lsort -unique $units]
    foreach name $loads {
        set below($name) $units
    }
    return $units
}

# Classify every cell once
proc breakdown_classify {} {
    upvar #0 breakdown_tree tree breakdown_flop flop breakdown_below below breakdown_class class
    array unset tree
    array unset flop
    array unset below
    array unset class
    set block [ord::get_db_block]
    foreach port {clk ring_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on the clock port $port"
        }
        breakdown_trace [$bterm getNet] 0 0 $port
    }

    # Tree cells and flops first, then the cells named after their unit
    set unplaced {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set class($name) [list sram [breakdown_unit $name]]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            set class($name) [list physical ""]
            continue
        }
        if {[info exists tree($name)]} {
            lassign $tree($name) kind level gates clock
            set units [lsort -unique [lsearch -all -inline -not $below($name) {}]]
            set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
            if {$clock eq "ring_clk"} {
                set part "ring_clk tree"
            } elseif {$kind eq "load"} {
                set part "clk loads"
            } elseif {$kind eq "gate"} {
                set part "clk gates G$gates"
            } elseif {$gates > 0} {
                set part "clk below gates"
            } elseif {[regexp {(^|/)clkbuf_balance} $name]} {
                set part "clk balance above gates"
            } elseif {[regexp {(^|/)clkbuf_port_skew} $name]} {
                set part "clk port register delay"
            } else {
                set part "clk trunk L$level"
            }
            set class($name) [list $part $unit]
        } elseif {[info exists flop($name)]} {
            lassign $flop($name) gates clock
            if {$clock eq "ring_clk"} {
                set part "ring_clk flops"
            } else {
                set part [expr {$gates > 0 ? "gated flops" : "ungated flops"}]
            }
            set class($name) [list $part [breakdown_unit $name]]
        } elseif {[breakdown_unit $name] ne ""} {
            set class($name) [list logic [breakdown_unit $name]]
        } else {
            lappend unplaced $inst
        }
    }

    # Cells without a unit name take the unit of a neighbour, in rounds
    while {[llength $unplaced]} {
        set left {}
        foreach inst $unplaced {
            set unit ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {[info exists class($name)] && [lindex $class($name) 1] ni {"" shared}} {
                        set unit [lindex $class($name) 1]
                        break
                    }
                }
                if {$unit ne ""} {
                    break
                }
            }
            if {$unit eq ""} {
                lappend left $inst
            } else {
                set class([$inst getName]) [list logic $unit]
            }
        }
        if {[llength $left] == [llength $unplaced]} {
            foreach inst $left {
                set class([$inst getName]) [list logic ports]
            }
            break
        }
        set unplaced $left
    }
}

# Print the power of each class for one workload, and the ungated flops
proc breakdown_report {workload} {
    upvar #0 breakdown_class class
    set scene [sta::cmd_scene]
    array unset sum
    set cells 0
    foreach inst [get_cells *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {![info exists class($name)]} {
            error "no class for $name"
        }
        set key [join $class($name) |]
        set figures [sta::instance_power $inst $scene]
        if {[llength $figures] != 4} {
            error "no power for $name: $figures"
        }
        if {![info exists sum($key)]} {
            set sum($key) {0 0 0 0 0}
        }
        set sum($key) [lmap total $sum($key) value [concat 1 $figures] {expr {$total + $value}}]
        incr cells
    }
    foreach key [lsort [array names sum]] {
        lassign [split $key |] part unit
        lassign $sum($key) count internal switching leakage total
        puts [format "BREAKDOWN %s|%s|%s|%d|%.6g|%.6g|%.6g|%.6g" $workload $part $unit $count \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
    puts "BREAKDOWN_CELLS $workload $cells"
}

# List the ungated flops of clk, by register name
proc breakdown_ungated {} {
    upvar #0 breakdown_flop flop
    array unset registers
    foreach name [array names flop] {
        if {$flop($name) eq {0 clk}} {
            regsub {\\?\[\d+\\?\](\$\S*)?$} $name {} register
            regsub {\$_\S+$} $register {} register
            incr registers($register)
        }
    }
    foreach register [lsort [array names registers]] {
        puts "UNGATED $register $registers($register)"
    }
}
