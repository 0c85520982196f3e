#!/bin/bash
# Crossing test: place and route a case with a reset released without a
# synchronizer and check that crossing_report.py names it and fails.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$root/tests/cases/crossing
out=$root/build/crossing_case
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_verilog $case_dir/bad_reset.v; \
    synth_ecp5 -top bad_reset -json $out/bad_reset.json" || exit 2
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/bad_reset.json" \
    --lpf "$case_dir/bad_reset.lpf" --seed 1 --write "$out/routed.json" \
    --sdf "$out/routed.sdf" -l "$out/nextpnr.log" --quiet || exit 2

python3 "$root/tools/crossing_report.py" "$out" --spec "$case_dir/crossings.rst" > "$out/crossings.txt"
status=$?
cat "$out/crossings.txt"
if [ $status -ne 1 ]; then
    echo "FAIL crossing case: crossing_report.py exited $status, expected 1"
    exit 1
fi
if ! grep -q "^FAIL: reset from clk_a reaches .*without a reset synchronizer" "$out/crossings.txt"; then
    echo "FAIL crossing case: the unsynchronized reset was not named"
    exit 1
fi
echo "PASS crossing case: the reset released without a synchronizer is named"
