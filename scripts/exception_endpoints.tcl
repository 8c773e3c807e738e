# Endpoints under the timing exceptions

proc fail {message} {
    puts "$::label $message"
    puts "exception_endpoints: FAIL"
    exit 1
}

# Return a count and its noun, singular for one
proc count {number noun} {
    if {$number == 1} {
        set noun [regsub {s$} $noun ""]
    }
    return "$number $noun"
}

fconfigure stdout -buffering line
set label "exception_endpoints:"
set started [clock seconds]

# Check the inputs
foreach name {DESIGN_FILE SPEF_FILE FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set design_file $::env(DESIGN_FILE)
set spef_file $::env(SPEF_FILE)
set sdc_files [dict create func flow/constraints/majuro_adt_func.sdc shift flow/constraints/majuro_adt_shift.sdc]
foreach {mode name} {func FUNC_SDC shift SHIFT_SDC} {
    if {[info exists ::env($name)]} {
        dict set sdc_files $mode $::env($name)
    }
}
foreach file [list $design_file $spef_file {*}[dict values $sdc_files]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

if {![info exists ::env(EXCEPTION_VIEW)]} {
    # Count each view in a session of its own
    # One session cannot read a second SDC, because sdc.tcl refuses to
    # replace an input delay that has a reference pin.
    proc run_view {view {lines {}}} {
        set ::env(EXCEPTION_VIEW) $view
        set ::env(EXCEPTION_LINES) $lines
        set threads [thread_count]
        set session [open [list | openroad -no_init -threads $threads -exit [info script] 2>@1] r]
        set result [dict create counted {} absent {}]
        while {[gets $session line] >= 0} {
            puts $line
            set prefix "^exception_endpoints: $view: "
            if {[regexp "${prefix}line (\\d+) .*: (\\d+) endpoints? " $line -> number endpoints]} {
                dict lappend result counted $number $endpoints
            } elseif {[regexp "${prefix}line (\\d+) .*: case analysis, no endpoint$" $line -> number]} {
                dict lappend result counted $number 0
            } elseif {[regexp "${prefix}line (\\d+) .*: not in this view$" $line -> number]} {
                dict lappend result absent $number
            } elseif {[regexp "${prefix}(\\d+) exceptions?, (\\d+) endpoints?$" $line -> exceptions endpoints]} {
                dict set result exceptions $exceptions
                dict set result endpoints $endpoints
            }
        }
        if {[catch {close $session} message]} {
            fail "the $view view failed"
        }
        if {![dict exists $result exceptions]} {
            fail "the $view view gave no total"
        }
        return $result
    }

    set func [run_view func]
    set shift [run_view shift]

    # Count the func SDC's flow-only exceptions in the flow's view
    set flow_lines [dict get $func absent]
    if {[llength [dict get $shift absent]]} {
        fail "lines [join [dict get $shift absent] {, }] of [dict get $sdc_files shift] apply in no view"
    }
    set flow [dict create counted {} exceptions 0 endpoints 0]
    if {[llength $flow_lines]} {
        set flow [run_view flow $flow_lines]
        set missing {}
        foreach number $flow_lines {
            if {![dict exists [dict get $flow counted] $number]} {
                lappend missing $number
            }
        }
        if {[llength $missing]} {
            fail "lines [join $missing {, }] of [dict get $sdc_files func] apply in no view"
        }
    }

    # Add up the modes
    set exceptions [expr {[dict get $func exceptions] + [dict get $shift exceptions]}]
    set endpoints [expr {[dict get $func endpoints] + [dict get $shift endpoints]}]
    puts "exception_endpoints: func and shift: [count $exceptions exceptions], [count $endpoints {excepted endpoints}]"
    puts "exception_endpoints: flow only: [count [dict get $flow exceptions] exceptions], [count [dict get $flow endpoints] endpoints], not in the figure above"
    puts "exception_endpoints: [expr {[clock seconds] - $started}] s"
    puts "exception_endpoints: PASS"
    exit 0
}

# Count one view
set view $::env(EXCEPTION_VIEW)
set label "exception_endpoints: $view:"
if {$view ni {func shift flow}} {
    fail "unknown view $view"
}
set sdc_file [dict get $sdc_files [expr {$view eq "flow" ? "func" : $view}]]
set selected {}
if {[info exists ::env(EXCEPTION_LINES)]} {
    set selected $::env(EXCEPTION_LINES)
}

# Find the exception commands in the SDC text
# Lines are joined into commands as read_sdc joins them, so that a command
# can be placed by the line read_sdc has reached and its line within.
set stream [open $sdc_file]
set text [split [read $stream] \n]
close $stream
set starts [dict create]
set written [dict create]
set command ""
set number 0
foreach line $text {
    incr number
    if {$command eq ""} {
        set start $number
    }
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
        dict set starts $number $start
        set command ""
    }
    if {[regexp {^\s*#} $line] || ![regexp \
            {\m(set_false_path|set_max_delay|set_min_delay|set_case_analysis|set_multicycle_path|set_disable_timing|set_clock_groups)\M} \
            $line -> name]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s} $line -> first] || $first ne $name} {
        fail "line $number: cannot parse '[string trim $line]'"
    }
    if {$name in {set_multicycle_path set_disable_timing set_clock_groups}} {
        fail "line $number: $name is not counted here"
    }
    set words $line
    for {set next $number} {[string index [lindex $text $next-1] end] eq "\\"} {incr next} {
        append words \n [lindex $text $next]
    }
    dict set written $number [regsub -all {\s+} [regsub -all {\\\n} [string trim $words] " "] " "]
}

