// Four IEEE 1149.1 TAPs on one JTAG chain
#pragma once

#include "common.h"

class Json;

class JtagChain {
  public:
    static constexpr int TAPS = 4;

    explicit JtagChain(int chain) : index(chain) {}
    void configure(const Json& config);

    // after each eval, with the pins as the design drives them
    void pins(fs_t now, bool tck, bool tms, bool tdi);
    // TDO of the last chip, pulled up while no TAP shifts
    bool tdo() const { return taps[TAPS - 1].out_enable ? taps[TAPS - 1].out : true; }
    void finish(fs_t now);

    int rises = 0;

  private:
    enum State {
        TestLogicReset, RunTestIdle, SelectDr, CaptureDr, ShiftDr, Exit1Dr, PauseDr, Exit2Dr, UpdateDr,
        SelectIr, CaptureIr, ShiftIr, Exit1Ir, PauseIr, Exit2Ir, UpdateIr
    };
    struct Tap {
        State state = TestLogicReset;
        unsigned instruction = 0;
        unsigned ir_shift = 0;
        uint64_t dr_shift = 0;
        uint32_t idcode = 0;
        uint32_t user = 0;
        bool out_enable = false;
        bool out = true;
    };

    static State next(State state, bool tms);
    static const char* name(State state);
    int dr_length(const Tap& tap) const;
    void rise(bool tms, bool tdi);
    void fall();
    std::string where() const;

    int index;
    int ir_length = 5;
    unsigned idcode_instruction = 0x0E;
    unsigned user_instruction = 0x02;
    unsigned bypass_instruction = 0x1F;
    int user_length = 16;
    Tap taps[TAPS];

    bool tck = false;
    bool tms = true;
    bool tdi = false;
    fs_t last_rise = -1;
    fs_t last_fall = -1;
    fs_t last_change = -1;
    bool high_reported = false;
};
