#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

design_json=${1:-design.json}
build=${RESET_X_BUILD:-build/reset_x}
run_ns=${RESET_X_RUN_NS:-4000}
bench=tests/reset_x_tb.sv

fail() {
  echo "reset_x: $*"
  echo "reset_x: FAIL"
  exit 1
}

# Find the tools and the kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog
sram_model=$models/fakeram_256x64.v
cell_models=$(ls "$models"/stdcell/*SEQ*.v 2>/dev/null | head -n 1)
[ -f "$sram_model" ] || fail "missing $sram_model"
[ -n "$cell_models" ] || fail "no SEQ cell models under $models/stdcell"
[ -f "$bench" ] || fail "missing $bench"
[ -f "$design_json" ] || fail "missing $design_json"

# Read the source list
sources=$(python3 - "$design_json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"]
if not files:
    sys.exit("no files")
for path in files:
    print(path)
for path in design.get("inc", []):
    print("-I" + path)
PYTHON
) || fail "cannot read the file list from $design_json"
for source in $sources; do
  case $source in -I*) continue ;; esac
  [ -f "$source" ] || fail "missing $source"
done
echo "reset_x: $(grep -vc '^-I' <<<"$sources") RTL files from $design_json"

# Blank the SRAM model's specify block, keeping its line numbers
# Icarus rejects its edge-sensitive path without a data source, and the block
# holds only zero delays and timing checks.
mkdir -p "$build"
sram_view=$build/$(basename "$sram_model")
{
  echo "\`line 1 \"$sram_model\" 0"
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/s/.*//' "$sram_model"
} >"$sram_view" || fail "cannot read $sram_model"
grep -q 'module fakeram_256x64' "$sram_view" || fail "no fakeram_256x64 module in $sram_model"

# Compile with the kit's clock gate models read in place
echo "reset_x: compiling with $(basename "$sram_model") and $(basename "$cell_models")"
# shellcheck disable=SC2086
iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" -I tb \
  "$bench" $sources "$sram_view" -l "$cell_models" \
  >"$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build/compile.log"
  fail "compilation failed (exit $status)"
fi
echo "reset_x: compiled, $(wc -l <"$build/compile.log") lines of notes in $build/compile.log"

# Simulate
echo "reset_x: simulating $run_ns ns after release"
timeout 1800 vvp -n "$build/reset_x.vvp" +run_ns="$run_ns" 2>&1 | tee "$build/sim.log"
status=$?
[ $status -eq 0 ] || fail "simulation failed (exit $status)"
grep -q '^reset_x: PASS$' "$build/sim.log" || fail "no PASS line in $build/sim.log"
echo "reset_x: PASS"
