#!/usr/bin/env bash
# Hand-off view check

set -u -o pipefail

script=scripts/check_views.tcl
top=tests/cases/handoff_top.v
tolerance=1.0
threads=4

fail() {
  echo "check_views: $*"
  echo "check_views: FAIL"
  exit 1
}

spoil=0
if [ "${1:-}" = "--spoil" ]; then
  spoil=1
  shift
fi
views=${1:-build/handoff}

# Find the tools and the views
for tool in openroad sta cmp sed awk; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FINAL_ODB:-}" ] || fail "FINAL_ODB is not set"
[ -n "${VIEW_CORNERS:-}" ] || fail "VIEW_CORNERS is not set"
corners=""
for triple in $VIEW_CORNERS; do
  corners="$corners ${triple%%:*}"
done
for file in "$FINAL_ODB" "${FINAL_ODB%.odb}.gds" "$script" "$top"; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in $corners; do
  name=LIBS_$corner
  [ -n "${!name:-}" ] || fail "$name is not set"
done

# Spoil a copy of the views
# One pin of the abstract is renamed and another moved, a loaded net is
# dropped from the slow SPEF, the slow model is the timer's own without the
# derates, a hold constraint of the fast model is eased by 20 ps, one
# instance is taken out of the netlist and one SDC sources an installed file.
if [ $spoil = 1 ]; then
  copy=$views-spoiled
  echo "check_views: spoiling a copy of $views in $copy"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$views"/majuro_adt* "$copy"/ || fail "can't copy $views"
  sed -i -e 's/^  PIN ring_in$/  PIN ring_in_spoiled/' -e 's/^  END ring_in$/  END ring_in_spoiled/' \
    -e '/^  PIN east_valid$/,/^  END east_valid$/s/RECT  \([0-9.]*\) \([0-9.]*\) /RECT  \1 1.0 /' \
    "$copy/majuro_adt.lef"
  net=$(grep -m1 '^\*D_NET ' "$copy/majuro_adt_slow.spef" | cut -d' ' -f2)
  [ -n "$net" ] || fail "no net found in the slow SPEF"
  awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } $1 == "*END" { skip = 0 }' \
    "$views/majuro_adt_slow.spef" >"$copy/majuro_adt_slow.spef"
  cp "$views/work/majuro_adt_slow_nominal.lib" "$copy/majuro_adt_slow.lib" || fail "no nominal slow model in $views/work"
  awk '/pin\("west_strobe"\)/ { pin = 1 } pin && /hold_rising/ { hold = 1 }
       pin && hold && /values\(/ {
         match($0, /"[-0-9.]+"/)
         value = substr($0, RSTART + 1, RLENGTH - 2)
         sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value - 20) "\"")
         pin = 0; hold = 0
       }
       { print }' "$views/majuro_adt_fast.lib" >"$copy/majuro_adt_fast.lib"
  awk '!done && /^ BUFx2_ASAP7_75t_R / { skip = 1 } skip { if (/\);$/) { skip = 0; done = 1 }; next } { print }' \
    "$views/majuro_adt.v" >"$copy/majuro_adt.v"
  sed -i '1i source /opt/signoff/sdc.tcl' "$copy/majuro_adt_shift_typical.sdc"
  views=$copy
fi

results=$views/check
mkdir -p "$results"
logs=$results/logs
rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS

# Run one session and keep its log
# A session that stops before its last line counts as a failure.
run() {
  local name=$1 done_line=$2
  shift 2
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  grep '^check_views: ' "$logs/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^check_views: $done_line done" "$logs/$name.log"; then
    echo "check_views: $name session: FAIL, exit status $status, see $logs/$name.log"
  fi
}

{
  # Compare the GDS with the signed-off one
  if cmp -s "$views/majuro_adt.gds" "${FINAL_ODB%.odb}.gds"; then
    echo "check_views: gds: PASS, identical to $(basename "${FINAL_ODB%.odb}.gds")"
  else
    echo "check_views: gds: FAIL, differs from ${FINAL_ODB%.odb}.gds or missing"
  fi

  # Keep each SDC free of the installed tools
  for corner in $corners; do
    for mode in func shift; do
      sdc=$views/majuro_adt_${mode}_$corner.sdc
      if [ ! -f "$sdc" ]; then
        echo "check_views: sdc $mode $corner text: FAIL, missing $sdc"
      elif found=$(grep -n -E '(^|[[:space:];])source[[:space:]]|\$env|::env|/opt/|/usr/|FLOW_HOME|at_mean_arrival|clock_arrival' "$sdc"); then
        echo "check_views: sdc $mode $corner text: FAIL, $(echo "$found" | head -1)"
      else
        echo "check_views: sdc $mode $corner text: PASS, $(grep -c . "$sdc") lines, no source, environment or installed path"
      fi
    done
  done

  echo "check_views: reading the abstract against $FINAL_ODB"
  run layout layout env CHECK_STEP=layout VIEWS_DIR="$views" FINAL_ODB="$FINAL_ODB" \
    openroad -no_init -no_splash -threads $threads -exit $script

  netlist=1
  for triple in $VIEW_CORNERS; do
    corner=${triple%%:*}
    edge=${triple##*:}
    name=LIBS_$corner
    libs=${!name}
    echo "check_views: timing the netlist flat at the $corner corner"
    # Read the netlist's ports and instances back in the first session only
    netlist_check=()
    [ $netlist = 1 ] && netlist_check=(CHECK_NETLIST=1)
    run "flat_$corner" "flat $corner" env CHECK_STEP=flat VIEWS_DIR="$views" VIEW_CORNER="$corner" LIB_FILES="$libs" \
      "${netlist_check[@]}" sta -no_splash -threads $threads -exit $script
    netlist=0
    run "shift_$corner" "sdc shift $corner" env CHECK_STEP=sdc VIEW_MODE=shift VIEWS_DIR="$views" VIEW_CORNER="$corner" \
      LIB_FILES="$libs" sta -no_splash -threads $threads -exit $script
    run "func_$corner" "sdc func $corner" env CHECK_STEP=sdc VIEW_MODE=func VIEWS_DIR="$views" VIEW_CORNER="$corner" \
      LIB_FILES="$libs" sta -no_splash -threads $threads -exit $script
    echo "check_views: timing majuro_adt_$corner.lib in $top ($edge clock-to-output)"
    run "top_$corner" "top $corner" env CHECK_STEP=top VIEWS_DIR="$views" VIEW_CORNER="$corner" LIB_FILES="$libs" \
      OUTPUT_EDGE="$edge" TOLERANCE_PS=$tolerance TOP_FILE="$top" sta -no_splash -threads $threads -exit $script
  done
} | tee "$results/check.log"

# Sum up
passed=$(grep -c ': PASS' "$results/check.log")
failed=$(grep -c ': FAIL' "$results/check.log")
echo "check_views: $passed items passed, $failed failed, in $((SECONDS - start)) s"
if [ $spoil = 1 ]; then
  missed=""
  for item in "lef pin names" "lef pin shapes" "spef slow" "liberty slow ports" "liberty fast ports" \
      "netlist instances" "sdc shift typical text"; do
    grep -q "^check_views: $item: FAIL" "$results/check.log" || missed="$missed, $item"
  done
  [ -z "$missed" ] || fail "the spoiled copy passed where it must fail: ${missed#, }"
  echo "check_views: every spoiled view failed"
  echo "check_views: PASS"
  exit 0
fi
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ] || fail "$failed items failed"
echo "check_views: PASS"
