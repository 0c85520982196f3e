#!/bin/sh
# Plant one-line rule changes in copies of the RTL and require the
# co-simulation to fail on each of them.
set -u
cd "$(dirname "$0")/../.."
build=${COSIM_BUILD:-build/cosim}/plant
mkdir -p "$build"

# name, file, text before, text after
plant() {
    name=$1; file=$2; before=$3; after=$4
    rm -rf "$build/$name"
    cp -r rtl "$build/$name"
    python3 - "$build/$name/$file" "$before" "$after" <<'PY' || return 1
import sys
path, before, after = sys.argv[1:]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"{path}: the planted text must occur once")
open(path, "w").write(text.replace(before, after))
PY
    RTL="$build/$name" COSIM_BUILD="$build/$name.cosim" bash tests/cosim/run.sh --short-only --count 40 \
        > "$build/$name.log" 2>&1
    result=$(tail -1 "$build/$name.log")
    case $result in
        "0 passed, 1 failed") echo "FAIL  $name: no run ($result)"; return 1 ;;
        *" 0 failed") echo "FAIL  $name: not caught ($result)"; return 1 ;;
        *" failed") echo "pass  $name: caught ($result)" ;;
        *) echo "FAIL  $name: unparsed result line: $result"; return 1 ;;
    esac
}

failed=0
plant relock_age frame_decoder.v "relock_any && !frame_age[7]" "relock_any && !frame_age[6]" || failed=$((failed + 1))
plant trailer_grid rx_word_aligner.v "!(on_grid && match_back2 && phase != grid)" "1'b1" || failed=$((failed + 1))
plant second_header rx_word_aligner.v "if (second_due && trailer) begin" "if (1'b0) begin" || failed=$((failed + 1))
plant no_switch_tag frame_decoder.v "frame_switch <= frame_switch | lane_tag;" "frame_switch <= frame_switch;" || failed=$((failed + 1))
plant late_switch_tag frame_decoder.v "run_age >= 7'd28 &&" "run_age >= 7'd32 &&" || failed=$((failed + 1))
plant short_switch_tag frame_decoder.v "switch_age <= 7'd99;" "switch_age <= 7'd80;" || failed=$((failed + 1))

if [ $failed -ne 0 ]; then
    echo "$failed plants not caught"
    exit 1
fi
echo "every plant caught"
