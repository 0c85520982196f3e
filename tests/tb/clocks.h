// Clock sources of the board: oscillator, PLL outputs, master clock and PHY clock
#pragma once

#include "common.h"

#include <string>
#include <utility>
#include <vector>

// A clock locked to a reference with a ppm offset. Edge k falls at
// phase + k * half * 1e9 / (1e9 + ppm * 1e3), computed exactly, so clocks of one
// PLL with related periods share their coincident edges to the femtosecond.
class ClockGen {
  public:
    ClockGen(const char* name, uint8_t* pin, fs_t half_period, double ppm, fs_t phase);

    const char* name;
    uint8_t* pin;
    fs_t next;

    // Hold the pin low from the first falling edge after each 'from' until 'to'.
    std::vector<std::pair<fs_t, fs_t>> gaps;

    // Toggle the pin, return true for a rising edge.
    bool fire();
    fs_t edge_time(int64_t index) const;
    int64_t index() const { return edge_index; }

  private:
    fs_t half;
    int64_t scale;
    fs_t phase;
    int64_t edge_index = 0;
    bool in_gap(fs_t time) const;
};

// PLL_M: 160 MHz and 80 MHz outputs locked to the master clock. During a
// master loss the outputs free-run slow, or stop low or high, as the loss
// says. A free-running PLL re-locks by itself once the master is back; a
// stopped one needs a pulse on RST. RST holds both outputs low and LOCK low,
// and after its release the outputs free-run until LOCK rises, the loss's
// lock time after the master is present. On re-lock the outputs stretch a
// low phase to land on the master's rising edge, so the model itself makes
// no runt pulse except where RST cuts a high phase.
class MasterPll {
  public:
    MasterPll(uint8_t* pin_80, uint8_t* pin_160, uint8_t* lock, double ppm, double free_run_ratio);

    enum class Output { free_running, held_low, held_high };
    struct Loss {
        fs_t from, to, lock;
        Output output;
    };
    std::vector<Loss> losses;
    fs_t first_lock = FS_PER_US;
    fs_t next;

    // every rise of LOCK, and every assertion of RST
    std::vector<fs_t> lock_rises;
    std::vector<fs_t> resets;

    void fire();
    void set_reset(fs_t now, bool level);
    // lock changes at fixed times, applied before each eval
    void update_lock(fs_t now);

    static bool parse_output(const std::string& text, Output& output);
    static const char* output_name(Output output);

  private:
    enum class Mode { locked, free, stopping, held, reset, waiting };

    uint8_t* pin_80;
    uint8_t* pin_160;
    uint8_t* lock;
    fs_t half;
    int64_t scale;
    double free_ratio;
    int64_t tick = 0;
    Mode mode = Mode::locked;
    fs_t last = 0;
    fs_t lock_at;
    fs_t lock_time;
    size_t losses_started = 0;
    bool lock_level = false;
    bool stop_high = false;
    fs_t master_tick_time(int64_t k) const;
    fs_t free_half() const;
    const Loss* loss_at(fs_t time) const;
};

// High and low times of a sensor clock: a phase under the minimum is a runt
// pulse, a phase over the maximum a stopped clock.
class PulseCheck {
  public:
    PulseCheck(const char* name, fs_t minimum, fs_t maximum) : name(name), minimum(minimum), maximum(maximum) {}

    // after each eval
    void sample(fs_t now, bool value);
    // now and then, and at the end of the run
    void check(fs_t now);

    int runts = 0;
    fs_t shortest = INT64_MAX;

  private:
    const char* name;
    fs_t minimum;
    fs_t maximum;
    bool level = false;
    fs_t last_change = -1;
    bool stop_reported = false;
};
