// Top-level harness: runs tb_top on one case folder made by the model
#include "Vtb_top.h"
#include "verilated.h"

#include "chips.h"
#include "clocks.h"
#include "common.h"
#include "jtag_chain.h"
#include "json.h"
#include "latency.h"
#include "register_client.h"
#include "rgmii_phy.h"
#include "sdram_model.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstring>
#include <fstream>
#include <limits>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#ifndef TB_SLOT_CYCLES
#define TB_SLOT_CYCLES 1024
#endif
#ifndef TB_MAX_LEN
#define TB_MAX_LEN 58
#endif

namespace {

struct Options {
    std::string folder;
    double wall_limit_s = 1800;
    double sdram_clock_phase_deg = 150.0;
    double latency_limit_slots = 2;
    bool verbose = false;
    bool trace_sdram = false;
    bool no_probes = false;
    // power-up only: the run ends this long after the power-up reset
    fs_t power_up_window = -1;
};

struct ExpectedEvents {
    size_t count = 0;
    uint32_t first_slot = 0;
    uint32_t last_slot = 0;
};

ExpectedEvents read_expected(const std::string& path) {
    ExpectedEvents expected;
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        Log::error("harness", "cannot open " + path);
        return expected;
    }
    uint8_t head[8];
    while (in.read(reinterpret_cast<char*>(head), 8)) {
        uint32_t slot = get32_le(head);
        uint32_t words = get32_le(head + 4);
        in.seekg(std::streamoff(words) * 8, std::ios::cur);
        if (!in) {
            Log::error("harness", path + " ends inside the event of slot " + std::to_string(slot));
            break;
        }
        if (expected.count == 0) expected.first_slot = slot;
        expected.last_slot = slot;
        expected.count++;
    }
    return expected;
}

void write_frames(const std::string& path, const std::vector<const CapturedFrame*>& frames) {
    std::ofstream out(path, std::ios::binary);
    for (const CapturedFrame* frame : frames) {
        uint8_t head[12];
        uint64_t time_ps = uint64_t(frame->time / FS_PER_PS);
        for (int i = 0; i < 8; i++) head[i] = uint8_t(time_ps >> (8 * i));
        uint32_t length = uint32_t(frame->data.size());
        for (int i = 0; i < 4; i++) head[8 + i] = uint8_t(length >> (8 * i));
        out.write(reinterpret_cast<const char*>(head), 12);
        out.write(reinterpret_cast<const char*>(frame->data.data()), std::streamsize(length));
    }
    if (!out) Log::error("harness", "cannot write " + path);
}

Endpoint endpoint(const Json& request) {
    Endpoint e;
    if (!parse_mac(request.get_str("src_mac", "02:00:00:00:00:01"), e.mac))
        Log::error("harness", "bad src_mac " + request.get_str("src_mac", ""));
    if (!parse_ip(request.get_str("src_ip", "192.168.10.1"), e.ip))
        Log::error("harness", "bad src_ip " + request.get_str("src_ip", ""));
    e.port = uint16_t(request.get_int("src_port", 5001));
    return e;
}

fs_t ns(double value) { return fs_t(std::llround(value * double(FS_PER_NS))); }

// Watches the data datagrams, for a stuck uplink and for progress
class Uplink {
  public:
    Uplink(const DeviceAddress& address, fs_t stuck_after) : device(address), limit(stuck_after) {}

    void frame(const CapturedFrame& record, fs_t down_since) {
        last_frame = record.time;
        const Bytes& f = record.data;
        if (f.size() < 14 + 20 + 8 + 16 + 4 || get16(f.data() + 12) != 0x0800) return;
        const uint8_t* ip = f.data() + 14;
        if (ip[9] != 17) return;
        const uint8_t* udp = ip + 20;
        if (get16(udp) != device.data_port) return;
        // The packetizer sees a lost link within 13 clk_tx cycles and then
        // starts no data datagram.
        if (down_since >= 0 && record.time - down_since > DEAD_LINK)
            Log::error("uplink", "data datagram started " + format_ns(record.time - down_since) +
                                     " ns after the link went down");
        if (record.lost) {
            lost++;
            return;
        }
        const uint8_t* header = udp + 8;
        datagrams++;
        // the event header opens the first fragment, marker 0xEB01 in word 0
        // bits 63:48, drop count in word 1 bits 63:32
        const uint8_t* event = header + 16;
        if ((header[1] & 1) && f.size() >= 14 + 20 + 8 + 16 + 16 + 4) {
            if (event[6] == 0x01 && event[7] == 0xEB)
                dropped += get32_le(event + 12);
            else
                bad_headers++;
        }
        if (header[1] & 2) {
            events++;
            last_event = get32_le(header + 8);
            have_event = true;
        }
    }

