# Fan-in cones of the changed registers

source [file dirname [info script]]/threshold_util.tcl

read_db $::env(CONE_NETLIST_ODB)
set block [ord::get_db_block]

# Name a net by what drives it
# Registers and ports keep their names in the routed database, while gate
# and net names of a new synthesis don't, so a cone ends where a register,
# a clock gate or a port drives it.
proc cone_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    utl::error FLW 970 "Net [$net getName] has no driver."
}

# Walk back from the D pin of each register
set cells [dict create]
set nets [dict create]
set loads {}
set queue {}
# CONE_REGISTERS is a regular expression on the unescaped register names
set pattern "^$::env(CONE_REGISTERS)\$"
foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    lappend loads [list [$inst getName] D [$net getName]]
    lappend queue $net
}
if {[llength $loads] == 0} {
    utl::error FLW 971 "No register matches $::env(CONE_REGISTERS)."
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
        continue
    }
    lassign [cone_source $net] driver pin
    if {$driver eq "port"} {
        dict set nets [$net getName] [list port $pin]
        continue
    }
    if {[cone_end $driver]} {
        dict set nets [$net getName] [list pin [$driver getName] $pin]
        continue
    }
    dict set nets [$net getName] [list net]
    if {[dict exists $cells [$driver getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if {[$iterm isInputSignal]} {
            lappend queue $pin_net
        }
    }
    dict set cells [$driver getName] [list [[$driver getMaster] getName] $pins]
}

# Write the cones for the ECO
set out [open $::env(CONE_FILE) w]
puts $out "# Written by eco/threshold_cone.tcl from $::env(CONE_NETLIST_ODB)"
puts $out [list set cone_cells $cells]
puts $out [list set cone_nets $nets]
puts $out [list set cone_loads $loads]
close $out

set masters [dict create]
dict for {name cell} $cells {
    dict incr masters [lindex $cell 0]
}
set sources [dict create]
dict for {name net} $nets {
    dict incr sources [lindex $net 0]
}
puts "Cone: [dict size $cells] cells, [dict size $nets] nets ($sources), [llength $loads] register inputs"
puts "Cone cells: $masters"
