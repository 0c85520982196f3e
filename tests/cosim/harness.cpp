// Co-simulation harness: replays lanes.bin into cosim_top and writes trace.txt
#include "Vcosim_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

static const int CHIPS = 16;
static const int LANES = 2 * CHIPS;

struct Stimulus {
    long run_cycles = 0;
    int phase[LANES] = {};
    std::vector<long> switch_at;
    std::vector<int> local_slots;
    std::vector<std::pair<long, long>> resets;
    // cycles at which timer_running falls and rises again
    std::vector<long> stops;
    std::vector<long> restarts;
};

static bool fail(const std::string& message) {
    std::fprintf(stderr, "harness: %s\n", message.c_str());
    return false;
}

static bool read_lanes(const std::string& path, long& bits, std::vector<std::vector<uint8_t>>& lanes) {
    std::ifstream in(path, std::ios::binary);
    if (!in) return fail("cannot open " + path);
    char header[16];
    in.read(header, 16);
    if (!in || std::memcmp(header, "LANE", 4) != 0) return fail(path + " has no LANE header");
    uint32_t version, count, total;
    std::memcpy(&version, header + 4, 4);
    std::memcpy(&count, header + 8, 4);
    std::memcpy(&total, header + 12, 4);
    if (version != 1 || count != LANES) return fail(path + ": wrong version or lane count");
    bits = total;
    size_t bytes = (total + 7) / 8;
    lanes.assign(LANES, std::vector<uint8_t>(bytes));
    for (auto& lane : lanes) {
        in.read(reinterpret_cast<char*>(lane.data()), std::streamsize(bytes));
        if (!in) return fail(path + " is short");
    }
    return true;
}

// stimulus.txt: one keyword per line
static bool read_stimulus(const std::string& path, Stimulus& stimulus) {
    std::ifstream in(path);
    if (!in) return fail("cannot open " + path);
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream words(line);
        std::string key;
        if (!(words >> key)) continue;
        if (key == "run_cycles") {
            words >> stimulus.run_cycles;
        } else if (key == "phases") {
            for (int lane = 0; lane < LANES; lane++) words >> stimulus.phase[lane];
        } else if (key == "switch_at") {
            long at;
            while (words >> at) stimulus.switch_at.push_back(at);
        } else if (key == "local") {
            int slot;
            while (words >> slot) stimulus.local_slots.push_back(slot);
        } else if (key == "stop" || key == "restart") {
            long at;
            words >> at;
            (key == "stop" ? stimulus.stops : stimulus.restarts).push_back(at);
        } else if (key == "reset") {
            long at, cycles;
            words >> at >> cycles;
            stimulus.resets.push_back({at, cycles});
        } else {
            return fail("unknown stimulus line: " + line);
        }
        if (words.fail() && !words.eof()) return fail("unparsed stimulus line: " + line);
    }
    if (stimulus.run_cycles <= 0) return fail("stimulus has no run_cycles");
    return true;
}

template <typename T>
static bool contains(const std::vector<T>& list, long value) {
    for (T item : list)
        if (long(item) == value) return true;
    return false;
}

