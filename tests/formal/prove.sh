#!/usr/bin/env bash
# Proofs for the mutants that no bench run catches

set -u -o pipefail

usage="usage: tests/formal/prove.sh PROOF [PATCH] [--expect-fail]"
proof=${1:?$usage}
patch=${2:-}
expect=PASS
if [ "$patch" = --expect-fail ]; then
  patch=
  expect=FAIL
elif [ "${3:-}" = --expect-fail ]; then
  expect=FAIL
fi
[ -n "$patch" ] || patch=tests/cases/$proof.patch
name=$proof
[ "$expect" = FAIL ] && name=$(basename "$patch" .patch)
build=${PROOF_BUILD:-build/formal}/$name
# Absolute, since sby runs inside it and its log is written from there
case $build in /*) ;; *) build=$PWD/$build ;; esac
seconds=${PROOF_SECONDS:-1800}
here=tests/formal

fail() {
  echo "prove $name: $*"
  echo "prove $name: FAIL"
  exit 1
}

# Find the tools and the inputs
for tool in sby yosys yosys-smtbmc yices-smt2 z3 yosys-abc patch timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$here/$proof.sby" ] || fail "missing $here/$proof.sby"
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/" || fail "cannot copy rtl/"
cp "$here"/*.sv "$here"/*.svh "$here"/*.v "$here/$proof.sby" "$build/" || fail "cannot copy $here"

# Apply the mutation to a copy of the RTL. A proof that compares two designs
# reads the copy beside the original, so the mutated module is renamed.
if grep -q '^mutant/' "$here/$proof.sby"; then
  [ -f "$patch" ] || fail "missing $patch"
  mkdir -p "$build/mutant"
  cp -r "$build/rtl" "$build/mutant/"
  target=$build/mutant
elif [ -f "$patch" ]; then
  target=$build
fi
if [ -n "${target:-}" ]; then
  patch -s -p1 -d "$target" <"$patch" >"$build/patch.log" 2>&1 \
    || { cat "$build/patch.log"; fail "$patch does not apply to rtl/"; }
  mapfile -t changed < <(sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' "$patch")
  [ ${#changed[@]} -gt 0 ] || fail "$patch changes no file under rtl/"
  for file in "${changed[@]}"; do
    module=$(basename "$file" .sv)
    if [ "$target" = "$build/mutant" ]; then
      count=$(grep -c "^module $module\b" "$target/$file")
      [ "$count" -eq 1 ] || fail "$file defines module $module $count times"
      sed -i "s/^module $module\b/module ${module}_mutant/" "$target/$file"
      echo "prove $name: $patch applied to a copy of $file, module ${module}_mutant"
    else
      echo "prove $name: $patch applied to $file in place"
    fi
  done
fi

# Prove, and for a control run the proof alone
# Each task runs in an sby call of its own, since sby waits out its time-out
# after a failing task when another is still queued.
mapfile -t tasks < <(sed -n '/^\[tasks\]/,/^\[/{/^\[/d;/^[[:space:]]*$/d;p}' "$here/$proof.sby")
[ ${#tasks[@]} -gt 0 ] || tasks=(all)
[ "$expect" = FAIL ] && [ "${tasks[0]}" != all ] && tasks=(prove)
echo "prove $name: running $proof.sby, tasks ${tasks[*]} (at most $seconds s), expecting $expect"
start=$SECONDS
verdict=PASS
for task in "${tasks[@]}"; do
  log=$build/sby-$task.log
  left=$((seconds - (SECONDS - start)))
  [ $left -gt 0 ] || fail "timed out after $seconds s before task $task"
  selected=("$task")
  [ "$task" = all ] && selected=()
  (cd "$build" && timeout "$left" sby -j 1 -f "$proof.sby" "${selected[@]}" >"$log" 2>&1)
  status=$?
  grep -E '\] (summary: .*(returned|reached|failed|successful)|DONE)' "$log" \
    | sed 's/^SBY *[0-9:]* \[\([^]]*\)\] /  \1: /; s/summary: //'
  [ $status -eq 124 ] && fail "timed out after $seconds s, see $log"
  mapfile -t verdicts < <(sed -n 's/.*\] DONE (\([A-Z]*\), rc=.*/\1/p' "$log")
  [ ${#verdicts[@]} -gt 0 ] || fail "no verdict from sby (exit $status), see $log"
  for each in "${verdicts[@]}"; do
    [ "$each" = PASS ] || verdict=$each
  done
  [ "$verdict" = PASS ] || break
done
echo "prove $name: sby says $verdict in $((SECONDS - start)) s"
[ "$verdict" = "$expect" ] || fail "expected $expect, see $build/sby-*.log"
echo "prove $name: PASS"