    // called now and then while the run goes on
    void check(fs_t now, fs_t run_start, const ExpectedEvents& expected, fs_t slot_time) {
        if (expected.count == 0 || run_start < 0 || reported) return;
        if (have_event && last_event >= expected.last_slot) return;
        // A silence that begins after the chips' last frame may be a
        // finished run whose last events were dropped, so it is left to the
        // checker's event count.
        fs_t first_due = run_start + fs_t(expected.first_slot + 4) * slot_time;
        fs_t data_end = run_start + fs_t(expected.last_slot + 2) * slot_time;
        fs_t since = std::max({last_frame, first_due, excused_until});
        if (since < data_end && now - since > limit) {
            Log::error("uplink", "no frame for " + format_ns(now - since) + " ns while events are outstanding");
            reported = true;
        }
    }

    // The SDRAM power-up sequence after a clk_sdram reset stops the output.
    void excuse(fs_t until) { excused_until = std::max(excused_until, until); }

    static constexpr fs_t DEAD_LINK = 120 * FS_PER_NS;

    uint64_t datagrams = 0;
    uint64_t lost = 0;
    uint64_t events = 0;
    uint64_t dropped = 0;
    uint64_t bad_headers = 0;
    uint32_t last_event = 0;
    bool have_event = false;

  private:
    DeviceAddress device;
    fs_t limit;
    fs_t last_frame = 0;
    fs_t excused_until = 0;
    bool reported = false;
};

