#!/usr/bin/env bash
# Spill buffer unit smoke tests: lint, the tests proper, and variants with a
# planted fault that must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SPILL_BUILD:-$root/build/spill/unit}
mkdir -p "$out"
cd "$root"

rtl="rtl/spill_buffer.v rtl/spill_fifo.v rtl/spill_input.v rtl/spill_output.v
     rtl/sdram_ctrl.v rtl/keep_flop.v rtl/sync_bits.v rtl/gray_to_bin.v"
bench="tests/unit/spill/tb_spill.v tests/unit/spill/sdram_model.v"
passed=0
failed=0

for tool in verilator iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

if verilator --lint-only -Wall --top-module spill_buffer $rtl > "$out/lint.log" 2>&1; then
    echo "pass: lint"
    passed=$((passed + 1))
else
    echo "FAIL: lint (see $out/lint.log)"
    failed=$((failed + 1))
fi

# name, ring bits, defines, test, extra plusargs
build() {
    iverilog -g2005 -o "$out/$1.vvp" -P tb_spill.RING_BITS=$2 $3 -s tb_spill $bench $rtl \
        > "$out/$1.build.log" 2>&1
}

runs=(
    "wrap|12||wrap|"
    "wrap_seed2|12||wrap|+seed=2"
    "rate|16||rate|"
    "reset_core|12||reset_core|"
    "reset_core_seed2|12||reset_core|+seed=2"
    "reset_sdram|12||reset_sdram|+max_refresh_debt=16"
    "reset_sdram_seed2|12||reset_sdram|+max_refresh_debt=16 +seed=2"
    "reset_tx|12||reset_tx|"
    "reset_tx_seed2|12||reset_tx|+seed=2"
    "reset_all|12||reset_all|+max_refresh_debt=16"
    "reset_all_seed2|12||reset_all|+max_refresh_debt=16 +seed=2"
)
mutants=(
    "mutant_rcd|12|-DMUTANT_RCD|wrap|"
    "mutant_wr|12|-DMUTANT_WR|wrap|"
    "mutant_refresh|12|-DMUTANT_REFRESH|wrap|"
    "mutant_free|12|-DMUTANT_FREE|wrap|"
    "mutant_phase|12|-Ptb_spill.SDRAM_CLOCK_SHIFT_PS=6250|wrap|"
    "mutant_rewind|12|-DMUTANT_REWIND|reset_tx|"
    "mutant_discard|12|-DMUTANT_DISCARD|reset_sdram|+max_refresh_debt=16"
    "mutant_ev_ready|12|-DMUTANT_EV_READY|reset_core|"
    "mutant_rd_valid|12|-DMUTANT_RD_VALID|reset_tx|"
    "mutant_unknown|12|-DMUTANT_UNKNOWN|wrap|"
    "mutant_plan_write|12|-DMUTANT_PLAN_WRITE|wrap|"
    "mutant_plan_read|12|-DMUTANT_PLAN_READ|wrap|"
)

start() {
    IFS='|' read -r name bits defines test extra <<< "$1"
    (
        if build "$name" "$bits" "$defines"; then
            timeout 1200 vvp -n "$out/$name.vvp" +test=$test $extra $2 > "$out/$name.log" 2>&1
        else
            echo "RESULT: FAIL build" > "$out/$name.log"
        fi
    ) &
}

for entry in "${runs[@]}"; do start "$entry" ""; done
for entry in "${mutants[@]}"; do start "$entry" "+stop_on_error"; done

# the SDRAM model's own checks, each fed one bad command sequence
(
    if iverilog -g2005 -o "$out/model.vvp" -s tb_sdram_model tests/unit/spill/tb_sdram_model.v \
        tests/unit/spill/sdram_model.v > "$out/model.build.log" 2>&1; then
        timeout 600 vvp -n "$out/model.vvp" > "$out/model.log" 2>&1
    else
        echo "RESULT: FAIL build" > "$out/model.log"
    fi
) &
wait

grep -h "^model self-test" "$out/model.log" 2>/dev/null
if grep -q "^RESULT: PASS model" "$out/model.log" 2>/dev/null; then
    echo "pass: model checks"
    passed=$((passed + 1))
else
    echo "FAIL: model checks (see $out/model.log)"
    failed=$((failed + 1))
fi

for entry in "${runs[@]}"; do
    name=${entry%%|*}
    grep -h "^rate:" "$out/$name.log" 2>/dev/null
    if grep -q "^RESULT: PASS" "$out/$name.log" 2>/dev/null; then
        echo "pass: $name"
        passed=$((passed + 1))
    else
        echo "FAIL: $name (see $out/$name.log)"
        failed=$((failed + 1))
    fi
done

# a planted fault passes this suite only if the test caught it
for entry in "${mutants[@]}"; do
    name=${entry%%|*}
    if grep -q "^RESULT: FAIL" "$out/$name.log" 2>/dev/null &&
       ! grep -q "RESULT: FAIL build" "$out/$name.log"; then
        echo "pass: $name caught ($(grep -m1 -E 'ERROR' "$out/$name.log" | sed 's/.*ERROR[^:]*: //'))"
        passed=$((passed + 1))
    else
        echo "FAIL: $name not caught (see $out/$name.log)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