static uint32_t bits_of(const uint32_t* words, int low, int width) {
    uint32_t value = 0;
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        value |= ((words[bit / 32] >> (bit % 32)) & 1u) << i;
    }
    return value;
}

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE_DIR\n", argv[0]);
        return 2;
    }
    std::string dir = argv[1];
    long bits = 0;
    std::vector<std::vector<uint8_t>> lanes;
    Stimulus stimulus;
    if (!read_lanes(dir + "/lanes.bin", bits, lanes) || !read_stimulus(dir + "/stimulus.txt", stimulus)) return 1;

    FILE* trace = std::fopen((dir + "/trace.txt").c_str(), "w");
    if (!trace) return fail("cannot write trace.txt"), 1;

    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vcosim_top top(&context);

    // Bit i of a lane belongs to sensor cycle start + i, and sample g (four per
    // cycle) reads bit floor((g - 4 start - phase) / 4).
    long start = -1;
    long cycle = 0;
    int last_phase[LANES];
    bool last_locked[LANES];
    for (int lane = 0; lane < LANES; lane++) {
        last_phase[lane] = 0;
        last_locked[lane] = false;
    }
    int errors = 0;

    auto sample = [&](int lane, long g) -> int {
        if (start < 0) return 0;
        long position = g - 4 * start - stimulus.phase[lane];
        if (position < 0) return 0;
        long bit = position / 4;
        if (bit >= bits) return 0;
        return (lanes[lane][size_t(bit / 8)] >> (bit % 8)) & 1;
    };

    auto drive_pair = [&](long edge) {
        uint64_t value = 0;
        for (int lane = 0; lane < LANES; lane++) {
            value |= uint64_t(sample(lane, 2 * edge)) << (2 * lane);
            value |= uint64_t(sample(lane, 2 * edge + 1)) << (2 * lane + 1);
        }
        top.sample_in = value;
    };

    top.rst_power = 1;
    top.rst_sample = 1;
    top.rst_sensor = 1;
    top.run = 0;
    top.clock_switch = 0;
    top.local_clock = 0;
    top.clk_sample = 0;
    top.clk_sensor = 0;
    top.sample_in = 0;
    top.eval();

    long end = -1;
    while (end < 0 || cycle < end) {
        // resets and run, set just before the rising edge of cycle
        if (cycle == 8) {
            top.rst_power = 0;
            top.rst_sample = 0;
        }
        if (cycle == 12) top.rst_sensor = 0;
        if (cycle == 40) top.run = 1;
        if (start >= 0) {
            long t = cycle - start;
            // the run bit takes as long to reach timer_running as it took at the start
            long lag = start - 40;
            for (long at : stimulus.stops)
                if (t == at - lag) top.run = 0;
            for (long at : stimulus.restarts)
                if (t == at - lag) top.run = 1;
            bool in_reset = false;
            for (auto& reset : stimulus.resets)
                if (t >= reset.first && t < reset.first + reset.second) in_reset = true;
            top.rst_sensor = in_reset ? 1 : 0;
        }

        // outer edge: both clocks rise
        drive_pair(2 * cycle);
        top.clk_sample = 1;
        top.clk_sensor = 1;
        top.eval();

        if (start < 0 && top.timer_running && top.slot_cycle == 0 && top.slot_number == 0) {
            start = cycle;
            end = start + stimulus.run_cycles;
            std::fprintf(trace, "start %ld\n", start);
        }

        // outputs of this cycle
        if (start >= 0) {
            long t = cycle - start;
            for (int lane = 0; lane < LANES; lane++) {
                bool valid = (top.word_valid >> lane) & 1;
                bool locked = (top.locked >> lane) & 1;
                bool relock = (top.relock >> lane) & 1;
                int phase = int((top.phase >> (2 * lane)) & 3);
                if (locked != last_locked[lane]) {
                    std::fprintf(trace, "K %d %ld %d\n", lane, t, int(locked));
                    last_locked[lane] = locked;
                }
                if (valid)
                    std::fprintf(trace, "L %d %ld %04x %d %d\n", lane, t, bits_of(top.word.data(), 16 * lane, 16),
                                 int(relock), int(locked));
                if (phase != last_phase[lane]) std::fprintf(trace, "P %d %ld %d\n", lane, t, phase);
                if ((phase == 0 && last_phase[lane] == 3) || (phase == 3 && last_phase[lane] == 0)) {
                    std::fprintf(trace, "E phase of lane %d wrapped at %ld\n", lane, t);
                    errors++;
                }
                last_phase[lane] = phase;
            }
            for (int chip = 0; chip < CHIPS; chip++) {
                if ((top.frame_start >> chip) & 1) std::fprintf(trace, "S %d %ld\n", chip, t);
                if ((top.data_valid >> chip) & 1)
                    std::fprintf(trace, "W %d %ld %04x\n", chip, t, bits_of(top.data_word.data(), 16 * chip, 16));
                if ((top.commit >> chip) & 1) {
                    const uint32_t* desc = top.commit_desc.data();
                    std::fprintf(trace, "D %d %ld %08x %08x %08x %08x\n", chip, t, desc[4 * chip], desc[4 * chip + 1],
                                 desc[4 * chip + 2], desc[4 * chip + 3]);
                }
            }
        }

        // a one-cycle clock switch event, taken at the edge that ends cycle t = at, as the top level gives
        // it, and the local clock flag of the slot now shown by the timer
        long slot = top.timer_running ? long(top.slot_number) : -1;
        top.clock_switch = start >= 0 && contains(stimulus.switch_at, cycle + 1 - start);
        top.local_clock = slot >= 0 && contains(stimulus.local_slots, slot);

        top.clk_sample = 0;
        top.clk_sensor = 1;
        top.eval();

        // middle edge: clk_sample alone
        drive_pair(2 * cycle + 1);
        top.clk_sample = 1;
        top.eval();
        top.clk_sample = 0;
        top.clk_sensor = 0;
        top.eval();

        cycle++;
        if (start < 0 && cycle > 1000) {
            std::fprintf(trace, "E timer never started\n");
            errors++;
            break;
        }
    }
    std::fprintf(trace, "end %ld\n", cycle - (start < 0 ? 0 : start));
    std::fclose(trace);
    top.final();
    return errors ? 1 : 0;
}
