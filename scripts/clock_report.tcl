# Clock tree figures

proc fail {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
    exit 1
}

source scripts/util_clock.tcl

# Return {clock arrival} of the rising edge at a pin, in ps, at one corner
# The arrival is the late one at the slow corner and the early one at the
# fast corner. A clock that is not propagated gives no figure.
proc rise_arrival {pin corner side} {
    set found {}
    foreach entry [clock_arrivals $pin $corner $side] {
        lassign $entry clock arrival propagated
        if {$propagated} {
            lappend found [list $clock $arrival]
        }
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [lindex $found 0]
}

# Return min, mean and max of a list
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}

# Check the inputs
foreach name {DESIGN_FILE FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set design_file $::env(DESIGN_FILE)
set sdc_file flow/constraints/majuro_adt_func.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set spef_file ""
if {[info exists ::env(SPEF_FILE)]} {
    set spef_file $::env(SPEF_FILE)
}
foreach file [concat $design_file $sdc_file $spef_file] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the Liberty of both corners, as the flow does
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {library date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            lappend files {*}[glob -nocomplain \
                $platform/lib/NLDM/asap7sc7p5t_${library}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    lappend files $platform/lib/NLDM/fakeram_256x64.lib
    if {[llength $files] != 16} {
        fail "expected 16 Liberty files at the $corner corner, found [llength $files]"
    }
    foreach file $files {
        if {[catch {read_liberty -corner $corner $file} message]} {
            fail "cannot read $file: $message"
        }
    }
}

# Read the design with the built tree
puts "clock_report: reading $design_file"
if {[catch {read_db $design_file} message]} {
    fail "cannot read $design_file: $message"
}
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
puts "clock_report: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    fail "cannot read $sdc_file: $message"
}
if {$spef_file ne ""} {
    puts "clock_report: reading $spef_file at both corners"
    foreach corner {slow fast} {
        if {[catch {read_spef -corner $corner $spef_file} message]} {
            fail "cannot read $spef_file: $message"
        }
    }
} else {
    puts "clock_report: estimating parasitics from placement"
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Sort the flop clock pins by clock, and find each column's weight registers
set flops [dict create]
set weights [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    dict lappend flops all $pin
    if {[regexp {^gen_column\[(\d+)\]\.u_column/gen_row\[\d+\]\.weight\[} $name -> column]} {
        dict lappend weights $column $pin
    }
}
if {![dict exists $flops all]} {
    fail "no flip-flops found"
}

# Find the SRAM clock pins by column
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^gen_column\[(\d+)\]} $name -> column]} {
            fail "SRAM $name belongs to no column"
        }
        dict set srams $column [get_pins "$name/clk"]
    }
}
if {[dict size $srams] != 8 || [dict size $weights] != 8} {
    fail "found [dict size $srams] SRAMs and weight registers of [dict size $weights] columns, expected 8 of each"
}

# Report insertion delay and skew at the flops, by clock and corner
set missing 0
set skews [dict create]
puts "clock_report: insertion delay at the flops (ps), late at slow, early at fast"
puts [format "  %-9s %-6s %7s %8s %8s %8s %8s" clock corner flops min mean max skew]
foreach {corner side} {slow max fast min} {
    set latencies [dict create]
    foreach pin [dict get $flops all] {
        set arrival [rise_arrival $pin $corner $side]
        if {![llength $arrival]} {
            incr missing
            continue
        }
        dict lappend latencies {*}$arrival
    }
    foreach clock {clk ring_clk} {
        if {![dict exists $latencies $clock]} {
            fail "no propagated $clock arrival at the $corner corner"
        }
        set values [dict get $latencies $clock]
        lassign [spread $values] low mean high
        puts [format "  %-9s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
            $low $mean $high [expr {$high - $low}]]
        dict set skews $clock $corner [expr {$high - $low}]
    }
}
if {$missing} {
    fail "$missing flop clock pins have no single propagated arrival"
}

# Hold the core clock's skew to 5% of the period at the slow corner
set skew_limit 44.55
if {[dict get $skews clk slow] > $skew_limit} {
    fail [format "clk skew %.1f ps at the slow corner is over %.2f ps" [dict get $skews clk slow] $skew_limit]
}

# Find the registers on port paths of the core clock
# Walk the netlist from the west and scan inputs forward, and from the east
# and scan outputs backward, through logic up to the first flops.
set port_registers [dict create]
foreach inst [concat [port_flops {west_* scan_in*} forward] [port_flops {east_* scan_out*} backward]] {
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/CLK"]
    if {[llength $pin]} {
        dict set port_registers [get_full_name $pin] $pin
    }
}
if {![dict size $port_registers]} {
    fail "no registers on port paths"
}

