#!/usr/bin/env bash
# Harness self-test: the stand-in design must pass clean and fail on each planted fault.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
tb=$root/tests/tb
out=$root/build/sim/selftest
mkdir -p "$out/case" "$out/loss" "$out/reset" "$out/phyreset"

# case folders: idle lanes, no events, three requests, 200 us from the start
# pulse, then the same with a master clock loss, a soft reset or the check of
# the PHY reset hold
python3 - "$out/case" "$out/loss" "$out/reset" "$out/phyreset" <<'PY'
import json, struct, sys
folder = sys.argv[1]
bits = 64
with open(f"{folder}/lanes.bin", "wb") as f:
    f.write(b"LANE" + struct.pack("<III", 1, 32, bits) + bytes(32 * ((bits + 7) // 8)))
open(f"{folder}/expected_events.bin", "wb").close()
requests = [
    {"kind": "register", "base": "start", "at_ns": 5000 + 700 * k, "src_mac": "02:00:00:00:00:0%d" % (k + 1),
     "src_ip": "192.168.10.1", "src_port": 6000 + k,
     "payload_hex": "4352010100000001000000%02x" % k + "0000000000000000" * k}
    for k in range(3)
]
harness = {"config": "short", "start_request_ns": 20000, "run_ns": 200000, "requests": requests}
json.dump(harness, open(f"{folder}/harness.json", "w"))
loss = sys.argv[2]
for name in ("lanes.bin", "expected_events.bin"):
    open(f"{loss}/{name}", "wb").write(open(f"{folder}/{name}", "rb").read())
harness["master_loss"] = [{"from_ns": 40000, "to_ns": 60000, "lock_ns": 5000}]
harness["clocks"] = {"master_ppm": 50, "lo_ppm": -20, "phy_ppm": 30}
json.dump(harness, open(f"{loss}/harness.json", "w"))
reset = sys.argv[3]
for name in ("lanes.bin", "expected_events.bin"):
    open(f"{reset}/{name}", "wb").write(open(f"{folder}/{name}", "rb").read())
del harness["master_loss"]
harness["resets"] = [{"domain": "core", "at_ns": 20000, "cycles": 16}]
json.dump(harness, open(f"{reset}/harness.json", "w"))
phyreset = sys.argv[4]
for name in ("lanes.bin", "expected_events.bin"):
    open(f"{phyreset}/{name}", "wb").write(open(f"{folder}/{name}", "rb").read())
del harness["resets"]
harness["mdio"] = {"check_reset": 1, "reset_hold_ns": 50000}
json.dump(harness, open(f"{phyreset}/harness.json", "w"))
PY

# variant, define, harness option, text the failure must contain, case folder
variants=(
    "clean||"
    "master_loss||||loss"
    "slow_switch|FAULT_SLOW_SWITCH||no switch to the local oscillator|loss"
    "trcd|FAULT_TRCD||tRCD"
    "twr|FAULT_TWR||tWR"
    "mode|FAULT_MODE||mode register"
    "refresh|FAULT_NO_REFRESH||refresh overdue"
    "contention|FAULT_CONTENTION||driven by both"
    "read_phase||--sdram-clock-phase 300|SDRAM read"
    "preamble|FAULT_PREAMBLE||bad preamble"
    "fcs|FAULT_FCS||bad FCS"
    "gap|FAULT_GAP||gap of"
    "tck|FAULT_TCK||TCK period"
    "start|FAULT_START_LENGTH||start high for 3"
    "runt|FAULT_RUNT||a runt pulse"
    "selector|FAULT_SELECTOR||without a clk_sample rising edge|loss"
    "clock_pulse|FAULT_CLOCK_PULSE||clk_sample: high for"
    "early|FAULT_EARLY||before the power-up wait"
    "txc_phase|FAULT_TXC_PHASE||setup: TXD"
    "mdc|FAULT_MDC||faster than 2.5 MHz"
    "mdio_preamble|FAULT_MDIO_PREAMBLE||preamble of 31 ones"
    "mdio_turnaround|FAULT_MDIO_TURNAROUND||MAC drives MDIO in turnaround"
    "mdio_sample|FAULT_MDIO_SAMPLE||MDIO read gave"
    "mdio_idle|FAULT_MDIO_IDLE||with MDC idle"
    "phy_reset|||phy_rst_n released|phyreset"
    "tms|FAULT_TMS||TMS or TDI changed while TCK is high"
    "no_reply|||no reply to the reset write|reset"
)

# the design's sensor clock selectors, which tb_top instantiates
switch_sources=("$root/rtl/sensor_clock_switch.v")
jobs=${SELFTEST_JOBS:-20}

build() {
    local name=$1 define=$2
    rm -f "$out/$name.built"
    local flags=()
    [ -n "$define" ] && flags+=("-D$define")
    verilator --cc --exe --build -j "${SELFTEST_BUILD_JOBS:-4}" --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$out/$name" -GSLOT_CYCLES=1024 -GMAX_LEN=58 -DTB_STANDIN "${flags[@]}" \
        -CFLAGS "-O1 -I$tb -DTB_SLOT_CYCLES=1024 -DTB_MAX_LEN=58" \
        "$tb/tb_top.v" "$root"/sim/ecp5/*.v "${switch_sources[@]}" "$tb/selftest/fake_concentrator.v" "$tb"/*.cpp \
        -o Vtb_top >"$out/$name.build.log" 2>&1
}

for entry in "${variants[@]}"; do
    IFS='|' read -r name define option expect <<<"$entry"
    (build "$name" "$define" && touch "$out/$name.built") &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

passed=0
failed=0
for entry in "${variants[@]}"; do
    IFS='|' read -r name define option expect folder <<<"$entry"
    if [ ! -f "$out/$name.built" ]; then
        echo "FAIL $name: build, see $out/$name.build.log"
        failed=$((failed + 1))
        continue
    fi
    # shellcheck disable=SC2086
    "$out/$name/Vtb_top" "$out/${folder:-case}" $option >"$out/$name.log" 2>&1
    status=$?
    if [ -z "$expect" ]; then
        if [ $status -eq 0 ] && [ "$(grep -c "receive: frame of" "$out/$name.log")" -eq 3 ]; then
            echo "PASS $name: clean run passes"
            passed=$((passed + 1))
        else
            echo "FAIL $name: clean run failed or missed a received frame, see $out/$name.log"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
        echo "PASS $name: caught ($(grep -m1 "$expect" "$out/$name.log" | cut -c1-100))"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected a failure with '$expect', exit $status, see $out/$name.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
