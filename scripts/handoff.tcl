# Hand-off views of one corner

proc fail {message} {
    puts "handoff: $message"
    puts "handoff: FAIL"
    exit 1
}

foreach name {FINAL_ODB HANDOFF_DIR VIEW_CORNER VIEW_STEP LIB_FILES SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set out $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set spef $out/majuro_adt_$corner.spef
file mkdir $out/work

# Read the final layout with this corner's libraries only
# The clock gates' clock arcs are read from copies without their when
# condition, so that the gated registers stay in the mean clock arrival that
# the port budgets refer to in shift mode.
source scripts/util_liberty.tcl
foreach lib $::env(LIB_FILES) {
    if {[string match *SEQ* [file tail $lib]]} {
        if {[catch {ungated_liberty $lib $out/work} lib]} {
            fail $lib
        }
    }
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# Extract the parasitics
# The platform gives M8 and M9 no resistance, and the extractor stops
# without one, although only the supply straps use those layers.
if {$step eq "timing"} {
    foreach name {RCX_RULES OUTPUT_EDGE} {
        if {![info exists ::env($name)]} {
            fail "$name is not set"
        }
    }
    puts "handoff: extracting parasitics ($corner)"
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    puts "handoff: wrote [file tail $spef]"
}
if {![file isfile $spef]} {
    fail "missing $spef"
}
read_spef $spef

# Read the constraints with the tree built, as the flow and sign-off do
set ::clock_tree_built 1

if {$step ne "timing"} {
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $out/majuro_adt_${step}_$corner.sdc
    puts "handoff: wrote majuro_adt_${step}_$corner.sdc"
    exit 0
}

# Read the SDC without input drivers and port delays
# write_timing_model counts a port's driving cell into every arc from that
# port, the clock's included, and the integrator's drivers take its place.
# The port delays are left out so that the ports can be timed from ideal
# edges below. The commands are redefined in place, not renamed, because
# their global names are imports that would follow a renamed command.
foreach command {set_driving_cell set_input_delay set_output_delay} {
    proc ::sta::held_$command {args} [info body ::sta::$command]
    proc ::sta::$command {args} {}
}
read_sdc $::env(SDC_FILE)
foreach command {set_driving_cell set_input_delay set_output_delay} {
    proc ::sta::$command {args} [info body ::sta::held_$command]
}
write_sdc -no_timestamp $out/work/model_constraints_$corner.sdc
set file [open $out/work/model_constraints_$corner.sdc]
set written [read $file]
close $file
if {[regexp -line {^(set_driving_cell|set_input_delay|set_output_delay) .*} $written found]} {
    fail "the model's constraints still hold '$found'"
}

# Write the timer's model
puts "handoff: writing the timing model ($corner)"
set nominal $out/work/majuro_adt_${corner}_nominal.lib
write_timing_model -library_name majuro_adt_$corner -cell_name majuro_adt $nominal
set file [open $nominal]
set model [split [read $file] \n]
close $file

# Find each port's clock in the model
set clock_of {}
foreach line $model {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        dict set clock_of $pin $related
    }
}

# Time every port from an ideal edge of its clock
# write_timing_model leaves out set_timing_derate, so its figures are
# nominal, whereas sign-off derates cells and wires by 5% and the SRAM by
# 10%. The ports are timed here with the derates and no uncertainty, and
# the model's figures are replaced by these.
set_clock_uncertainty 0 [all_clocks]

# Time the resets' recovery against the tree as the model does. The SDC
# bounds them by a maximum delay that ignores clock latency instead, which
# the model can't express.
unset_path_exceptions -setup -from [get_ports {rst_n ring_rst_n}]
set clock_at {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_at [get_full_name $source] $clock
    }
}
dict for {pin related} $clock_of {
    set clock [dict get $clock_at $related]
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Return a port's figure for one arc and edge
proc figure {pin type edge} {
    set port [get_ports $pin]
    set period [get_property [dict get $::clock_at [dict get $::clock_of $pin]] period]
    switch $type {
        setup_rising { set value [expr {$period - [get_property $port slack_max_$edge]}] }
        hold_rising { set value [expr {-[get_property $port slack_min_$edge]}] }
        rising_edge {
            if {$::env(OUTPUT_EDGE) eq "early"} {
                set value [get_property $port slack_min_$edge]
            } else {
                set value [expr {$period - [get_property $port slack_max_$edge]}]
            }
        }
    }
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$pin has no $type path on the $edge edge"
    }
    return $value
}

