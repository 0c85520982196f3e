#!/bin/bash
# Hold test: place and route the skewed-clock case and check that
# hold_report.py fails on its late capture flop and passes its aligned twin.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$root/tests/cases/hold
out=$root/build/hold_case
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_verilog $case_dir/skewed_clock.v; \
    synth_ecp5 -top skewed_clock -json $out/skewed_clock.json" || exit 2
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/skewed_clock.json" \
    --lpf "$case_dir/skewed_clock.lpf" --seed 1 --report "$out/report.json" \
    --write "$out/routed.json" --sdf "$out/routed.sdf" -l "$out/nextpnr.log" --quiet || exit 2

# nextpnr's own hold report, for the record
if grep -q "Hold/min time violation" "$out/nextpnr.log"; then
    echo "nextpnr reports a hold violation"
else
    echo "nextpnr reports no hold violation"
fi

python3 "$root/tools/hold_report.py" "$out" > "$out/hold.txt"
status=$?
cat "$out/hold.txt"
if [ $status -ne 1 ]; then
    echo "FAIL hold case: hold_report.py exited $status, expected 1"
    exit 1
fi
if ! grep -q "^| clk_chain\[8\] | clk | .*FAIL" "$out/hold.txt" || grep -q "^| clk | clk | .*FAIL" "$out/hold.txt"; then
    echo "FAIL hold case: expected a miss on clk_chain[8] only"
    exit 1
fi
echo "PASS hold case: the late capture flop misses hold, its aligned twin meets it"