# Record the exceptions as the SDC runs
# The path exceptions are held back and applied after the SDC; case
# analysis goes in at once, because later commands depend on it.
set exceptions {}
proc record {name words frame} {
    if {[dict get $frame type] ne "eval" || ![dict exists $::starts $::sta::include_line]} {
        fail "$name [join $words] is not written in the SDC"
    }
    set number [expr {[dict get $::starts $::sta::include_line] + [dict get $frame line] - 1}]
    if {![dict exists $::written $number]} {
        fail "$name at line $number is not where the SDC text has it"
    }
    set exception [dict create name $name line $number text [dict get $::written $number] words $words paths {}]
    if {$name eq "set_case_analysis"} {
        sta::set_case_analysis {*}$words
        lappend ::exceptions $exception
        return
    }
    set sides [dict get {set_false_path {} set_max_delay max set_min_delay min} $name]
    set value ""
    set paths {}
    while {[llength $words]} {
        set words [lassign $words word]
        if {$word in {-from -through -to} && [llength $words]} {
            set words [lassign $words objects]
            lappend paths $word $objects
        } elseif {$word eq "-setup" && $name eq "set_false_path"} {
            lappend sides max
        } elseif {$word eq "-hold" && $name eq "set_false_path"} {
            lappend sides min
        } elseif {$word eq "-ignore_clock_latency" && $name ne "set_false_path"} {
        } elseif {$value eq "" && $name ne "set_false_path" && [string is double -strict $word]} {
            set value $word
        } else {
            fail "line $number: cannot parse '$word' of $name"
        }
    }
    if {![llength $paths] || ($name ne "set_false_path" && $value eq "")} {
        fail "line $number: cannot parse $name"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    dict set exception sides [lsort -unique $sides]
    dict set exception paths $paths
    lappend ::exceptions $exception
}
foreach name {set_false_path set_max_delay set_min_delay set_case_analysis} {
    proc ::$name {args} "record $name \$args \[info frame -1\]"
}

# Read the Liberty at the slow corner, as sign-off reads it
source scripts/util_liberty.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow
set platform $::env(FLOW_HOME)/platforms/asap7
set files {}
foreach vt {LVT RVT SLVT} {
    foreach {library date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend files {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${library}_${vt}_SS_nldm_${date}.lib*]
    }
}
lappend files $platform/lib/NLDM/fakeram_256x64.lib
if {[llength $files] != 16} {
    fail "expected 16 Liberty files at the slow corner, found [llength $files]"
}
puts "$label reading the Liberty at the slow corner"
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] exception_endpoints.[pid]]
file mkdir $folder
foreach file $files {
    if {[string match *SEQ* [file tail $file]] && [catch {ungated_liberty $file $folder} file]} {
        fail $file
    }
    if {[catch {read_liberty -corner slow $file} message]} {
        fail "cannot read $file: $message"
    }
}
file delete -force $folder

