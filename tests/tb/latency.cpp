#include "latency.h"

#include <cmath>
#include <cstdio>

namespace {

// signed, since an event can leave before its reference
std::string ns_text(fs_t time) {
    char text[40];
    std::snprintf(text, sizeof text, "%.1f", double(time) / double(FS_PER_NS));
    return text;
}

}  // namespace

LatencyCheck::LatencyCheck(fs_t cycle_time, int cycles, std::vector<int> header_offsets, double limit_slots)
    : cycle(cycle_time), slot_cycles(cycles), offsets(std::move(header_offsets)),
      limit(fs_t(std::llround(limit_slots * double(cycles) * double(cycle_time)))) {}

// A full frame ends 32 cycles before its lane's next header, so the last
// fragment of event n is due at cycle S + D - 32 of slot n, with D the
// latest lane header offset of the slot. Slot n's own start is used with nominal
// cycles, so a sensor clock that stops still lets the deadline pass.
fs_t LatencyCheck::reference(uint32_t slot) const {
    int offset = offsets.empty() ? slot_cycles / 4 : offsets[std::min<size_t>(slot, offsets.size() - 1)];
    return starts.at(slot) + fs_t(slot_cycles + offset - 32) * cycle;
}

void LatencyCheck::slot_start(fs_t now, uint32_t slot) {
    if (!starts.count(slot)) starts[slot] = now;
}

void LatencyCheck::timer_stopped(fs_t now) {
    for (const auto& entry : starts)
        if (reference(entry.first) > now) cut.insert(entry.first);
}

void LatencyCheck::decision(fs_t now, uint32_t slot) {
    decisions++;
    if (!any_decided || int32_t(slot - last_decided) > 0) last_decided = slot;
    any_decided = true;
    if (!starts.count(slot)) {
        Log::error("latency", "event " + std::to_string(slot) + " classified, but the frame timer never reached it");
        return;
    }
    fs_t wait = now - reference(slot);
    if (wait > largest) {
        largest = wait;
        largest_slot = slot;
    }
    if (wait > limit)
        Log::error("latency", "event " + std::to_string(slot) + " classified " + ns_text(wait) +
                                  " ns past its last expected fragment, limit " + ns_text(limit) + " ns");
}

void LatencyCheck::check(fs_t now) {
    if (pending_reported) return;
    for (const auto& entry : starts) {
        if (any_decided && int32_t(entry.first - last_decided) <= 0) continue;
        if (cut.count(entry.first)) continue;
        fs_t wait = now - reference(entry.first);
        if (wait > limit) {
            Log::error("latency", "event " + std::to_string(entry.first) + " still in alignment " + ns_text(wait) +
                                      " ns past its last expected fragment, limit " + ns_text(limit) + " ns");
            pending_reported = true;
        }
        return;
    }
}

void LatencyCheck::report() const {
    char line[200];
    if (decisions == 0)
        std::snprintf(line, sizeof line, "no event classified");
    else
        std::snprintf(line, sizeof line,
                      "%llu events classified, largest wait %s ns (%.3f slots) past the last expected fragment, "
                      "event %u",
                      (unsigned long long)decisions, ns_text(largest).c_str(),
                      double(largest) / double(fs_t(slot_cycles) * cycle), largest_slot);
    Log::info("latency", line);
}
