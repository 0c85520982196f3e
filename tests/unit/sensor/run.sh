#!/usr/bin/env bash
# Unit testbenches of the sensor-control units, the MDIO master and the counters, with planted faults
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/sensor"
rtl="$root/rtl"
out=${OUT:-$root/build/sensortest/unit}
jobs=${JOBS:-14}
rm -rf "$out"
mkdir -p "$out"

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL missing tool $tool"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# the PATH Icarus, not an older one
if ! iverilog -V 2>&1 | head -n 1 | grep -q -E 'version (1[3-9]|[2-9][0-9])'; then
    echo "FAIL iverilog 13 or later needed, found: $(iverilog -V 2>&1 | head -n 1)"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

result() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# builds: name, testbench, extra iverilog options
builds="
jtag tb_jtag_master.sv
mdio tb_mdio_master.sv
counters tb_counters.sv
monitor1024 tb_clock_monitor.sv -Ptb_clock_monitor.SLOT=1024
monitor9216 tb_clock_monitor.sv -Ptb_clock_monitor.SLOT=9216
select tb_clock_select.sv
bus8 tb_bus_sync.sv
bus18 tb_bus_sync.sv -Ptb_bus_sync.WIDTH=18 -Ptb_bus_sync.RESET_VALUE=18'h25802
reset tb_reset_ctrl.sv
"

# clean runs: name, build, plusargs
runs="
jtag jtag
jtag_wrap jtag +wrap_only
mdio mdio +phy_delay=300
mdio_fast_phy mdio +phy_delay=0
counters counters
monitor_short monitor1024
monitor_full monitor9216
select_80 select +master=12.5 +local=12.5006 +seed=1
select_free_run select +master=13.125 +local=12.5 +seed=2
select_one_percent select +master=12.626 +local=12.5 +seed=3
select_60 select +master=16.667 +local=12.5 +seed=4
select_reverse_fast select +reverse +phases=8 +master=12.499 +local=12.50025 +seed=5
select_reverse_slow select +reverse +phases=8 +master=12.5015 +local=12.50025 +seed=6
bus_8 bus8 +seed=1
bus_18 bus18 +source=12.37 +seed=2
reset reset
"

# planted faults: build, fault, extra plusargs, checks that must fail
faults="
jtag tck_short +short : tck_timing
jtag tms_late +short : tms_tdi_timing
jtag tdi_flip +short : tms_tdi_values
jtag tdo_late +short : tdo_writeback
jtag divider_rdata +short : reg_reset reset_registers
jtag length_rdata +short : reg_access busy_config_write
jtag busy_mask +short : busy_done
jtag vector_status +short : busy_vector_access
jtag ignored_rdata +short : ignored_count
jtag ignored_rdata +wrap_only : ignored_count_wrap
jtag zero_length_one +short : zero_length
jtag drop_end_start +short : start_at_run_end
jtag reset_tms +short : pins_reset reset_pins
jtag end_tms +short : end_state
jtag word2_rdata +short : vector_rw reset_memory
jtag drop_first_access +short : reset_first_access
jtag chain_length +short : chain_model
jtag next_run_flip +short : start_after_run
jtag read_after_flip +short : read_after_run
mdio mdio_flip : frame_format
mdio mdc_short : mdc_timing
mdio mdio_late : mdio_on_fall
mdio oe_hold : turnaround
mdio phy_slow : read_data
mdio status_flip : reg_access
mdio divider_rdata : divider_rules
mdio busy_mask : busy_done
mdio ignored_rdata : ignored_count
mdio reset_early : phy_reset
mdio reset_oe : core_reset
mdio drop_first_access : reset_first_access
counters event_drop : kind_counts burst_all_chips_no_loss snapshot_consistent
counters chip_swap : status_bit_counts flag_counts
counters reason_dropped : reason_counts_emitted_only
counters pulse_drop : global_counts
counters reserved_poke : reserved_entries_zero
counters hwm_offset : spill_high_water_mark
counters wrap_preload : wrap_at_2_32
counters busy_mask : snapshot_busy_time
counters snapshot_before_read : host_reads_snapshot
counters window_plus : snapshot_consistent
counters delay_request : snapshot_request_while_busy
counters sweep_drop : snapshot_request_at_copy_end
counters mask_overflow : overflow_set_on_loss overflow_sticky
counters force_overflow : overflow_clear_in_normal_use
counters clearing_mask : clearing_bit first_access_after_reset
counters drop_first_access : first_access_after_reset
counters status_flip : bus_status
counters window_or : window_zero_before_snapshot
counters clearing_event_drop : events_wait_during_clearing
counters skip_reset : reset_clears_live_counts
counters extra_snapshot : snapshot_kept_over_reset
counters global_pulse_only : events_emitted_dropped_from_pulses
monitor1024 late_select : loss_within_2us loss_within_budget_1_2us
monitor1024 lock_hidden : lock_loss_switch_time no_qualification_without_lock qualification_restarts_after_loss
monitor1024 nominal_master : off_frequency_rejected
monitor1024 far_master : near_frequency_accepted
monitor1024 ready_early : qualification_window
monitor1024 slot_shift : return_at_slot_start
monitor1024 timer_on : return_with_timer_stopped
monitor1024 count_extra : switch_count_no_step_without_change
monitor1024 count_binary : switch_count_gray_order
monitor1024 count_late : switch_count_4_cycles_after_change reversal_count_two_steps
monitor1024 count_early : switch_count_4_cycles_after_change reversal_count_two_steps
monitor1024 count_toggle : reversal_count_two_steps switch_count_gray_order
monitor1024 count_lost : switch_count_step_per_change
monitor1024 select_early : powerup_on_local
monitor1024 master_gap : no_false_loss
monitor1024 qual_stuck : qualified_cleared_on_loss
monitor1024 reset_early : pll_reset_after_switch
monitor1024 reset_dropped : pll_reset_held_while_master_absent
monitor1024 release_late : pll_reset_release_time
monitor1024 no_retry : pll_reset_again_without_lock
select runt +switches=20 +rounds=3 : no_runt_pulse
select stuck +switches=20 +rounds=3 : follows_selected_clock
select xout +switches=20 +rounds=3 : output_known
select late_switch +switches=20 +rounds=3 : switch_latency
select sample_drop +switches=20 +rounds=3 : sensor_rise_on_sample_rise
select keep_high +switches=20 +rounds=3 : switch_from_stopped_high
select keep_low +switches=20 +rounds=3 : switch_from_stopped_low
select slow_hold +switches=20 +rounds=3 : switch_from_slow_master
select return_hold +switches=20 +rounds=3 : master_return_during_switch
select other_source +reverse +phases=1 : whole_pulses_at_source_change
select stuck +reverse +phases=1 : settles_after_reversal
bus8 mix : never_mixed
bus8 slow : delivered_within_8_cycles
bus8 reset_value : reset_value
bus8 xout : output_known
reset slow_assert : soft_reset_asserted_asynchronously pll_loss_resets_all button_resets_all
reset off_edge : release_on_own_clock_edge
reset cross_domain : soft_reset_own_domains_only
reset por_short : powerup_release_time
reset pll_ignored : pll_loss_resets_all powerup_waits_for_plls
reset button_ignored : button_resets_all
reset release_stopped : rx_released_when_clock_runs release_waits_for_own_clock
reset xout : powerup_asserts_all
reset release_early : soft_reset_long_enough soft_reset_about_40_cycles
"

