#!/usr/bin/env bash
# Flat timing script on a small cluster of two tiles

set -u -o pipefail
cd "$(dirname "$0")/.."

CASES=tests/flat_timing
OUT=build/flat/test
mkdir -p "$OUT"
# Each small tile holds one SRAM bank.
export FLAT_TILES=2 FLAT_SDC=$CASES/cluster.sdc FLAT_BANKS=2
export FLAT_TILE_NETLIST=$CASES/tile.v FLAT_CLUSTER_NETLIST=$CASES/cluster.v
export FLAT_TILE_SPEF=$CASES/tile.spef FLAT_CLUSTER_SPEF=$CASES/cluster.spef
failures=0

# Run one case and compare the verdict and message
expect() {
  local name=$1 verdict=$2 pattern=$3
  shift 3
  echo "flat_timing_test: $name"
  env "$@" FLAT_BUILD=$OUT/$name bash tools/flat_timing.sh slow >"$OUT/$name.log" 2>&1
  local status=$?
  local last
  last=$(tail -2 "$OUT/$name.log" | head -1)
  if [ "$verdict" = DONE ] && [ $status -eq 0 ] && grep -q "$pattern" "$OUT/$name.log"; then
    echo "  ok: $last"
  elif [ "$verdict" = FAIL ] && [ $status -ne 0 ] && grep -q "$pattern" "$OUT/$name.log"; then
    echo "  ok, fails as it should: $last"
  else
    echo "  wrong: expected $verdict with '$pattern', exit $status, see $OUT/$name.log"
    failures=$((failures + 1))
  fi
}

# Make the broken inputs
grep -v "read_inv" $CASES/tile.v >"$OUT/tile_without_cell.v"
sed '/^module/,$d' $CASES/tile.v >"$OUT/tile_empty.v"
echo "module spare (a); input a; endmodule" >>"$OUT/tile_empty.v"
python3 - "$CASES/cluster.spef" "$OUT" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
for net, name in (("cfg_q", "without_net"), ("din", "without_port_net")):
    open(f"{sys.argv[2]}/cluster_{name}.spef", "w").write(re.sub(rf"\*D_NET {net} .*?\*END\n", "", text, flags=re.S))
PY

# Complete inputs, with and without parasitics
expect complete DONE "^FLAT-TIMING DONE: slow"
grep -A12 "^Worst slack\|^SRAM banks" "$OUT/complete/slow/report.txt" | sed 's/^/  /'
expect no_spef DONE "WITHOUT PARASITICS" FLAT_NO_SPEF=1

# Broken inputs
expect missing_spef FAIL "missing input .*absent.spef" FLAT_TILE_SPEF=$OUT/absent.spef
expect tile_cell_left_out FAIL "tile.spef for u_tile0 gave" FLAT_TILE_NETLIST=$OUT/tile_without_cell.v
expect tile_not_linked FAIL "linking cluster gave" FLAT_TILE_NETLIST=$OUT/tile_empty.v
expect unannotated_net FAIL "1 loaded drivers lack parasitics (first cfg_reg/QN)" FLAT_CLUSTER_SPEF=$OUT/cluster_without_net.spef
expect banks_miscounted FAIL "found 2 fakeram_256x64 instances, expected 16" FLAT_BANKS=16
expect unannotated_port FAIL "1 loaded drivers lack parasitics (first din)" FLAT_CLUSTER_SPEF=$OUT/cluster_without_port_net.spef

# A corner the kit's sign-off has no libraries for here
echo "flat_timing_test: unknown_corner"
if bash tools/flat_timing.sh typical >"$OUT/unknown_corner.log" 2>&1 || ! grep -q "unknown corner typical" "$OUT/unknown_corner.log"; then
  echo "  wrong: expected FAIL for the corner typical, see $OUT/unknown_corner.log"
  failures=$((failures + 1))
else
  echo "  ok, fails as it should: $(tail -1 "$OUT/unknown_corner.log")"
fi

if [ $failures -eq 0 ]; then
  echo "FLAT-TIMING-TEST PASS"
else
  echo "FLAT-TIMING-TEST FAIL: $failures cases"
  exit 1
fi
