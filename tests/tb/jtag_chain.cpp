#include "jtag_chain.h"

#include "json.h"

void JtagChain::configure(const Json& config) {
    ir_length = int(config.get_int("ir_length", ir_length));
    idcode_instruction = unsigned(config.get_int("idcode_instruction", idcode_instruction));
    user_instruction = unsigned(config.get_int("user_instruction", user_instruction));
    bypass_instruction = unsigned(config.get_int("bypass_instruction", bypass_instruction));
    user_length = int(config.get_int("user_length", user_length));
    const Json& idcodes = config["idcode"];
    const Json& users = config["user"];
    for (int t = 0; t < TAPS; t++) {
        size_t chip = size_t(TAPS * index + t);
        taps[t].idcode = uint32_t(idcodes.size() > chip ? idcodes[chip].integer() : 0x10000001 | chip << 12);
        taps[t].user = uint32_t(users.size() > chip ? users[chip].integer() : 0xA500 | chip);
        taps[t].instruction = idcode_instruction;
    }
    if (ir_length < 2 || ir_length > 16 || user_length < 1 || user_length > 32)
        Log::error("jtag", "harness.json jtag: IR length or user register length out of range");
}

JtagChain::State JtagChain::next(State state, bool tms) {
    switch (state) {
    case TestLogicReset: return tms ? TestLogicReset : RunTestIdle;
    case RunTestIdle: return tms ? SelectDr : RunTestIdle;
    case SelectDr: return tms ? SelectIr : CaptureDr;
    case CaptureDr: return tms ? Exit1Dr : ShiftDr;
    case ShiftDr: return tms ? Exit1Dr : ShiftDr;
    case Exit1Dr: return tms ? UpdateDr : PauseDr;
    case PauseDr: return tms ? Exit2Dr : PauseDr;
    case Exit2Dr: return tms ? UpdateDr : ShiftDr;
    case UpdateDr: return tms ? SelectDr : RunTestIdle;
    case SelectIr: return tms ? TestLogicReset : CaptureIr;
    case CaptureIr: return tms ? Exit1Ir : ShiftIr;
    case ShiftIr: return tms ? Exit1Ir : ShiftIr;
    case Exit1Ir: return tms ? UpdateIr : PauseIr;
    case PauseIr: return tms ? Exit2Ir : PauseIr;
    case Exit2Ir: return tms ? UpdateIr : ShiftIr;
    case UpdateIr: return tms ? SelectDr : RunTestIdle;
    }
    return TestLogicReset;
}

const char* JtagChain::name(State state) {
    static const char* names[] = {"Test-Logic-Reset", "Run-Test/Idle", "Select-DR", "Capture-DR", "Shift-DR",
                                  "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR", "Select-IR", "Capture-IR",
                                  "Shift-IR", "Exit1-IR", "Pause-IR", "Exit2-IR", "Update-IR"};
    return names[state];
}

int JtagChain::dr_length(const Tap& tap) const {
    if (tap.instruction == idcode_instruction) return 32;
    if (tap.instruction == user_instruction) return user_length;
    return 1;
}

std::string JtagChain::where() const {
    return "chain " + std::to_string(index) + " TCK cycle " + std::to_string(rises);
}

void JtagChain::pins(fs_t now, bool new_tck, bool new_tms, bool new_tdi) {
    // TMS and TDI move only while TCK is low, ahead of the rise
    bool moved = new_tms != tms || new_tdi != tdi;
    if (moved) {
        if (new_tck && tck) Log::error("jtag", where() + ": TMS or TDI changed while TCK is high");
        last_change = now;
    }
    if (new_tck && !tck) {
        if (last_fall >= 0 && now - last_fall < 50 * FS_PER_NS)
            Log::error("jtag", where() + ": TCK low for " + format_ns(now - last_fall) + " ns, under 50 ns");
        if (last_change >= 0 && now - last_change < 20 * FS_PER_NS)
            Log::error("jtag", where() + ": TMS or TDI changed " + format_ns(now - last_change) +
                                   " ns before the TCK rise");
        last_rise = now;
        high_reported = false;
        // the TAPs take TMS and TDI as they were before the edge
        rise(tms, tdi);
    } else if (!new_tck && tck) {
        if (now - last_rise < 50 * FS_PER_NS)
            Log::error("jtag", where() + ": TCK high for " + format_ns(now - last_rise) + " ns, under 50 ns");
        last_fall = now;
        fall();
    } else if (new_tck && !high_reported && now - last_rise > 4 * FS_PER_US) {
        Log::error("jtag", where() + ": TCK high for more than 4 us, it must idle low");
        high_reported = true;
    }
    tck = new_tck;
    tms = new_tms;
    tdi = new_tdi;
}

void JtagChain::rise(bool tms_in, bool tdi_in) {
    bool inputs[TAPS];
    for (int t = 0; t < TAPS; t++)
        inputs[t] = t == 0 ? tdi_in : (taps[t - 1].out_enable ? taps[t - 1].out : true);
    for (int t = 0; t < TAPS; t++) {
        Tap& tap = taps[t];
        int length = dr_length(tap);
        switch (tap.state) {
        case CaptureDr:
            tap.dr_shift = tap.instruction == idcode_instruction ? tap.idcode
                         : tap.instruction == user_instruction  ? tap.user
                                                                : 0;
            break;
        case ShiftDr:
            tap.dr_shift = tap.dr_shift >> 1 | uint64_t(inputs[t]) << (length - 1);
            break;
        case CaptureIr:
            tap.ir_shift = 1;
            break;
        case ShiftIr:
            tap.ir_shift = tap.ir_shift >> 1 | unsigned(inputs[t]) << (ir_length - 1);
            break;
        default:
            break;
        }
        tap.state = next(tap.state, tms_in);
        if (tap.state == TestLogicReset) tap.instruction = idcode_instruction;
    }
    rises++;
}

void JtagChain::fall() {
    for (int t = 0; t < TAPS; t++) {
        Tap& tap = taps[t];
        if (tap.state == UpdateIr) {
            tap.instruction = tap.ir_shift & ((1u << ir_length) - 1);
            if (tap.instruction != idcode_instruction && tap.instruction != user_instruction &&
                tap.instruction != bypass_instruction)
                Log::error("jtag", where() + ": chip " + std::to_string(TAPS * index + t) +
                                       " loaded instruction " + hex32(tap.instruction) + ", which it does not have");
        }
        if (tap.state == UpdateDr && tap.instruction == user_instruction)
            tap.user = uint32_t(tap.dr_shift & ((uint64_t(1) << user_length) - 1));
        tap.out_enable = tap.state == ShiftDr || tap.state == ShiftIr;
        tap.out = tap.state == ShiftIr ? (tap.ir_shift & 1) : (tap.dr_shift & 1);
    }
}

void JtagChain::finish(fs_t) {
    if (rises == 0) return;
    std::string states;
    for (int t = 0; t < TAPS; t++) states += std::string(t ? ", " : "") + name(taps[t].state);
    Log::info("jtag", "chain " + std::to_string(index) + ": " + std::to_string(rises) + " TCK cycles, TAPs in " +
                          states);
}
