// Event counters kept in block RAM.
// Increments from every source go through one queue into a serial
// read-modify-write engine on a 512-word counter memory, three cycles per
// increment. The host reads a snapshot memory, which a snapshot request fills
// from the live counters in 512 cycles, so a read never meets an increment.
// The spill high-water mark is a maximum kept in a register and written into
// the snapshot in place of its live entry.
module counters (
    input  wire          clk,
    input  wire          rst,

    // per-event chip results from the alignment controller
    input  wire          event_valid,
    input  wire          event_emitted,
    input  wire [63:0]   event_reasons,
    input  wire [31:0]   event_kinds,
    input  wire [63:0]   event_flags,
    input  wire [511:0]  event_status,
    input  wire [23:0]   spill_used,

    // single global events, already in clk_core
    input  wire [15:0]   global_pulse,

    // register bus slave: control at index 0, counters at 0x200 window
    input  wire          bus_req,
    input  wire          bus_write,
    input  wire          bus_snapshot_window,
    input  wire [8:0]    bus_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]   bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg           bus_ack,
    output reg  [31:0]   bus_rdata,
    output reg  [1:0]    bus_status
);

    reg overflow;

    // counter index of chip c, item k is 32*c + k; globals use k = 28..31
    localparam K_FRAMES      = 5'd0;
    localparam K_TRUNCATED   = 5'd1;
    localparam K_MISSING     = 5'd2;
    localparam K_STATUS_BASE = 5'd3;
    localparam K_RELOCKS     = 5'd19;
    localparam K_LOCK_LOSSES = 5'd20;
    localparam K_REASON_BASE = 5'd20;
    localparam HIGH_WATER_ENTRY = 9'd60;

    reg [31:0] live [0:511];
    reg [31:0] snapshot [0:511];

    integer entry_init;
    initial begin
        for (entry_init = 0; entry_init < 512; entry_init = entry_init + 1) begin
            live[entry_init] = 32'd0;
            snapshot[entry_init] = 32'd0;
        end
    end

    // queue of counter indices
    reg  [8:0] queue [0:63];
    reg  [5:0] queue_write;
    reg  [5:0] queue_read;
    wire [5:0] queue_next = queue_write + 1'b1;
    wire       queue_full = (queue_next == queue_read);
    wire [5:0] queue_level = queue_write - queue_read;
    wire       queue_busy = (queue_level >= 6'd61);
    wire       queue_empty = (queue_write == queue_read);
    reg        push;
    reg  [8:0] push_index;

    always @(posedge clk) begin
        if (push && !queue_full)
            queue[queue_write] <= push_index;
    end

    // event scanner, one chip item per cycle
    reg         held_emitted;
    reg [63:0]  held_reasons;
    reg [31:0]  held_kinds;
    reg [63:0]  held_flags;
    reg [511:0] held_status;
    reg         scanning;
    reg         record_waiting;
    reg         waiting_emitted;
    reg [63:0]  waiting_reasons;
    reg [31:0]  waiting_kinds;
    reg [63:0]  waiting_flags;
    reg [511:0] waiting_status;
    reg         record_lost;
    reg [23:0]  high_water;
    reg [3:0]   scan_chip;
    reg [4:0]   scan_item;

    wire [3:0]  chip_reason = held_reasons[scan_chip * 4 +: 4];
    wire [1:0]  chip_kind = held_kinds[scan_chip * 2 +: 2];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  chip_flags = held_flags[scan_chip * 4 +: 4];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] chip_status = held_status[scan_chip * 32 +: 32];

    // item 0 kind, 1-16 status bits 0-15, 17 relock, 18 lock loss, 19 reason
    reg        item_hit;
    reg [4:0]  item_counter;
    always @(*) begin
        item_hit = 1'b0;
        item_counter = K_FRAMES;
        if (scan_item == 5'd0) begin
            // kind 3 counts as Missing, as the controller treats it
            item_hit = 1'b1;
            item_counter = (chip_kind == 2'd1) ? K_TRUNCATED :
                           chip_kind[1] ? K_MISSING : K_FRAMES;
        end else if (scan_item <= 5'd16) begin
            item_hit = (chip_kind == 2'd0) && chip_status[scan_item - 1'b1];
            item_counter = K_STATUS_BASE + scan_item - 1'b1;
        end else if (scan_item == 5'd17) begin
            item_hit = chip_flags[0];
            item_counter = K_RELOCKS;
        end else if (scan_item == 5'd18) begin
            item_hit = chip_flags[1];
            item_counter = K_LOCK_LOSSES;
        end else begin
            item_hit = held_emitted && (chip_reason != 4'd0) && (chip_reason <= 4'd7);
            item_counter = K_REASON_BASE + {1'b0, chip_reason};
        end
    end

    // pending global events, taken when the scanner is idle
    reg [3:0]  global_count [0:15];
    reg [15:0] global_lost;
    reg [3:0]  global_pick;
    reg        global_found;
    integer    source;
    integer    pick_source;

    always @(*) begin
        global_found = 1'b0;
        global_pick = 4'd0;
        for (pick_source = 3; pick_source >= 0; pick_source = pick_source - 1) begin
            if (global_count[pick_source] != 4'd0) begin
                global_found = 1'b1;
                global_pick = pick_source[3:0];
            end
        end
    end

    wire push_global = !scanning && global_found && !queue_busy &&
                       !(record_waiting && !event_valid);

    // global g lives at chip g/4, item 28 + g%4
    wire [8:0] global_index = {2'b00, global_pick[3:2], 3'b111, global_pick[1:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scanning       <= 1'b0;
            scan_chip      <= 4'd0;
            scan_item      <= 5'd0;
            held_emitted   <= 1'b0;
            held_reasons   <= 64'd0;
            held_kinds     <= 32'd0;
            held_flags     <= 64'd0;
            held_status    <= 512'd0;
            global_lost    <= 16'd0;
            for (source = 0; source < 16; source = source + 1)
                global_count[source] <= 4'd0;
            record_waiting  <= 1'b0;
            waiting_emitted <= 1'b0;
            waiting_reasons <= 64'd0;
            waiting_kinds   <= 32'd0;
            waiting_flags   <= 64'd0;
            waiting_status  <= 512'd0;
            record_lost     <= 1'b0;
            high_water      <= 24'd0;
            push           <= 1'b0;
            push_index     <= 9'd0;
            queue_write    <= 6'd0;
        end else begin
            if (push && !queue_full)
                queue_write <= queue_next;
            push <= 1'b0;

            // pending pulses per source, globals 0 to 3 only
            for (source = 0; source < 16; source = source + 1) begin
                if (source < 4) begin
                    if (global_pulse[source] &&
                        !(push_global && global_pick == source[3:0])) begin
                        if (global_count[source] == 4'd15)
                            global_lost[source] <= 1'b1;
                        else
                            global_count[source] <= global_count[source] + 1'b1;
                    end else if (!global_pulse[source] && push_global &&
                                 global_pick == source[3:0]) begin
                        global_count[source] <= global_count[source] - 1'b1;
                    end
                end
            end

            if (event_valid) begin
                if (event_emitted && spill_used > high_water)
                    high_water <= spill_used;
                if (!scanning || record_waiting) begin
                    record_lost <= record_lost | record_waiting;
                end
                record_waiting  <= 1'b1;
                waiting_emitted <= event_emitted;
                waiting_reasons <= event_reasons;
                waiting_kinds   <= event_kinds;
                waiting_flags   <= event_flags;
                waiting_status  <= event_status;
            end

            if (!scanning && record_waiting && !event_valid) begin
                record_waiting <= 1'b0;
                held_emitted   <= waiting_emitted;
                held_reasons   <= waiting_reasons;
                held_kinds     <= waiting_kinds;
                held_flags     <= waiting_flags;
                held_status    <= waiting_status;
                scanning       <= 1'b1;
                scan_chip      <= 4'd0;
                scan_item      <= 5'd0;
            end else if (scanning && !queue_busy) begin
                if (item_hit) begin
                    push       <= 1'b1;
                    push_index <= {scan_chip, item_counter};
                end
                if (scan_item == 5'd19) begin
                    scan_item <= 5'd0;
                    scan_chip <= scan_chip + 1'b1;
                    if (scan_chip == 4'd15)
                        scanning <= 1'b0;
                end else begin
                    scan_item <= scan_item + 1'b1;
                end
            end else if (!scanning && global_found && !queue_busy) begin
                push       <= 1'b1;
                push_index <= global_index;
            end
        end
    end

    // read-modify-write engine and snapshot copy
    localparam S_CLEAR = 3'd0, S_IDLE = 3'd1, S_READ = 3'd2, S_WRITE = 3'd3,
               S_COPY = 3'd4;

    reg [2:0]  state;
    reg [8:0]  address;
    reg [31:0] live_read;
    reg        live_write;
    reg [31:0] live_data;
    reg        copy_write;
    reg [8:0]  copy_address;
    reg        snapshot_request;

    always @(posedge clk) begin
        if (live_write)
            live[address] <= live_data;
        live_read <= live[address];
        if (copy_write)
            snapshot[copy_address] <= (copy_address == HIGH_WATER_ENTRY) ?
                                      {8'd0, high_water} : live_read;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_CLEAR;
            address      <= 9'd0;
            live_write   <= 1'b1;
            live_data    <= 32'd0;
            copy_write   <= 1'b0;
            copy_address <= 9'd0;
            queue_read   <= 6'd0;
            overflow     <= 1'b0;
        end else begin
            live_write <= 1'b0;
            copy_write <= 1'b0;
            if ((push && queue_full) || record_lost || (global_lost != 16'd0))
                overflow <= 1'b1;

            case (state)
                S_CLEAR: begin
                    live_write <= 1'b1;
                    live_data  <= 32'd0;
                    address    <= address + 1'b1;
                    if (address == 9'd511) begin
                        live_write <= 1'b0;
                        state      <= S_IDLE;
                    end
                end
                S_IDLE: begin
                    if (snapshot_request) begin
                        address <= 9'd0;
                        state   <= S_COPY;
                    end else if (!queue_empty) begin
                        address    <= queue[queue_read];
                        queue_read <= queue_read + 1'b1;
                        state      <= S_READ;
                    end
                end
                S_READ:
                    state <= S_WRITE;
                S_WRITE: begin
                    live_write <= 1'b1;
                    live_data  <= live_read + 1'b1;
                    state      <= S_IDLE;
                end
                default: begin
                    // the read of address n lands one cycle later
                    copy_write   <= 1'b1;
                    copy_address <= address;
                    address      <= address + 1'b1;
                    if (address == 9'd511)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // host side
    reg [1:0]  read_pending;
    reg [8:0]  read_index;
    reg [31:0] snapshot_read;

    always @(posedge clk) begin
        snapshot_read <= snapshot[read_index];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_ack          <= 1'b0;
            bus_rdata        <= 32'd0;
            bus_status       <= 2'd0;
            read_pending     <= 2'd0;
            read_index       <= 9'd0;
            snapshot_request <= 1'b0;
        end else begin
            bus_ack <= 1'b0;
            if (state == S_COPY)
                snapshot_request <= 1'b0;

            if (bus_req && bus_snapshot_window) begin
                read_index <= bus_index;
                if (bus_write) begin
                    bus_ack    <= 1'b1;
                    bus_status <= 2'd3;
                    bus_rdata  <= 32'd0;
                end
            end else if (bus_req) begin
                bus_ack    <= 1'b1;
                bus_status <= 2'd0;
                bus_rdata  <= {29'd0, overflow, state == S_COPY || snapshot_request,
                               state == S_CLEAR};
                if (bus_write && bus_wdata[0])
                    snapshot_request <= 1'b1;
            end

            read_pending <= {read_pending[0], 1'b0};
            if (bus_req && bus_snapshot_window && !bus_write)
                read_pending[0] <= 1'b1;
            if (read_pending[1]) begin
                bus_ack    <= 1'b1;
                bus_status <= 2'd0;
                bus_rdata  <= snapshot_read;
            end
        end
    end

endmodule
