#!/bin/sh
# Receive co-simulation of the RTL against the model
set -u
cd "$(dirname "$0")/../.."
build=${COSIM_BUILD:-build/cosim}
rtl=${RTL:-rtl}
jobs=${COSIM_JOBS:-8}
mkdir -p "$build"

for tool in verilator python3; do
    command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

sources="tests/cosim/cosim_top.v $rtl/frame_timer.v $rtl/lane_rx.v $rtl/rx_gearbox.v $rtl/rx_phase_picker.v
         $rtl/rx_word_aligner.v $rtl/sync_bits.v $rtl/reset_sync.v $rtl/frame_decoder.v $rtl/rx_decoder_lane.v $rtl/rx_data_checker.v"

build_one() {
    name=$1; slot=$2; max_len=$3
    verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --top-module cosim_top \
        -GSLOT_CYCLES=$slot -GMAX_LEN=$max_len --Mdir "$build/obj_$name" -o Vcosim_top \
        -CFLAGS -O1 tests/cosim/harness.cpp $sources > "$build/build_$name.log" 2>&1
}

status=0
build_one short 1024 58 &
short=$!
case " $* " in
    *" --short-only "*) ;;
    *) build_one full 9216 570 & full=$! ;;
esac
wait $short || status=1
if [ -n "${full:-}" ]; then
    wait $full || status=1
fi
if [ $status -ne 0 ]; then
    echo "build failed, see $build/build_*.log"
    echo "0 passed, 1 failed"
    exit 1
fi

python3 tests/cosim/cosim.py "$build" --jobs "$jobs" "$@"
