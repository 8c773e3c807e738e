# Threshold ECO helpers

# Tell whether a cell ends a fan-in cone: a macro, a register or a clock gate
proc cone_end {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] ||
                  [string match ICG* [$master getName]]}]
}

proc eco_figures {when} {
    puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew and %d capacitance violations" \
              $when [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
              [total_negative_slack -min] [sta::max_slew_violation_count] \
              [sta::max_capacitance_violation_count]]
}

# Return the names of a list file, a line each, as a dictionary
proc read_names {path} {
    set file [open $path]
    set names [dict create]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set names $name 1
    }
    close $file
    return $names
}