# Read the design, its parasitics and the mode's SDC
puts "$label reading $design_file"
if {[catch {read_db $design_file} message]} {
    fail "cannot read $design_file: $message"
}
puts "$label reading $spef_file at the slow corner"
if {[catch {read_spef -corner slow $spef_file} message]} {
    fail "cannot read $spef_file: $message"
}
set ::clock_tree_built 1
# Set SCAN_PORTS_FREE only in the flow's view: the flow exports it, and a
# shell that kept it would give the sign-off views the flow's constraints.
if {$view eq "flow"} {
    set ::env(SCAN_PORTS_FREE) 1
} else {
    unset -nocomplain ::env(SCAN_PORTS_FREE)
}
puts "$label reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    fail "cannot read $sdc_file: $message"
}

# Apply the path exceptions
# Each false path goes in as a path delay on its side, so that its paths
# stay in the search and end where the false path would drop them.
foreach exception $exceptions {
    set name [dict get $exception name]
    if {$name eq "set_case_analysis"} {
        continue
    }
    if {$name ne "set_false_path"} {
        sta::$name {*}[dict get $exception words]
        continue
    }
    foreach side [dict get $exception sides] {
        sta::set_[dict get {max max_delay min min_delay} $side] 0 {*}[dict get $exception paths]
    }
}

# Return the kind of an endpoint
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return "output ports"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set port [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM pins"
    }
    if {![$master isSequential]} {
        return "other"
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$port eq "SE" ? "gate scan enables" : "gate enables"}]
    }
    if {$port eq "SE"} {
        return "scan enables"
    }
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set roles {}
    while {[$edges has_next]} {
        lappend roles [[$edges next] role]
    }
    $edges finish
    if {"recovery" in $roles} {
        return "clears"
    }
    if {$port eq "SI"} {
        return "scan inputs"
    }
    if {"setup" in $roles} {
        return "data pins"
    }
    return "other"
}

# Count the endpoints of each exception
set limit 1000000
set total 0
set counted 0
foreach exception $exceptions {
    dict with exception {}
    if {[llength $selected] && $line ni $selected} {
        continue
    }
    incr counted
    if {$name eq "set_case_analysis"} {
        puts "$label line $line $text: case analysis, no endpoint"
        continue
    }
    set pins [dict create]
    foreach side $sides {
        set ends [find_timing_paths {*}$paths -path_delay $side -group_path_count $limit -endpoint_path_count 1]
        if {[llength $ends] >= $limit} {
            fail "line $line: more than $limit endpoints"
        }
        foreach end $ends {
            if {![$end is_path_delay]} {
                fail "line $line: the path to [get_full_name [$end pin]] is not under a path delay"
            }
            dict set pins [get_full_name [$end pin]] [$end pin]
        }
    }
    if {![dict size $pins]} {
        fail "line $line $text: no endpoint"
    }
    set kinds [dict create]
    foreach kind {"data pins" "scan inputs" "scan enables" "gate enables" "gate scan enables" "clears" "SRAM pins" "output ports" "other"} {
        dict set kinds $kind {}
    }
    dict for {full pin} $pins {
        dict lappend kinds [endpoint_kind $pin] $full
    }
    set parts {}
    dict for {kind members} $kinds {
        if {[llength $members]} {
            lappend parts [count [llength $members] $kind]
        }
    }
    puts "$label line $line $text: [count [dict size $pins] endpoints] ([join $parts {, }])"
    if {[llength [dict get $kinds other]] && [llength [dict get $kinds other]] <= 8} {
        puts "$label   other: [join [lsort [dict get $kinds other]] {, }]"
    }
    incr total [dict size $pins]
}

# List what this view leaves out
set applied {}
foreach exception $exceptions {
    lappend applied [dict get $exception line]
}
if {![llength $selected]} {
    dict for {line text} $written {
        if {$line ni $applied} {
            puts "$label line $line $text: not in this view"
        }
    }
}
puts "$label [count $counted exceptions], [count $total endpoints]"
puts "$label [expr {[clock seconds] - $started}] s"
