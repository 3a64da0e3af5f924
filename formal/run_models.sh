#!/usr/bin/env bash
# Protocol model runs

set -u

usage() {
    echo "usage: $0 [--broken] [--model link|issue]" >&2
    exit 2
}

mode=design
only=""
while [ $# -gt 0 ]; do
    case "$1" in
        --broken) mode=broken ;;
        --model) [ $# -ge 2 ] || usage; only="$2"; shift ;;
        -h|--help) usage ;;
        *) usage ;;
    esac
    shift
done

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/.." && pwd)"
build="${MODEL_BUILD_DIR:-$root/build/model}"
threads=2
limit=300
# Allow a broken variant longer, because a liveness failure needs the whole state space
broken_limit=600

# Broken variants of each model, by the value of its FAULT constant
declare -A faults=(
    [link]="1 2 3 4 5 6 7 8 9 10 11 12 13"
    [issue]="1 2 3 4 5 6 7 8 9 10"
)

# Check the tools
missing=0
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "ERROR: $tool not found on PATH" >&2
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    echo "ERROR: install Debian's rumur and a C compiler (apt-get install rumur gcc)" >&2
    exit 2
fi
mkdir -p "$build" || exit 2

passed=0
failed=0

# Generate and compile one verifier, echo the path of the executable
build_model() {
    local name="$1" source="$2"
    local out="$build/$name"
    if ! rumur --quiet --threads "$threads" --deadlock-detection off \
            --output "$out.c" "$source" >"$out.rumur.log" 2>&1; then
        echo "  rumur failed, see $out.rumur.log" >&2
        return 1
    fi
    if ! cc -O2 -mcx16 -o "$out" "$out.c" -lpthread >"$out.cc.log" 2>&1; then
        echo "  cc failed, see $out.cc.log" >&2
        return 1
    fi
    echo "$out"
}

summary() {
    local log="$1"
    grep -E 'states, .* rules fired' "$log" | head -n 1 | sed 's/^[[:space:]]*//'
}

first_error() {
    local log="$1"
    grep -m 1 -A 2 -E 'error trace for the error|liveness property .* violated' "$log" \
        | grep -v '^$' | sed 's/^[[:space:]]*//' | grep -v '^The following' | head -n 1
}

# Run the design; it must finish with no error
run_design() {
    local model="$1"
    local source="$here/$model.m"
    echo "== $model: generating and compiling"
    local exe
    if ! exe="$(build_model "$model" "$source")"; then
        echo "FAIL: $model did not build"
        failed=$((failed + 1))
        return
    fi
    echo "== $model: checking (limit ${limit}s, $threads threads)"
    local start=$SECONDS
    timeout "$limit" "$exe" >"$exe.log" 2>&1
    local rc=$?
    local took=$((SECONDS - start))
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$exe.log"; then
        echo "PASS: $model, $(summary "$exe.log") (${took}s wall)"
        passed=$((passed + 1))
    elif [ "$rc" -eq 124 ]; then
        echo "FAIL: $model did not complete within ${limit}s"
        failed=$((failed + 1))
    else
        echo "FAIL: $model, $(first_error "$exe.log"), see $exe.log"
        failed=$((failed + 1))
    fi
}

# Run one broken variant; it must stop with a counterexample
run_broken() {
    local model="$1" fault="$2"
    local name="${model}_fault$fault"
    local source="$build/$name.m"
    sed "s/^  FAULT: 0;$/  FAULT: $fault;/" "$here/$model.m" >"$source"
    if ! grep -q "^  FAULT: $fault;$" "$source"; then
        echo "FAIL: $name, FAULT constant not found in $model.m"
        failed=$((failed + 1))
        return
    fi
    echo "== $name: generating, compiling and checking"
    local exe
    if ! exe="$(build_model "$name" "$source")"; then
        echo "FAIL: $name did not build"
        failed=$((failed + 1))
        return
    fi
    timeout "$broken_limit" "$exe" >"$exe.log" 2>&1
    local rc=$?
    if [ "$rc" -ne 0 ] && [ "$rc" -ne 124 ] \
            && grep -q -E 'End of the error trace|liveness property .* violated' "$exe.log"; then
        echo "PASS: $name gave a counterexample: $(first_error "$exe.log")"
        passed=$((passed + 1))
    elif [ "$rc" -eq 124 ]; then
        echo "FAIL: $name did not complete within ${broken_limit}s"
        failed=$((failed + 1))
    else
        echo "FAIL: $name found no counterexample, see $exe.log"
        failed=$((failed + 1))
    fi
}

for model in link issue; do
    if [ -n "$only" ] && [ "$only" != "$model" ]; then
        continue
    fi
    if [ "$mode" = design ]; then
        run_design "$model"
    else
        for fault in ${faults[$model]}; do
            run_broken "$model" "$fault"
        done
    fi
done

if [ -n "$only" ] && [ $((passed + failed)) -eq 0 ]; then
    echo "ERROR: no model named $only" >&2
    exit 2
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
