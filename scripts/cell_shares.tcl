# Gated-flop and SLVT shares

set min_gated_share 0.90
set max_slvt_share 0.35

proc fail {message} {
  puts "cell_shares: $message"
  puts "cell_shares: FAIL"
  exit 1
}

proc percent {part whole} {
  return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}

# Find the signal input of a buffer or inverter, or the clock input of a clock gate
proc input_iterm {inst use} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$use eq "clock" && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    return $iterm
  }
  fail "no $use input on [$inst getName] ([[$inst getMaster] getName])"
}

# Trace a clock net back through buffers and inverters, noting every clock cell on the way
proc clock_source {net} {
  global master_class source_of clock_cells
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getName]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set source_of($key) "loop"
  set source "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind $master_class([[$inst getMaster] getName])
    if {$kind eq "buffer" || $kind eq "inverter"} {
      set clock_cells([$inst getName]) $inst
      set source [clock_source [[input_iterm $inst signal] getNet]]
    } elseif {$kind eq "clock_gate"} {
      set clock_cells([$inst getName]) $inst
      clock_source [[input_iterm $inst clock] getNet]
      set source "clock_gate"
    } else {
      set source "$kind [[$inst getMaster] getName]"
    }
  }
  set source_of($key) $source
  return $source
}

# Check the inputs
foreach name {DESIGN_FILE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set top [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "majuro_adt"}]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file isfile $design_file]} {
  fail "missing $design_file"
}

# Read the slow corner Liberty of every library and VT flavour
suppress_message STA 1212
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach library {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${library}_${vt}_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      fail "expected one $library $vt slow Liberty file, found [llength $files]"
    }
    lappend liberty_files [lindex $files 0]
  }
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x64.lib
foreach file $liberty_files {
  if {[catch {read_liberty $file} message]} {
    fail "cannot read $file: $message"
  }
}

# Read the design, with the LEF of all three VT flavours for a netlist
if {[file extension $design_file] eq ".odb"} {
  puts "cell_shares: reading database $design_file"
  set command {read_db $design_file}
} else {
  puts "cell_shares: reading netlist $design_file (top $top)"
  set command {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_verilog $design_file
    link_design $top
  }
}
if {[catch $command message]} {
  fail "cannot read $design_file: $message"
}

# Sort the instances by master, from Liberty and LEF
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read"
}
array set master_class {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set name [$master getName]
  if {[info exists master_class($name)]} continue
  set type [$master getType]
  if {[$master isBlock]} {
    set master_class($name) macro
  } elseif {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set master_class($name) physical
  } elseif {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    fail "no Liberty cell for $name"
  } elseif {[get_property $cell is_clock_gate]} {
    set master_class($name) clock_gate
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    set master_class($name) buffer
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
    set master_class($name) inverter
  } else {
    set master_class($name) logic
  }
}

# Trace the clock pin of every flip-flop and macro
set flops {}
set gated 0
array set ungated_by_source {}
array set ungated_by_module {}
array set clock_cells {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set kind $master_class([[$inst getMaster] getName])
  set source [clock_source [$iterm getNet]]
  if {$kind eq "macro" || $kind eq "clock_gate"} continue
  lappend flops $inst
  if {$source eq "clock_gate"} {
    incr gated
    continue
  }
  incr ungated_by_source($source)
  set path [join [lrange [split [$inst getName] /] 0 end-1] /]
  if {$path eq ""} {
    set path "(top)"
  }
  incr ungated_by_module($path)
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  fail "no flip-flops found"
}

# Report the gated share
set failures {}
set gated_share [expr {double($gated) / $flop_count}]
puts "cell_shares: $flop_count flip-flops, $gated clocked through a clock gate ([percent $gated $flop_count], at least [percent $min_gated_share 1])"
if {$gated < $flop_count} {
  puts "cell_shares: ungated flip-flops by clock source"
  foreach source [lsort [array names ungated_by_source]] {
    puts [format "  %6d  %s" $ungated_by_source($source) $source]
  }
  puts "cell_shares: ungated flip-flops by module instance, largest first"
  set rows {}
  foreach path [array names ungated_by_module] {
    lappend rows [list $ungated_by_module($path) $path]
  }
  foreach row [lrange [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] 0 19] {
    puts [format "  %6d  %s" {*}$row]
  }
}
if {$gated_share < $min_gated_share} {
  lappend failures "gated flip-flops [percent $gated $flop_count], below [percent $min_gated_share 1]"
}

# Count SLVT among the standard cells, fill, tap and decap aside
set cells 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists master_class($name)]} {
    fail "[$inst getName] ($name) is not in the timing network"
  }
  switch $master_class($name) {
    macro { incr macros; continue }
    physical { incr physical; continue }
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells found"
}
puts "cell_shares: $cells standard cells, $macros macros, $physical fill, tap and decap cells left out"
puts "cell_shares: $slvt SLVT cells ([percent $slvt $cells], at most [percent $max_slvt_share 1])"
if {double($slvt) / $cells > $max_slvt_share} {
  lappend failures "SLVT cells [percent $slvt $cells], above [percent $max_slvt_share 1]"
}

# List SLVT flip-flops and clock cells
set slvt_flops {}
foreach inst $flops {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    lappend slvt_flops $inst
  }
}
set slvt_clock_cells {}
foreach name [lsort [array names clock_cells]] {
  if {[string match *_SL [[$clock_cells($name) getMaster] getName]]} {
    lappend slvt_clock_cells $clock_cells($name)
  }
}
puts "cell_shares: [llength $slvt_flops] SLVT flip-flops, [llength $slvt_clock_cells] SLVT of [array size clock_cells] clock buffers, inverters and gates"
foreach inst [lrange [concat $slvt_clock_cells $slvt_flops] 0 19] {
  puts "  [[$inst getMaster] getName]  [$inst getName]"
}
if {[llength $slvt_flops] + [llength $slvt_clock_cells] > 0} {
  lappend failures "Flops and clock buffers are not SLVT: [llength $slvt_flops] flip-flops and [llength $slvt_clock_cells] clock cells are"
}

# Give the verdict
foreach failure $failures {
  puts "cell_shares: $failure"
}
if {[llength $failures] > 0} {
  puts "cell_shares: FAIL"
  exit 1
}
puts "cell_shares: PASS"
