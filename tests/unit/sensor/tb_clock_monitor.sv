// Clock monitor: loss, qualification and return of the master clock
`timescale 1ns/1ps
module tb_clock_monitor;

`include "check.vh"

    parameter SLOT = 1024;

    localparam C_POWERUP_LOCAL   = 0;
    localparam C_QUALIFY_TIME    = 1;
    localparam C_SWITCH_AT_SLOT  = 2;
    localparam C_SWITCH_TOGGLE   = 3;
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

    initial begin
        declare_check(C_POWERUP_LOCAL,   "powerup_on_local");
        declare_check(C_QUALIFY_TIME,    "qualification_window");
        declare_check(C_SWITCH_AT_SLOT,  "return_at_slot_start");
        declare_check(C_SWITCH_TOGGLE,   "switch_toggle_per_switch");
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
        if (SLOT == 1024)
            declare_check(C_LOCK_RETRY,  "pll_reset_again_without_lock");
    end

    localparam real LO_PERIOD = 40.0008;
    localparam real LOCK_TIME = 2000.0;
    localparam integer LOCK_WAIT = 2000;
    localparam integer RESET_DELAY = 6;
    localparam integer RESET_HOLD = 64;
    localparam integer WINDOW = SLOT * 5 / 16;

    // fault flags
    reg f_late_select, f_lock_hidden, f_nominal_master, f_far_master, f_ready_early, f_slot_shift;
    reg f_timer_on, f_toggle_extra, f_select_early, f_master_gap, f_qual_stuck;
    reg f_reset_early, f_reset_dropped, f_release_late, f_no_retry;
    initial begin
        f_late_select    = fault == "late_select";
        f_lock_hidden    = fault == "lock_hidden";
        f_nominal_master = fault == "nominal_master";
        f_far_master     = fault == "far_master";
        f_ready_early    = fault == "ready_early";
        f_slot_shift     = fault == "slot_shift";
        f_timer_on       = fault == "timer_on";
        f_toggle_extra   = fault == "toggle_extra";
        f_select_early   = fault == "select_early";
        f_master_gap     = fault == "master_gap";
        f_qual_stuck     = fault == "qual_stuck";
        f_reset_early    = fault == "reset_early";
        f_reset_dropped  = fault == "reset_dropped";
        f_release_late   = fault == "release_late";
        f_no_retry       = fault == "no_retry";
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
    wire select_local, master_qualified, switch_toggle, pll_m_reset;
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
        .switch_toggle(switch_toggle), .pll_m_reset(pll_m_reset));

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
    reg toggle_flip = 1'b0;
    wire select_seen = f_late_select ? select_late :
                       (f_select_early && $realtime < 1000.0) ? 1'b0 : select_local;
    wire qualified_seen = master_qualified | (f_qual_stuck & qualified_once);
    wire toggle_seen = switch_toggle ^ toggle_flip;

    // event times
    realtime select_rise_time = 0, select_fall_time = 0, qualified_rise_time = 0;
    realtime lock_fall_time = -1.0e9;
    integer  select_changes = 0, toggle_changes = 0;
    reg      select_q = 1'b1;

    always @(select_seen) begin
        if (select_seen === 1'b1)
            select_rise_time = $realtime;
        if (select_seen === 1'b0)
            select_fall_time = $realtime;
        if (select_seen !== select_q && $realtime > 0)
            select_changes = select_changes + 1;
        select_q = select_seen;
    end
    always @(toggle_seen)
        if ($realtime > 0 && !rst_lo)
            toggle_changes = toggle_changes + 1;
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

    task automatic check_toggles(input string where);
        repeat (6) @(posedge clk_lo);
        check_that(C_SWITCH_TOGGLE, select_changes == toggle_changes,
                   $sformatf("%s: %0d switches, %0d switch_toggle changes", where, select_changes,
                             toggle_changes));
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
        check_toggles(where);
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
        check_toggles(where);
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
        expect_return(ready, 1'b1, "power-up");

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
                check_toggles("lock loss");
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
            check_toggles("lock glitch");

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
            check_toggles("stop in mid-count");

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
        if (f_toggle_extra)
            toggle_flip = 1'b1;
        #(3 * SLOT * 12.5);
        check_toggles("end");

        report_checks;
    end

    initial begin
        #20_000_000;
        $display("ERROR watchdog");
        $finish;
    end

endmodule
