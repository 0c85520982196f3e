#!/usr/bin/env bash
# Power-up with arbitrary register values: no check of the design fires once the power-up reset has ended
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/sim/power_up
binary=${TB_BINARY:-build/sim/tb/Vtb_top}
seeds=${POWER_UP_SEEDS:-"1 2 3"}
rm -rf "$out"
mkdir -p "$out"

if [ ! -x "$binary" ]; then
    echo "FAIL power_up: harness binary $binary missing"
    echo "0 passed, 1 failed"
    exit 1
fi

# The lanes and requests of the basic case are loaded but never used, because
# the run ends 20 us after the power-up reset, long before RUN is set.
if ! "${PYTHON:-python3}" -m model.gen tests/cases/basic.json "$out/case" > "$out/gen.log" 2>&1; then
    echo "FAIL power_up: model.gen, see $out/gen.log"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for seed in $seeds; do
    run=$out/seed$seed
    cp -r "$out/case" "$run"
    if timeout 600 "$binary" "$run" --power-up-only 20000 +verilator+rand+reset+2 +verilator+seed+$seed \
            > "$run/harness.log" 2>&1 && grep -q "power-up reset ended" "$run/harness.log"; then
        passed=$((passed + 1))
        echo "PASS power_up seed $seed"
    else
        failed=$((failed + 1))
        echo "FAIL power_up seed $seed, see $run/harness.log"
        sed -n '/power-up reset ended/,$p' "$run/harness.log" | grep -m 3 -e "^ASSERTION FAILED" -e "^ERROR" |
            sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
