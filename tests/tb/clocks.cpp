#include "clocks.h"

#include <cmath>

namespace {

int64_t ppm_scale(double ppm) { return int64_t(1000000000LL) + int64_t(std::llround(ppm * 1000.0)); }

fs_t scaled(int64_t index, fs_t half, int64_t scale) {
    __int128 product = __int128(index) * half * 1000000000LL;
    return fs_t(product / scale);
}

}  // namespace

ClockGen::ClockGen(const char* clock_name, uint8_t* clock_pin, fs_t half_period, double ppm, fs_t start)
    : name(clock_name), pin(clock_pin), half(half_period), scale(ppm_scale(ppm)), phase(start) {
    *pin = 0;
    next = edge_time(0);
}

fs_t ClockGen::edge_time(int64_t index) const { return phase + scaled(index, half, scale); }

bool ClockGen::in_gap(fs_t time) const {
    for (const auto& gap : gaps)
        if (time >= gap.first && time < gap.second) return true;
    return false;
}

bool ClockGen::fire() {
    bool rising = (edge_index & 1) == 0;
    if (rising && in_gap(next))
        *pin = 0;
    else
        *pin = rising ? 1 : 0;
    edge_index++;
    next = edge_time(edge_index);
    return rising && *pin;
}

MasterPll::MasterPll(uint8_t* out_80, uint8_t* out_160, uint8_t* lock_out, double ppm, double free_run_ratio)
    : pin_80(out_80), pin_160(out_160), lock(lock_out), half(3125 * FS_PER_PS), scale(ppm_scale(ppm)),
      free_ratio(free_run_ratio), lock_at(-1), lock_time(-1) {
    *pin_80 = 0;
    *pin_160 = 0;
    *lock = 0;
    next = 0;
}

bool MasterPll::parse_output(const std::string& text, Output& output) {
    for (Output o : {Output::free_running, Output::held_low, Output::held_high})
        if (text == output_name(o)) {
            output = o;
            return true;
        }
    return false;
}

const char* MasterPll::output_name(Output output) {
    switch (output) {
    case Output::held_low: return "held_low";
    case Output::held_high: return "held_high";
    default: return "free_running";
    }
}

fs_t MasterPll::master_tick_time(int64_t k) const { return scaled(k, half, scale); }

fs_t MasterPll::free_half() const { return fs_t(std::llround(double(half) * free_ratio)); }

const MasterPll::Loss* MasterPll::loss_at(fs_t time) const {
    for (const auto& loss : losses)
        if (time >= loss.from && time < loss.to) return &loss;
    return nullptr;
}

void MasterPll::update_lock(fs_t now) {
    // the power-up lock
    if (lock_at < 0) lock_at = first_lock;
    if (lock_time < 0) lock_time = first_lock;

    while (losses_started < losses.size() && now >= losses[losses_started].from) {
        const Loss& loss = losses[losses_started++];
        lock_time = loss.lock;
        if (mode == Mode::reset)
            continue;
        lock_at = loss.output == Output::free_running ? loss.to + loss.lock : INT64_MAX;
    }
    bool on = now >= lock_at && !loss_at(now);
    if (on && !lock_level) lock_rises.push_back(now);
    lock_level = on;
    *lock = on ? 1 : 0;
}

void MasterPll::set_reset(fs_t now, bool level) {
    if (level) {
        resets.push_back(now);
        mode = Mode::reset;
        *pin_80 = 0;
        *pin_160 = 0;
        lock_at = INT64_MAX;
        next = INT64_MAX;
        return;
    }
    if (mode != Mode::reset) return;
    tick = 0;
    last = now;
    if (const Loss* loss = loss_at(now)) {
        // no reference: nothing runs until the master is back
        mode = Mode::waiting;
        lock_at = loss->to + loss->lock;
        next = loss->to;
    } else {
        mode = Mode::free;
        lock_at = now + lock_time;
        next = now + free_half();
    }
}

void MasterPll::fire() {
    if (mode == Mode::waiting) {
        mode = Mode::free;
        last = next;
        next = last + free_half();
        return;
    }

    int phase = int(tick & 3);
    *pin_160 = (phase == 0 || phase == 2) ? 1 : 0;
    if (phase == 0) *pin_80 = 1;
    if (phase == 2) *pin_80 = 0;
    last = next;
    tick++;

    if (mode == Mode::stopping) {
        if ((stop_high && phase == 0) || (!stop_high && phase == 3)) {
            mode = Mode::held;
            next = INT64_MAX;
            return;
        }
        next = last + free_half();
        return;
    }

    if (mode == Mode::locked) {
        fs_t candidate = master_tick_time(tick);
        const Loss* loss = loss_at(candidate);
        if (loss) {
            mode = loss->output == Output::free_running ? Mode::free : Mode::stopping;
            stop_high = loss->output == Output::held_high;
            next = last + free_half();
        } else {
            next = candidate;
        }
        return;
    }

    next = last + free_half();
    if ((tick & 3) == 0 && next >= lock_at && !loss_at(next)) {
        // back on the master: the first master rising edge at or after the free-run edge
        int64_t k = int64_t(std::floor(double(next) * double(scale) / (double(half) * 1e9)));
        if (k < 0) k = 0;
        k &= ~int64_t(3);
        while (master_tick_time(k) < next) k += 4;
        next = master_tick_time(k);
        tick = k;
        mode = Mode::locked;
    }
}

void PulseCheck::sample(fs_t now, bool value) {
    if (value == level) return;
    if (last_change >= 0 && now - last_change < minimum) {
        runts++;
        Log::error(name, std::string(level ? "high" : "low") + " for " + format_ns(now - last_change) + " ns from " +
                             format_ns(last_change) + " ns, under the " + format_ns(minimum) + " ns minimum");
    }
    if (last_change >= 0) shortest = std::min(shortest, now - last_change);
    level = value;
    last_change = now;
}

void PulseCheck::check(fs_t now) {
    if (stop_reported || last_change < 0 || now - last_change <= maximum) return;
    Log::error(name, std::string("stopped ") + (level ? "high" : "low") + " at " + format_ns(last_change) +
                         " ns, no edge for " + format_ns(maximum) + " ns");
    stop_reported = true;
}
