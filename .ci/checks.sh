#!/usr/bin/env bash
# CI checks
set -uo pipefail
cores=${CORES:-15}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Run signoff and reject a FAIL or ERROR verdict
signoff_step() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    signoff run "$@" -j "$cores" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

step model-selftest python3 tools/tasm.py --selftest
step model-arith python3 model/tringa_model.py --selftest
step cases-current bash tests/make_cases.sh --check
step bench-cluster signoff_step build/ci/bench-cluster.log signoff/cluster.toml --only lock,design,bench,mutants --out build/signoff/cluster.ci
step bench-tile signoff_step build/ci/bench-tile.log signoff/tile.toml --only lock,design,bench --out build/signoff/tile.ci
step tile-gpl make tile-gpl CORES="$cores"
step floorplan-check make floorplan-check
step early-tile signoff_step build/ci/early-tile.log signoff/tile.toml --early build/tile/3_3_place_gp.odb --out build/signoff/tile.early
step cluster-synth make cluster-synth CORES="$cores"
step early-cluster signoff_step build/ci/early-cluster.log signoff/cluster.toml --early build/cluster/1_synth.v --out build/signoff/cluster.early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
