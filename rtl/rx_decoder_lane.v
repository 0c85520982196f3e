// Decoder lane front: deskew ring, latest frame structure and header window.
// Every word goes into a 16-word ring, which the decoder reads from a frame's
// header on, with the decoder's clock switch tag beside it. The latest
// structure (0x5555, C, L <= MAX_LEN) since the lane's last relock is kept
// with its ring index, the age of its header word and the
// slot and slot cycle it arrived in, for acquiring. While the frame timer is
// stopped no structure is kept, so one counts only when its header word comes
// with the timer running. The header window is +-8 cycles around the slot
// cycle of the lane's last header.
module rx_decoder_lane #(
    parameter MAX_LEN = 570
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        word_valid,
    input  wire [15:0] word,
    input  wire        word_tag,
    input  wire        relock,
    input  wire [7:0]  now,
    input  wire [13:0] cycle,
    input  wire [13:0] cycle_seen,
    input  wire [3:0]  slot,
    input  wire        running,

    output wire        is_header,
    output reg  [3:0]  write_index,
    input  wire [3:0]  read_index,
    output wire [15:0] read_word,
    output wire        read_tag,

    output reg         found,
    output reg         found_new,
    output reg  [9:0]  found_length,
    output reg  [3:0]  found_index,
    output wire [7:0]  found_age,
    output reg         found_stale,
    output reg  [3:0]  found_slot,

    input  wire        centre_here,
    input  wire        centre_from_found,
    output wire        window_open,
    output wire        window_last,
    output wire [13:0] window_centre
);

    localparam [15:0] HEADER = 16'h5555;
    localparam integer LIMIT = MAX_LEN;
    localparam [15:0] LENGTH_LIMIT = LIMIT[15:0];

    // ring
    reg [16:0] ring [0:15];
    always @(posedge clk) begin
        if (word_valid)
            ring[write_index] <= {word_tag, word};
    end
    assign read_word = ring[read_index][15:0];
    assign read_tag = ring[read_index][16];

    // last two words since the relock
    reg        back1_header;
    reg        back2_header;
    reg [7:0]  stamp2;
    reg [7:0]  stamp1;
    reg [13:0] cycle2;
    reg [13:0] cycle1;
    reg [13:0] found_cycle;
    reg [3:0]  slot2;
    reg [3:0]  slot1;
    reg [1:0]  history;

    // x <= limit, written out bit by bit so it maps to LUTs, not a carry chain
    function lane_at_most;
        input [15:0] x;
        input [15:0] limit;
        integer i;
        begin
            lane_at_most = 1'b1;
            for (i = 0; i < 16; i = i + 1)
                lane_at_most = limit[i] ? (!x[i] || lane_at_most) : (!x[i] && lane_at_most);
        end
    endfunction

    assign is_header = word == HEADER;
    wire structure = running && word_valid && !relock && history == 2'd2 && back2_header &&
                     lane_at_most(word, LENGTH_LIMIT);
    // Cycles from the header word to the decision stage's current word. A
    // structure becomes stale 255 cycles on, before the count wraps.
    // found_age is now + ~stamp of the found header, kept in a register: it
    // steps by one with now and is loaded with the value that sum takes in
    // the next cycle when a structure is found. Before the first structure
    // after a reset it differs from the sum, but found_stale is set until then
    // and nothing reads it.
    reg [7:0] found_age_q;
    assign found_age = found_age_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_index <= 4'd0;
            history <= 2'd0;
            found <= 1'b0;
            found_new <= 1'b0;
            found_stale <= 1'b1;
        end else begin
            found_new <= structure;
            if (word_valid)
                write_index <= {write_index[3] ^ &write_index[2:0], write_index[2] ^ &write_index[1:0],
                                write_index[1] ^ write_index[0], !write_index[0]};
            if (!running)
                history <= 2'd0;
            else if (word_valid)
                history <= relock ? 2'd1 : {history[1] | history[0], !history[1] && !history[0]};
            if (!running || (word_valid && relock))
                found <= 1'b0;
            else if (structure)
                found <= 1'b1;
            if (structure)
                found_stale <= 1'b0;
            else if (found_age == 8'hFE)
                found_stale <= 1'b1;
        end
    end

    always @(posedge clk) begin
        found_age_q <= structure ? now - stamp2 : found_age_q + 8'd1;
        if (word_valid) begin
            back1_header <= is_header;
            back2_header <= back1_header;
            stamp1 <= now;
            stamp2 <= stamp1;
            cycle1 <= cycle;
            cycle2 <= cycle1;
            slot1 <= slot;
            slot2 <= slot1;
        end
        if (structure) begin
            found_length <= word[9:0];
            found_index <= {write_index[3] ^ !(write_index[2] | write_index[1]),
                            write_index[2] ^ !write_index[1], !write_index[1], write_index[0]};
            found_cycle <= cycle2;
            found_slot <= slot2;
        end
    end

    // header window, in the decision stage
    // Centres lie well inside the slot, so the distance needs no wrap. The
    // window flags are registered: the distance in the next cycle is cycle
    // (which cycle_seen takes next) less the next centre, so it is one of
    // three differences of registers, picked by the centre's update.
    function in_window;
        input [13:0] distance;
        begin
            in_window = distance[13:4] == 10'h3FF ? distance[3:0] >= 4'd8 :
                        distance[13:4] == 10'd0 && distance[3:0] <= 4'd8;
        end
    endfunction

    reg  [13:0] centre;
    reg         window_open_q;
    reg         window_last_q;
    wire [13:0] distance_here  = cycle - cycle_seen;
    wire [13:0] distance_found = cycle - found_cycle;
    wire [13:0] distance_kept  = cycle - centre;
    always @(posedge clk) begin
        if (centre_here) begin
            centre        <= cycle_seen;
            window_open_q <= in_window(distance_here);
            window_last_q <= distance_here == 14'd8;
        end else if (centre_from_found) begin
            centre        <= found_cycle;
            window_open_q <= in_window(distance_found);
            window_last_q <= distance_found == 14'd8;
        end else begin
            window_open_q <= in_window(distance_kept);
            window_last_q <= distance_kept == 14'd8;
        end
    end

    assign window_open = window_open_q;
    assign window_last = window_last_q;
    assign window_centre = centre;

endmodule
