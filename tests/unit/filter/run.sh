#!/usr/bin/env bash
# Unit tests of the mask stage and the histogram against their reference models,
# and planted faults that the tests must catch
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/filter
out=$root/build/filter/unit
jobs=${CASE_JOBS:-3}
mkdir -p "$out"
cd "$root"

passed=0
failed=0
checks=0

result() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

for tool in verilator iverilog vvp python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL missing tool $tool"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# lint of both units
verilator --lint-only -Wall --top-module pixel_mask rtl/pixel_mask.v rtl/mask_read_select.v > "$out/lint_mask.log" 2>&1
result $? "lint pixel_mask"
verilator --lint-only -Wall rtl/hit_histogram.v > "$out/lint_histogram.log" 2>&1
result $? "lint hit_histogram"

# benches, on the RTL and on copies with one planted fault each
build() {
    iverilog -g2005 -o "$1/tb_mask.vvp" "$here/tb_pixel_mask.v" "$1/pixel_mask.v" "$1/mask_read_select.v" \
        > "$1/build.log" 2>&1 &&
    iverilog -g2005 -o "$1/tb_histogram.vvp" "$here/tb_hit_histogram.v" "$1/hit_histogram.v" \
        >> "$1/build.log" 2>&1
}

mkdir -p "$out/rtl"
cp rtl/pixel_mask.v rtl/mask_read_select.v rtl/hit_histogram.v "$out/rtl/"
if ! build "$out/rtl"; then
    echo "FAIL build, see $out/rtl/build.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# Planted faults: name, file, the line as it stands, the line with the fault,
# and the case that must fail on it.
faults="
row_limit|pixel_mask.v|row_in_range = field_at_most(row, 11'd575);|row_in_range = field_at_most(row, 11'd576);|mask edits
count_kept|pixel_mask.v|count_out <= count_out - 4'd1;|count_out <= count_out;|mask example
bank_stuck|pixel_mask.v|active_bank <= !active_bank;|active_bank <= active_bank;|mask actions
duplicate_entry|pixel_mask.v|scan_word > scan_key;|scan_word >= scan_key;|mask lists
no_sweep|hit_histogram.v|wire load_sweep    = !advance && !load_read && !load_update;|wire load_sweep    = 1'b0;|histogram wrap
no_saturation|hit_histogram.v|(sum[32] ? 32'hFFFFFFFF : sum[31:0]);|sum[31:0];|histogram saturate
no_merge|hit_histogram.v|wire merge = access_valid && issue_bin == access_bin;|wire merge = 1'b0;|histogram torn
no_stale|hit_histogram.v|wire        stale     = word[35:32] != generation;|wire        stale     = 1'b0;|histogram clear
no_room|hit_histogram.v|wire room        = generation + 4'd1 != oldest_generation;|wire room        = 1'b1;|histogram burst
power_no_wait|hit_histogram.v|            power_waiting <= 1'b1;|            power_waiting <= 1'b0;|histogram burst
power_reads_bins|hit_histogram.v|host_read_data <= answer_zero ? 32'd0 : value;|host_read_data <= answer_lost ? 32'd0 : value;|histogram burst
"

planted=""
while IFS='|' read -r name file line faulty target; do
    [ -n "$name" ] || continue
    dir=$out/fault_$name
    mkdir -p "$dir"
    cp rtl/pixel_mask.v rtl/mask_read_select.v rtl/hit_histogram.v "$dir/"
    python3 - "$dir/$file" "$line" "$faulty" <<'EOF2'
import sys
path, line, faulty = sys.argv[1:]
text = open(path).read()
if text.count(line) == 1:
    open(path, "w").write(text.replace(line, faulty))
EOF2
    changed=$(diff "rtl/$file" "$dir/$file" | grep -c '^>')
    if [ "$changed" != 1 ]; then
        result 1 "fault $name: $changed lines changed, the line is gone from rtl/$file"
    elif ! build "$dir"; then
        result 1 "fault $name: the copy does not build"
    else
        planted="$planted $name:${target/ /:}"
    fi
done <<< "$faults"

# one case: generate, simulate, check
run_case() {
    local unit=$1 name=$2 bench=$3 label=$4
    local dir=$out/$label/$unit-$name
    mkdir -p "$dir"
    rm -f "$dir/capture.txt"
    if [ $unit = mask ]; then
        script=$here/mask_case.py
        vvp=$bench/tb_mask.vvp
    else
        script=$here/histogram_case.py
        vvp=$bench/tb_histogram.vvp
    fi
    python3 "$script" gen "$name" "$dir" > "$dir/gen.log" 2>&1 || { echo "ERROR case generation" > "$dir/check.log"; return; }
    timeout 1200 vvp -n "$vvp" +dir="$dir" $(cat "$dir/options.txt") > "$dir/sim.log" 2>&1
    python3 "$script" check "$dir" > "$dir/check.log" 2>&1
    if grep -q "ASSERTION FAILED" "$dir/sim.log"; then
        grep -m1 "ASSERTION FAILED" "$dir/sim.log" | sed 's/^/ERROR /' >> "$dir/check.log"
        echo "FAIL assertion in the unit" >> "$dir/check.log"
    fi
}

launch() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_case "$@" &
}

