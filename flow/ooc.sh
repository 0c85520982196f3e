#!/bin/bash
# Out-of-context timing of every unit at a third above each of its clocks.
# Each unit is synthesized and placed and routed alone, side by side, and the
# run fails if a clock misses its target or a report is missing. Unit names
# given as arguments run only those units.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/ooc
mkdir -p "$out"

units="lane_rx frame_decoder frame_timer align spill network counters chip_regs mdio pixel_mask histogram pixel_filter actions"
[ $# -gt 0 ] && units="$*"
for unit in $units; do
    case " lane_rx frame_decoder frame_timer align spill network counters chip_regs mdio pixel_mask histogram pixel_filter actions " in
        *" $unit "*) ;;
        *) echo "FAIL no unit $unit"; exit 1 ;;
    esac
done

wanted() {
    case " $units " in *" $1 "*) return 0 ;; esac
    return 1
}

run_unit() {
    name=$1; top=$2; placer=$3; clocks=$4; shift 4
    wanted "$name" || return 0
    files=""
    for file in "$@"; do files="$files $root/rtl/$file.v"; done
    dir=$out/$name
    mkdir -p "$dir"
    printf '%s\n' $clocks | awk -F= '{printf "ctx.addClock(\"%s\", %s)\n", $1, $2}' > "$dir/clocks.py"
    # Out of context there are no pin buffers, so registers meant for the I/O
    # cells (syn_useioff) stay in the fabric.
    yosys -q -l "$dir/synth.log" -p "read_verilog $files; hierarchy -top $top ${chparams:-}; setattr -unset syn_useioff */w:*; \
        synth_ecp5 -nowidelut -top $top -json $dir/$top.json" &&
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer "$placer" \
        --json "$dir/$top.json" --freq 107 --seed 1 --pre-pack "$dir/clocks.py" \
        --report "$dir/report.json" -l "$dir/pnr.log" --quiet --timing-allow-fail
    # every target a third above the clocks chapter's figure
    expect=$(printf '%s\n' $clocks | cut -d= -f1 | grep -vxF "${untimed:-none}")
    if python3 "$root/tools/utilization.py" "$dir/report.json" > "$dir/figures.txt" 2>&1 &&
        python3 "$root/constraints/clock_targets.py" --out-of-context ${nets:+--net "$nets"} \
            --expect $expect "$dir/report.json" >> "$dir/figures.txt" 2>&1; then
        echo "PASS $name"
    else
        echo "FAIL $name, see $dir/figures.txt"
    fi
}

run_unit lane_rx lane_rx static "clk_sample=213 clk_sensor=107" \
    lane_rx rx_gearbox rx_phase_picker rx_word_aligner sync_bits reset_sync > "$out/lane_rx.result" &
run_unit frame_decoder frame_decoder static "clk_sensor=107" \
    frame_decoder rx_decoder_lane rx_data_checker reset_sync > "$out/frame_decoder.result" &
run_unit frame_timer frame_timer static "clk_sensor=107" frame_timer sync_bits > "$out/frame_timer.result" &
run_unit align align_array heap "clk_sensor=107 clk_core=107" \
    align_array align_merge merge_tree merge_fifo reorder_buffer sync_bits gray_to_bin reset_sync \
    > "$out/align.result" &
# the spill and network units with their own last clk_tx reset stages, as in the design
chparams="-chparam LOCAL_RESET 1" run_unit spill spill_buffer static "clk_sdram=178 clk_core=107 clk_tx=167" \
    spill_buffer spill_fifo spill_input spill_output sdram_ctrl keep_flop reset_stage sync_bits gray_to_bin \
    > "$out/spill.result" &
chparams="-chparam LOCAL_RESET 1" run_unit network net_top static "clk_tx=167 clk_rx=167 clk_core=107" \
    net_top packetizer mac_tx mac_rx reg_engine global_regs link_monitor net_config_sync crc32_byte async_fifo keep_flop \
    sync_bits pulse_sync reset_sync reset_stage gray_to_bin > "$out/network.result" &
# counters and mdio_master name their clk_core input clk
nets="clk=clk_core" run_unit counters counters static "clk_core=107" counters > "$out/counters.result" &
run_unit chip_regs chip_regs static "clk_core=107 clk_sensor=107" chip_regs sync_bits \
    > "$out/chip_regs.result" &
nets="clk=clk_core" run_unit mdio mdio_master static "clk_core=107" mdio_master sync_bits > "$out/mdio.result" &
# Alone, pixel_mask's clk_core only writes the mask memory from the ports, so
# nextpnr finds no path to time on it. pixel_filter times it.
untimed=clk_core run_unit pixel_mask pixel_mask static "clk_sensor=107 clk_core=107" pixel_mask mask_read_select \
    > "$out/pixel_mask.result" &
run_unit histogram hit_histogram static "clk_sensor=107" hit_histogram > "$out/histogram.result" &
run_unit pixel_filter pixel_filter static "clk_sensor=107 clk_core=107" \
    pixel_filter pixel_mask mask_read_select hit_histogram reset_stage > "$out/pixel_filter.result" &
run_unit actions action_unit static "clk_core=107 clk_sensor=107" action_unit sync_bits \
    > "$out/actions.result" &
wait

passed=0
failed=0
for unit in $units; do
    if grep -q "^PASS" "$out/$unit.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    cat "$out/$unit.result" 2>/dev/null || echo "FAIL $unit, no result"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