# Return a table's value at one index by linear interpolation
proc interpolate {index values at} {
    set last [expr {[llength $index] - 1}]
    for {set upper 1} {$upper < $last && [lindex $index $upper] < $at} {incr upper} {}
    set x0 [lindex $index [expr {$upper - 1}]]
    set x1 [lindex $index $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# Replace the constraints and shift the clock-to-output tables
# Each table is shifted so that it gives the timed figure at the SDC's load
# plus the model's own pin capacitance, which the timer adds to the load.
# Liberty holds one delay for each arc, so the fast view carries the early
# clock-to-output, for hold at the top, and the others the late one.
set lines {}
set changed 0
set edge ""
foreach line $model {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(rise|fall)_constraint\(} $line -> edge
    regexp {^\s*cell_(rise|fall)\(} $line -> edge
    regexp {^\s*(?:rise|fall)_transition\(} $line -> edge
    if {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
        set index [split [string map {" " ""} $index] ,]
    }
    if {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values] && [info exists type]
            && $type in {setup_rising hold_rising rising_edge} && $edge ne ""} {
        set values [split [string map {" " ""} $values] ,]
        set value [figure $pin $type $edge]
        if {$type eq "rising_edge"} {
            set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]] + $pin_load}]
            set offset [expr {$value - [interpolate $index $values $load]}]
            set values [lmap entry $values { format %.5f [expr {$entry + $offset}] }]
        } else {
            set values [list [format %.5f $value]]
        }
        set line "${indent}values(\"[join $values ,]\");"
        set edge ""
        incr changed
    }
    if {[regexp {comment\s+:} $line]} {
        set line "  comment                        : \"majuro_adt, $corner corner, derated as signed off, $::env(OUTPUT_EDGE) clock-to-output\";"
    }
    lappend lines $line
}
set lib $out/majuro_adt_$corner.lib
set file [open $lib w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff: wrote majuro_adt_$corner.lib, $changed values timed with the derates"

# Write the corner-free views once
if {![info exists ::env(WRITE_SHARED)] || $::env(WRITE_SHARED) != 1} {
    exit 0
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/majuro_adt.v
puts "handoff: wrote majuro_adt.v"

# Return the obstruction lines of a LEF by layer
proc obstructions {file_name} {
    set file [open $file_name]
    set inside 0
    set found {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
            dict set found $layer {}
        } elseif {$inside && [regexp {^\s*RECT} $line]} {
            dict lappend found $layer $line
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        }
    }
    close $file
    return $found
}

# Write the abstract
# -bloat_occupied_layers covers each used layer in full, which suits M1 to
# M7 but would close M8 and M9 to the top's routing. Those two take the
# grid's own shapes from a second abstract instead, less the supply pins.
write_abstract_lef -bloat_occupied_layers $out/majuro_adt.lef
write_abstract_lef -bloat_factor 1 $out/work/majuro_adt_shapes.lef
set full [obstructions $out/majuro_adt.lef]
set shapes [obstructions $out/work/majuro_adt_shapes.lef]
file delete $out/work/majuro_adt_shapes.lef
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $units}]
            }]
            dict set pins "[[$box getTechLayer] getName] $corners" 1
        }
    }
}
set file [open $out/majuro_adt.lef]
set text [read $file]
close $file
set lines {}
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        lappend lines $line
        dict for {layer rects} $full {
            if {$layer in {M8 M9}} {
                set kept {}
                foreach rect [dict get $shapes $layer] {
                    set corners [lmap value [lrange $rect 1 4] { format %.3f $value }]
                    if {![dict exists $pins "$layer $corners"]} {
                        lappend kept $rect
                    }
                }
                set rects $kept
            }
            if {[llength $rects]} {
                lappend lines "    LAYER $layer ;" {*}$rects
            }
        }
        lappend lines "  END"
        set skip 1
        continue
    }
    if {[info exists skip]} {
        if {[regexp {^\s*END\s*$} $line]} {
            unset skip
        }
        continue
    }
    lappend lines $line
}
set file [open $out/majuro_adt.lef w]
puts -nonewline $file [join $lines \n]
close $file
puts "handoff: wrote majuro_adt.lef"
