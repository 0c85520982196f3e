// Master clock monitor and sensor clock switch-over.
// A divided copy of the master clock is watched in clk_lo. One microsecond
// without a change of it, or PLL_M out of lock, selects the local clocks at
// once, and PLL_M is then held in reset until the master has been back for
// RESET_HOLD cycles. After the release PLL_M must lock, and the master must
// count the nominal number of edges over one whole slot before it is taken
// back at the next slot start, so the chips stay aligned on the local clock
// for as long as PLL_M needs.
module clock_monitor #(
    parameter SLOT_CYCLES = 9216,
    parameter LOCK_WAIT_CYCLES = 524288
) (
    input  wire clk_master,
    input  wire rst_master,
    input  wire clk_lo,
    input  wire rst_lo,
    input  wire pll_m_lock,
    input  wire slot_toggle,
    input  wire timer_running,
    output reg  select_local,
    output reg  master_qualified,
    output wire [1:0] switch_count,
    output reg  pll_m_reset
);

    // clk_lo is 25 MHz; a slot of SLOT_CYCLES at 80 MHz is SLOT_CYCLES * 5 / 16
    // clk_lo cycles, in which the master divided by 8 changes SLOT_CYCLES / 4
    // times
    localparam SILENCE_LIMIT = 25;
    localparam QUALIFY_CYCLES = SLOT_CYCLES * 5 / 16;
    localparam EXPECTED_EDGES = SLOT_CYCLES / 4;
    localparam EDGE_TOLERANCE = 2;

    // PLL_M recovery, in clk_lo cycles. The reset waits until the switch has
    // cleared the master enables (8 cycles after the select), so that the
    // reset never cuts a PLL_M pulse that still reaches the sensor clocks.
    localparam [2:0] RESET_DELAY = 3'd6;
    localparam       RESET_HOLD = 64;

    // master divided by 8
    reg [1:0] master_divider;
    reg       master_toggle;

    always @(posedge clk_master or posedge rst_master) begin
        if (rst_master) begin
            master_divider <= 2'd0;
            master_toggle  <= 1'b0;
        end else begin
            master_divider <= master_divider + 1'b1;
            if (master_divider == 2'd3)
                master_toggle <= ~master_toggle;
        end
    end

    wire divided_lo;
    wire lock_lo;
    wire slot_toggle_lo;
    wire running_lo;
    sync_bits #(.WIDTH(4)) u_sync (
        .clk(clk_lo), .rst(rst_lo),
        .in({master_toggle, pll_m_lock, slot_toggle, timer_running}),
        .out({divided_lo, lock_lo, slot_toggle_lo, running_lo}));

    reg divided_seen;
    reg slot_toggle_seen;
    wire divided_change = divided_lo ^ divided_seen;
    wire slot_start = slot_toggle_lo ^ slot_toggle_seen;

    // loss
    reg  [4:0] silence;
    wire       silent = (silence >= SILENCE_LIMIT - 1);

    // PLL_M recovery: held in reset, then waiting for lock, then running
    localparam [1:0] PLL_RESET = 2'd0;
    localparam [1:0] PLL_LOCKING = 2'd1;
    localparam [1:0] PLL_RUNNING = 2'd2;

    reg  [1:0]  pll_state;
    reg  [2:0]  local_age;
    reg  [6:0]  reset_hold;
    reg  [19:0] lock_wait;
    wire        lost = silent || !lock_lo || pll_state != PLL_RUNNING;

    always @(posedge clk_lo or posedge rst_lo) begin
        if (rst_lo) begin
            pll_state   <= PLL_RESET;
            pll_m_reset <= 1'b1;
            local_age   <= 3'd7;
            reset_hold  <= 7'd0;
            lock_wait   <= 20'd0;
        end else begin
            if (!select_local)
                local_age <= 3'd0;
            else if (local_age != 3'd7)
                local_age <= local_age + 1'b1;

            case (pll_state)
                PLL_RUNNING: begin
                    if (silent || !lock_lo)
                        pll_state <= PLL_RESET;
                end
                PLL_LOCKING: begin
                    lock_wait <= lock_wait + 1'b1;
                    if (silent || lock_wait == LOCK_WAIT_CYCLES - 1) begin
                        pll_state   <= PLL_RESET;
                        pll_m_reset <= 1'b1;
                        reset_hold  <= 7'd0;
                    end else if (lock_lo) begin
                        pll_state <= PLL_RUNNING;
                    end
                end
                default: begin
                    if (local_age >= RESET_DELAY - 1'b1)
                        pll_m_reset <= 1'b1;
                    if (!pll_m_reset || silent) begin
                        reset_hold <= 7'd0;
                    end else if (reset_hold == RESET_HOLD - 1) begin
                        pll_state   <= PLL_LOCKING;
                        pll_m_reset <= 1'b0;
                        lock_wait   <= 20'd0;
                    end else begin
                        reset_hold <= reset_hold + 1'b1;
                    end
                end
            endcase
        end
    end

    // qualification
    reg        counting;
    reg [15:0] count_cycles;
    reg [15:0] count_edges;
    wire       count_done = (count_cycles == QUALIFY_CYCLES - 1);
    wire [15:0] count_final = count_edges + divided_change;
    wire        count_good = (count_final >= EXPECTED_EDGES - EDGE_TOLERANCE) &&
                             (count_final <= EXPECTED_EDGES + EDGE_TOLERANCE);

    // Every change of the select steps a two-bit Gray count of switches
    // (00, 01, 11, 10), which goes out four cycles after the change, when
    // the old sensor clock has already been cut. clk_sensor then sees it only
    // after the new clock has started, so the flags follow the real switch.
    // A reversed switch steps the count twice while clk_sensor is stopped,
    // and the count still differs from the value seen before the pause,
    // where a single toggle would have come back to it.
    reg  [1:0] switch_request;
    reg  [7:0] switch_delay;
    wire [1:0] switch_next = {switch_request[0], ~switch_request[1]};

    always @(posedge clk_lo or posedge rst_lo) begin
        if (rst_lo)
            switch_delay <= 8'd0;
        else
            switch_delay <= {switch_delay[5:0], switch_request};
    end

    assign switch_count = switch_delay[7:6];

    always @(posedge clk_lo or posedge rst_lo) begin
        if (rst_lo) begin
            divided_seen     <= 1'b0;
            slot_toggle_seen <= 1'b0;
            silence          <= 5'd0;
            counting         <= 1'b0;
            count_cycles     <= 16'd0;
            count_edges      <= 16'd0;
            master_qualified <= 1'b0;
            select_local     <= 1'b1;
            switch_request   <= 2'b00;
        end else begin
            divided_seen     <= divided_lo;
            slot_toggle_seen <= slot_toggle_lo;

            if (divided_change)
                silence <= 5'd0;
            else if (!silent)
                silence <= silence + 1'b1;

            if (lost) begin
                counting         <= 1'b0;
                master_qualified <= 1'b0;
                if (!select_local) begin
                    select_local  <= 1'b1;
                    switch_request <= switch_next;
                end
            end else if (!master_qualified) begin
                if (!counting) begin
                    if (lock_lo && divided_change) begin
                        counting     <= 1'b1;
                        count_cycles <= 16'd0;
                        count_edges  <= 16'd0;
                    end
                end else if (count_done) begin
                    counting         <= 1'b0;
                    master_qualified <= count_good;
                end else begin
                    count_cycles <= count_cycles + 1'b1;
                    count_edges  <= count_edges + divided_change;
                end
            end else if (select_local && (slot_start || !running_lo)) begin
                select_local  <= 1'b0;
                switch_request <= switch_next;
            end
        end
    end

endmodule
