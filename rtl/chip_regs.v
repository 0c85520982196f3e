// Per-chip registers (0x0100 to 0x01FF). The alignment controller hands over
// one record per chip and classified event, which we keep in distributed RAM
// and read back in two stages. The clk_sensor registers are fetched through a
// toggle handshake: the select is held while a request is out, the sensor side
// picks the word through registered muxes, and the answer stays put until the
// next request, so clk_core can take it once the acknowledge has crossed.
module chip_regs #(
    parameter [5:0] TIMEOUT = 6'd27
) (
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          rst_core_power,
    input  wire          clk_sensor,
    input  wire          rst_sensor_power,
    input  wire          sensor_in_reset,

    // register bus, index = {chip, offset}
    input  wire          bus_req,
    input  wire          bus_write,
    input  wire [7:0]    bus_index,
    input  wire          bus_wdata_bit,
    output reg           bus_ack,
    output reg  [31:0]   bus_rdata,
    output reg  [1:0]    bus_status,

    // classification records
    input  wire          record_valid,
    input  wire [3:0]    record_chip,
    input  wire [1:0]    record_state,
    input  wire          record_cand_valid,
    input  wire [3:0]    record_reason,
    input  wire [3:0]    record_flags,
    input  wire [31:0]   record_offset,
    input  wire [31:0]   record_cand,
    input  wire [31:0]   record_status,
    input  wire [31:0]   record_counter,
    input  wire [31:0]   record_slot,

    // ENABLE, stored in the global registers
    input  wire [15:0]   chip_enable,
    output reg  [15:0]   enable_write,
    output reg           enable_value,

    // live state in clk_sensor
    input  wire [31:0]   lane_locked,
    input  wire [63:0]   lane_phase,
    input  wire [15:0]   decoder_tracking,
    input  wire [447:0]  window_centres,
    input  wire [175:0]  lines_used,
    input  wire [127:0]  desc_used
);

    localparam [1:0] STATUS_OK    = 2'd0;
    localparam [1:0] STATUS_NONE  = 2'd1;
    localparam [1:0] STATUS_RESET = 2'd2;
    localparam [1:0] STATUS_RO    = 2'd3;

    // classification records
    reg [170:0] record_mem [0:15];
    reg [15:0]  classified;

    always @(posedge clk_core) begin
        if (record_valid)
            record_mem[record_chip] <= {record_flags, record_reason, record_cand_valid, record_state,
                                        record_offset, record_cand, record_status, record_counter,
                                        record_slot};
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            classified <= 16'd0;
        else if (record_valid)
            classified[record_chip] <= 1'b1;
    end

    // request and read stages
    reg         request_q;
    reg         read_q;
    reg         write_q;
    reg         wbit_q;
    reg  [3:0]  chip_q;
    reg  [3:0]  offset_q;
    reg         write_r;
    reg         wbit_r;
    reg  [3:0]  chip_r;
    reg  [3:0]  offset_r;
    reg         known_r;
    reg  [170:0] word_r;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            request_q <= 1'b0;
            read_q    <= 1'b0;
        end else begin
            request_q <= bus_req;
            read_q    <= request_q;
        end
    end

    always @(posedge clk_core) begin
        if (bus_req) begin
            write_q  <= bus_write;
            wbit_q   <= bus_wdata_bit;
            chip_q   <= bus_index[7:4];
            offset_q <= bus_index[3:0];
        end
        write_r  <= write_q;
        wbit_r   <= wbit_q;
        chip_r   <= chip_q;
        offset_r <= offset_q;
        known_r  <= classified[chip_q];
        word_r   <= record_mem[chip_q];
    end

    reg [31:0] core_value;
    always @(*) begin
        case (offset_r)
            4'd0:    core_value = {20'd0, word_r[170:163], 1'b0, word_r[162:160]};
            4'd1:    core_value = word_r[159:128];
            4'd2:    core_value = word_r[127:96];
            4'd3:    core_value = word_r[95:64];
            4'd4:    core_value = word_r[63:32];
            default: core_value = word_r[31:0];
        endcase
        if (!known_r)
            core_value = 32'd0;
    end

    wire sensor_word = offset_r == 4'd6 || offset_r == 4'd7 || offset_r == 4'd8;

    // sensor handshake, clk_core side
    reg        request_toggle;
    reg  [3:0] select_chip;
    reg  [1:0] select_word;
    wire       answer_seen;
    reg        answer_flip;
    reg [31:0] answer;

    sync_bits u_sync_answer (.clk(clk_core), .rst(rst_core_power), .in(answer_flip),
                             .out(answer_seen));

    reg        waiting;
    reg        started;
    reg  [5:0] timer;
    reg  [3:0] pending_chip;
    reg  [1:0] pending_word;
    wire       handshake_idle = answer_seen == request_toggle;

    always @(posedge clk_core or posedge rst_core_power) begin
        if (rst_core_power) begin
            request_toggle <= 1'b0;
            select_chip    <= 4'd0;
            select_word    <= 2'd0;
        end else if (waiting && !started && handshake_idle && timer != TIMEOUT) begin
            request_toggle <= ~request_toggle;
            select_chip    <= pending_chip;
            select_word    <= pending_word;
        end
    end

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
            bus_status   <= STATUS_OK;
            enable_write <= 16'd0;
            enable_value <= 1'b0;
            waiting      <= 1'b0;
            started      <= 1'b0;
            timer        <= 6'd0;
            pending_chip <= 4'd0;
            pending_word <= 2'd0;
        end else begin
            bus_ack      <= 1'b0;
            enable_write <= 16'd0;

            if (read_q) begin
                bus_rdata  <= 32'd0;
                bus_status <= STATUS_NONE;
                bus_ack    <= 1'b1;
                if (offset_r < 4'd6) begin
                    bus_rdata  <= core_value;
                    bus_status <= write_r ? STATUS_RO : STATUS_OK;
                end else if (offset_r == 4'd9) begin
                    bus_rdata    <= {31'd0, write_r ? wbit_r : chip_enable[chip_r]};
                    bus_status   <= STATUS_OK;
                    enable_write <= {15'd0, write_r} << chip_r;
                    enable_value <= wbit_r;
                end else if (sensor_word && (write_r || sensor_in_reset)) begin
                    bus_status <= sensor_in_reset ? STATUS_RESET : STATUS_RO;
                end else if (sensor_word) begin
                    bus_ack      <= 1'b0;
                    waiting      <= 1'b1;
                    started      <= 1'b0;
                    timer        <= 6'd0;
                    pending_chip <= chip_r;
                    pending_word <= offset_r[1:0] - 2'd2;
                end
            end

            // A request left unanswered stays out, and the next one waits for
            // its answer before it changes the select.
            if (waiting) begin
                timer <= timer + 6'd1;
                if (timer == TIMEOUT) begin
                    bus_ack    <= 1'b1;
                    bus_rdata  <= 32'd0;
                    bus_status <= STATUS_RESET;
                    waiting    <= 1'b0;
                end else if (!started && handshake_idle) begin
                    started <= 1'b1;
                end else if (started && handshake_idle) begin
                    bus_ack    <= 1'b1;
                    bus_rdata  <= sensor_in_reset ? 32'd0 : answer;
                    bus_status <= sensor_in_reset ? STATUS_RESET : STATUS_OK;
                    waiting    <= 1'b0;
                end
            end
        end
    end

    // sensor handshake, clk_sensor side
    wire       request_seen;
    reg  [2:0] answer_wait;
    wire       answer_due = request_seen != answer_flip;

    sync_bits u_sync_request (.clk(clk_sensor), .rst(rst_sensor_power), .in(request_toggle),
                              .out(request_seen));

    // The answer is taken five cycles after the request is seen, once the
    // selects, the chip terms and both OR stages below have followed it.
    always @(posedge clk_sensor or posedge rst_sensor_power) begin
        if (rst_sensor_power) begin
            answer_flip <= 1'b0;
            answer_wait <= 3'd0;
        end else if (answer_due) begin
            answer_wait <= answer_wait + 3'd1;
            if (answer_wait == 3'd4) begin
                answer_flip <= request_seen;
                answer_wait <= 3'd0;
            end
        end
    end

    // One-hot selects per chip and word, so that each chip's word is its
    // source bits ANDed with a select and the chips meet in a plain OR. The
    // centres are selected only while the decoder tracks.
    reg [15:0] take_lane;
    reg [15:0] take_centres;
    reg [15:0] take_buffer;
    integer    chip_index;

    always @(posedge clk_sensor) begin
        for (chip_index = 0; chip_index < 16; chip_index = chip_index + 1) begin
            take_lane[chip_index]    <= select_chip == chip_index[3:0] && select_word == 2'd0;
            take_centres[chip_index] <= select_chip == chip_index[3:0] && select_word == 2'd1 &&
                                        decoder_tracking[chip_index];
            take_buffer[chip_index]  <= select_chip == chip_index[3:0] && select_word == 2'd2;
        end
    end

    // Each chip's term is registered next to its sources, and four chips of
    // one side meet in a registered OR before the last OR, so only four
    // 32-bit words travel to this unit instead of every source bit.
    reg [511:0] chip_term;
    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_term
            always @(posedge clk_sensor)
                chip_term[32*c +: 32] <=
                    ({23'd0, decoder_tracking[c], 2'd0, lane_phase[4*c+2 +: 2], lane_phase[4*c +: 2],
                      lane_locked[2*c+1], lane_locked[2*c]} & {32{take_lane[c]}}) |
                    ({2'd0, window_centres[28*c+14 +: 14], 2'd0, window_centres[28*c +: 14]} &
                     {32{take_centres[c]}}) |
                    ({8'd0, desc_used[8*c +: 8], 5'd0, lines_used[11*c +: 11]} &
                     {32{take_buffer[c]}});
        end
    endgenerate

    reg [127:0] quad;
    integer     quad_index;

    always @(posedge clk_sensor) begin
        for (quad_index = 0; quad_index < 4; quad_index = quad_index + 1)
            quad[32*quad_index +: 32] <= chip_term[128*quad_index +: 32] |
                                         chip_term[128*quad_index+32 +: 32] |
                                         chip_term[128*quad_index+64 +: 32] |
                                         chip_term[128*quad_index+96 +: 32];
        if (answer_due)
            answer <= quad[31:0] | quad[63:32] | quad[95:64] | quad[127:96];
    end

endmodule
