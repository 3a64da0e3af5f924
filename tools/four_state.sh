#!/usr/bin/env bash
# Four-state reset check of the cluster RTL

set -u -o pipefail
cd "$(dirname "$0")/.."

OUT=${FOUR_STATE_OUT:-build/checks/four_state}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Clock gate model
ICG=$(grep -l "^module ICGx1_ASAP7_75t_R" "$STDCELL"/*.v | head -1)
[ -n "$ICG" ] || fail "no model of ICGx1_ASAP7_75t_R in $STDCELL"
# The kit's user-defined primitives live in another file
UDP=$(grep -l "^primitive altos_latch" "$STDCELL"/*.v | head -1)
[ -n "$UDP" ] || fail "no altos_latch primitive in $STDCELL"

# Design files
# Each argument is a patched copy that replaces the design file of the same name.
FILES=$(python3 -c 'import json; print("\n".join(json.load(open("designs/cluster.json"))["files"]))') \
  || fail "cannot read designs/cluster.json"
SOURCES=()
for file in $FILES; do
  for patched in "$@"; do
    if [ "$(basename "$patched")" = "$(basename "$file")" ]; then
      echo "four_state: $file replaced by $patched"
      file=$patched
    fi
  done
  [ -f "$file" ] || fail "missing $file"
  SOURCES+=("$file")
done
for patched in "$@"; do
  [ -f "$patched" ] || fail "missing $patched"
  printf '%s\n' $FILES | grep -qx ".*/$(basename "$patched")" || fail "$patched replaces no design file"
done

# Build
echo "four_state: compiling ${#SOURCES[@]} design files, tb/fakeram_256x64.sv, $(basename "$ICG")"
iverilog -g2012 -s four_state_tb -o "$OUT/four_state.vvp" \
  "${SOURCES[@]}" tb/fakeram_256x64.sv "$ICG" "$UDP" tests/four_state_tb.sv \
  >"$OUT/compile.log" 2>&1 || { grep -v "sorry:" "$OUT/compile.log" | tail -20; fail "compile error"; }

# Run
echo "four_state: simulating"
timeout 600 vvp -n "$OUT/four_state.vvp" >"$OUT/sim.log" 2>&1
status=$?
grep -E "^ERROR [0-9]" "$OUT/sim.log" | head -20
grep -E "^four_state_tb" "$OUT/sim.log"
[ $status -eq 0 ] || fail "simulator exit code $status"
# Assertions in the RTL report with \$error
asserts=$(grep -c "^ERROR: " "$OUT/sim.log")
echo "four_state: $asserts assertion errors in the RTL"
grep -qx "FOUR-STATE PASS" "$OUT/sim.log" && ! grep -q "^FOUR-STATE FAIL" "$OUT/sim.log" || fail "unknown control outputs, see $OUT/sim.log"
[ "$asserts" -eq 0 ] || fail "assertion errors, see $OUT/sim.log"
echo "FOUR-STATE PASS"
