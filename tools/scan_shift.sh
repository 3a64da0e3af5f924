#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -u -o pipefail
cd "$(dirname "$0")/.."

INPUT=${1:?usage: tools/scan_shift.sh DATABASE.odb|NETLIST.v [OUTPUT_DIR]}
OUT=${2:-build/checks/scan_$(basename "$(dirname "$INPUT")")}
STDCELL=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
# A hardened block (the tile in the cluster) shifts by the chains traced in its own netlist
BLOCK_CHAINS=${SCAN_BLOCK_CHAINS:-build/checks/scan_tile/chains.json}

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

[ -f "$INPUT" ] || fail "missing $INPUT"
for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$OUT"
rm -f "$OUT/scan_out.txt" "$OUT/chains.json"

# Netlist
case "$INPUT" in
  *.odb)
    echo "scan_shift: writing the netlist of $INPUT"
    echo "read_db {$INPUT}; write_verilog {$OUT/netlist.v}" >"$OUT/write_netlist.tcl"
    openroad -exit -no_init "$OUT/write_netlist.tcl" >"$OUT/write_netlist.log" 2>&1 || fail "write_verilog failed, see $OUT/write_netlist.log"
    NETLIST=$OUT/netlist.v ;;
  *.v)
    NETLIST=$INPUT ;;
  *)
    fail "$INPUT is neither .odb nor .v" ;;
esac

# Chains, models and bench
python3 tools/scan_shift.py prepare --netlist "$NETLIST" --out "$OUT" --stdcell "$STDCELL" \
  --block-chains "$BLOCK_CHAINS" || fail "cannot set up the simulation"

# Kit models
MODELS=$(ls "$STDCELL"/asap7sc7p5t_*.v)
grep -q "^primitive altos_dff" $MODELS || fail "no altos_dff primitive in $STDCELL"

echo "scan_shift: compiling"
iverilog -g2012 -s scan_shift_tb -o "$OUT/scan_shift.vvp" "$OUT/cells.v" $MODELS tb/fakeram_256x64.sv \
  "$OUT/netlist_sim.v" "$OUT/scan_shift_tb.sv" >"$OUT/compile.log" 2>&1 \
  || { grep -v "sorry:" "$OUT/compile.log" | tail -20; fail "compile error, see $OUT/compile.log"; }

echo "scan_shift: simulating"
timeout ${SCAN_TIMEOUT:-1800} vvp -n "$OUT/scan_shift.vvp" 2>&1 | tee "$OUT/sim.log" | grep --line-buffered "^scan_shift_tb"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "simulation failed or timed out, see $OUT/sim.log"
grep -q "^scan_shift_tb: done" "$OUT/sim.log" || fail "simulation did not finish, see $OUT/sim.log"

# Verdict
python3 tools/scan_shift.py judge --out "$OUT" || fail "see the table above"
echo "SCAN-SHIFT PASS"
