#!/usr/bin/env bash
# Four-state run of the whole design, then the same run with the clk_core reset removed, which must fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fourstate
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp "${PYTHON:-python3}"; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl=$(ls rtl/*.v | grep -v -e concentrator_top.v -e clock_gen.v)
sources="tests/fourstate/tb_four_state.v tests/unit/spill/sdram_model.v sim/ecp5/*.v $rtl"
"${PYTHON:-python3}" tests/fourstate/request.py "$out/request.hex" || { echo "FAIL: request"; exit 1; }

run_variant() {
    local variant=$1 defines=$2
    if ! iverilog -g2012 $defines -o "$out/$variant.vvp" -s tb_four_state $sources > "$out/$variant.build.log" 2>&1; then
        echo "RESULT: FAIL build, see $out/$variant.build.log" > "$out/$variant.log"
        return
    fi
    (cd "$out" && timeout 1800 vvp -n "$variant.vvp" > "$variant.log" 2>&1)
}

rm -f "$out"/*.log
run_variant clean "" &
run_variant remove_core_reset -DREMOVE_CORE_RESET &
wait

status=0
for variant in clean remove_core_reset; do
    result=$(grep -m1 "RESULT:" "$out/$variant.log" 2>/dev/null || echo "RESULT: none (run ended early)")
    summary=$(grep -m1 "^checked" "$out/$variant.log")
    if [ $variant = clean ]; then
        case "$result" in *PASS*) echo "pass: $variant: $summary" ;; *) echo "FAIL: $variant: $result, see $out/$variant.log"; status=1 ;; esac
    else
        case "$result" in *FAIL*) echo "pass: $variant caught: $summary" ;; *) echo "FAIL: $variant not caught: $result"; status=1 ;; esac
    fi
done
exit $status
