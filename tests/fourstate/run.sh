#!/usr/bin/env bash
# Four-state run of the whole design, then the same run with the SDRAM reset removed, which must fail.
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

status=0
for variant in clean remove_sdram_reset; do
    defines=""
    [ $variant = remove_sdram_reset ] && defines="-DREMOVE_SDRAM_RESET"
    if ! iverilog -g2012 $defines -o "$out/$variant.vvp" -s tb_four_state $sources > "$out/$variant.build.log" 2>&1; then
        echo "FAIL: build of $variant, see $out/$variant.build.log"
        status=1
        continue
    fi
    (cd "$out" && timeout 1800 vvp -n "$variant.vvp" > "$variant.log" 2>&1)
    result=$(grep -m1 "RESULT:" "$out/$variant.log" || echo "RESULT: none (run ended early)")
    summary=$(grep -m1 "^checked" "$out/$variant.log")
    if [ $variant = clean ]; then
        case "$result" in *PASS*) echo "pass: $variant: $summary" ;; *) echo "FAIL: $variant: $result, see $out/$variant.log"; status=1 ;; esac
    else
        case "$result" in *FAIL*) echo "pass: $variant caught: $summary" ;; *) echo "FAIL: $variant not caught: $result"; status=1 ;; esac
    fi
done
exit $status
