#!/bin/sh
# Out-of-context timing of spill_buffer at a third above each clock
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/spill/ooc}
seed=${SEED:-1}
mkdir -p "$out"

rtl=""
for f in spill_buffer spill_fifo spill_input spill_output sdram_ctrl keep_flop sync_bits gray_to_bin; do
    rtl="$rtl $root/rtl/$f.v"
done

# out of context there are no pin buffers, so the I/O registers stay in the fabric
yosys -q -l "$out/synth.log" -p "read_verilog $rtl; hierarchy -top spill_buffer; setattr -unset syn_useioff */w:*; synth_ecp5 -nowidelut -top spill_buffer -json $out/spill_buffer.json; tee -q -o $out/synth_stat.txt stat"

# --freq is the target of clk_sdram, and the pre-pack script sets every clock by name
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --json "$out/spill_buffer.json" --freq 178 --seed "$seed" \
    --pre-pack "$root/tests/unit/spill/ooc_clocks.py" \
    --report "$out/report.json" --detailed-timing-report -l "$out/pnr.log" --quiet

# the last three lines are the figures after routing
grep "Max frequency for clock" "$out/pnr.log" | tail -n 3
python3 "$root/constraints/clock_targets.py" --out-of-context --expect clk_sdram clk_core clk_tx "$out/report.json"
