# Layout picture data

proc fail {message} {
  puts "layout_picture: $message"
  exit 1
}

# Read the database
foreach name {DESIGN_FILE DUMP_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(DESIGN_FILE)]} {
  fail "missing $::env(DESIGN_FILE)"
}
puts "layout_picture: reading $::env(DESIGN_FILE)"
if {[catch {read_db $::env(DESIGN_FILE)} message]} {
  fail "cannot read $::env(DESIGN_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(DESIGN_FILE)"
}
set out [open $::env(DUMP_FILE) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the cells, fill and taps aside
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
  set box [$inst getBBox]
  puts $out "cell [$inst getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr cells
}

# Write the signal pins
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}
close $out
if {$cells == 0} {
  fail "no cell found in $::env(DESIGN_FILE)"
}
puts "layout_picture: $cells instances and $pins pin shapes read"