mask_cases=$(python3 "$here/mask_case.py" list)
histogram_cases=$(python3 "$here/histogram_case.py" list)
for name in $mask_cases; do
    launch mask "$name" "$out/rtl" rtl
done
for name in $histogram_cases; do
    launch histogram "$name" "$out/rtl" rtl
done
for entry in $planted; do
    IFS=: read -r name unit case_name <<< "$entry"
    launch $unit $case_name "$out/fault_$name" "fault_$name"
done
wait

# results
report() {
    local unit=$1 name=$2 label=$3
    local log=$out/$label/$unit-$name/check.log
    local last
    last=$(tail -n 1 "$log" 2>/dev/null)
    case "$last" in
        PASS*) echo 0 ;;
        FAIL*) echo 1 ;;
        *) echo 2 ;;
    esac
}

for unit in mask histogram; do
    if [ $unit = mask ]; then names=$mask_cases; else names=$histogram_cases; fi
    for name in $names; do
        log=$out/rtl/$unit-$name/check.log
        status=$(report $unit $name rtl)
        count=$(tail -n 1 "$log" 2>/dev/null | sed -n 's/^[A-Z]* \([0-9]*\) checks.*/\1/p')
        checks=$((checks + ${count:-0}))
        if [ "$status" = 0 ]; then
            result 0 "$unit $name ($(tail -n 1 "$log" | cut -d' ' -f2-))"
        else
            result 1 "$unit $name: $(grep -m1 '^ERROR' "$log" 2>/dev/null | cut -c7- || echo 'no result')"
        fi

        # the action rule of the mask stage, on a line of its own
        if [ $unit = mask ]; then
            line=$(grep -m1 '^ACTIONS' "$log" 2>/dev/null)
            count=$(echo "$line" | sed -n 's/^ACTIONS [A-Z]* \([0-9]*\) checks.*/\1/p')
            checks=$((checks + ${count:-0}))
            case "$line" in
                "ACTIONS PASS"*) result 0 "$unit $name actions (${line#ACTIONS PASS })" ;;
                "ACTIONS FAIL"*) result 1 "$unit $name actions: $(grep -m1 '^RULE' "$log" | cut -c6-)" ;;
                *) result 1 "$unit $name actions: no result" ;;
            esac
        fi
    done
done

for entry in $planted; do
    IFS=: read -r name unit case_name <<< "$entry"
    log=$out/fault_$name/$unit-$case_name/check.log
    status=$(report $unit $case_name fault_$name)
    if [ "$status" = 1 ]; then
        result 0 "fault $name caught by $unit $case_name ($(grep -m1 '^ERROR' "$log" | cut -c7- | cut -c1-100))"
    else
        result 1 "fault $name not caught by $unit $case_name"
    fi
done

echo "$checks checks in the cases"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
