#!/usr/bin/env bash
# Run testbench cases end to end: model, harness, checker.
# Usage: tests/run_cases.sh [CASE ...]   (default: every case except full_*)
# CASE_JOBS sets how many cases run side by side, TB_BINARY another short build
# and TB_FULL_BINARY another full-size build.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/sim
jobs=${CASE_JOBS:-6}

if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=()
    for file in tests/cases/*.json; do
        name=$(basename "$file" .json)
        case "$name" in full_*) continue ;; esac
        cases+=("$name")
    done
fi
if [ ${#cases[@]} -eq 0 ]; then
    echo "no cases found"
    echo "0 passed, 1 failed"
    exit 1
fi

run_case() {
    local name=$1
    local out=$build/$name
    local binary=${TB_BINARY:-$build/tb/Vtb_top}
    case "$name" in full_*) binary=${TB_FULL_BINARY:-$build/tb_full/Vtb_top} ;; esac
    rm -rf "$out"
    mkdir -p "$out"
    local start=$SECONDS
    local step=gen
    if [ ! -f "tests/cases/$name.json" ]; then
        echo "FAIL $name: no tests/cases/$name.json" >"$out/result"
        return
    fi
    if "${PYTHON:-python3}" -m model.gen "tests/cases/$name.json" "$out" >"$out/gen.log" 2>&1; then
        step=harness
        if [ ! -x "$binary" ]; then
            echo "harness binary $binary missing" >"$out/harness.log"
        elif "$binary" "$out" >"$out/harness.log" 2>&1; then
            step=check
            if "${PYTHON:-python3}" -m model.check "tests/cases/$name.json" "$out" >"$out/check.log" 2>&1; then
                step=
            fi
        fi
    fi
    local took=$((SECONDS - start))
    if [ -z "$step" ]; then
        echo "PASS $name (${took} s)" >"$out/result"
    else
        echo "FAIL $name at $step (${took} s), see $out/$step.log" >"$out/result"
    fi
}

running=0
for name in "${cases[@]}"; do
    run_case "$name" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

passed=0
failed=0
for name in "${cases[@]}"; do
    result=$(cat "$build/$name/result" 2>/dev/null || echo "FAIL $name: no result")
    echo "$result"
    case "$result" in
    PASS*) passed=$((passed + 1)) ;;
    *)
        failed=$((failed + 1))
        log=$(echo "$result" | sed -n 's/.*see \(.*\)$/\1/p')
        if [ -n "$log" ] && [ -f "$log" ]; then
            tail -n 15 "$log" | sed 's/^/    /'
        fi
        ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
