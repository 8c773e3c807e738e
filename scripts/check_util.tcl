# Check bookkeeping

# Record a check's outcome
set passed 0
set failed 0
proc record {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Run a check body, so that an error fails the check
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        record $name 0 "could not run: $message"
    }
}
