#!/usr/bin/env bash
# Hand-off constraints of both modes, each read in a fresh sta session (tools/handoff_read.tcl)

set -u -o pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${STA:-sta}
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export HANDOFF_TILE_LIB=${HANDOFF_TILE_LIB:-build/tile/tile_slow.lib}
MODES=${*:-func shift}

fail() {
  echo "HANDOFF-READ FAIL: $*"
  exit 1
}

command -v "$STA" >/dev/null || fail "$STA not found"
# The kit's SS views of every threshold that the flow uses
libs=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$found" ] || fail "no SS Liberty for $group $vt under $FLOW_HOME/platforms/asap7/lib/NLDM"
    libs="$libs $found"
  done
done
export HANDOFF_LIBS=${libs# }

failed=""
for mode in $MODES; do
  log=$HANDOFF_DIR.read_$mode.log
  HANDOFF_MODE=$mode timeout "${HANDOFF_TIMEOUT:-1800}" "$STA" -no_splash -exit -threads 1 tools/handoff_read.tcl >"$log" 2>&1
  status=$?
  verdict=$(grep "^HANDOFF-READ" "$log" | tail -1)
  echo "${verdict:-handoff_read: mode $mode: sta ended with status $status and no verdict, log in $log}"
  if [ "$status" -ne 0 ] || ! tail -1 "$log" | grep -q "^HANDOFF-READ PASS"; then
    failed="$failed $mode"
  fi
done
[ -z "$failed" ] || fail "mode$failed, logs beside $HANDOFF_DIR"
echo "HANDOFF-READ PASS: $MODES"
