# Kit Liberty for OpenSTA

# Copy a SEQ Liberty file into a folder without the when condition of the
# clock gates' clock arcs, and return the copy's path
# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so
# in shift mode every register behind a clock gate would lose its clock,
# whereas sign-off times them.
proc ungated_liberty {lib folder} {
    set file [open $lib]
    set lines {}
    set removed 0
    set group ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group]} {
            set arc ""
        }
        regexp {^\s*timing_type : (\w+);} $line -> arc
        if {$group eq "timing" && [string match combinational* $arc]
                && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $line]} {
            incr removed
            continue
        }
        lappend lines $line
    }
    close $file
    if {!$removed} {
        error "no clock gate arc with a when condition in $lib"
    }
    set copy $folder/[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file [join $lines \n]
    close $file
    return $copy
}
