# Hand-off view check

proc report {item passed detail} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts "check_views: $item: $verdict, $detail"
}

proc stop {message} {
    puts "check_views: $::step: FAIL, $message"
    exit 1
}

# Return the first few entries of a list
proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

# Return a port's side by the edge that its shape touches
proc side {x0 y0 x1 y1 width height} {
    if {$x0 == 0} { return W }
    if {$x1 == $width} { return E }
    if {$y0 == 0} { return S }
    if {$y1 == $height} { return N }
    return inside
}

foreach name {CHECK_STEP VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_views: FAIL, $name is not set"
        exit 1
    }
}
set step $::env(CHECK_STEP)
set views $::env(VIEWS_DIR)
set results $views/check
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}

# Abstract against the database
if {$step eq "layout"} {
    read_db $::env(FINAL_ODB)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {[catch {read_lef $views/majuro_adt.lef} message]} {
        stop "can't read majuro_adt.lef: $message"
    }
    set master [[ord::get_db] findMaster majuro_adt]
    if {$master eq "NULL"} {
        stop "majuro_adt.lef holds no macro majuro_adt"
    }
    puts "check_views: read majuro_adt.lef beside [file tail $::env(FINAL_ODB)]"

    # Compare the outline
    set die [$block getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    report "lef size" [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
        "[expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um,\
         database [expr {$width / double($units)}] x [expr {$height / double($units)}] um"

    # Collect the pins of both
    # A shape is {layer x0 y0 x1 y1} in database units from the outline's
    # lower left corner.
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        dict set database $name "[$bterm getIoType] [$bterm getSigType]"
        dict set database_shapes $name {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend database_shapes $name [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
    }
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        dict set abstract $name "[$mterm getIoType] [$mterm getSigType]"
        dict set abstract_shapes $name {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend abstract_shapes $name [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Compare names, directions and use
    set missing [lmap name [dict keys $database] { if {[dict exists $abstract $name]} continue; set name }]
    set extra [lmap name [dict keys $abstract] { if {[dict exists $database $name]} continue; set name }]
    set detail "[dict size $abstract] pins, database [dict size $database]"
    if {[llength $missing]} { append detail ", missing [some $missing]" }
    if {[llength $extra]} { append detail ", not in the database [some $extra]" }
    report "lef pin names" [expr {![llength $missing] && ![llength $extra]}] $detail
    set differ {}
    dict for {name kind} $abstract {
        if {[dict exists $database $name] && $kind ne [dict get $database $name]} {
            lappend differ "$name ($kind, database [dict get $database $name])"
        }
    }
    report "lef pin directions" [expr {![llength $differ]}] \
        [expr {[llength $differ] ? "differ: [some $differ]" : "input, output and supply use as in the database"}]

    # Compare the signal pins' shapes, layers and sides
    # Sides follow the interface document: west_* on the west edge, east_*
    # on the east edge, every other signal on the north edge.
    set moved {}
    set wrong_side {}
    set layers {}
    dict for {name kind} $abstract {
        if {![string match "* SIGNAL" $kind] || ![dict exists $database $name]} continue
        if {[lsort [dict get $abstract_shapes $name]] ne [lsort [dict get $database_shapes $name]]} {
            lappend moved $name
        }
        switch -glob $name {
            west_* { set expected W }
            east_* { set expected E }
            default { set expected N }
        }
        foreach shape [dict get $abstract_shapes $name] {
            lassign $shape layer x0 y0 x1 y1
            dict incr layers "$layer [side $x0 $y0 $x1 $y1 [$master getWidth] [$master getHeight]]"
            if {[side $x0 $y0 $x1 $y1 [$master getWidth] [$master getHeight]] ne $expected} {
                lappend wrong_side "$name ([side $x0 $y0 $x1 $y1 [$master getWidth] [$master getHeight]], not $expected)"
            }
        }
    }
    report "lef pin shapes" [expr {![llength $moved]}] \
        [expr {[llength $moved] ? "differ from the database: [some $moved]" : "every signal pin's layer and rectangle as in the database"}]
    report "lef pin sides" [expr {![llength $wrong_side]}] \
        [expr {[llength $wrong_side] ? [some $wrong_side] : "west_* W, east_* E, the rest N"}]
    set detail [join [lmap {key count} $layers { string cat "$count on $key" }] ", "]
    set off_layer [lmap {key count} $layers { if {[lindex $key 0] in {M4 M5}} continue; set key }]
    report "lef pin layers" [expr {![llength $off_layer]}] $detail

    # Check the obstructions
    # M1 to M7 must be covered over everything the block holds. M8 and M9
    # carry the supply grid and must leave most of the area to the top.
    set content [$block getBBox]
    set covered {}
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$content xMin] - [$die xMin] && [$box yMin] <= [$content yMin] - [$die yMin]
                && [$box xMax] >= [$content xMax] - [$die xMin] && [$box yMax] >= [$content yMax] - [$die yMin]} {
            dict set covered $layer 1
        }
        dict incr obstructed $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    set open_layers {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $covered $layer]} {
            lappend open_layers $layer
        }
    }
    report "lef obstructions M1-M7" [expr {![llength $open_layers]}] \
        [expr {[llength $open_layers] ? "not covered in full: [join $open_layers {, }]" : "each layer covered in full"}]
    set shares {}
    set closed {}
    foreach layer {M8 M9} {
        set share 0.0
        if {[dict exists $obstructed $layer]} {
            set share [expr {double([dict get $obstructed $layer]) / $width / $height}]
        }
        lappend shares "$layer [format %.1f [expr {100 * $share}]]%"
        if {$share > 0.5} {
            lappend closed $layer
        }
    }
    report "lef obstructions M8-M9" [expr {![llength $closed]}] "obstructed share [join $shares {, }], at most 50%"

    # Check the supply pins
    set supply_detail {}
    set supply_passed 1
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $abstract $name]} {
            set supply_passed 0
            lappend supply_detail "$name missing"
            continue
        }
        set pin_layers [lsort -unique [lmap shape [dict get $abstract_shapes $name] { lindex $shape 0 }]]
        if {$pin_layers ne "M9" || ![string match "* $use" [dict get $abstract $name]]
                || [lsort [dict get $abstract_shapes $name]] ne [lsort [dict get $database_shapes $name]]} {
            set supply_passed 0
        }
        lappend supply_detail "$name [llength [dict get $abstract_shapes $name]] shapes on [join $pin_layers /]"
    }
    report "lef supply pins" $supply_passed "[join $supply_detail {, }], as in the database"

    # Write the database's netlist figures for the netlist check
    set file [open $results/database.tcl w]
    set ports {}
    dict for {name kind} $database {
        if {[string match "* SIGNAL" $kind]} {
            dict set ports $name [string tolower [lindex $kind 0]]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set logical 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set logical 1
            }
        }
        if {$logical} {
            dict incr cells [[$inst getMaster] getName]
        }
    }
    puts $file [list set database_ports $ports]
    puts $file [list set database_cells $cells]
    close $file
    puts "check_views: layout done"
    exit 0
}

