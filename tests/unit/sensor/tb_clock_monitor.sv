// Clock monitor: loss, qualification, return and reversal of the master clock
`timescale 1ns/1ps
module tb_clock_monitor;

`include "check.vh"

    parameter SLOT = 1024;

    localparam C_POWERUP_LOCAL   = 0;
    localparam C_QUALIFY_TIME    = 1;
    localparam C_SWITCH_AT_SLOT  = 2;
    localparam C_COUNT_PER_CHANGE = 3;
    localparam C_LOSS_2US        = 4;
    localparam C_LOSS_BUDGET     = 5;
    localparam C_NO_FALSE_LOSS   = 6;
    localparam C_QUAL_CLEARED    = 7;
    localparam C_LOCK_LOSS_TIME  = 8;
    localparam C_NO_QUAL_NO_LOCK = 9;
    localparam C_REQUALIFY       = 10;
    localparam C_TIMER_STOPPED   = 11;
    localparam C_OFF_FREQUENCY   = 12;
    localparam C_NEAR_FREQUENCY  = 13;
    localparam C_RESET_AFTER     = 14;
    localparam C_RESET_HELD      = 15;
    localparam C_RESET_RELEASE   = 16;
    localparam C_LOCK_RETRY      = 17;
    localparam C_COUNT_NO_EXTRA  = 18;
    localparam C_COUNT_GRAY      = 19;
    localparam C_COUNT_DELAY     = 20;
    localparam C_REVERSAL        = 21;

    initial begin
        declare_check(C_POWERUP_LOCAL,   "powerup_on_local");
        declare_check(C_QUALIFY_TIME,    "qualification_window");
        declare_check(C_SWITCH_AT_SLOT,  "return_at_slot_start");
        declare_check(C_COUNT_PER_CHANGE, "switch_count_step_per_change");
        declare_check(C_COUNT_NO_EXTRA,  "switch_count_no_step_without_change");
        declare_check(C_COUNT_GRAY,      "switch_count_gray_order");
        declare_check(C_COUNT_DELAY,     "switch_count_4_cycles_after_change");
        declare_check(C_LOSS_2US,        "loss_within_2us");
        declare_check(C_LOSS_BUDGET,     "loss_within_budget_1_2us");
        declare_check(C_NO_FALSE_LOSS,   "no_false_loss");
        declare_check(C_QUAL_CLEARED,    "qualified_cleared_on_loss");
        // the full-slot build runs only the window and frequency cases
        if (SLOT == 1024) begin
            declare_check(C_LOCK_LOSS_TIME,  "lock_loss_switch_time");
            declare_check(C_NO_QUAL_NO_LOCK, "no_qualification_without_lock");
            declare_check(C_REQUALIFY,       "qualification_restarts_after_loss");
            declare_check(C_TIMER_STOPPED,   "return_with_timer_stopped");
        end
        declare_check(C_OFF_FREQUENCY,   "off_frequency_rejected");
        declare_check(C_NEAR_FREQUENCY,  "near_frequency_accepted");
        declare_check(C_RESET_AFTER,     "pll_reset_after_switch");
        declare_check(C_RESET_HELD,      "pll_reset_held_while_master_absent");
        declare_check(C_RESET_RELEASE,   "pll_reset_release_time");
        if (SLOT == 1024) begin
            declare_check(C_LOCK_RETRY,  "pll_reset_again_without_lock");
            declare_check(C_REVERSAL,    "reversal_count_two_steps");
        end
    end

    localparam real LO_PERIOD = 40.0008;
    localparam real LOCK_TIME = 2000.0;
    localparam integer LOCK_WAIT = 2000;
    localparam integer RESET_DELAY = 6;
    localparam integer RESET_HOLD = 64;
    localparam integer WINDOW = SLOT * 5 / 16;

    // fault flags
    reg f_late_select, f_lock_hidden, f_nominal_master, f_far_master, f_ready_early, f_slot_shift;
    reg f_timer_on, f_select_early, f_master_gap, f_qual_stuck;
    reg f_reset_early, f_reset_dropped, f_release_late, f_no_retry;
    reg f_count_extra, f_count_binary, f_count_late, f_count_early, f_count_toggle, f_count_lost;
    initial begin
        f_late_select    = fault == "late_select";
        f_lock_hidden    = fault == "lock_hidden";
        f_nominal_master = fault == "nominal_master";
        f_far_master     = fault == "far_master";
        f_ready_early    = fault == "ready_early";
        f_slot_shift     = fault == "slot_shift";
        f_timer_on       = fault == "timer_on";
        f_select_early   = fault == "select_early";
        f_master_gap     = fault == "master_gap";
        f_qual_stuck     = fault == "qual_stuck";
        f_reset_early    = fault == "reset_early";
        f_reset_dropped  = fault == "reset_dropped";
        f_release_late   = fault == "release_late";
        f_no_retry       = fault == "no_retry";
        f_count_extra    = fault == "count_extra";
        f_count_binary   = fault == "count_binary";
        f_count_late     = fault == "count_late";
        f_count_early    = fault == "count_early";
        f_count_toggle   = fault == "count_toggle";
        f_count_lost     = fault == "count_lost";
    end

    // clocks
    reg clk_lo = 1'b0;
    always #(LO_PERIOD / 2) clk_lo = ~clk_lo;

    reg  clk_master = 1'b0;
    real master_half = 6.25;
    reg  master_on = 1'b1;
    realtime last_master_rise = 0;
    always begin
        if (master_on) begin
            #(master_half);
            if (master_on) begin
                clk_master = ~clk_master;
                if (clk_master)
                    last_master_rise = $realtime;
            end
        end else begin
            @(master_on);
        end
    end

    reg clk_sensor = 1'b0;
    always #6.2501 clk_sensor = ~clk_sensor;

    // frame timer in clk_sensor
    reg     timer_running = 1'b1;
    reg     slot_toggle = 1'b0;
    integer slot_cycle = 0;
    realtime slot_times [$];
    always @(posedge clk_sensor)
        if (timer_running) begin
            if (slot_cycle == SLOT - 1) begin
                slot_cycle <= 0;
                slot_toggle <= ~slot_toggle;
                slot_times.push_back($realtime);
            end else begin
                slot_cycle <= slot_cycle + 1;
            end
        end

    reg pll_m_lock = 1'b1;
    wire select_local, master_qualified, pll_m_reset;
    wire [1:0] switch_count;
    reg model_lock = 1'b0;
    reg rst_lo = 1'b1;
    reg rst_master = 1'b1;

    // what the monitor sees
    reg gap_now = 1'b0;
    reg slot_toggle_late = 1'b0;
    always @(slot_toggle)
        slot_toggle_late <= #300 slot_toggle;
    wire dut_master = clk_master & ~gap_now;
    wire dut_lock = f_lock_hidden ? 1'b1 : (pll_m_lock & model_lock);
    wire dut_slot = f_slot_shift ? slot_toggle_late : slot_toggle;
    wire dut_timer = f_timer_on ? 1'b1 : timer_running;


    clock_monitor #(.SLOT_CYCLES(SLOT), .LOCK_WAIT_CYCLES(LOCK_WAIT)) dut (
        .clk_master(dut_master), .rst_master(rst_master),
        .clk_lo(clk_lo), .rst_lo(rst_lo),
        .pll_m_lock(dut_lock), .slot_toggle(dut_slot), .timer_running(dut_timer),
        .select_local(select_local), .master_qualified(master_qualified),
        .switch_count(switch_count), .pll_m_reset(pll_m_reset));

    // PLL_M as the top-level testbench models it: no lock while in reset,
    // lock LOCK_TIME after the release if the master runs
    reg      lock_broken = 1'b0;
    realtime lock_rise_time = 0;
    always @(posedge pll_m_reset)
        model_lock <= 1'b0;
    always @(negedge pll_m_reset) begin
        #(LOCK_TIME);
        if (!pll_m_reset && master_on && !lock_broken)
            model_lock <= 1'b1;
    end
    always @(posedge dut_lock)
        lock_rise_time = $realtime;

    // what the checks see
    reg select_late = 1'b1;
    always @(select_local)
        select_late <= #1000 select_local;
    reg qualified_once = 1'b0;
    always @(posedge master_qualified)
        qualified_once = 1'b1;
    wire select_seen = f_late_select ? select_late :
                       (f_select_early && $realtime < 1000.0) ? 1'b0 : select_local;
    wire qualified_seen = master_qualified | (f_qual_stuck & qualified_once);

    // switch count order 00, 01, 11, 10
    function automatic [1:0] gray_next(input [1:0] value);
        case (value)
            2'b00:   gray_next = 2'b01;
            2'b01:   gray_next = 2'b11;
            2'b11:   gray_next = 2'b10;
            2'b10:   gray_next = 2'b00;
            default: gray_next = 2'bxx;
        endcase
    endfunction

    function automatic [1:0] gray_advance(input [1:0] value, input integer steps);
        integer n;
        gray_advance = value;
        for (n = 0; n < ((steps % 4) + 4) % 4; n = n + 1)
            gray_advance = gray_next(gray_advance);
    endfunction

    // switch count as the checks see it
    integer    count_offset = 0;
    integer    count_raw_steps = 0;
    reg  [1:0] count_lo_late = 2'b00;
    reg        select_lo_late = 1'b1;
    wire [1:0] count_shifted = gray_advance(switch_count, count_offset);
    wire [1:0] count_seen = f_count_binary ? {count_shifted[1], ^count_shifted} :
                            f_count_toggle ? {1'b0, ^count_shifted} :
                            f_count_late ? count_lo_late : count_shifted;
    wire       count_select = f_count_early ? select_lo_late : select_local;

    always @(posedge clk_lo) begin
        count_lo_late  <= count_shifted;
        select_lo_late <= select_local;
    end

    always @(switch_count)
        if (f_count_lost && !rst_lo) begin
            count_raw_steps = count_raw_steps + 1;
            if (count_raw_steps == 3)
                count_offset = count_offset - 1;
        end

    // select changes and count steps, in clk_lo cycles, sampled mid-cycle
    integer    lo_cycle = 0;
    integer    change_cycles [$];
    integer    step_cycles [$];
    reg  [1:0] step_values [$];
    integer    pending [$];
    integer    changes_total = 0, matched_total = 0, unmatched_total = 0;
    integer    change;
    reg  [1:0] count_q = 2'b00;
    reg        count_select_q = 1'b1;

    always @(posedge clk_lo)
        lo_cycle <= lo_cycle + 1;

    always @(negedge clk_lo)
        if (rst_lo) begin
            count_q = count_seen;
            count_select_q = count_select;
        end else begin
            if (count_select !== count_select_q) begin
                change_cycles.push_back(lo_cycle);
                pending.push_back(lo_cycle);
                changes_total = changes_total + 1;
                count_select_q = count_select;
            end

            if (count_seen !== count_q) begin
                check_that(C_COUNT_GRAY, count_seen === gray_next(count_q),
                           $sformatf("count stepped from %b to %b", count_q, count_seen));
                step_cycles.push_back(lo_cycle);
                step_values.push_back(count_seen);
                check_that(C_COUNT_NO_EXTRA, pending.size() > 0,
                           $sformatf("count stepped from %b to %b with no select change waiting",
                                     count_q, count_seen));
                if (pending.size() > 0) begin
                    change = pending.pop_front();
                    check_that(C_COUNT_DELAY, lo_cycle - change == 4,
                               $sformatf("count stepped %0d clk_lo cycles after its select change",
                                         lo_cycle - change));
                    check_that(C_COUNT_PER_CHANGE, 1'b1, "");
                    matched_total = matched_total + 1;
                end else begin
                    unmatched_total = unmatched_total + 1;
                end
                count_q = count_seen;
            end

            // a change not followed by a step
            while (pending.size() > 0 && lo_cycle - pending[0] >= 8) begin
                change = pending.pop_front();
                check_that(C_COUNT_PER_CHANGE, 1'b0,
                           $sformatf("no count step in the 8 clk_lo cycles after the select change at cycle %0d",
                                     change));
            end
        end

    // event times
    realtime select_rise_time = 0, select_fall_time = 0, qualified_rise_time = 0;
    realtime lock_fall_time = -1.0e9;

    always @(select_seen) begin
        if (select_seen === 1'b1)
            select_rise_time = $realtime;
        if (select_seen === 1'b0)
            select_fall_time = $realtime;
    end
    always @(posedge qualified_seen)
        qualified_rise_time = $realtime;
    always @(negedge pll_m_lock)
        lock_fall_time = $realtime;

    // PLL_M reset as the checks see it
    reg reset_late = 1'b1;
    reg retry_mask = 1'b0;
    always @(pll_m_reset)
        reset_late <= #800 pll_m_reset;
    wire reset_seen = f_reset_early ? (pll_m_reset | select_local) :
                      f_reset_dropped ? (pll_m_reset & master_on) :
                      f_release_late ? (pll_m_reset | reset_late) :
                      (pll_m_reset & ~retry_mask);

    realtime local_rise_time = 0, reset_rise_time = 0, rst_release_time = 0;
    realtime master_start_time = 0, master_stop_time = 0;
    always @(posedge select_local)
        local_rise_time = $realtime;
    always @(negedge rst_lo)
        rst_release_time = $realtime;

    // the reset comes after the switch has cleared the master enables
    always @(posedge reset_seen)
        if ($realtime > 100.0) begin
            check_that(C_RESET_AFTER, select_local === 1'b1 &&
                       $realtime - local_rise_time >= RESET_DELAY * LO_PERIOD - 1.0,
                       $sformatf("PLL_M reset %0.1f ns after the switch to local (select %b)",
                                 $realtime - local_rise_time, select_local));
            reset_rise_time = $realtime;
        end

    // and stays while the master is away
    always @(posedge clk_lo)
        if (!rst_lo && !master_on && $realtime - master_stop_time > 1600.0)
            check_that(C_RESET_HELD, reset_seen === 1'b1,
                       $sformatf("PLL_M out of reset %0.1f ns after the master stopped",
                                 $realtime - master_stop_time));

    // released RESET_HOLD cycles after the master is back and the reset is on
    always @(negedge reset_seen) begin : release_time
        realtime reference;
        reference = master_start_time;
        if (reset_rise_time > reference)
            reference = reset_rise_time;
        if (rst_release_time > reference)
            reference = rst_release_time;
        check_that(C_RESET_RELEASE, master_on &&
                   $realtime - reference >= RESET_HOLD * LO_PERIOD - 1.0 &&
                   $realtime - reference <= (RESET_HOLD + 8) * LO_PERIOD,
                   $sformatf("PLL_M reset released %0.1f ns after the master and the reset were both there (master %b)",
                             $realtime - reference, master_on));
    end

    // a switch to the local clocks needs a cause
    always @(posedge select_seen)
        if ($realtime > 100.0)
            check_that(C_NO_FALSE_LOSS,
                       (!master_on && $realtime - last_master_rise >= 950.0) ||
                       ($realtime - lock_fall_time <= 200.0 || !pll_m_lock),
                       $sformatf("switched to local with the master running %0b, %0.1f ns after its last edge",
                                 master_on, $realtime - last_master_rise));

    task automatic check_counts(input string where);
        repeat (10) @(posedge clk_lo);
        check_that(C_COUNT_PER_CHANGE, matched_total == changes_total,
                   $sformatf("%s: %0d select changes, %0d count steps that follow one", where,
                             changes_total, matched_total));
        check_that(C_COUNT_NO_EXTRA, unmatched_total == 0,
                   $sformatf("%s: %0d count steps so far without a select change", where,
                             unmatched_total));
    endtask

    // qualification and return, measured from the time the master was ready
    task automatic expect_return(input realtime ready, input bit timer_on, input string where);
        realtime earliest, latest, slot_time, previous;
        integer  s;
        reg      found;
        // the window starts when PLL_M reports lock after its reset
        if (dut_lock !== 1'b1)
            fork : wait_lock
                begin
                    wait (dut_lock === 1'b1);
                    disable wait_lock;
                end
                begin
                    #(RESET_HOLD * LO_PERIOD + LOCK_TIME + 5000.0);
                    disable wait_lock;
                end
            join
        if (lock_rise_time > ready)
            ready = lock_rise_time;
        if (f_ready_early)
            ready = ready - 2000.0;
        earliest = ready + (WINDOW - 1) * LO_PERIOD;
        latest = ready + (WINDOW + 16) * LO_PERIOD;
        fork : wait_qualified
            begin
                wait (qualified_seen === 1'b1);
                disable wait_qualified;
            end
            begin
                #(latest + 5 * SLOT * 12.5 - $realtime);
                disable wait_qualified;
            end
        join
        #0.01;
        check_that(C_QUALIFY_TIME, qualified_seen === 1'b1 && $realtime >= earliest && $realtime <= latest,
                   $sformatf("%s: qualified %b after %0.0f clk_lo cycles, window %0d", where, qualified_seen,
                             ($realtime - ready) / LO_PERIOD, WINDOW));
        if (qualified_seen !== 1'b1)
            return;
        fork : wait_switch
            begin
                wait (select_seen === 1'b0);
                disable wait_switch;
            end
            begin
                #(3 * SLOT * 12.5 + 2000.0);
                disable wait_switch;
            end
        join
        #0.01;
        if (!timer_on) begin
            check_that(C_TIMER_STOPPED, select_seen === 1'b0 && select_fall_time - qualified_rise_time <= 4 * LO_PERIOD + 1.0,
                       $sformatf("%s: timer stopped, switched back %0.1f ns after qualification (select %b)",
                                 where, select_fall_time - qualified_rise_time, select_seen));
        end else begin
            // the slot start that the switch follows, and none skipped before it
            found = 1'b0;
            slot_time = 0;
            previous = 0;
            for (s = 0; s < slot_times.size(); s = s + 1)
                if (slot_times[s] <= select_fall_time) begin
                    previous = slot_time;
                    slot_time = slot_times[s];
                    found = 1'b1;
                end
            check_that(C_SWITCH_AT_SLOT, select_seen === 1'b0 && found &&
                       select_fall_time - slot_time >= 2 * LO_PERIOD - 1.0 &&
                       select_fall_time - slot_time <= 4 * LO_PERIOD + 1.0,
                       $sformatf("%s: switch back %0.1f ns after a slot start (select %b)", where,
                                 select_fall_time - slot_time, select_seen));
            check_that(C_SWITCH_AT_SLOT, previous <= qualified_rise_time + 4 * LO_PERIOD,
                       $sformatf("%s: a slot start %0.1f ns after qualification was skipped", where,
                                 previous - qualified_rise_time));
        end
        check_counts(where);
    endtask

    task automatic stop_master(input bit level, output realtime stopped);
        if (clk_master !== level)
            @(clk_master);
        master_on = 1'b0;
        stopped = $realtime;
        master_stop_time = $realtime;
    endtask

    task automatic start_master;
        #($urandom % 20);
        master_on = 1'b1;
        master_start_time = $realtime;
    endtask

    // loss by a stopped master, with PLL_M still claiming lock
    task automatic loss_by_stop(input string where);
        realtime stopped, dt;
        stop_master($urandom % 2, stopped);
        fork : wait_loss
            begin
                wait (select_seen === 1'b1);
                disable wait_loss;
            end
            begin
                #5000;
                disable wait_loss;
            end
        join
        #0.01;
        dt = select_rise_time - last_master_rise;
        check_that(C_LOSS_2US, select_seen === 1'b1 && dt <= 2000.0,
                   $sformatf("%s: switch %0.1f ns after the last master edge (select %b)", where, dt, select_seen));
        check_that(C_LOSS_BUDGET, select_seen === 1'b1 && dt <= 1175.0,
                   $sformatf("%s: switch %0.1f ns after the last master edge", where, dt));
        repeat (2) @(posedge clk_lo);
        check_that(C_QUAL_CLEARED, qualified_seen === 1'b0, $sformatf("%s: still qualified after the loss", where));
        $display("INFO %s: loss seen %0.1f ns after the last master edge", where, dt);
        check_counts(where);
    endtask

    // A return to the master that a loss of lock reverses. The lock drops
    // drop clk_lo cycles after the edge on which the select falls, or before
    // that edge when drop is negative.
    task automatic reversal(input integer drop);
        string    where, summary;
        integer   first_change, first_step, fall, rise;
        reg [1:0] initial_count, first_count, second_count;
        reg       ok;
        where = $sformatf("lock drop %0d", drop);

        fork : reversal_qualified
            begin
                wait (qualified_seen === 1'b1);
                disable reversal_qualified;
            end
            begin
                #(RESET_HOLD * LO_PERIOD + LOCK_TIME + 3 * WINDOW * LO_PERIOD);
                disable reversal_qualified;
            end
        join
        first_change = change_cycles.size();
        first_step = step_cycles.size();
        initial_count = count_seen;

        // the slot start reaches the monitor through two flops, and the
        // select falls on the third clk_lo edge after the slot toggle
        if (drop < 0) begin
            fork : reversal_slot
                begin
                    @(slot_toggle);
                    disable reversal_slot;
                end
                begin
                    #(2 * SLOT * 12.5);
                    disable reversal_slot;
                end
            join
            repeat (3 + drop) @(posedge clk_lo);
        end else begin
            fork : reversal_return
                begin
                    wait (select_local === 1'b0);
                    disable reversal_return;
                end
                begin
                    #(2 * SLOT * 12.5 + 2000.0);
                    disable reversal_return;
                end
            join
            repeat (drop) @(posedge clk_lo);
        end
        #5;
        pll_m_lock = 1'b0;

        fork : reversal_back
            begin
                wait (select_local === 1'b1 && changes_total >= first_change + 2);
                disable reversal_back;
            end
            begin
                #2000;
                disable reversal_back;
            end
        join
        repeat (10) @(posedge clk_lo);
        pll_m_lock = 1'b1;
        repeat (4) @(posedge clk_lo);

        // two steps in order, each 4 cycles after its change
        ok = change_cycles.size() == first_change + 2 && step_cycles.size() == first_step + 2;
        summary = $sformatf("%0d select changes, %0d count steps, count %b before and %b after",
                            change_cycles.size() - first_change, step_cycles.size() - first_step,
                            initial_count, count_seen);
        if (ok) begin
            fall = change_cycles[first_change];
            rise = change_cycles[first_change + 1];
            first_count = step_values[first_step];
            second_count = step_values[first_step + 1];
            ok = first_count === gray_next(initial_count) && second_count === gray_next(first_count) &&
                 (second_count ^ initial_count) === 2'b11 &&
                 step_cycles[first_step] == fall + 4 && step_cycles[first_step + 1] == rise + 4;
            summary = $sformatf("select back after %0d clk_lo cycles, count %b -> %b -> %b, steps %0d and %0d cycles after their changes",
                                rise - fall, initial_count, first_count, second_count,
                                step_cycles[first_step] - fall, step_cycles[first_step + 1] - rise);
            $display("INFO %s: %s", where, summary);
        end
        check_that(C_REVERSAL, ok, $sformatf("%s: %s", where, summary));
    endtask

    integer  i, seed;
    realtime ready, glitch_end, retry_start;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        // power-up on the local clocks
        #100;
        check_that(C_POWERUP_LOCAL, select_seen === 1'b1, "select_local not set in reset");
        #500;
        @(posedge clk_master);
        rst_master <= 1'b0;
        @(posedge clk_lo);
        rst_lo <= 1'b0;
        ready = $realtime;
        fork : powerup
            begin
                wait (qualified_seen === 1'b1);
                disable powerup;
            end
            forever begin
                @(posedge clk_lo);
                check_that(C_POWERUP_LOCAL, select_seen === 1'b1, "left the local clocks before qualification");
            end
        join
        check_that(C_COUNT_GRAY, count_seen === 2'b00,
                   $sformatf("count %b after the power-up reset", count_seen));
        expect_return(ready, 1'b1, "power-up");

        if (f_count_extra) begin
            #1000;
            count_offset = count_offset + 1;
        end

        if (f_master_gap) begin
            #3000;
            gap_now = 1'b1;
            #1500;
            gap_now = 1'b0;
            #3000;
        end

        // losses by a stopped master at random points, each followed by a return
        for (i = 0; i < ((SLOT == 1024) ? 6 : 1); i = i + 1) begin
            #(1000 + $urandom % 5000);
            loss_by_stop($sformatf("stop %0d", i));
            #(2000 + $urandom % 3000);
            start_master;
            ready = $realtime;
            expect_return(ready, 1'b1, $sformatf("return %0d", i));
        end

        if (SLOT == 1024) begin
            // lock loss with the master running
            for (i = 0; i < 4; i = i + 1) begin
                #(3000 + $urandom % 5000);
                pll_m_lock = 1'b0;
                fork : wait_lock_loss
                    begin
                        wait (select_seen === 1'b1);
                        disable wait_lock_loss;
                    end
                    begin
                        #2000;
                        disable wait_lock_loss;
                    end
                join
                #0.01;
                check_that(C_LOCK_LOSS_TIME, select_seen === 1'b1 && select_rise_time - lock_fall_time <= 4 * LO_PERIOD + 1.0,
                           $sformatf("lock loss %0d: switch %0.1f ns after the lock fell (select %b)", i,
                                     select_rise_time - lock_fall_time, select_seen));
                check_counts("lock loss");
                // no qualification while the lock is out, for three windows
                fork : no_lock
                    begin
                        #(3 * WINDOW * LO_PERIOD);
                        disable no_lock;
                    end
                    forever begin
                        @(posedge clk_lo);
                        check_that(C_NO_QUAL_NO_LOCK, qualified_seen === 1'b0 && select_seen === 1'b1,
                                   "qualified or switched back while PLL_M is out of lock");
                    end
                join
                pll_m_lock = 1'b1;
                ready = $realtime;
                expect_return(ready, 1'b1, $sformatf("lock return %0d", i));
            end

            // a lock glitch during the count restarts it
            #3000;
            pll_m_lock = 1'b0;
            #500;
            pll_m_lock = 1'b1;
            #(WINDOW * LO_PERIOD * 0.6);
            pll_m_lock = 1'b0;
            #200;
            pll_m_lock = 1'b1;
            glitch_end = $realtime;
            fork : glitch
                begin
                    wait (qualified_seen === 1'b1);
                    disable glitch;
                end
                begin
                    #(3 * WINDOW * LO_PERIOD);
                    disable glitch;
                end
            join
            #0.01;
            check_that(C_REQUALIFY, qualified_seen === 1'b1 &&
                       qualified_rise_time >= glitch_end + (WINDOW - 1) * LO_PERIOD,
                       $sformatf("lock glitch in mid-count: qualified %0.0f clk_lo cycles after it (window %0d)",
                                 (qualified_rise_time - glitch_end) / LO_PERIOD, WINDOW));
            wait (select_seen === 1'b0);
            check_counts("lock glitch");

            // a master stop during the count restarts it
            #3000;
            loss_by_stop("stop before count");
            #2000;
            start_master;
            #(WINDOW * LO_PERIOD * 0.5);
            stop_master($urandom % 2, glitch_end);
            #2000;
            start_master;
            glitch_end = $realtime;
            fork : stop_glitch
                begin
                    wait (qualified_seen === 1'b1);
                    disable stop_glitch;
                end
                begin
                    #(3 * WINDOW * LO_PERIOD);
                    disable stop_glitch;
                end
            join
            #0.01;
            check_that(C_REQUALIFY, qualified_seen === 1'b1 &&
                       qualified_rise_time >= glitch_end + (WINDOW - 1) * LO_PERIOD,
                       $sformatf("master stop in mid-count: qualified %0.0f clk_lo cycles after the restart",
                                 (qualified_rise_time - glitch_end) / LO_PERIOD));
            wait (select_seen === 1'b0);
            check_counts("stop in mid-count");

            // return with the frame timer stopped
            #2000;
            @(posedge clk_sensor);
            timer_running <= 1'b0;
            #3000;
            loss_by_stop("timer stopped");
            #2000;
            start_master;
            ready = $realtime;
            expect_return(ready, 1'b0, "timer stopped");
            @(posedge clk_sensor);
            timer_running <= 1'b1;
            #2000;

            // no lock after the release: PLL_M is reset again
            lock_broken = 1'b1;
            loss_by_stop("lock retry");
            #2000;
            start_master;
            wait (pll_m_reset === 1'b0);
            retry_start = $realtime;
            if (f_no_retry)
                retry_mask = 1'b1;
            fork : retry
                begin
                    wait (pll_m_reset === 1'b1);
                    disable retry;
                end
                begin
                    #((LOCK_WAIT + 20) * LO_PERIOD);
                    disable retry;
                end
            join
            #0.01;
            check_that(C_LOCK_RETRY, reset_seen === 1'b1 && select_seen === 1'b1 &&
                       $realtime - retry_start >= (LOCK_WAIT - 1) * LO_PERIOD &&
                       $realtime - retry_start <= (LOCK_WAIT + 2) * LO_PERIOD,
                       $sformatf("no lock: PLL_M reset again %0.1f ns after the release (reset %b)",
                                 $realtime - retry_start, reset_seen));
            retry_mask = 1'b0;
            lock_broken = 1'b0;
            ready = $realtime;
            expect_return(ready, 1'b1, "after a lock retry");
            #2000;

            // returns reversed by a loss of lock 1 to 23 cycles later
            loss_by_stop("before the reversals");
            #2000;
            start_master;
            for (i = -2; i <= 20; i = i + 1)
                if (i <= 10 || i == 14 || i == 20)
                    reversal(i);
            expect_return($realtime, 1'b1, "after the reversals");
            #2000;
        end

        // master off frequency must not qualify, one close to it must
        loss_by_stop("before the frequency tests");
        master_half = f_nominal_master ? 6.25 : ((SLOT == 1024) ? 6.25 / 1.02 : 6.25 / 1.01);
        start_master;
        fork : fast
            begin
                #(3 * WINDOW * LO_PERIOD);
                disable fast;
            end
            forever begin
                @(posedge clk_lo);
                check_that(C_OFF_FREQUENCY, qualified_seen === 1'b0 && select_seen === 1'b1,
                           $sformatf("master at %0.4f MHz qualified", 500.0 / master_half));
            end
        join
        stop_master(1'b0, glitch_end);
        #2000;
        master_half = f_nominal_master ? 6.25 : ((SLOT == 1024) ? 6.25 * 1.02 : 6.25 * 1.01);
        start_master;
        fork : slow
            begin
                #(3 * WINDOW * LO_PERIOD);
                disable slow;
            end
            forever begin
                @(posedge clk_lo);
                check_that(C_OFF_FREQUENCY, qualified_seen === 1'b0 && select_seen === 1'b1,
                           $sformatf("master at %0.4f MHz qualified", 500.0 / master_half));
            end
        join
        stop_master(1'b1, glitch_end);
        #2000;
        master_half = f_far_master ? 6.25 / 1.1 : 6.25 / 1.0003;
        start_master;
        ready = $realtime;
        fork : near
            begin
                wait (qualified_seen === 1'b1);
                disable near;
            end
            begin
                #(3 * WINDOW * LO_PERIOD);
                disable near;
            end
        join
        check_that(C_NEAR_FREQUENCY, qualified_seen === 1'b1,
                   $sformatf("master at %0.4f MHz not qualified in three windows", 500.0 / master_half));
        #(3 * SLOT * 12.5);
        check_counts("end");

        report_checks;
    end

    initial begin
        #20_000_000;
        $display("ERROR watchdog");
        $finish;
    end

endmodule
