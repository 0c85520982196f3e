// Shared time units, logging and byte helpers of the harness
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <queue>
#include <map>
#include <string>
#include <vector>

// Harness time is kept in femtoseconds, so clocks with a ppm offset still
// land on exact integer edges and coincident edges compare equal.
typedef int64_t fs_t;

constexpr fs_t FS_PER_PS = 1000;
constexpr fs_t FS_PER_NS = 1000 * FS_PER_PS;
constexpr fs_t FS_PER_US = 1000 * FS_PER_NS;
constexpr fs_t FS_PER_MS = 1000 * FS_PER_US;

typedef std::vector<uint8_t> Bytes;

// Timed actions of the models (pin changes between clock edges)
class EventQueue {
  public:
    void at(fs_t time, std::function<void()> action) { queue.push(Event{time, serial++, std::move(action)}); }
    fs_t next() const { return queue.empty() ? INT64_MAX : queue.top().time; }
    void run_due(fs_t now) {
        while (!queue.empty() && queue.top().time <= now) {
            std::function<void()> action = queue.top().action;
            queue.pop();
            action();
        }
    }

  private:
    struct Event {
        fs_t time;
        uint64_t serial;
        std::function<void()> action;
        bool operator<(const Event& other) const {
            return time != other.time ? time > other.time : serial > other.serial;
        }
    };
    std::priority_queue<Event> queue;
    uint64_t serial = 0;
};

class Log {
  public:
    static fs_t now;
    static int errors;
    static bool verbose;
    // While muted an error is only counted in muted_errors.
    static bool muted;
    static int muted_errors;

    // Every error fails the run. Printing is limited per source, the count is not.
    static void error(const std::string& source, const std::string& message);
    static void info(const std::string& source, const std::string& message);
    static void summary();

  private:
    static std::map<std::string, int> per_source;
};

std::string format_ns(fs_t time);
std::string hex32(uint32_t value);

uint32_t crc32(const uint8_t* data, size_t length);
uint16_t ip_checksum(const uint8_t* data, size_t length, uint32_t start = 0);

void put16(Bytes& out, uint16_t value);
void put32(Bytes& out, uint32_t value);
uint16_t get16(const uint8_t* p);
uint32_t get32(const uint8_t* p);
uint32_t get32_le(const uint8_t* p);

bool parse_mac(const std::string& text, uint8_t mac[6]);
bool parse_ip(const std::string& text, uint32_t& ip);
Bytes parse_hex(const std::string& text);