foreach name {LIB_FILES VIEW_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

# Return the SDC's commands, one a line
proc commands {file_name} {
    set file [open $file_name]
    set text [read $file]
    close $file
    return [lmap line [split [string map [list "\\\n" " "] $text] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        string trim $line
    }]
}

# Return every port's setup and hold slack on each edge in ps
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        dict set slacks [get_full_name $port] [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            get_property $port $property
        }]
    }
    return $slacks
}

suppress_msg 1212
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read back an SDC with the netlist alone
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_verilog $views/majuro_adt.v
    link_design majuro_adt
    set sdc $views/majuro_adt_${mode}_$corner.sdc
    if {[catch {read_sdc $sdc} message]} {
        report "sdc $mode $corner read" 0 $message
    } else {
        write_sdc -no_timestamp $results/${mode}_${corner}_back.sdc
        set passed [expr {[commands $sdc] eq [commands $results/${mode}_${corner}_back.sdc]}]
        report "sdc $mode $corner read" $passed "[llength [commands $sdc]] commands,\
            [expr {$passed ? "written back unchanged" : "written back otherwise"}]"
    }
    puts "check_views: sdc $mode $corner done"
    exit 0
}

# Time the final netlist flat with this corner's parasitics
if {$step eq "flat"} {
    read_verilog $views/majuro_adt.v
    link_design majuro_adt
    puts "check_views: read majuro_adt.v ($corner libraries)"

    # Compare ports and instances with the database
    if {[info exists ::env(CHECK_NETLIST)]} {
        source $results/database.tcl
        set ports {}
        foreach port [get_ports *] {
            dict set ports [get_full_name $port] [get_property $port direction]
        }
        set differ {}
        foreach name [lsort -unique [concat [dict keys $ports] [dict keys $database_ports]]] {
            set here [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
            set there [expr {[dict exists $database_ports $name] ? [dict get $database_ports $name] : "missing"}]
            if {$here ne $there} {
                lappend differ "$name ($here, database $there)"
            }
        }
        report "netlist ports" [expr {![llength $differ]}] \
            "[dict size $ports] ports[expr {[llength $differ] ? ", differ: [some $differ]" : ", names and directions as in the database"}]"
        set cells {}
        foreach cell [get_cells *] {
            dict incr cells [get_property $cell ref_name]
        }
        set differ {}
        set total 0
        foreach name [lsort -unique [concat [dict keys $cells] [dict keys $database_cells]]] {
            set here [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}]
            set there [expr {[dict exists $database_cells $name] ? [dict get $database_cells $name] : 0}]
            incr total $here
            if {$here != $there} {
                lappend differ "$name $here (database $there)"
            }
        }
        report "netlist instances" [expr {![llength $differ]}] \
            "$total instances of [dict size $cells] cells[expr {[llength $differ] ? ", differ: [some $differ]" : ", each count as in the database"}]"
    }

    # Annotate every net
    # A driver without a load (an open clock-tree dummy, an unused tie cell,
    # an unread input) has no wire and so no parasitics.
    read_spef $views/majuro_adt_$corner.spef
    report_parasitic_annotation -report_unannotated > $results/annotation_$corner.txt
    set file [open $results/annotation_$corner.txt]
    set lines [split [read $file] \n]
    close $file
    set unannotated ""
    set partial ""
    set loaded {}
    set open 0
    foreach line $lines {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set partial $count
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $name]
            }
            set loads {}
            if {$net ni {"" NULL}} {
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {[llength $loads]} {
                lappend loaded $name
            } else {
                incr open
            }
        }
    }
    if {$unannotated eq "" || $partial eq ""} {
        report "spef $corner" 0 "report_parasitic_annotation gave no count"
    } else {
        report "spef $corner" [expr {![llength $loaded] && $partial == 0 && $open == $unannotated}] \
            "[llength [get_nets *]] nets, $unannotated drivers without parasitics ($open drive no load),\
             $partial partly annotated[expr {[llength $loaded] ? ", loaded nets without parasitics: [some $loaded]" : ""}]"
    }

    # Write the port timing constraints from the functional SDC
    # Both the flat netlist and the top time each clocked port from an ideal
    # edge of its clock, without driver. The SDC's port budgets refer to
    # registers inside the macro, which the top lacks, and clock
    # reconvergence against such a register would count in the flat timing
    # only. The derates go to the flat timing alone, as the model carries them.
    set sdc $views/majuro_adt_func_$corner.sdc
    set flat_lines {}
    set top_lines {}
    set dropped {}
    set compared_ports {}
    set probes {}
    set held {}
    foreach command [commands $sdc] {
        regexp {^\S+} $command verb
        if {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_load}} {
            lappend flat_lines $command
            lappend top_lines $command
        } elseif {$verb eq "set_case_analysis"} {
            lappend flat_lines $command
            lappend top_lines $command
            regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port
            lappend held $port
        } elseif {$verb eq "set_timing_derate"} {
            lappend flat_lines $command
        } elseif {$verb in {set_input_delay set_output_delay}
                && [regexp {\-clock (\[get_clocks \{[^\}]+\}\]) .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
            dict set probes $port "$verb 0 -clock $clock \[get_ports {$port}\]"
        } else {
            dict incr dropped $verb
        }
    }
    dict for {port probe} $probes {
        lappend flat_lines $probe
        lappend top_lines $probe
        lappend compared_ports $port
    }
    foreach {name lines} [list flat $flat_lines top $top_lines] {
        set file [open $results/${name}_$corner.sdc w]
        puts $file [join $lines \n]
        close $file
    }
    puts "check_views: wrote flat_$corner.sdc and top_$corner.sdc from [file tail $sdc],\
        left out: [join [lmap {verb count} $dropped { string cat "$count $verb" }] {, }]"

    # Time the ports flat
    # A port under case analysis, and an input that drives no load, has no
    # path to compare.
    if {[catch {read_sdc $results/flat_$corner.sdc} message]} {
        stop "can't read flat_$corner.sdc: $message"
    }
    set flat_slacks [port_slacks]
    set kept {}
    set unloaded {}
    foreach port [lsort -unique $compared_ports] {
        if {$port in $held} continue
        if {[get_property [get_ports $port] direction] eq "input"
                && ![llength [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]]} {
            lappend unloaded $port
            continue
        }
        lappend kept $port
    }
    set file [open $results/flat_$corner.tcl w]
    puts $file [list set flat_slacks $flat_slacks]
    puts $file [list set clocked_ports $kept]
    close $file
    puts "check_views: timed [llength $kept] clocked ports flat, left out [llength [lsort -unique $held]] under case analysis\
        and [llength $unloaded] unloaded inputs ([some $unloaded])"
    puts "check_views: flat $corner done"
    exit 0
}

