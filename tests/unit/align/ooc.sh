#!/bin/sh
# Out-of-context timing of align_array (16 reorder buffers and the merge) at 107 MHz
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/align/ooc}
seed=${SEED:-1}
# The static placer does not legalize the EBRs of this block, see the run record.
placer=${PLACER:-heap}
mkdir -p "$out"

rtl=""
for f in align_array align_merge merge_tree merge_fifo reorder_buffer sync_bits gray_to_bin reset_sync; do
    rtl="$rtl $root/rtl/$f.v"
done

yosys -q -l "$out/synth.log" -p "read_verilog $rtl; synth_ecp5 -nowidelut -top align_array -json $out/align_array.json; tee -q -o $out/synth_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer "$placer" \
    --json "$out/align_array.json" --freq 107 --seed "$seed" \
    ${PRE_PLACE:+--pre-place "$PRE_PLACE"} \
    --report "$out/report.json" -l "$out/pnr.log" --quiet

grep -A 3 "Max frequency for clock" "$out/pnr.log" | tail -n 8
python3 "$root/constraints/clock_targets.py" --out-of-context --expect clk_sensor clk_core "$out/report.json"
