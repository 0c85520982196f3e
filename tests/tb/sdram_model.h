// 512 Mb x32 SDR SDRAM with timing checks
#pragma once

#include "common.h"

#include <string>
#include <vector>

struct SdramPins {
    bool cke, cs_n, ras_n, cas_n, we_n;
    unsigned ba, a, dqm;
    uint32_t dq_out, dq_oe;
};

struct SdramTiming {
    int cl = 3;
    int burst = 8;
    int rcd = 3;
    int rp = 3;
    int ras = 6;
    int rc = 9;
    int rfc = 9;
    int wr = 2;
    int rrd = 2;
    int mrd = 2;
    unsigned mode = 0x033;
    fs_t powerup = 100 * FS_PER_US;
    fs_t refresh_interval = 7812500 * FS_PER_PS;
    int refresh_postpone = 8;
    // Output timing of the device, and the delay from the SDRAM clock pin of
    // the FPGA to its read capture registers in the I/O cells: clock output
    // 2.5 ns, flight 0.7 ns each way, data input 0.3 ns.
    fs_t access = 5400 * FS_PER_PS;
    fs_t hold = 2500 * FS_PER_PS;
    fs_t low_z = 1000 * FS_PER_PS;
    fs_t high_z = 5400 * FS_PER_PS;
    fs_t flight = 4200 * FS_PER_PS;
};

class Sdram {
  public:
    static constexpr int BANKS = 4;
    static constexpr int ROWS = 8192;
    static constexpr int COLUMNS = 512;

    Sdram(EventQueue& queue, const SdramTiming& timing);

    // A rising edge of sdram_clk, with the pins as they were before it.
    void clock_edge(fs_t now, const SdramPins& pins);

    // DQ as the design sees it, with a check for two drivers.
    uint32_t bus(uint32_t dq_out, uint32_t dq_oe);

    void report() const;

    bool trace = false;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t refreshes = 0;
    uint64_t unwritten_reads = 0;

  private:
    struct Bank {
        bool active = false;
        int row = 0;
        int64_t activated = -1000000;
        int64_t precharged = -1000000;
        int64_t last_write = -1000000;
    };

    struct Burst {
        bool live = false;
        bool write = false;
        bool auto_precharge = false;
        int bank = 0;
        int row = 0;
        int column = 0;
        int64_t start = 0;
        int length = 0;
    };

    EventQueue& events;
    SdramTiming t;
    std::vector<uint32_t> memory;
    std::vector<bool> written;

    int64_t cycle = -1;
    fs_t powerup_end;
    Bank banks[BANKS];
    std::vector<Burst> read_bursts;
    Burst write_burst;
    unsigned dqm_history[4] = {};

    int64_t last_activate = -1000000;
    int64_t last_refresh = -1000000;
    int64_t last_mode = -1000000;
    bool precharged_all = false;
    int init_refreshes = 0;
    bool mode_set = false;
    bool initialized = false;
    bool early_reported = false;
    bool uninitialized_reported = false;

    fs_t refresh_base = 0;
    int64_t refreshes_since_base = 0;
    fs_t last_refresh_time = -1;
    fs_t longest_refresh_gap = 0;

    // drive state of the device's DQ pins
    uint32_t drive_mask = 0;
    bool drive_valid = false;
    uint32_t drive_value = 0;
    bool out_live = false;
    uint32_t out_mask = 0;
    uint64_t noise = 0x9E3779B97F4A7C15ull;

    void violation(const std::string& message);
    bool bank_idle(int bank, int64_t n) const;
    void end_burst(Burst& burst, int64_t n);
    void truncate_reads(int64_t keep_through_valid, int bank);
    void truncate_write(int64_t first_dropped);
    size_t address(int bank, int row, int column) const;
    uint32_t scramble(size_t index) const;
    void write_element(int64_t n, const SdramPins& pins);
    void schedule_output(fs_t now, int64_t n);
    void check_refresh(fs_t now);
    uint32_t random_word();
};
