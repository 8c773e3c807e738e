# Clock skew trim on the routed database, by threshold-voltage swaps of
# the clock tree's own cells
#
# The tree is balanced at the clock tree stage on placement estimates
# (post_cts.tcl). Once routed and extracted, the same branches spread
# further: release-1 went from 39.3 ps at placement to 53.3 ps extracted,
# with the same branches at both ends. Per net, the estimates are close,
# but their small errors add up along each branch differently. A twin of
# another threshold voltage has the same footprint and pins, so a swap
# moves a whole branch by some picoseconds without touching a wire, and the
# extracted parasitics stay valid. Sourced by eco.tcl, which has read the
# design, its parasitics and the constraints. Needs vt_twins from eco.tcl.

source scripts/util_clock.tcl

# Return the late rising arrival (ps) of the clock clk at a pin, at the
# first corner of CORNERS, or {} if the pin has none
proc clk_arrival {pin} {
    foreach entry [clock_arrivals $pin [lindex $::env(CORNERS) 0] max] {
        lassign $entry clock arrival propagated
        if {$propagated && $clock eq "clk"} {
            return $arrival
        }
    }
    return {}
}

# Return {low high low_pin high_pin arrivals} of the clk arrivals at the
# given pins, arrivals being a dictionary by pin
proc clk_spread {pins} {
    set low 1e30
    set high -1e30
    set low_pin ""
    set high_pin ""
    set arrivals [dict create]
    # A path iterator reads the arrivals as they stand: find them first
    worst_slack -max
    foreach pin $pins {
        set arrival [clk_arrival $pin]
        if {$arrival eq ""} {
            utl::error FLW 960 "[get_full_name $pin] has no arrival of clk."
        }
        dict set arrivals $pin $arrival
        if {$arrival < $low} {
            set low $arrival
            set low_pin $pin
        }
        if {$arrival > $high} {
            set high $arrival
            set high_pin $pin
        }
    }
    return [list $low $high $low_pin $high_pin $arrivals]
}

# Narrow the spread of clk at the flops to target (ps) at the first corner.
# Each step takes the earliest and the latest flop, and swaps the highest
# tree cell above it whose branch lies wholly in that half of the spread:
# to a slower twin for the earliest, a faster one for the latest. A swap
# stands if the spread narrows, or if it moves that flop inward by more than
# 0.5 ps and widens the spread by no more than 0.05 ps, and neither worst
# setup nor worst hold slack falls under its floor: for setup the lower of
# setup_floor (ps) and its value before, for hold the lower of hold_floor
# (ps) and its value before.
# No cell becomes SLVT. Cells above an SRAM keep their threshold voltage,
# so that each SRAM keeps its clock ahead of its column's weight registers.
# Returns the number of swaps that stood.
proc clock_vt_balance {target setup_floor hold_floor} {
    # Find the clk flops, and the tree cells above each
    set flops {}
    set above [dict create]
    set below [dict create]
    set held [dict create]
    worst_slack -max
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set cells [clock_cells_above [$iterm getNet]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            foreach cell $cells {
                dict set held [$cell getName] 1
            }
            continue
        }
        if {[clk_arrival $pin] eq ""} {
            continue
        }
        lappend flops $pin
        dict set above $pin $cells
        foreach cell $cells {
            dict lappend below [$cell getName] $pin
        }
    }
    if {![llength $flops]} {
        utl::error FLW 961 "No flop has an arrival of clk."
    }

    lassign [clk_spread $flops] low high low_pin high_pin arrival_of
    set start [expr {$high - $low}]
    set tried [dict create]
    set swaps 0
    while {$high - $low > $target} {
        set moved 0
        set middle [expr {($low + $high) / 2}]
        foreach {pin direction} [list $low_pin slower $high_pin faster] {
            # The highest cell first, so that one swap moves most flops
            foreach cell [lreverse [dict get $above $pin]] {
                set name [$cell getName]
                if {[dict exists $held $name] || [dict exists $tried $name]} {
                    continue
                }
                set arrivals [lmap flop [dict get $below $name] {dict get $arrival_of $flop}]
                if {$direction eq "slower" && [tcl::mathfunc::max {*}$arrivals] >= $middle} {
                    continue
                }
                if {$direction eq "faster" && [tcl::mathfunc::min {*}$arrivals] <= $middle} {
                    continue
                }
                # Clock buffers and gates are never SLVT, which
                # scripts/cell_shares.tcl holds the final layout to
                set master [[$cell getMaster] getName]
                set twins [lsearch -all -inline -not -glob [vt_twins $master $direction] *_SL]
                if {![llength $twins]} {
                    continue
                }
                dict set tried $name 1
                set sta_cell [get_cells [string map {\\ ""} $name]]
                set setup_before [worst_slack -max]
                set hold_before [worst_slack -min]
                foreach twin $twins {
                    replace_cell $sta_cell $twin
                    sta::delays_invalid
                    lassign [clk_spread $flops] new_low new_high new_low_pin new_high_pin new_arrival_of
                    # Where several branches tie at an end, moving one of
                    # them inward leaves the spread as it is: take such a
                    # swap too, so that the next step reaches the others
                    set old_arrival [dict get $arrival_of $pin]
                    set new_arrival [dict get $new_arrival_of $pin]
                    set inward [expr {$direction eq "slower" ? $new_arrival - $old_arrival : $old_arrival - $new_arrival}]
                    if {($new_high - $new_low < $high - $low - 0.1 ||
                         ($inward > 0.5 && $new_high - $new_low <= $high - $low + 0.05)) &&
                        [worst_slack -max] >= min($setup_floor, $setup_before) &&
                        [worst_slack -min] >= min($hold_floor, $hold_before)} {
                        puts [format "ECO clock swap: %s %s -> %s, %d flops, clk spread %.1f to %.1f ps" \
                                  $name $master $twin [llength $arrivals] \
                                  [expr {$high - $low}] [expr {$new_high - $new_low}]]
                        lassign [list $new_low $new_high $new_low_pin $new_high_pin $new_arrival_of] \
                            low high low_pin high_pin arrival_of
                        incr swaps
                        set moved 1
                        break
                    }
                    replace_cell $sta_cell $master
                    sta::delays_invalid
                }
                if {$moved} {
                    break
                }
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            break
        }
    }
    puts [format "ECO clock balance: clk flops at %.1f to %.1f ps at the %s corner, spread %.1f ps (was %.1f), %d swaps" \
              $low $high [lindex $::env(CORNERS) 0] [expr {$high - $low}] $start $swaps]
    return $swaps
}
