# Scan netlist tracing

# Return the only signal input of a buffer or inverter, else NULL
proc scan_single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return NULL
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# Return the output of a buffer or inverter, else NULL
proc scan_single_output {inst} {
    if {[scan_single_input $inst] eq "NULL"} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a pin back through buffers, inverters and clock gates
# Returns {port NAME}, {flop INST} or {} for any other driver, an SRAM too.
proc scan_trace_back {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver NULL
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver $load
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return {}
        } elseif {[string match ICG* [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[$master isSequential]} {
            return [list flop $inst]
        } else {
            set iterm [scan_single_input $inst]
            if {$iterm eq "NULL"} {
                return {}
            }
        }
    }
}

# Return the clock port that reaches a flop's CLK pin, or ""
proc scan_clock_of {inst} {
    set source [scan_trace_back [$inst findITerm CLK]]
    if {[lindex $source 0] eq "port"} {
        return [lindex $source 1]
    }
    return ""
}

# Tell whether a flop is the first stage of a synchronizer
# Its D comes, through buffers or inverters at most, from a flop of another
# clock or from a flop that has no scan twin (a reset synchronizer stage).
proc scan_is_first_stage {inst clock} {
    set source [scan_trace_back [$inst findITerm D]]
    if {[lindex $source 0] ne "flop"} {
        return 0
    }
    set driver [lindex $source 1]
    if {![string match SDFH* [[$driver getMaster] getName]]} {
        return 1
    }
    return [expr {[scan_clock_of $driver] ne $clock}]
}

# Follow a net forward through buffers and inverters to its scan loads
# Returns the SI pins and output ports that the net reaches.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
                continue
            }
            set output [scan_single_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Move a first stage away from the chain's end
proc scan_clear_chain_end {chain first_stages} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $chain $index]]} {
            set inst [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    utl::error FLW 921 "Every flop of a chain is a synchronizer first stage."
}

# Return a flop's QN net, creating it if QN is open
proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}
