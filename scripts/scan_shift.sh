#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

design=${1:-build/flow/results/asap7/majuro_adt/base/6_final.odb}
build=${SCAN_SHIFT_BUILD:-build/scan_shift}
bench=tests/scan_shift_tb.sv
threads=4

# Load the shared steps
script=scan_shift
scripts=$(dirname "${BASH_SOURCE[0]}")
source "$scripts/cell_models.sh" || { echo "scan_shift: cannot read $scripts/cell_models.sh"; echo "scan_shift: FAIL"; exit 1; }

# Find the tools, the kit and the design
find_kit
for file in "$design" "$bench" "$sram_model" "$platform/lef/fakeram_256x64.lef" "$scripts/power_netlist.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done
case $design in
  *.odb | *.v) ;;
  *) fail "$design is neither a database (.odb) nor a netlist (.v)" ;;
esac
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS

# Write the netlist and trace the chains
# Each chain is followed from scan_in through buffers and inverters to an SI
# pin, then from that flop's QN on, until it reaches a scan_out port.
cat >"$build/trace.tcl" <<'TCL'
source $::env(NETLIST_SCRIPT)
set block [ord::get_db_block]

proc scan_ends {net inverted} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set flipped [expr {$inverted ^ [string match *INV* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[scan_ends [$output getNet] $flipped]
                }
            }
        }
    }
    return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "TRACE ERROR chain $chain: scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    while 1 {
        set ends [scan_ends $net $inverted]
        if {[llength $ends] != 1} {
            puts "TRACE ERROR chain $chain: net [$net getName] after $length flops reaches [llength $ends] scan inputs or outputs"
            break
        }
        lassign [lindex $ends 0] kind object inverted
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "TRACE ERROR chain $chain: ends on $object"
            } else {
                puts "CHAIN $chain $length $inverted"
            }
            break
        }
        if {[dict exists $chained $object]} {
            puts "TRACE ERROR chain $chain: [$object getName] is reached twice"
            break
        }
        dict set chained $object $chain
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "TRACE ERROR chain $chain: [$object getName] has an open QN"
            break
        }
    }
}
puts "FLOPS [dict size $chained] $scan_flops"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        puts "SRAM [$inst getName]"
    }
}
TCL
echo "scan_shift: writing the netlist of $design and tracing its chains"
netlist=$build/majuro_adt.v
NETLIST_SCRIPT=$scripts/power_netlist.tcl NETLIST_DESIGN=$design NETLIST_FILE=$netlist timeout 600 \
  openroad -no_init -no_splash -threads "$threads" -exit "$build/trace.tcl" >"$build/trace.log" 2>&1 \
  || fail "OpenROAD failed, see $build/trace.log"
[ -s "$netlist" ] || fail "no netlist written, see $build/trace.log"
if grep -q '^TRACE ERROR' "$build/trace.log"; then
  grep '^TRACE ERROR' "$build/trace.log"
  fail "chains are broken"
fi
mapfile -t chains < <(grep '^CHAIN ' "$build/trace.log")
[ ${#chains[@]} -eq 16 ] || fail "traced ${#chains[@]} chains, expected 16"
read -r _ chained scan_flops < <(grep '^FLOPS ' "$build/trace.log") || fail "no flop count in $build/trace.log"
[ "$chained" -gt 0 ] && [ "$chained" -eq "$scan_flops" ] \
  || fail "$chained of $scan_flops scan flops are on a chain"
mapfile -t srams < <(grep '^SRAM ' "$build/trace.log" | cut -d' ' -f2- | sort)
[ ${#srams[@]} -eq 8 ] || fail "found ${#srams[@]} SRAMs, expected 8"
echo "scan_shift: $chained scan flops in 16 chains, 8 SRAMs"

# Cross-check the flow's chain report
report=$(dirname "${design/\/results\//\/reports\/}")/scan_chains.rpt
if [ -f "$report" ]; then
  for line in "${chains[@]}"; do
    read -r _ chain length _ <<<"$line"
    reported=$(awk -v chain="$chain" '$1 == chain { print $3 }' "$report")
    [[ $reported =~ ^[0-9]+$ ]] || fail "no length for chain $chain in $report"
    [ "$reported" -eq "$length" ] || fail "chain $chain has $length flops, $report says $reported"
  done
  echo "scan_shift: lengths agree with $report"
else
  echo "scan_shift: no chain report at $report, lengths taken from the netlist alone"
fi

# Write the chains and SRAM paths for the testbench
{
  echo "// Generated by scripts/scan_shift.sh from $design"
  echo "localparam int CHAINS = 16;"
  printf 'localparam int LENGTH [CHAINS] = %s;\n' "'{$(printf '%s\n' "${chains[@]}" | awk '{ print $3 }' | paste -sd,)}"
  printf 'localparam bit INVERT [CHAINS] = %s;\n' "'{$(printf '%s\n' "${chains[@]}" | awk '{ print $4 }' | paste -sd,)}"
  for index in "${!srams[@]}"; do
    echo "\`define SRAM$index dut.\\${srams[$index]//\\/}"
  done
} >"$build/scan_chains.svh"
printf '%s\n' "${chains[@]}" | awk '{ print "scan_shift: chain " $2 ", " $3 " flops, " ($4 ? "inverting" : "not inverting") }'

# Model the cells from Liberty
write_cell_models "$platform" "$netlist" "$build"

# Build with the kit's SRAM model in place
echo "scan_shift: building the simulation"
timeout 3600 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module scan_shift_tb --timescale 1ns/1ps +incdir+"$build" +incdir+tb -Mdir "$build/obj" \
  "$bench" "$netlist" "$build/cells.v" "$build/clock_gates.v" "$sram_model" >"$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the simulation did not build, see $build/build.log"; }
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift
timeout 1800 "$build/obj/Vscan_shift_tb" 2>&1 | tee "$build/sim.log"
status=$?
[ $status -eq 0 ] || fail "the simulation stopped with exit $status"
grep -qx 'scan_shift: PASS' "$build/sim.log" || fail "no PASS from the testbench"
echo "scan_shift: done in $((SECONDS - start)) s"
echo "scan_shift: PASS"
