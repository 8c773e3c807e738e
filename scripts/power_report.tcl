# Workload power at the typical corner

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Typical Liberty, every threshold flavor, and the SRAM
foreach vt {RVT LVT SLVT} {
    foreach part [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
            OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
            SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
        read_liberty $libs/asap7sc7p5t_$part
    }
}
read_liberty $::env(POWER_SRAM_LIBERTY)

read_db $::env(POWER_DESIGN)
source [file join [file dirname [info script]] power_breakdown.tcl]
breakdown_classify
breakdown_ungated

# Functional mode, with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(POWER_SPEF) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_SPEF)
}
report_parasitic_annotation
puts "PINS [llength [get_pins -hierarchical *]]"

# Clock edges a second, for the check of each dump
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    puts [format "CLOCK %s %.6g" $port [expr {2.0 / ([get_property $clock period] * 1e-12)}]]
}

# Tie cells, whose constant outputs the dump leaves out
foreach inst [get_cells -filter "ref_name =~ TIE*"] {
    puts "TIE [get_full_name $inst]"
}

# Each workload
foreach {name vcd} $::env(POWER_ACTIVITY) {
    puts "WORKLOAD $name"
    read_vcd -scope $::env(POWER_SCOPE) $vcd

    # Count the sources of the activity that the power figures use
    set sources [dict create vcd 0 clock 0]
    foreach pin [get_pins -hierarchical *] {
        set source [lindex [get_property $pin activity] 2]
        dict incr sources $source
        if {$source ni {vcd clock}} {
            puts "UNDUMPED [get_full_name $pin] $source"
        }
    }
    dict for {source count} $sources {
        puts "SOURCE $source $count"
    }
    report_power -digits 6
    breakdown_report $name
}