# Time the model as a black box in a small top
if {$step eq "top"} {
    set tolerance $::env(TOLERANCE_PS)
    set edge $::env(OUTPUT_EDGE)
    set model $views/majuro_adt_$corner.lib
    if {[info exists ::env(MODEL_FILE)]} {
        set model $::env(MODEL_FILE)
    }
    if {[catch {read_liberty $model} message]} {
        stop "can't read [file tail $model]: $message"
    }
    if {[catch {
        read_verilog $::env(TOP_FILE)
        link_design handoff_top
    } message]} {
        stop "can't link the top with [file tail $model]: $message"
    }
    report "liberty $corner read" 1 "[file tail $model] linked as u_macro in [file tail $::env(TOP_FILE)]"
    if {[catch {read_sdc $results/top_$corner.sdc} message]} {
        stop "can't read top_$corner.sdc: $message"
    }
    set top_slacks [port_slacks]
    source $results/flat_$corner.tcl

    # Compare every clocked port's slack on each edge, by port group
    # The model holds one clock-to-output for each arc, so outputs are
    # compared in the check that this corner's view serves.
    set groups {}
    set compared 0
    dict for {name flat} $flat_slacks {
        if {$name ni $clocked_ports} continue
        set direction [get_property [get_ports $name] direction]
        set group [regsub {\[\d+\]$} $name ""]
        set figures {{0 setup} {1 setup} {2 hold} {3 hold}}
        if {$direction eq "output"} {
            set figures [expr {$edge eq "early" ? {{2 hold} {3 hold}} : {{0 setup} {1 setup}}}]
        }
        foreach figure $figures {
            lassign $figure index check
            set flat_slack [lindex $flat $index]
            set top_slack [lindex [dict get $top_slacks $name] $index]
            if {![string is double -strict $flat_slack] || abs($flat_slack) > 1e6} continue
            if {![string is double -strict $top_slack] || abs($top_slack) > 1e6} {
                set top_slack unconstrained
                set difference 1e9
            } else {
                set difference [expr {$top_slack - $flat_slack}]
            }
            incr compared
            set key "$group $check"
            if {![dict exists $groups $key]} {
                dict set groups $key [list $flat_slack $top_slack 0.0]
            }
            lassign [dict get $groups $key] worst_flat worst_top worst_difference
            set worst_flat [expr {min($worst_flat, $flat_slack)}]
            if {$top_slack eq "unconstrained" || $worst_top eq "unconstrained"} {
                set worst_top unconstrained
            } else {
                set worst_top [expr {min($worst_top, $top_slack)}]
            }
            if {abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
            }
            dict set groups $key [list $worst_flat $worst_top $worst_difference]
        }
    }
    puts [format "check_views: %-16s %-6s %12s %12s %12s" group check "flat worst" "top worst" "worst diff"]
    set worst 0.0
    set over {}
    foreach key [lsort [dict keys $groups]] {
        lassign [dict get $groups $key] flat_slack top_slack difference
        if {[string is double -strict $top_slack]} {
            set top_slack [format %.2f $top_slack]
        }
        puts [format "check_views: %-16s %-6s %12.2f %12s %12.2f" {*}$key $flat_slack $top_slack \
            [expr {abs($difference) < 0.005 ? 0.0 : $difference}]]
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        if {abs($difference) > $tolerance} {
            lappend over [lindex $key 0]
        }
    }
    report "liberty $corner ports" [expr {$compared > 0 && ![llength $over]}] \
        "$compared port figures in [dict size $groups] groups, worst difference [format %.2f [expr {abs($worst) < 0.005 ? 0.0 : $worst}]] ps,\
         tolerance $tolerance ps[expr {[llength $over] ? ", over in [some $over]" : ""}]"
    puts "check_views: top $corner done"
    exit 0
}
stop "unknown step"
