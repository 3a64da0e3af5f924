#!/usr/bin/env bash
# Scan input isolation proof on fixture netlists, good and broken

set -u -o pipefail
cd "$(dirname "$0")/.."

CASES=tests/scan_isolation
OUT=build/scan_isolation/test
LIBERTY=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0

# Run one case and compare the exit status and message
expect() {
  local name=$1 status=$2 pattern=$3 tile=$4 cluster=$5
  shift 5
  echo "scan_isolation_test: $name"
  python3 tools/scan_isolation.py --tile "$tile" --cluster "$cluster" --stdcell "$STDCELL" \
    --liberty "${LIBERTY_DIR:-$LIBERTY}" >"$OUT/$name.log" 2>&1
  local got=$?
  if [ $got -eq "$status" ] && grep -q "$pattern" "$OUT/$name.log"; then
    echo "  ok: $(grep "^SCAN-ISOLATION" "$OUT/$name.log")"
  else
    echo "  wrong: expected exit $status with '$pattern', got exit $got, see $OUT/$name.log"
    failures=$((failures + 1))
  fi
}

# Make one broken copy of a fixture by a Perl substitution
broken() {
  local name=$1 file=$2 edit=$3
  perl -pe "$edit" "$CASES/$file" >"$OUT/$name.v"
  grep -q . "$OUT/$name.v" && ! cmp -s "$CASES/$file" "$OUT/$name.v" || { echo "  $name: the edit changed nothing"; failures=$((failures + 1)); }
}

broken gate_load tile.v 's/^( BUFx2_ASAP7_75t_R se_buffer.*)$/$1\n NAND2x1_ASAP7_75t_R stray (.A(n1), .B(d), .Y(z));/'
broken inverted_enable tile.v 's/\.SE\(se1\)/.SE(se1n)/; s/^( BUFx2_ASAP7_75t_R se_buffer.*)$/$1\n INVx1_ASAP7_75t_R flip (.A(se1), .Y(se1n));/'
broken data_pin cluster.v 's/\.D\(q\), \.SE\(s\), \.SI\(scan_in\[2\]\)/.D(scan_in[2]), .SE(s), .SI(q)/'
broken to_output cluster.v 's/assign scan_out\[2\] = q;/assign scan_out[2] = scan_in[2];/'
broken tile_enable cluster.v 's/\.scan_en\(s\)/.scan_en(q)/'
broken odd_inverters cluster.v 's/INVx2_ASAP7_75t_R invert_b \(\.A\(b\)/BUFx2_ASAP7_75t_R invert_b (.A(b)/'
broken dead_input cluster.v 's/\.SI\(scan_in\[2\]\)/.SI(q)/'

# A Liberty folder whose scan flops load SI whatever SE is
mkdir -p "$OUT/liberty"
for vt in R:RVT L:LVT SL:SLVT; do
  for size in 1 2 4; do
    printf '  cell (SDFHx%s_ASAP7_75t_%s) {\n    ff (IQN,IQNN) {\n      next_state : "(!D * !SE) + (!SI)";\n    }\n  }\n' \
      $size ${vt%%:*}
  done >"$OUT/liberty/asap7sc7p5t_SEQ_${vt##*:}_TT_nldm_220123.lib"
done

expect good 0 "^SCAN-ISOLATION PASS" $CASES/tile.v $CASES/cluster.v
expect gate_load 1 "stray/A (NAND2x1_ASAP7_75t_R)" "$OUT/gate_load.v" $CASES/cluster.v
expect inverted_enable 1 "flop0/SE is not held at 0 by scan_en" "$OUT/inverted_enable.v" $CASES/cluster.v
expect tile_input_broken 1 "u_tile0/scan_in\[0\]: that scan input is not isolated inside tile" "$OUT/gate_load.v" $CASES/cluster.v
expect data_pin 1 "own/D (SDFHx2_ASAP7_75t_R)" $CASES/tile.v "$OUT/data_pin.v"
expect to_output 1 "output port scan_out\[2\]" $CASES/tile.v "$OUT/to_output.v"
expect tile_enable 1 "u_tile0/scan_en is not held at 0 by scan_en" $CASES/tile.v "$OUT/tile_enable.v"
expect odd_inverters 1 "own/SE is not held at 0 by scan_en" $CASES/tile.v "$OUT/odd_inverters.v"
expect dead_input 1 "reaches no SI pin" $CASES/tile.v "$OUT/dead_input.v"
expect missing_netlist 1 "^SCAN-ISOLATION FAIL: .*absent.v" $CASES/tile.v "$OUT/absent.v"
LIBERTY_DIR=$OUT/absent expect missing_liberty 1 "^SCAN-ISOLATION FAIL: no Liberty file" $CASES/tile.v $CASES/cluster.v

LIBERTY_DIR=$OUT/liberty expect si_in_function 1 "next state depends on SI when SE is 0" $CASES/tile.v $CASES/cluster.v

echo "scan_isolation_test: $failures wrong"
[ $failures -eq 0 ]
