# Shared steps of the gate-level simulations
# Sourced by scripts/scan_shift.sh and scripts/power_workloads.sh, which set
# script to their own name first.

# Stop with the script's verdict
fail() {
  echo "$script: $*"
  echo "$script: FAIL"
  exit 1
}

# Find the tools and the kit
find_kit() {
  local tool
  for tool in openroad yosys verilator make timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  platform=$FLOW_HOME/platforms/asap7
  sram_model=$platform/verilog/fakeram_256x64.v
}

# Model the cells from Liberty
# write_cell_models PLATFORM NETLIST BUILD writes BUILD/cells.v from the kit's
# Liberty at every threshold voltage and BUILD/clock_gates.v, then fails if a
# cell of the netlist has no model.
write_cell_models() {
  local platform=$1 netlist=$2 build=$3
  local libs=$platform/lib/NLDM reads="" vt part gate missing

  for vt in RVT LVT SLVT; do
    for part in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
        OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
      [ -f "$libs/asap7sc7p5t_$part" ] || fail "missing $libs/asap7sc7p5t_$part"
      reads="$reads read_liberty -ignore_miss_func $libs/asap7sc7p5t_$part;"
    done
  done
  timeout 600 yosys -q -p "$reads write_verilog -noattr $build/cells.v" >"$build/cells.log" 2>&1 \
    || fail "Yosys could not model the cells, see $build/cells.log"

  # read_liberty skips the clock gates, whose function is a statetable, so
  # each gets a latch model here
  for gate in $(grep -oE 'ICGx[0-9p]*(DC)?_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    cat <<VERILOG
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
VERILOG
  done >"$build/clock_gates.v"

  # Every cell of the netlist but the SRAM needs a model
  missing=$(comm -23 <(awk '/^ *[A-Za-z][A-Za-z0-9_]* +[\\A-Za-z_]/ && $1 !~ /^(module|input|output|wire|assign|reg)$/ { print $1 }' "$netlist" | sort -u) \
    <(cat "$build/cells.v" "$build/clock_gates.v" | awk '/^module/ { sub(/\(.*/, "", $2); print $2 }' | sort -u) | grep -vx fakeram_256x64)
  [ -z "$missing" ] || fail "no model for $(echo $missing)"
}
