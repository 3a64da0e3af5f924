#!/usr/bin/env bash
# CI checks
set -uo pipefail
cores=${CORES:-15}
passed=0
failed=0
failures=()
mkdir -p build/ci

# Count one finished step
record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($seconds s)"
    fi
}

# Run one named step
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

# Run signoff and reject a FAIL or ERROR verdict
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Start the tile's placement beside the benches
echo "=== tile-place: started in the background, log build/ci/tile-place.log"
flow_start=$SECONDS
make tile-place NUM_CORES=6 > build/ci/tile-place.log 2>&1 &
flow_pid=$!

step assembler-selftest python3 tools/tasm.py --selftest
step model-selftest python3 model/tringa_model.py --selftest
step cases-current bash tests/make_cases.sh --check
step bank-derate-current bash -c 'python3 tools/bank_derate.py --sdc build/ci/bank_derate.sdc && cmp build/ci/bank_derate.sdc constraints/bank_derate.sdc'
step ir-sum-selftest bash tests/ir_sum_test.sh
step flat-timing-selftest bash tests/flat_timing_test.sh
step scan-isolation-selftest bash tests/scan_isolation_test.sh
step bench-cluster signoff_step build/ci/bench-cluster.log signoff/cluster.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/cluster.ci
step bench-tile signoff_step build/ci/bench-tile.log signoff/tile.toml -j 8 --only lock,design,bench,coverage --out build/signoff/tile.ci

# Collect the tile's placement
wait "$flow_pid"
flow_status=$?
tail -n 20 build/ci/tile-place.log
record tile-place "$flow_status" $((SECONDS - flow_start))

step floorplan-check make floorplan-check
step early-tile signoff_step build/ci/early-tile.log signoff/tile.toml -j "$cores" --early build/tile/3_place.odb --out build/signoff/tile.early
step tile-abstract make tile-abstract NUM_CORES=8
step cluster-synth make cluster-synth NUM_CORES=8
step early-cluster signoff_step build/ci/early-cluster.log signoff/cluster.toml -j "$cores" --early build/cluster/1_synth.v --out build/signoff/cluster.early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
