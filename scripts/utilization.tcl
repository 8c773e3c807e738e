# Placed design utilization

proc fail {message} {
  puts "utilization: $message"
  puts "utilization: FAIL"
  exit 1
}

# Check the inputs
if {![info exists ::env(DESIGN_FILE)]} {
  fail "DESIGN_FILE is not set"
}
set design_file $::env(DESIGN_FILE)
if {![file isfile $design_file]} {
  fail "missing $design_file"
}
set bound ""
if {[info exists ::env(MAX_UTILIZATION)]} {
  set bound $::env(MAX_UTILIZATION)
  if {![string is double -strict $bound] || $bound <= 0} {
    fail "MAX_UTILIZATION is not a positive number: '$bound'"
  }
}

# Read the database
puts "utilization: reading $design_file"
if {[catch {read_db $design_file} message]} {
  fail "cannot read $design_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $design_file"
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
if {$core_area <= 0} {
  fail "no core area in $design_file"
}

# Add up the instance areas by kind
foreach kind {logic tap fill macro} {
  set area($kind) 0.0
  set count($kind) 0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind logic
  }
  set area($kind) [expr {$area($kind) + [$master getWidth] * double([$master getHeight]) / $um2}]
  incr count($kind)
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$count(logic) == 0} {
  fail "no standard cells in $design_file"
}
if {$unplaced > 0} {
  puts "utilization: note: $unplaced of [llength [$block getInsts]] instances are not placed"
}

# Report the areas
set cells [expr {$area(logic) + $area(tap)}]
set utilization [expr {($cells + $area(macro)) / $core_area}]
puts [format "  %-38s %12.1f um2" "core" $core_area]
puts [format "  %-38s %12.1f um2  %7d" "standard cells, no fill or tap" $area(logic) $count(logic)]
puts [format "  %-38s %12.1f um2  %7d" "tap and end cap cells" $area(tap) $count(tap)]
puts [format "  %-38s %12.1f um2  %7d" "fill and decap cells" $area(fill) $count(fill)]
puts [format "  %-38s %12.1f um2  %7d" "standard cells with tap" $cells [expr {$count(logic) + $count(tap)}]]
puts [format "  %-38s %12.1f um2  %7d" "macros" $area(macro) $count(macro)]
puts [format "  %-38s %12.3f" "utilization without tap" [expr {($area(logic) + $area(macro)) / $core_area}]]
puts [format "  %-38s %12.3f" "utilization (cells with tap, macros)" $utilization]

# Compare with the bound
if {$bound eq ""} {
  puts "utilization: no MAX_UTILIZATION given, nothing to compare"
} elseif {$utilization > $bound} {
  fail [format "utilization %.3f is above %.3f" $utilization $bound]
} else {
  puts [format "utilization: %.3f is within %.3f" $utilization $bound]
}
puts "utilization: PASS"
