# Clock tree procedures shared by the flow's hooks and the own scripts
# (flow/scripts/post_cts.tcl, flow/scripts/eco_clock.tcl,
# scripts/clock_report.tcl)

# Return the rising clock arrivals at a pin at one corner, late (max) or
# early (min), in ps: a list of {clock arrival propagated}, one for each
# clock tag, propagated being 1 for a propagated clock
proc clock_arrivals {pin corner side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {^\S+ (\S+) \S+ (\S+) } $tag -> path_corner clock] && $path_corner eq $corner} {
            lappend found [list $clock [expr {[$path arrival] * 1e12}] \
                               [regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop\)} $tag]]
        }
    }
    $paths finish
    return $found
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
# or backward from outputs, leaving out SRAMs and clock gates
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

# Return the tree cells above a clock net, nearest first: the buffers and
# clock gates up to the first driver that is neither
proc clock_cells_above {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } else {
            break
        }
        lappend cells $driver
        set net [[$driver findITerm $input] getNet]
    }
    return $cells
}

# Return the clock gate above a clock net, through tree buffers, or NULL
proc gate_above {net} {
    foreach cell [clock_cells_above $net] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return $cell
        }
    }
    return NULL
}