# compile
declare -A built
while read -r name source options; do
    [ -n "$name" ] || continue
    if iverilog -g2012 -I "$here" -y "$rtl" $options -o "$out/$name.vvp" "$here/$source" \
            > "$out/$name.build.log" 2>&1; then
        built[$name]=1
    else
        built[$name]=0
        result 1 "build $name (see $out/$name.build.log)"
    fi
done <<< "$builds"

# simulate, clean runs and fault runs in parallel
launch() {
    local log=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    ( timeout 300 vvp -n "$@" > "$log" 2>&1; echo "exit $?" >> "$log" ) &
}

while read -r name build args; do
    [ -n "$name" ] || continue
    [ "${built[$build]}" = 1 ] && launch "$out/$name.log" "$out/$build.vvp" $args
done <<< "$runs"

index=0
while read -r line; do
    [ -n "$line" ] || continue
    set -- ${line%%:*}
    build=$1
    fault=$2
    shift 2
    [ "${built[$build]}" = 1 ] && launch "$out/fault$index.log" "$out/$build.vvp" +fault="$fault" "$@"
    index=$((index + 1))
done <<< "$faults"
wait

# a log is complete when it ends the run itself and holds only known lines
complete() {
    grep -q '^DONE$' "$1" && grep -q '^exit 0$' "$1" &&
        ! grep -v -E '^(INFO |ERROR |CHECK |DONE$|exit 0$)|: \$finish called at ' "$1" | grep -q .
}

declare -A covered
while read -r name build args; do
    [ -n "$name" ] || continue
    log="$out/$name.log"
    if [ "${built[$build]}" != 1 ]; then
        result 1 "$name not built"
        continue
    fi
    if ! complete "$log"; then
        result 1 "$name did not finish cleanly (see $log)"
        continue
    fi
    while read -r tag check verdict rest; do
        [ "$verdict" = PASS ]
        result $? "$name $check"
    done < <(grep '^CHECK ' "$log")
done <<< "$runs"

index=0
while read -r line; do
    [ -n "$line" ] || continue
    set -- ${line%%:*}
    build=$1
    fault=$2
    log="$out/fault$index.log"
    index=$((index + 1))
    for check in ${line#*:}; do
        covered[$build.$check]=1
        if [ "${built[$build]}" = 1 ] && complete "$log" && grep -q "^CHECK $check FAIL" "$log"; then
            result 0 "fault $fault in $build caught by $check"
        else
            result 1 "fault $fault in $build not caught by $check (see $log)"
        fi
    done
done <<< "$faults"

# every check must have a planted fault that it catches
while read -r name build args; do
    [ -n "$name" ] || continue
    [ -f "$out/$name.log" ] || continue
    fault_build=$build
    case $build in
        monitor9216) fault_build=monitor1024 ;;
        bus18) fault_build=bus8 ;;
    esac
    while read -r tag check verdict rest; do
        if [ "${covered[$fault_build.$check]}" != 1 ]; then
            result 1 "$name $check has no planted fault"
        fi
    done < <(grep '^CHECK ' "$out/$name.log")
done <<< "$runs"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
