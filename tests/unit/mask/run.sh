#!/bin/sh
# Smoke tests of the mask stage against the reference in mask_case.py
cd "$(dirname "$0")/../../.."
build=${MASK_BUILD:-build/mask}/unit
tests=tests/unit/mask
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0

if ! iverilog -g2005 -o "$build/tb.vvp" $tests/tb_pixel_mask.v rtl/pixel_mask.v rtl/mask_read_select.v > "$build/build.log" 2>&1; then
    echo "FAIL build, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run one scenario and judge its lag and its output apart, so that a
# scenario listed for its lag still has its output compared. A second
# argument plants a fault that the output check must catch.
run_case() {
    name=$1; fault=$2
    dir="$build/$name"
    mkdir -p "$dir"
    rm -f "$dir/capture.txt" "$dir/sim.log" "$dir/check.log"
    if python3 $tests/mask_case.py gen "$name" "$dir" > "$dir/gen.log" 2>&1; then
        vvp -n "$build/tb.vvp" +stim="$dir/stim.hex" +actions="$dir/actions.hex" \
            +memory="$dir/memory.hex" +capture="$dir/capture.txt" +fault="$fault" \
            $(cat "$dir/options.txt") > "$dir/sim.log" 2>&1
        python3 $tests/mask_case.py check "$dir" > "$dir/check.log" 2>&1
        compared=$?
    else
        echo "no stimulus, see $dir/gen.log" > "$dir/check.log"
        compared=1
    fi
    lag=$(grep -m1 "tb_pixel_mask lag" "$dir/sim.log" 2>/dev/null)
    checks=$(grep -m1 "tb_pixel_mask checks" "$dir/sim.log" 2>/dev/null)
    differs=$(grep -m1 -E "^(output|feed|action) line" "$dir/check.log")
    summary=$(grep '^L ' "$dir/capture.txt" 2>/dev/null | cut -c3-)

    lag_ok=0
    case "$lag" in
        PASS*) lag_ok=1; lag_line="PASS $name lag ($summary)" ;;
        FAIL*) lag_line="FAIL $name lag, ${lag#FAIL tb_pixel_mask lag, }, see $dir" ;;
        *) lag_line="FAIL $name lag, no verdict from the testbench, see $dir/sim.log" ;;
    esac

    case "$checks" in
        *" checks, "*) errors="testbench ${checks#* checks, }" ;;
        *) errors="no testbench verdict" ;;
    esac
    if [ $compared -eq 0 ]; then
        capture="capture matches the reference"
    elif [ -n "$differs" ]; then
        capture=$differs
    else
        capture="check did not finish, see $dir/check.log"
    fi
    output_ok=0
    case "$checks" in
        PASS*) [ $compared -eq 0 ] && output_ok=1 ;;
    esac
    if [ $output_ok -eq 1 ]; then
        output_line="PASS $name output ($errors, $capture)"
    else
        output_line="FAIL $name output, $errors, $capture, see $dir"
    fi
}

for name in example empty mixed disorder actions worst cut boundaries stopped stall full straddle covered crowded soak0 soak1 soak2 soak3 soak4 soak5 soak6 soak7; do
    run_case $name 0
    echo "$lag_line"
    echo "$output_line"
    if [ $lag_ok -eq 1 ] && [ $output_ok -eq 1 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# the flipped data bit must fail the output comparison alone
run_case example 1
case "$differs" in
    "output line "*)
        if [ $lag_ok -eq 1 ]; then
            passed=$((passed + 1))
            echo "PASS planted fault caught ($differs)"
        else
            failed=$((failed + 1))
            echo "FAIL planted fault run, $lag_line"
        fi ;;
    *)
        failed=$((failed + 1))
        echo "FAIL planted fault not caught by the output comparison, $output_line" ;;
esac

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
