// Sensor clock switch with running, stopped, slowed and returning master clocks, and switches reversed before they finish
`timescale 1ns/1ps
module tb_clock_select;

`include "check.vh"

    localparam C_NO_RUNT      = 0;
    localparam C_FOLLOWS      = 1;
    localparam C_LATENCY      = 2;
    localparam C_KNOWN        = 3;
    localparam C_IN_STEP      = 4;
    localparam C_STOPPED_HIGH = 5;
    localparam C_STOPPED_LOW  = 6;
    localparam C_SLOW         = 7;
    localparam C_RETURN       = 8;
    localparam C_SOURCE_GAP   = 9;
    localparam C_SETTLES      = 10;

    // +reverse runs only the reversals of unfinished switches
    reg reverse;
    initial begin
        reverse = $test$plusargs("reverse");
        declare_check(C_NO_RUNT,      "no_runt_pulse");
        declare_check(C_FOLLOWS,      "follows_selected_clock");
        declare_check(C_LATENCY,      "switch_latency");
        declare_check(C_KNOWN,        "output_known");
        declare_check(C_IN_STEP,      "sensor_rise_on_sample_rise");
        if (reverse) begin
            declare_check(C_SOURCE_GAP, "whole_pulses_at_source_change");
            declare_check(C_SETTLES,    "settles_after_reversal");
        end else begin
            declare_check(C_STOPPED_HIGH, "switch_from_stopped_high");
            declare_check(C_STOPPED_LOW,  "switch_from_stopped_low");
            declare_check(C_SLOW,         "switch_from_slow_master");
            declare_check(C_RETURN,       "master_return_during_switch");
        end
    end

    localparam real LO_PERIOD = 40.0008;

    // fault flags
    reg f_runt, f_stuck, f_xout, f_late_switch, f_sample_drop, f_keep_high, f_keep_low, f_slow_hold;
    reg f_return_hold, f_other_source;
    initial begin
        f_runt        = fault == "runt";
        f_stuck       = fault == "stuck";
        f_xout        = fault == "xout";
        f_late_switch = fault == "late_switch";
        f_sample_drop = fault == "sample_drop";
        f_keep_high   = fault == "keep_high";
        f_keep_low    = fault == "keep_low";
        f_slow_hold   = fault == "slow_hold";
        f_return_hold = fault == "return_hold";
        f_other_source = fault == "other_source";
    end

    real    master_period, local_period;
    integer switches, rounds, seed;
    initial begin
        if (!$value$plusargs("master=%f", master_period))
            master_period = 12.5;
        if (!$value$plusargs("local=%f", local_period))
            local_period = 12.5006;
        if (!$value$plusargs("switches=%d", switches))
            switches = 100;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 12;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
    end

    // clk_lo
    reg clk_lo = 1'b0;
    always #(LO_PERIOD / 2) clk_lo = ~clk_lo;

    // local pair, edge-aligned, free-running. Edge times are summed in
    // real and each delay is taken from that sum, because a quarter period
    // rounded to the 1 ps precision loses an offset of 100 ppm.
    reg local_80 = 1'b0;
    reg local_160 = 1'b0;
    real local_phase;
    realtime local_next;
    initial begin
        local_phase = ($urandom % 10000) / 10000.0 * local_period;
        local_next = 0.003 + local_phase;
        #(local_next);
        forever begin
            local_160 = ~local_160;
            if (local_160)
                local_80 = ~local_80;
            local_next = local_next + local_period / 4;
            #(local_next - $realtime);
        end
    end

    // PLL_M pair. It can stop in any quarter of its cycle, run slow, restart
    // where it stopped, and be forced low as by its reset.
    reg  master_80 = 1'b0;
    reg  master_160 = 1'b0;
    reg  master_run = 1'b1;
    reg  master_reset_low = 1'b0;
    real master_quarter;
    realtime master_next;
    initial begin
        master_quarter = master_period / 4;
        #0.001;
        master_next = $realtime;
        forever begin
            if (!master_run) begin
                @(master_run);
                master_next = $realtime;
            end else begin
                master_next = master_next + master_quarter;
                #(master_next - $realtime);
                if (master_run) begin
                    master_160 = ~master_160;
                    if (master_160)
                        master_80 = ~master_80;
                end
            end
        end
    end
    wire clk_master_80 = master_80 & ~master_reset_low;
    wire clk_master_160 = master_160 & ~master_reset_low;

    reg  select_local = 1'b1;
    wire clk_sensor, clk_sample;

    sensor_clock_switch dut (
        .clk_lo(clk_lo), .select_local(select_local),
        .clk_master_80(clk_master_80), .clk_master_160(clk_master_160),
        .clk_local_80(local_80), .clk_local_160(local_160),
        .clk_sensor(clk_sensor), .clk_sample(clk_sample));

    // what the checks see
    reg runt_pulse = 1'b0;
    reg hold_low = 1'b0;
    reg x_now = 1'b0;
    reg sample_gap = 1'b0;
    reg force_high = 1'b0;
    reg force_low = 1'b0;
    reg force_master = 1'b0;
    reg other_now = 1'b0;
    wire sensor_seen = x_now ? 1'bx :
                       f_stuck ? clk_master_80 :
                       force_master ? clk_master_80 :
                       force_high ? 1'b1 :
                       (hold_low || force_low) ? 1'b0 : (clk_sensor ^ runt_pulse);
    wire sample_seen = x_now ? 1'bx :
                       f_stuck ? clk_master_160 :
                       other_now ? (select_local ? clk_master_160 : local_160) :
                       force_master ? clk_master_160 :
                       force_high ? 1'b1 :
                       (hold_low || force_low || sample_gap) ? 1'b0 : clk_sample;

    // pulse widths: no phase shorter than the shorter nominal half period
    // of the two inputs of that output, less 1.5 ps because every edge is
    // rounded to the 1 ps precision
    real sensor_min, sample_min;
    initial begin
        sensor_min = ((master_period < local_period) ? master_period : local_period) / 2.0 - 0.0015;
        sample_min = ((master_period < local_period) ? master_period : local_period) / 4.0 - 0.0015;
    end

    realtime sensor_change = 0, sample_change = 0;
    realtime sensor_shortest = 1.0e9, sample_shortest = 1.0e9;
    realtime trial_sensor_shortest = 1.0e9, trial_sample_shortest = 1.0e9;
    reg      sensor_q = 1'b0, sample_q = 1'b0;
    always @(sensor_seen) begin
        if ($realtime > 100.0) begin
            check_that(C_KNOWN, sensor_seen === 1'b0 || sensor_seen === 1'b1,
                       $sformatf("clk_sensor is %b", sensor_seen));
            check_that(C_NO_RUNT, $realtime - sensor_change >= sensor_min,
                       $sformatf("clk_sensor %s phase of %0.3f ns", sensor_q ? "high" : "low",
                                 $realtime - sensor_change));
            if ($realtime - sensor_change < sensor_shortest)
                sensor_shortest = $realtime - sensor_change;
            if ($realtime - sensor_change < trial_sensor_shortest)
                trial_sensor_shortest = $realtime - sensor_change;
        end
        sensor_change = $realtime;
        sensor_q = sensor_seen;
    end
    always @(sample_seen) begin
        if ($realtime > 100.0) begin
            check_that(C_KNOWN, sample_seen === 1'b0 || sample_seen === 1'b1,
                       $sformatf("clk_sample is %b", sample_seen));
            check_that(C_NO_RUNT, $realtime - sample_change >= sample_min,
                       $sformatf("clk_sample %s phase of %0.3f ns", sample_q ? "high" : "low",
                                 $realtime - sample_change));
            if ($realtime - sample_change < sample_shortest)
                sample_shortest = $realtime - sample_change;
            if ($realtime - sample_change < trial_sample_shortest)
                trial_sample_shortest = $realtime - sample_change;
        end
        sample_change = $realtime;
        sample_q = sample_seen;
    end

    // every clk_sensor rising edge must come with a clk_sample rising edge
    realtime sample_rise = -1.0;
    always @(posedge sample_seen)
        sample_rise = $realtime;
    always @(posedge sensor_seen) begin
        #0.0001;
        if ($realtime > 100.0)
            check_that(C_IN_STEP, sample_seen === 1'b1 && $realtime - sample_rise < 0.001,
                       $sformatf("clk_sensor rose %0.3f ns after the last clk_sample rise",
                                 $realtime - sample_rise));
    end

    // once a switch has settled the outputs are the selected clocks
    realtime select_time = 0;
    reg      master_ready = 1'b0;
    always @(master_80 or master_160 or local_80 or local_160) begin
        #0.0001;
        if ($realtime - select_time > 1000.0 && (select_local || master_ready))
            check_that(C_FOLLOWS,
                       sensor_seen === (select_local ? local_80 : clk_master_80) &&
                       sample_seen === (select_local ? local_160 : clk_master_160),
                       $sformatf("outputs %b %b, selected %s clocks %b %b", sensor_seen, sample_seen,
                                 select_local ? "local" : "master",
                                 select_local ? local_80 : clk_master_80,
                                 select_local ? local_160 : clk_master_160));
    end

    realtime last_local_rise = 0, last_master_rise = 0;
    always @(posedge local_80)
        last_local_rise = $realtime;
    always @(posedge clk_master_80)
        last_master_rise = $realtime;

    // select changes on a clk_lo edge, as the clock monitor makes them; the
    // latency is measured to the first clk_sensor rise from the new source
    realtime worst_latency = 0;
    task automatic change_select(input bit new_select);
        realtime edge_time, bound;
        reg      found;
        @(posedge clk_lo);
        select_local <= new_select;
        #0.001;
        select_time = $realtime;
        if (f_runt)
            fork
                begin
                    #(0.3);
                    runt_pulse = 1'b1;
                    #(0.5);
                    runt_pulse = 1'b0;
                end
            join_none
        if (f_late_switch)
            fork
                begin
                    hold_low = 1'b1;
                    #(40.0 * LO_PERIOD);
                    hold_low = 1'b0;
                end
            join_none
        if (f_sample_drop)
            fork
                begin
                    #(1200.0);
                    @(negedge sensor_seen);
                    #1.0;
                    sample_gap = 1'b1;
                    #(local_period / 2);
                    sample_gap = 1'b0;
                end
            join_none
        bound = 14.0 * LO_PERIOD + 3.0 * (new_select ? local_period : master_period);
        found = 1'b0;
        edge_time = 0;
        fork : latency
            begin
                forever begin
                    @(posedge sensor_seen);
                    #0.0001;
                    if ((new_select ? $realtime - last_local_rise : $realtime - last_master_rise) < 0.01) begin
                        found = 1'b1;
                        edge_time = $realtime;
                        disable latency;
                    end
                end
            end
            begin
                #(2.0 * bound);
                disable latency;
            end
        join
        check_that(C_LATENCY, found && edge_time - select_time <= bound,
                   found ? $sformatf("first clk_sensor edge of the new clock %0.1f ns after the select",
                                     edge_time - select_time) :
                           $sformatf("no clk_sensor edge of the new clock within %0.1f ns", 2.0 * bound));
        if (found && edge_time - select_time > worst_latency)
            worst_latency = edge_time - select_time;
    endtask

    // PLL_M reset as the clock monitor drives it: six clk_lo cycles after
    // the select, held end_time the master is back
    task automatic reset_master_later(input bit forces_low);
        fork
            begin
                repeat (6) @(posedge clk_lo);
                #1.0;
                if (forces_low)
                    master_reset_low = 1'b1;
            end
        join_none
    endtask

    // stop the master in quarter 0 to 3 of its cycle: 0 just after a rising
    // edge (both high), 1 with 80 high and 160 low, 2 just after a falling
    // edge of 80 (160 high), 3 with both low
    task automatic stop_master(input integer quarter, input real after);
        case (quarter)
            0: @(posedge master_80);
            1: begin
                @(negedge master_160);
                if (master_80 !== 1'b1)
                    @(negedge master_160);
            end
            2: @(negedge master_80);
            default: begin
                @(negedge master_160);
                if (master_80 !== 1'b0)
                    @(negedge master_160);
            end
        endcase
        #(after);
        master_run = 1'b0;
    endtask

    // restart from low after the reset, as at re-lock
    task automatic restart_master;
        master_run = 1'b0;
        #1;
        master_80 = 1'b0;
        master_160 = 1'b0;
        master_reset_low = 1'b0;
        master_quarter = master_period / 4;
        #(master_quarter);
        master_run = 1'b1;
        #2000;
        master_ready = 1'b1;
    endtask

    // the outputs must be the local clocks after a switch away from a
    // master that does not run normally
    task automatic expect_local(input integer id, input string where);
        integer  rises, errors;
        realtime end_time;
        if ($realtime - select_time < 1000.0)
            #(1000.0 - ($realtime - select_time));
        rises = 0;
        errors = 0;
        end_time = $realtime + 500.0;
        while ($realtime < end_time) begin
            @(local_160);
            #0.0001;
            if (sensor_seen !== local_80 || sample_seen !== local_160)
                errors = errors + 1;
            if (sensor_seen === 1'b1 && local_160 === 1'b1 && local_80 === 1'b1 &&
                $realtime - last_local_rise < 0.01)
                rises = rises + 1;
        end
        check_that(id, errors == 0 && rises >= 30,
                   $sformatf("%s: %0d samples off the local clocks, %0d clk_sensor rises in 500 ns",
                             where, errors, rises));
    endtask

    // back to the master, which must start cleanly
    task automatic return_to_master;
        restart_master;
        change_select(1'b0);
        #(1500.0 + ($urandom % 1000));
    endtask

    // Reversals of unfinished switches. A pulse is whole when it rises and
    // falls with the same input. Where two pulses of one output in a row
    // come from different inputs, the output must have been low for six
    // clk_lo cycles between them. Both rules hold only while every input
    // runs, so source_check_on is set for those trials alone.
    localparam real SOURCE_GAP = 6.0 * LO_PERIOD - 0.01;

    reg      source_check_on = 1'b0;
    realtime master_80_edge = -1.0, master_160_edge = -1.0;
    realtime local_80_edge = -1.0, local_160_edge = -1.0;
    realtime trial_gap_shortest = 1.0e9, gap_shortest = 1.0e9;
    always @(clk_master_80)
        master_80_edge = $realtime;
    always @(clk_master_160)
        master_160_edge = $realtime;
    always @(local_80)
        local_80_edge = $realtime;
    always @(local_160)
        local_160_edge = $realtime;

    function automatic string source_name(input [1:0] from);
        case (from)
            2'b01: source_name = "master";
            2'b10: source_name = "local";
            2'b11: source_name = "master or local";
            default: source_name = "no";
        endcase
    endfunction

    // one output: its edge, the inputs that changed with it and its state
    task automatic source_edge(input string name, input reg level, input [1:0] from,
                               inout reg [1:0] rise_from, inout reg [1:0] last_from,
                               inout realtime fall_time);
        if (level === 1'b1) begin
            if (source_check_on) begin
                check_that(C_SOURCE_GAP, from != 2'b00,
                           $sformatf("%s rose with no input edge", name));
                if (from != 2'b00 && last_from != 2'b00 && (from & last_from) == 2'b00) begin
                    check_that(C_SOURCE_GAP, $realtime - fall_time >= SOURCE_GAP,
                               $sformatf("%s low for %0.3f ns from a %s pulse to a %s pulse", name,
                                         $realtime - fall_time, source_name(last_from), source_name(from)));
                    if ($realtime - fall_time < trial_gap_shortest)
                        trial_gap_shortest = $realtime - fall_time;
                    if ($realtime - fall_time < gap_shortest)
                        gap_shortest = $realtime - fall_time;
                end
            end
            rise_from = from;
        end else if (level === 1'b0) begin
            if (source_check_on)
                check_that(C_SOURCE_GAP, (from & rise_from) != 2'b00,
                           $sformatf("%s pulse rose with %s and fell with %s input edge", name,
                                     source_name(rise_from), source_name(from)));
            last_from = ((from & rise_from) != 2'b00) ? (from & rise_from) : 2'b00;
            fall_time = $realtime;
        end
    endtask

    reg [1:0] sensor_rise_from = 2'b00, sensor_last_from = 2'b00;
    reg [1:0] sample_rise_from = 2'b00, sample_last_from = 2'b00;
    realtime  sensor_fall_time = 0, sample_fall_time = 0;
    always @(sensor_seen) begin : sensor_source
        realtime now;
        now = $realtime;
        #0.0001;
        if (now > 100.0)
            source_edge("clk_sensor", sensor_seen, {local_80_edge == now, master_80_edge == now},
                        sensor_rise_from, sensor_last_from, sensor_fall_time);
    end
    always @(sample_seen) begin : sample_source
        realtime now;
        now = $realtime;
        #0.0001;
        if (now > 100.0)
            source_edge("clk_sample", sample_seen, {local_160_edge == now, master_160_edge == now},
                        sample_rise_from, sample_last_from, sample_fall_time);
    end

    // the select changed just after a clk_lo edge and back again just after
    // the cycles-th edge that follows
    task automatic reverse_after(input integer cycles);
        @(posedge clk_lo);
        select_local <= ~select_local;
        #0.001;
        select_time = $realtime;
        repeat (cycles) @(posedge clk_lo);
        select_local <= ~select_local;
        #0.001;
        select_time = $realtime;
        if (f_other_source)
            fork
                begin
                    #(1200.0);
                    other_now = 1'b1;
                    #(100.0);
                    other_now = 1'b0;
                end
            join_none
    endtask

    // 500 ns of the selected clocks at both outputs, or of quiet outputs
    // while a selected master is stopped
    task automatic expect_settled(input string where);
        integer  errors, rises, edges;
        realtime end_time;
        errors = 0;
        rises = 0;
        edges = 0;
        end_time = $realtime + 500.0;
        if (select_local || master_run) begin
            while ($realtime < end_time) begin
                if (select_local)
                    @(local_160);
                else
                    @(clk_master_160);
                #0.0001;
                if (sensor_seen !== (select_local ? local_80 : clk_master_80) ||
                    sample_seen !== (select_local ? local_160 : clk_master_160))
                    errors = errors + 1;
                if (sample_seen === 1'b1)
                    rises = rises + 1;
            end
            check_that(C_SETTLES, errors == 0 && rises >= 60,
                       $sformatf("%s: %0d samples off the %s clocks, %0d clk_sample rises in 500 ns",
                                 where, errors, select_local ? "local" : "master", rises));
        end else begin
            fork : quiet
                forever begin
                    @(sensor_seen or sample_seen);
                    edges = edges + 1;
                end
                begin
                    #(500.0);
                    disable quiet;
                end
            join
            check_that(C_SETTLES, edges == 0,
                       $sformatf("%s: %0d output edges in 500 ns with the selected master stopped",
                                 where, edges));
        end
    endtask

    // master restarted from low with its 80 MHz rising edge a given
    // fraction of a period after a local 80 MHz rising edge
    task automatic place_master(input real fraction);
        @(posedge local_80);
        master_run = 1'b0;
        #(master_period / 2);
        master_80 = 1'b0;
        master_160 = 1'b0;
        master_reset_low = 1'b0;
        master_quarter = master_period / 4;
        #(local_period * (0.5 + fraction) - master_quarter);
        master_run = 1'b1;
    endtask

    integer reversals = 0, reversals_broken = 0;

    function automatic string gap_text(input realtime gap);
        if (gap < 1.0e8)
            gap_text = $sformatf("%0.3f ns", gap);
        else
            gap_text = "none";
    endfunction

    function automatic integer reversal_fails;
        reversal_fails = check_fails[C_NO_RUNT] + check_fails[C_KNOWN] + check_fails[C_IN_STEP] +
                         check_fails[C_FOLLOWS] + check_fails[C_SOURCE_GAP] + check_fails[C_SETTLES];
    endfunction

    // cycles 1 to 15 into a switch away from the present source
    task automatic reversal_group(input bit stopped, input real phase);
        integer cycles, fails;
        string  where;
        for (cycles = 1; cycles <= 15; cycles = cycles + 1) begin
            where = $sformatf("%s after %0d clk_lo edges, master %s, phase %0.3f",
                              select_local ? "local to master and back" : "master to local and back",
                              cycles, stopped ? "stopped" : "running", phase);
            if (stopped) begin
                stop_master(cycles % 4, (cycles % 2 == 0) ? 0.01 : 0.0);
                master_ready = 1'b0;
                #(300.0);
            end
            fails = reversal_fails();
            trial_sensor_shortest = 1.0e9;
            trial_sample_shortest = 1.0e9;
            trial_gap_shortest = 1.0e9;

            reverse_after(cycles);
            #(1000.0);
            expect_settled(where);

            if (stopped) begin
                place_master(phase);
                #(200.0);
                if (!select_local)
                    expect_settled({where, ", master restarted"});
                master_ready = 1'b1;
            end

            reversals = reversals + 1;
            if (reversal_fails() != fails) begin
                reversals_broken = reversals_broken + 1;
                $display("INFO %s: shortest clk_sensor phase %0.3f ns, clk_sample %0.3f ns, low at a source change %s",
                         where, trial_sensor_shortest, trial_sample_shortest, gap_text(trial_gap_shortest));
            end
        end
    endtask

    integer phases;
    initial
        if (!$value$plusargs("phases=%d", phases))
            phases = 4;

    // from local and from master, with the master running and stopped, at
    // master phases spread over a clk_sample period
    task automatic run_reversals;
        integer index;
        real    phase;
        #(2000.0);
        for (index = 0; index < phases; index = index + 1) begin
            phase = 0.004 + index * 0.5 / phases;
            place_master(phase);
            master_ready = 1'b1;
            #(1000.0);

            sensor_last_from = 2'b00;
            sample_last_from = 2'b00;
            source_check_on = 1'b1;
            reversal_group(1'b0, phase);
            change_select(1'b0);
            #(1500.0);
            reversal_group(1'b0, phase);
            change_select(1'b1);
            #(1500.0);
            source_check_on = 1'b0;

            reversal_group(1'b1, phase);
            change_select(1'b0);
            #(1500.0);
            reversal_group(1'b1, phase);
            change_select(1'b1);
            #(1500.0);
        end
        $display("INFO %0d reversals, %0d with a rule broken, shortest clk_sensor phase %0.3f ns, clk_sample %0.3f ns, low at a source change %s",
                 reversals, reversals_broken, sensor_shortest, sample_shortest, gap_text(gap_shortest));
        report_checks;
    endtask

    integer  i, quarter, kind;
    real     after, factor;
    realtime t0;

    initial begin
        if (reverse)
            run_reversals;

        // power-up on the local clocks
        #(2000.0);
        master_ready = 1'b1;
        change_select(1'b0);
        #(2000.0);

        // switches with every clock running
        for (i = 0; i < switches; i = i + 1) begin
            #(300.0 + ($urandom % 100000) / 100000.0 * 3000.0);
            change_select(~select_local);
        end
        if (select_local) begin
            #1500.0;
            change_select(1'b0);
        end
        #1500.0;

        for (i = 0; i < rounds; i = i + 1) begin
            // master stopped in one of its quarters, reset forcing it low or not
            quarter = $urandom % 4;
            after = ($urandom % 1000) / 1000.0 * 0.5;
            stop_master(quarter, (quarter == 0 || quarter == 2) ? 0.01 + after : after);
            master_ready = 1'b0;
            #(($urandom % 1500) * 1.0);
            reset_master_later(i % 2);
            change_select(1'b1);
            if (master_80 === 1'b1) begin
                if (f_keep_high)
                    force_high = 1'b1;
                expect_local(C_STOPPED_HIGH, $sformatf("stopped high in quarter %0d", quarter));
            end else begin
                if (f_keep_low)
                    force_low = 1'b1;
                expect_local(C_STOPPED_LOW, $sformatf("stopped low in quarter %0d", quarter));
            end
            force_high = 1'b0;
            force_low = 1'b0;
            $display("INFO round %0d: master stopped in quarter %0d, %0.1f ns after its edge", i, quarter, after);
            return_to_master;

            // master slowing down to a third of its rate, the slowest that
            // the switch assumes of a running PLL_M, then switched away from
            kind = $urandom % 3;
            factor = (kind == 0) ? 1.5 : ((kind == 1) ? 2.0 : 3.0);
            @(posedge master_160);
            master_quarter = master_period / 4 * factor;
            #(($urandom % 1500) * 1.0 + 200.0);
            master_ready = 1'b0;
            reset_master_later(1'b1);
            change_select(1'b1);
            if (f_slow_hold)
                force_master = 1'b1;
            expect_local(C_SLOW, $sformatf("master %0.1f times slower", factor));
            force_master = 1'b0;
            return_to_master;

            // master stopped, coming back around the select, before its reset
            stop_master($urandom % 4, 0.01);
            master_ready = 1'b0;
            #(1200.0);
            t0 = $realtime;
            fork
                begin
                    #((($urandom % 10000) / 10000.0) * (600.0 + 4.0 * LO_PERIOD));
                    master_run = 1'b1;
                end
            join_none
            #(600.0);
            reset_master_later(1'b1);
            change_select(1'b1);
            if (f_return_hold)
                force_master = 1'b1;
            expect_local(C_RETURN, "master back during the switch");
            force_master = 1'b0;
            return_to_master;
        end

        #(1000.0);
        if (f_xout) begin
            x_now = 1'b1;
            #1;
        end
        $display("INFO %0d switches and %0d rounds, shortest clk_sensor phase %0.3f ns, clk_sample %0.3f ns, worst latency %0.1f ns",
                 switches, rounds, sensor_shortest, sample_shortest, worst_latency);
        report_checks;
    end

    initial begin
        #50_000_000;
        $display("ERROR watchdog");
        $finish;
    end

endmodule

`ifdef OLD_SELECTOR
// the two selectors before the switch had its own sequencer, for comparison
module sensor_clock_switch (
    input  wire clk_lo,
    input  wire select_local,
    input  wire clk_master_80,
    input  wire clk_master_160,
    input  wire clk_local_80,
    input  wire clk_local_160,
    output wire clk_sensor,
    output wire clk_sample
);
    clock_select u_sensor (.clk0(clk_master_80), .clk1(clk_local_80),
                           .select_clk1(select_local), .clk_out(clk_sensor));
    clock_select u_sample (.clk0(clk_master_160), .clk1(clk_local_160),
                           .select_clk1(select_local), .clk_out(clk_sample));
endmodule
`endif