# Report their distance from the mean arrival of the core clock
puts "clock_report: [dict size $port_registers] registers on port paths, against the mean of clk (ps)"
foreach {corner side} {slow max fast min} {
    set values {}
    foreach pin [dict get $flops all] {
        set arrival [rise_arrival $pin $corner $side]
        if {[lindex $arrival 0] eq "clk"} {
            lappend values [lindex $arrival 1]
        }
    }
    set mean [lindex [spread $values] 1]
    set worst 0.0
    set worst_pin ""
    dict for {name pin} $port_registers {
        set arrival [rise_arrival $pin $corner $side]
        if {[lindex $arrival 0] ne "clk"} {
            continue
        }
        set offset [expr {[lindex $arrival 1] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $name
        }
    }
    puts [format "  %-6s mean %7.1f, farthest %+7.1f at %s" $corner $mean $worst $worst_pin]
}

# Report each SRAM's clock against its column's weight registers
puts "clock_report: SRAM clock arrival against the column's weight registers (ps)"
puts [format "  %-6s %9s %9s %9s %9s %9s %9s" column "SRAM slow" "regs slow" offset "SRAM fast" "regs fast" offset]
set late {}
foreach column [lsort -integer [dict keys $srams]] {
    set row [list $column]
    foreach {corner side} {slow max fast min} {
        set sram [rise_arrival [dict get $srams $column] $corner $side]
        if {![llength $sram]} {
            fail "no $corner clock arrival at the SRAM of column $column"
        }
        set registers {}
        foreach pin [dict get $weights $column] {
            lappend registers [lindex [rise_arrival $pin $corner $side] 1]
        }
        set mean [lindex [spread $registers] 1]
        lappend row [lindex $sram 1] $mean [expr {[lindex $sram 1] - $mean}]
    }
    puts [format "  %-6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    foreach {corner offset} [list slow [lindex $row 3] fast [lindex $row 6]] {
        if {$offset > 0.0} {
            lappend late [format "column %d by %.1f ps at the %s corner" $column $offset $corner]
        }
    }
}
if {[llength $late]} {
    fail "SRAM clocks later than their weight registers: [join $late {, }]"
}

# Check that each SRAM gate hangs below its column's unit gate
foreach column [lsort -integer [dict keys $srams]] {
    set gate [net_driver [[sta::sta_to_db_pin [dict get $srams $column]] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        fail "the SRAM of column $column has no clock gate of its own"
    }
    set above [lmap cell [clock_cells_above [[$gate findITerm CLK] getNet]] {
        string map {\\ ""} [$cell getName]
    }]
    if {[lsearch -regexp $above "^gen_column\\\[$column\\\]\[./\]u_gate_column\[./\]"] < 0} {
        fail "the SRAM gate of column $column does not hang below gen_column\[$column\].u_gate_column"
    }
}
puts "clock_report: every SRAM clock is at or ahead of its weight registers, below its column's unit gate"

# Count the hold buffers that timing repair inserted
# Buffers inserted below a module take its path in their name.
proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold\d+$} [$inst getName]]
}

set hold 0
set tree 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        incr hold
    } elseif {[regexp {(^|/)(clkbuf|clkload|delaybuf)} [$inst getName]]} {
        incr tree
    }
}
if {$tree == 0} {
    fail "no clock tree buffers in $design_file"
}
puts "clock_report: $tree clock tree buffers and loads, $hold hold buffers"

# Classify the hold buffers by the endpoint of their chain
# A scan path counts by where its two flops' clock paths part: on one leaf
# net, below one clock gate, or higher up the tree.
proc gate_of {inst} {
    set gate [gate_above [[$inst findITerm CLK] getNet]]
    return [expr {$gate eq "NULL" ? "" : [$gate getName]}]
}
set classes [dict create]
foreach class {"SRAM input" "output port" "flop data" "scan, same leaf" "scan, same gate" \
        "scan, apart" "scan, other source" "logic"} {
    dict set classes $class 0
}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set source [net_driver [[$inst findITerm A] getNet]]
    if {$source ne "NULL" && [is_hold_buffer $source]} {
        continue
    }

    # Walk the chain of hold buffers to its loads
    set count 0
    set pending [list $inst]
    set loads {}
    while {[llength $pending]} {
        set pending [lassign $pending buffer]
        incr count
        set net [[$buffer findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend loads port
        }
    }

    # Take the class of the load that ranks first
    set found {}
    foreach load $loads {
        if {$load eq "port"} {
            lappend found "output port"
            continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        set pin [[$load getMTerm] getName]
        if {[$master isBlock]} {
            lappend found "SRAM input"
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} {
                lappend found "scan, other source"
            } elseif {[[$source findITerm CLK] getNet] eq [[$load_inst findITerm CLK] getNet]} {
                lappend found "scan, same leaf"
            } elseif {[gate_of $source] ne "" && [gate_of $source] eq [gate_of $load_inst]} {
                lappend found "scan, same gate"
            } else {
                lappend found "scan, apart"
            }
        } elseif {[$master isSequential]} {
            lappend found "flop data"
        } else {
            lappend found "logic"
        }
    }
    set class "none"
    foreach candidate [dict keys $classes] {
        if {$candidate in $found} {
            set class $candidate
            break
        }
    }
    if {$class eq "none"} {
        fail "hold buffer [$inst getName] drives no load"
    }
    dict incr classes $class $count
}
puts "clock_report: hold buffers by the endpoint of their chain"
dict for {class count} $classes {
    puts [format "  %-20s %5d" $class $count]
}
if {[tcl::mathop::+ {*}[dict values $classes]] != $hold} {
    fail "classified [tcl::mathop::+ {*}[dict values $classes]] of $hold hold buffers"
}
puts "clock_report: [dict get $classes {SRAM input}] of the hold buffers drive SRAM inputs"
puts "clock_report: PASS"
