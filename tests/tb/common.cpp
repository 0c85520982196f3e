#include "common.h"

#include <cinttypes>
#include <cstdlib>

fs_t Log::now = 0;
int Log::errors = 0;
bool Log::verbose = false;
bool Log::muted = false;
int Log::muted_errors = 0;
std::map<std::string, int> Log::per_source;

namespace {
constexpr int PRINT_LIMIT = 20;
}

void Log::error(const std::string& source, const std::string& message) {
    if (muted) {
        muted_errors++;
        return;
    }
    errors++;
    int& count = per_source[source];
    count++;
    if (count <= PRINT_LIMIT)
        std::printf("ERROR %s ns %s: %s\n", format_ns(now).c_str(), source.c_str(), message.c_str());
    else if (count == PRINT_LIMIT + 1)
        std::printf("ERROR %s ns %s: further errors of this source not printed\n", format_ns(now).c_str(),
                    source.c_str());
    std::fflush(stdout);
}

void Log::info(const std::string& source, const std::string& message) {
    std::printf("%s ns %s: %s\n", format_ns(now).c_str(), source.c_str(), message.c_str());
    std::fflush(stdout);
}

void Log::summary() {
    for (const auto& entry : per_source)
        std::printf("errors from %s: %d\n", entry.first.c_str(), entry.second);
}

std::string format_ns(fs_t time) {
    char text[40];
    std::snprintf(text, sizeof text, "%" PRId64 ".%03" PRId64, time / FS_PER_NS,
                  (time % FS_PER_NS) / FS_PER_PS);
    return text;
}

std::string hex32(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

uint32_t crc32(const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t c = i;
            for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return crc ^ 0xFFFFFFFFu;
}

uint16_t ip_checksum(const uint8_t* data, size_t length, uint32_t start) {
    uint32_t sum = start;
    for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
    if (length & 1) sum += uint32_t(data[length - 1]) << 8;
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

void put16(Bytes& out, uint16_t value) {
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value) {
    put16(out, uint16_t(value >> 16));
    put16(out, uint16_t(value));
}

uint16_t get16(const uint8_t* p) { return uint16_t(p[0] << 8 | p[1]); }

uint32_t get32(const uint8_t* p) { return uint32_t(get16(p)) << 16 | get16(p + 2); }

uint32_t get32_le(const uint8_t* p) {
    return uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24;
}

bool parse_mac(const std::string& text, uint8_t mac[6]) {
    unsigned v[6];
    if (std::sscanf(text.c_str(), "%x:%x:%x:%x:%x:%x", &v[0], &v[1], &v[2], &v[3], &v[4], &v[5]) != 6)
        return false;
    for (int i = 0; i < 6; i++) mac[i] = uint8_t(v[i]);
    return true;
}

bool parse_ip(const std::string& text, uint32_t& ip) {
    unsigned v[4];
    if (std::sscanf(text.c_str(), "%u.%u.%u.%u", &v[0], &v[1], &v[2], &v[3]) != 4) return false;
    ip = v[0] << 24 | v[1] << 16 | v[2] << 8 | v[3];
    return true;
}

Bytes parse_hex(const std::string& text) {
    Bytes out;
    int high = -1;
    for (char c : text) {
        int digit;
        if (c >= '0' && c <= '9') digit = c - '0';
        else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
        else continue;
        if (high < 0) {
            high = digit;
        } else {
            out.push_back(uint8_t(high << 4 | digit));
            high = -1;
        }
    }
    return out;
}