struct SideClockCheck {
    fs_t last_rise = -1;
    fs_t last_fall = -1;
    int start_run = 0;
    int pulses = 0;
    fs_t pulse_time = -1;
};

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--wall-limit" && i + 1 < argc)
            options.wall_limit_s = std::atof(argv[++i]);
        else if (arg == "--sdram-clock-phase" && i + 1 < argc)
            options.sdram_clock_phase_deg = std::atof(argv[++i]);
        else if (arg == "--latency-limit" && i + 1 < argc)
            options.latency_limit_slots = std::atof(argv[++i]);
        else if (arg == "--verbose")
            options.verbose = true;
        else if (arg == "--trace-sdram")
            options.trace_sdram = true;
        else if (arg == "--no-probes")
            options.no_probes = true;
        else if (arg == "--power-up-only" && i + 1 < argc)
            options.power_up_window = fs_t(std::llround(std::atof(argv[++i]) * double(FS_PER_NS)));

        else if (arg.rfind("+verilator", 0) == 0)
            continue;
        else if (options.folder.empty())
            options.folder = arg;
        else {
            std::fprintf(stderr, "usage: %s CASE_FOLDER [--wall-limit S] [--sdram-clock-phase DEG] [--latency-limit SLOTS] [--trace-sdram] [--no-probes] [--power-up-only NS] [--verbose]\n",
                         argv[0]);
            return 2;
        }
    }
    if (options.folder.empty()) {
        std::fprintf(stderr, "usage: %s CASE_FOLDER [--wall-limit S] [--sdram-clock-phase DEG] [--latency-limit SLOTS] [--trace-sdram] [--no-probes] [--power-up-only NS] [--verbose]\n",
                     argv[0]);
        return 2;
    }
    Log::verbose = options.verbose;

    Json harness;
    try {
        harness = Json::load(options.folder + "/harness.json");
    } catch (const std::exception& e) {
        std::printf("FAIL: %s\n", e.what());
        return 1;
    }

    if (harness.get_int("version", 1) != 1) {
        std::printf("FAIL: harness.json version %lld, this harness reads version 1\n",
                    (long long)harness.get_int("version", 1));
        return 1;
    }

    // configuration must match the build
    int64_t slot_cycles = harness.get_int("slot_cycles", harness.get_str("config", "short") == "full" ? 9216 : 1024);
    if (slot_cycles != TB_SLOT_CYCLES) {
        std::printf("FAIL: case wants %lld-cycle slots, this build has %d\n", (long long)slot_cycles, TB_SLOT_CYCLES);
        return 1;
    }
    fs_t slot_time = fs_t(slot_cycles) * 12500 * FS_PER_PS;

    // Registers start at zero, as the global set and reset of the device
    // leaves them after configuration.
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");

    EventQueue events;

    // clocks
    const Json& clocks = harness["clocks"];
    double lo_ppm = clocks.get("lo_ppm", 0.0);
    double master_ppm = clocks.get("master_ppm", 0.0);
    double phy_ppm = clocks.get("phy_ppm", 0.0);
    double sdram_phase = harness.get("sdram_clock_phase_deg", options.sdram_clock_phase_deg);
    fs_t sdram_offset = fs_t(std::llround(std::fmod(sdram_phase + 360.0, 360.0) / 360.0 * 7500.0 * FS_PER_PS));
    uint8_t rx_data_tick = 0;
    const fs_t rx_skew = 2000 * FS_PER_PS;

    std::vector<std::unique_ptr<ClockGen>> generators;
    auto add = [&](const char* name, uint8_t* pin, fs_t half_ps, double ppm, fs_t phase) -> ClockGen* {
        generators.push_back(std::make_unique<ClockGen>(name, pin, half_ps * FS_PER_PS, ppm, phase));
        return generators.back().get();
    };
    add("clk_lo", &top->clk_lo, 20000, lo_ppm, 0);
    add("clk_core", &top->clk_core, 6250, lo_ppm, 0);
    add("clk_sdram", &top->clk_sdram, 3750, lo_ppm, 0);
    add("clk_sdram_out", &top->clk_sdram_out, 3750, lo_ppm, sdram_offset);
    add("clk_local_80", &top->clk_local_80, 6250, lo_ppm, 0);
    add("clk_local_160", &top->clk_local_160, 3125, lo_ppm, 0);
    add("clk_tx", &top->clk_tx, 4000, lo_ppm, 0);
    add("clk_tx90", &top->clk_tx90, 4000, lo_ppm, 2000 * FS_PER_PS);
    ClockGen* master = add("clk_master", &top->clk_master, 6250, master_ppm, 0);
    fs_t rx_phase = 1370 * FS_PER_PS;
    ClockGen* rxc = add("rgmii_rxc", &top->rgmii_rxc, 4000, phy_ppm, rx_phase);
    ClockGen* rx_data = add("rx_data", &rx_data_tick, 4000, phy_ppm, rx_phase + rx_skew);

    // PLL_M free-runs 5% slow without its reference
    MasterPll pll_m(&top->clk_master_80, &top->clk_master_160, &top->pll_m_lock, master_ppm, 1.05);
    std::vector<MasterPll::Loss> losses;
    fs_t lock_time = ns(harness.get("pll_lock_ns", 1000));
    fs_t reset_release = ns(harness.get("reset_ns", 2000));
    pll_m.first_lock = lock_time;
    // Case times count from the start pulse as the chips see it, except the
    // power-up requests. The run ends run_ns after the start.
    fs_t run_length = ns(harness.get("run_ns", 0));
    fs_t start_request = ns(harness.get("start_request_ns", 200000));
    if (run_length <= 0) {
        std::printf("FAIL: harness.json has no run_ns\n");
        return 1;
    }
    fs_t start_deadline = start_request + 200 * FS_PER_US;
    fs_t run_end = start_deadline + run_length;
    fs_t start_time = -1;

    // chips
    Chips chips;
    chips.load(options.folder + "/lanes.bin");
    if (harness.has("lane_bits") && uint64_t(harness.get_int("lane_bits", 0)) != chips.bit_count())
        Log::error("harness", "lanes.bin holds " + std::to_string(chips.bit_count()) + " bits, harness.json says " +
                                  std::to_string(harness.get_int("lane_bits", 0)));
    std::vector<uint64_t> restart_bits;
    for (const Json& bit : harness["restart_bits"].items) {
        restart_bits.push_back(uint64_t(bit.integer()));
        if (restart_bits.back() > chips.bit_count() ||
            (restart_bits.size() > 1 && restart_bits.back() <= restart_bits[restart_bits.size() - 2]))
            Log::error("harness", "restart_bits must rise and stay within lanes.bin");
    }
    chips.set_restarts(restart_bits);
    const Json& lanes = harness["lanes"];
    for (int lane = 0; lane < Chips::LANES; lane++) {
        const Json& l = lanes[size_t(lane)];
        double delay = l.get("delay_ps", 0.0);
        if (delay < 0) Log::error("harness", "negative delay on lane " + std::to_string(lane));
        chips.set_delay(lane, delay, l.get("drift_ps_per_ms", 0.0));
    }
    ExpectedEvents expected = read_expected(options.folder + "/expected_events.bin");

    // latency of every event, against each slot's largest header offset
    std::vector<int> header_offsets;
    for (const Json& offset : harness["header_offset_cycles"].items) header_offsets.push_back(int(offset.integer()));
    if (header_offsets.empty() && expected.count > 0)
        Log::error("harness", "harness.json has no header_offset_cycles for the latency check");
    LatencyCheck latency(12500 * FS_PER_PS, int(slot_cycles), header_offsets, options.latency_limit_slots);

    // SDRAM
    SdramTiming sdram_timing;
    Sdram sdram(events, sdram_timing);
    sdram.trace = options.trace_sdram;

    // PHY and host
    PhyTiming phy_timing;
    phy_timing.tx_sample_delay = fs_t(std::llround(harness.get("phy_tx_delay_ps", 0.0) * FS_PER_PS));
    RgmiiPhy phy(events, phy_timing, &top->rgmii_rx_ctl, &top->rgmii_rxd);
    MdioPhy mdio(events);
    if (harness.has("mdio")) mdio.configure(harness["mdio"]);
    std::vector<JtagChain> chains;
    for (int chain = 0; chain < 4; chain++) {
        chains.emplace_back(chain);
        chains.back().configure(harness["jtag"]);
    }

    DeviceAddress device;
    RegisterClient client(phy, events, device);
    Uplink uplink(device, std::max<fs_t>(8 * slot_time, 100 * FS_PER_US));
    phy.on_frame = [&](const CapturedFrame& record) {
        client.frame(record);
        uplink.frame(record, phy.down_since(record.time));
    };

    // requests on the control port and ARP
    const Json& requests = harness["requests"];
    client.little_endian = true;
    for (const Json& request : requests.items) {
        Bytes payload = parse_hex(request.get_str("payload_hex", ""));
        if (payload.size() >= 2 && request.get_str("kind", "register") == "register")
            client.little_endian = !(payload[0] == 0x52 && payload[1] == 0x43);
    }
    auto send_request = [&](const Json& request, fs_t base) {
        fs_t at = base + ns(request.get("at_ns", 0));
        std::string kind = request.get_str("kind", "register");
        Bytes frame = parse_hex(request.get_str("frame_hex", ""));
        Bytes payload = parse_hex(request.get_str("payload_hex", ""));
        if (kind == "arp") {
            if (frame.empty()) Log::error("harness", "ARP request without frame_hex");
            client.arp_frame(at, endpoint(request), frame);
        } else {
            if (frame.empty() && payload.empty()) Log::error("harness", "register request without frame or payload");
            client.request(at, endpoint(request), payload, frame);
        }
    };
    for (const Json& request : requests.items)
        if (request.get_str("base", "start") == "power_up") send_request(request, 0);

    // A reversal stops the master and drops PLL_M's lock reverse_ns after the
    // first return to the master that follows its loss, for the rest of the run.
    struct Reversal {
        fs_t after;
        fs_t delay;
        fs_t lock;
        MasterPll::Output output;
        fs_t at;
    };
    std::vector<Reversal> reversals;
    const fs_t never = std::numeric_limits<fs_t>::max() / 4;

    static const char* domains[] = {"core", "sensor", "sdram", "tx", "rx"};
    auto on_start = [&](fs_t start) {
        start_time = start;
        run_end = start + run_length;
        Log::info("harness", "start pulse seen, run ends at " + format_ns(run_end) + " ns");
        if (top->sensor_clock_local) Log::error("clock", "the run started on the local oscillator");
        chips.set_epoch(start);
        for (const Json& request : requests.items)
            if (request.get_str("base", "start") == "start") send_request(request, start);
        for (const Json& reset : harness["resets"].items) {
            std::string domain = reset.get_str("domain", "");
            int bit = -1;
            for (int b = 0; b < 5; b++)
                if (domain == domains[b]) bit = b;
            if (bit < 0)
                Log::error("harness", "unknown reset domain '" + domain + "'");
            else
                client.soft_reset(start + ns(reset.get("at_ns", 0)), bit, domain);
        }
        for (const Json& loss : harness["master_loss"].items) {
            MasterPll::Loss l{start + ns(loss.get("from_ns", 0)), start + ns(loss.get("to_ns", 0)),
                              ns(loss.get("lock_ns", 0)), MasterPll::Output::free_running};
            std::string output = loss.get_str("pll_output", "free_running");
            if (!MasterPll::parse_output(output, l.output))
                Log::error("harness", "unknown pll_output '" + output + "'");
            losses.push_back(l);
            master->gaps.push_back({l.from, l.to});
            if (loss.has("reverse_ns")) {
                if (loss.get("reverse_ns", 0) < 0) Log::error("harness", "negative reverse_ns");
                reversals.push_back({l.from, ns(loss.get("reverse_ns", 0)), l.lock, l.output, -1});
            }
        }
        pll_m.losses = losses;
        phy.rxc_stops = harness.get_str("pause_rxc", "running") == "stopped";
        for (const Json& pause : harness["uplink_pause_ns"].items) {
            fs_t from = start + ns(pause[size_t(0)].num());
            fs_t to = start + ns(pause[size_t(1)].num());
            phy.link_down.push_back({from, to});
            if (phy.rxc_stops) rxc->gaps.push_back({from, to});
            events.at(from, [&uplink, to]() { uplink.excuse(to); });
        }
    };

    // initial pins
    top->reset_btn_n = 0;
    top->pll_l_lock = 0;
    top->pll_e_lock = 0;
    top->lane = 0;
    top->sdram_dq_in = 0;
    top->phy_mdio_in = 1;

    // checks on the sensor clock outputs and the selectors
    SideClockCheck sides[2];
    // The minimum phase is the shorter half period of the two inputs as the
    // models make them, so a fast ppm offset is not taken for a runt.
    auto shortest_half = [&](fs_t half) {
        double fastest = std::max({lo_ppm, master_ppm, 0.0});
        return fs_t(std::floor(double(half) * 1e6 / (1e6 + fastest))) - 2;
    };
    PulseCheck sensor_pulses("clk_sensor", shortest_half(6250 * FS_PER_PS), 2 * FS_PER_US);
    PulseCheck sample_pulses("clk_sample", shortest_half(3125 * FS_PER_PS), 2 * FS_PER_US);
    uint8_t previous_pll_m_reset = 0;
    uint8_t previous_running = 0;
    fs_t stopped_since = -1;
    fs_t stopped_total = 0;
    uint32_t previous_slot = 0;
    uint8_t previous_decided = 0;
    uint8_t previous_sensor_clk = 0;
    uint8_t previous_start = 0;
    uint8_t previous_sdram_clk = 0;
    uint8_t previous_txc = 0;
    uint8_t previous_tck = 0;
    uint8_t previous_clk_sensor = 0;
    uint8_t previous_clk_sample = 0;
    uint8_t previous_local = 0;
    fs_t last_tck[4] = {-1, -1, -1, -1};
    std::vector<std::pair<fs_t, bool>> switches;
    fs_t last_switch = -1;
    SdramPins pins{};
    bool mdio_level = true;

    // In a power-up run the registers start with arbitrary values
    // (+verilator+rand+reset+2), so the design's checks and the harness's
    // own count only once every domain is out of its power-up reset.
    bool power_up_only = options.power_up_window >= 0;
    fs_t power_up_end = -1;
    int early_design_errors = 0;
    Log::muted = power_up_only;

    auto wall_start = std::chrono::steady_clock::now();
    uint64_t evaluations = 0;
    bool stopped = false;
    std::string stop_reason;
    fs_t now = 0;

    // Requests with base "reset" go out at_ns after the reset_count-th
    // assertion, or release, of their domain's reset since the start.
    uint8_t previous_resets = 0;
    int assertions[5] = {0, 0, 0, 0, 0};
    int releases[5] = {0, 0, 0, 0, 0};
    auto reset_edges = [&](uint8_t resets) {
        for (int b = 0; b < 5; b++) {
            bool asserted = resets >> b & 1;
            if (asserted == bool(previous_resets >> b & 1) || start_time < 0) continue;
            int count = asserted ? ++assertions[b] : ++releases[b];
            Log::info("reset", std::string(domains[b]) + (asserted ? " reset asserted" : " reset released"));
            if (asserted && b == 2) uplink.excuse(now + 105 * FS_PER_US);
            for (const Json& request : requests.items)
                if (request.get_str("base", "start") == "reset" && request.get_str("reset_domain", "") == domains[b] &&
                    request.get_str("reset_edge", "assert") == (asserted ? "assert" : "release") &&
                    request.get_int("reset_count", 1) == count)
                    send_request(request, now);
        }
        previous_resets = resets;
    };

    while (true) {
        fs_t next = events.next();
        for (const auto& g : generators) next = std::min(next, g->next);
        next = std::min(next, pll_m.next);
        for (fs_t fixed : {lock_time, reset_release})
            if (fixed > now) next = std::min(next, fixed);
        if (next > run_end) break;
        now = next;
        Log::now = now;
        context->time(uint64_t(now / FS_PER_PS));

        bool rx_tick = false;
        for (const auto& g : generators) {
            if (g->next != now) continue;
            g->fire();
            if (g.get() == rx_data) rx_tick = true;
        }
        if (pll_m.next == now) pll_m.fire();
        events.run_due(now);
        if (rx_tick) phy.rx_step(now, rx_data_tick != 0);

        top->pll_l_lock = now >= lock_time;
        top->pll_e_lock = now >= lock_time;
        pll_m.update_lock(now);
        top->reset_btn_n = now >= reset_release;
        top->lane = chips.lanes(now);
        top->sdram_dq_in = sdram.bus(top->sdram_dq_out, top->sdram_dq_oe);
        mdio.set_reset(!top->phy_rst_n);
        top->phy_mdio_in = mdio.bus(top->phy_mdio_out, top->phy_mdio_oe);
        top->jtag_tdo = uint8_t(chains[0].tdo() | chains[1].tdo() << 1 | chains[2].tdo() << 2 | chains[3].tdo() << 3);
        mdio_level = top->phy_mdio_in;

        pins.cke = top->sdram_cke;
        pins.cs_n = top->sdram_cs_n;
        pins.ras_n = top->sdram_ras_n;
        pins.cas_n = top->sdram_cas_n;
        pins.we_n = top->sdram_we_n;
        pins.ba = top->sdram_ba;
        pins.a = top->sdram_a;
        pins.dqm = top->sdram_dqm;
        pins.dq_out = top->sdram_dq_out;
        pins.dq_oe = top->sdram_dq_oe;
        previous_start = top->sensor_start;

        top->eval();
        evaluations++;

        if (power_up_only && power_up_end < 0) {
            if (context->gotError() || context->gotFinish()) {
                early_design_errors++;
                context->gotError(false);
                context->gotFinish(false);
            }
            if (now > reset_release && top->domain_reset == 0) {
                power_up_end = now;
                Log::muted = false;
                Log::info("harness", "power-up reset ended; before it the design's checks failed in " +
                                         std::to_string(early_design_errors) + " evaluations and the harness saw " +
                                         std::to_string(Log::muted_errors) + " errors, none counted");
            }
        }

        if (context->gotError()) {
            Log::error("design", "$error, $stop or $fatal in the design");
            stopped = true;
            stop_reason = "design error";
            break;
        }
        if (context->gotFinish()) {
            Log::error("design", "$finish in the design");
            stopped = true;
            stop_reason = "design finish";
            break;
        }
        if (power_up_only && power_up_end >= 0 && now > power_up_end + options.power_up_window) break;

        reset_edges(top->domain_reset);

        // sensor clock and start, per side
        uint8_t sensor_clk = top->sensor_clk;
        if (sensor_clk != previous_sensor_clk) {
            for (int s = 0; s < 2; s++) {
                bool was = previous_sensor_clk >> s & 1;
                bool is = sensor_clk >> s & 1;
                if (was == is) continue;
                SideClockCheck& c = sides[s];
                fs_t other = is ? c.last_fall : c.last_rise;
                if (other >= 0 && now - other < 5000 * FS_PER_PS)
                    Log::error("sensor_clk", "side " + std::to_string(s) + " phase of " + format_ns(now - other) +
                                                 " ns, a runt pulse");
                if (!is) {
                    c.last_fall = now;
                    continue;
                }
                c.last_rise = now;
                bool start = previous_start >> s & 1;
                // no frames on the lanes in a power-up run
                chips.clock_edge(s, now, start && !power_up_only);
                if (s == 0 && start_time < 0 && chips.started(0)) on_start(now);
                if (start) {
                    if (c.start_run == 0) c.pulse_time = now;
                    c.start_run++;
                } else if (c.start_run > 0) {
                    if (c.start_run != 4)
                        Log::error("sensor_start", "side " + std::to_string(s) + " start high for " +
                                                       std::to_string(c.start_run) + " cycles, expected 4");
                    c.pulses++;
                    c.start_run = 0;
                }
            }
            previous_sensor_clk = sensor_clk;
        }

        // selector outputs: a sensor edge always comes with a sample edge
        uint8_t local = top->sensor_clock_local;
        if (local != previous_local) {
            switches.push_back({now, local != 0});
            last_switch = now;
            for (Reversal& reversal : reversals) {
                if (local || reversal.at >= 0 || now < reversal.after) continue;
                reversal.at = now + reversal.delay;
                MasterPll::Loss loss{reversal.at, never, reversal.lock, reversal.output};
                losses.push_back(loss);
                pll_m.losses.push_back(loss);
                master->gaps.push_back({loss.from, loss.to});
                Log::info("clock", "master stops and PLL_M loses lock at " + format_ns(reversal.at) +
                                       " ns, reversing the return");
            }
            Log::info("clock", local ? "sensor clocks switched to the local oscillator"
                                     : "sensor clocks switched to the master");
            previous_local = local;
        }
        uint8_t clk_sensor = top->clk_sensor;
        uint8_t clk_sample = top->clk_sample;
        if (clk_sensor && !previous_clk_sensor && !(clk_sample && !previous_clk_sample) && now > reset_release &&
            (last_switch < 0 || now - last_switch > 200 * FS_PER_NS))
            Log::error("clock", "clk_sensor rose without a clk_sample rising edge");
        previous_clk_sensor = clk_sensor;
        previous_clk_sample = clk_sample;
        sensor_pulses.sample(now, clk_sensor);
        sample_pulses.sample(now, clk_sample);
        if (top->pll_m_reset != previous_pll_m_reset) {
            Log::info("clock", top->pll_m_reset ? "PLL_M reset asserted" : "PLL_M reset released");
            pll_m.set_reset(now, top->pll_m_reset);
            previous_pll_m_reset = top->pll_m_reset;
        }

        // frame timer slots and alignment decisions
        if (top->timer_running && (!previous_running || top->timer_slot != previous_slot))
            latency.slot_start(now, top->timer_slot);
        if (!top->timer_running && previous_running) {
            latency.timer_stopped(now);
            stopped_since = now;
        }
        if (top->timer_running && !previous_running && stopped_since >= 0) {
            stopped_total += now - stopped_since;
            stopped_since = -1;
        }
        // While RUN is clear no event is due, and the slots of the uplink
        // check move on by the time stopped.
        if (stopped_since >= 0) uplink.excuse(now);
        previous_running = top->timer_running;
        previous_slot = top->timer_slot;
        if (top->event_decided != previous_decided) latency.decision(now, top->event_decided_slot);
        previous_decided = top->event_decided;

        // SDRAM commands on the pin clock
        uint8_t sdram_clk = top->sdram_clk;
        if (sdram_clk && !previous_sdram_clk) sdram.clock_edge(now, pins);
        previous_sdram_clk = sdram_clk;

        // RGMII transmit
        phy.tx_pins(now, top->rgmii_tx_ctl, top->rgmii_txd);
        uint8_t txc = top->rgmii_txc;
        if (txc != previous_txc) phy.txc_edge(now, txc != 0);
        previous_txc = txc;

        // MDIO and JTAG clocks
        mdio.pins(now, top->phy_mdc, top->phy_mdio_out, top->phy_mdio_oe, mdio_level);
        mdio.reset_pin(now, top->phy_rst_n, lock_time);
        uint8_t tck = top->jtag_tck;
        for (int chain = 0; chain < 4; chain++)
            chains[size_t(chain)].pins(now, tck >> chain & 1, top->jtag_tms >> chain & 1, top->jtag_tdi >> chain & 1);
        for (int chain = 0; chain < 4; chain++) {
            if (!(tck >> chain & 1) || (previous_tck >> chain & 1)) continue;
            if (last_tck[chain] >= 0 && now - last_tck[chain] < 100 * FS_PER_NS)
                Log::error("jtag", "chain " + std::to_string(chain) + " TCK period of " +
                                       format_ns(now - last_tck[chain]) + " ns, faster than 10 MHz");
            last_tck[chain] = now;
        }
        previous_tck = tck;

        if ((evaluations & 0xFFFF) == 0) {
            uplink.check(now, start_time < 0 ? start_time : start_time + stopped_total, expected, slot_time);
            sensor_pulses.check(now);
            sample_pulses.check(now);
            if (!options.no_probes) latency.check(now);
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > options.wall_limit_s) {
                Log::error("harness", "wall-clock limit of " + std::to_string(int(options.wall_limit_s)) +
                                          " s reached at " + format_ns(now) + " ns of " + format_ns(run_end));
                stopped = true;
                stop_reason = "time limit";
                break;
            }
        }
    }

    // end of run checks
    Log::now = now;
    top->final();
    phy.finish(now);
    client.finish(now);
    for (JtagChain& chain : chains) chain.finish(now);
    for (int side = 0; side < 2; side++)
        if (chips.restarts(side) < restart_bits.size())
            Log::error("chips", "side " + std::to_string(side) + " restarted " + std::to_string(chips.restarts(side)) +
                                    " times, harness.json lists " + std::to_string(restart_bits.size()) + " restarts");
    if (mdio.reads + mdio.writes + mdio.absent > 0)
        Log::info("mdio", std::to_string(mdio.reads) + " reads, " + std::to_string(mdio.writes) + " writes, " +
                              std::to_string(mdio.absent) + " frames to an absent PHY");
    uplink.check(now, start_time < 0 ? start_time : start_time + stopped_total, expected, slot_time);
    sensor_pulses.check(now);
    sample_pulses.check(now);
    Log::muted = false;
    if (power_up_only) {
        if (power_up_end < 0) Log::error("harness", "power-up reset still asserted at " + format_ns(now) + " ns");
    } else if (options.no_probes) {
        // A netlist has no frame timer or controller state to probe.
        Log::info("latency", "not checked, no probes in the design");
    } else {
        latency.check(now);
        latency.report();
        if (expected.count > 0 && latency.decisions == 0 && !stopped)
            Log::error("latency", "no event classified, " + std::to_string(expected.count) + " expected");
    }
    if (start_time < 0 && !power_up_only) Log::error("sensor_start", "no start pulse by " + format_ns(now) + " ns");
    if (expected.count > 0 && uplink.events == 0 && !stopped && !power_up_only)
        Log::error("uplink", "no event left the device, " + std::to_string(expected.count) + " expected");

    // Master loss: the switch to the local clocks within 2 us, the switch back
    // within two slots of re-lock. Switches before the start pulse belong to
    // the power-up, which starts on the local clocks.
    for (const Reversal& reversal : reversals)
        if (reversal.at < 0 && !stopped)
            Log::error("clock", "no return to the master after the loss at " + format_ns(reversal.after) +
                                    " ns, so its reversal was never made");
    for (const auto& loss : losses) {
        fs_t away = -1;
        fs_t back = -1;
        for (const auto& s : switches) {
            if (s.second && away < 0 && s.first >= loss.from) away = s.first;
            if (!s.second && away >= 0 && back < 0 && s.first > away) back = s.first;
        }
        if (away < 0 || away - loss.from > 2 * FS_PER_US)
            Log::error("clock", "no switch to the local oscillator within 2 us of the master loss at " +
                                    format_ns(loss.from) + " ns");
        // LOCK after the master is back, by itself or after a PLL_M reset
        fs_t locked = -1;
        for (fs_t rise : pll_m.lock_rises)
            if (rise >= loss.to && locked < 0) locked = rise;
        if (locked < 0) {
            if (now > loss.to + loss.lock + 2 * slot_time + FS_PER_US)
                Log::error("clock", std::string("PLL_M never locked again after the master returned at ") +
                                        format_ns(loss.to) + " ns (" + MasterPll::output_name(loss.output) +
                                        ", " + std::to_string(pll_m.resets.size()) + " PLL_M resets)");
        } else if (now > locked + 2 * slot_time + FS_PER_US) {
            if (back < 0)
                Log::error("clock", "no switch back to the master after it re-locked at " + format_ns(locked) + " ns");
            else if (back < locked || back > locked + 2 * slot_time + FS_PER_US)
                Log::error("clock", "switch back to the master at " + format_ns(back) + " ns, re-lock at " +
                                        format_ns(locked) + " ns");
        }
    }
    for (const auto& s : switches) {
        if (!s.second || start_time < 0 || s.first < start_time) continue;
        bool explained = false;
        for (const auto& loss : losses)
            if (s.first >= loss.from && s.first <= loss.from + 2 * FS_PER_US) explained = true;
        if (!explained)
            Log::error("clock", "switch to the local oscillator at " + format_ns(s.first) + " ns with the master present");
    }

    std::vector<const CapturedFrame*> kept;
    for (const CapturedFrame& frame : phy.frames)
        if (!frame.lost) kept.push_back(&frame);
    std::vector<const CapturedFrame*> replies;
    for (const CapturedFrame* frame : client.replies)
        if (!frame->lost) replies.push_back(frame);
#if VM_COVERAGE
    context->coveragep()->write((options.folder + "/coverage.dat").c_str());
#endif
    write_frames(options.folder + "/capture.bin", kept);
    write_frames(options.folder + "/replies.bin", replies);

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    sdram.report();
    char line[300];
    std::snprintf(line, sizeof line,
                  "%zu frames captured (%zu lost on link down), %zu replies, %llu data datagrams, %llu events, "
                  "%llu slots dropped, %llu bad event headers, %llu evaluations in %.1f s",
                  phy.frames.size(), phy.frames.size() - kept.size(), replies.size(),
                  (unsigned long long)uplink.datagrams, (unsigned long long)uplink.events,
                  (unsigned long long)uplink.dropped, (unsigned long long)uplink.bad_headers,
                  (unsigned long long)evaluations, wall);
    Log::info("harness", line);
    Log::summary();
    if (Log::errors) {
        std::printf("FAIL: %d errors%s%s\n", Log::errors, stopped ? ", stopped by " : "",
                    stopped ? stop_reason.c_str() : "");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
