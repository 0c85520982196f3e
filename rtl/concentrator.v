// Concentrator: lane receivers, frame decoders, reorder buffers, alignment
// and merge, spill buffer, network and sensor control, with their I/O cells.
// Every clock arrives from the clock generator, so a testbench can drive the
// clocks directly and keep the rest of the design as it is built.
module concentrator #(
    parameter SLOT_CYCLES = 9216,
    parameter MAX_LEN = 570,
    parameter SDRAM_POWER_UP_CYCLES = 13334,
    parameter SPILL_RING_BITS = 23,
    parameter PHY_RESET_CYCLES = 800000
) (
    // clocks from clock_gen
    input  wire        clk_lo,
    input  wire        clk_master,
    input  wire        clk_core,
    input  wire        clk_sdram,
    input  wire        clk_sdram_out,
    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        clk_sensor,
    input  wire        clk_sample,
    input  wire        pll_l_lock,
    input  wire        pll_e_lock,
    input  wire        pll_m_lock,
    output wire        sensor_clock_local,
    output wire        pll_m_reset,

    // board
    input  wire        reset_btn_n,
    output wire [3:0]  led,

    // sensors
    input  wire [31:0] lane,
    output wire [1:0]  sensor_clk,
    output wire [1:0]  sensor_start,
    output wire [3:0]  jtag_tck,
    output wire [3:0]  jtag_tms,
    output wire [3:0]  jtag_tdi,
    input  wire [3:0]  jtag_tdo,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_out,
    output wire [31:0] sdram_dq_t,
    output wire [31:0] sdram_dq_oe,
    input  wire [31:0] sdram_dq_in,

    // Ethernet PHY
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        phy_mdc,
    output wire        phy_mdio_out,
    output wire        phy_mdio_oe,
    input  wire        phy_mdio_in,
    output wire        phy_rst_n
);

    localparam SLOT_WORDS = SLOT_CYCLES / 16;

    wire clk_rx = rgmii_rxc;

    // resets
    wire       rst_lo;
    wire       rst_master;
    wire       rst_core_por;
    wire       rst_core;
    wire       rst_sensor_por;
    wire       rst_sensor;
    wire       rst_sample_request;
    // every clk_sample flop is in a lane, which holds its own last reset stage
    /* verilator lint_off UNUSEDSIGNAL */
    wire       rst_sample;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       rst_sensor_early;
    wire       rst_sdram;
    wire       rst_tx;
    wire       rst_tx_early;
    wire       rst_tx_por;
    wire       rst_rx;
    wire [4:0] soft_reset;

    reset_ctrl u_resets (
        .clk_lo(clk_lo), .clk_core(clk_core), .clk_sensor(clk_sensor),
        .clk_sample(clk_sample), .clk_sdram(clk_sdram), .clk_tx(clk_tx),
        .clk_rx(clk_rx), .clk_master(clk_master),
        .reset_btn_n(reset_btn_n), .pll_l_lock(pll_l_lock), .pll_e_lock(pll_e_lock),
        .soft_reset(soft_reset),
        .rst_lo(rst_lo), .rst_master(rst_master), .rst_core_por(rst_core_por),
        .rst_core(rst_core), .rst_sensor_por(rst_sensor_por), .rst_sensor(rst_sensor),
        .rst_sensor_early(rst_sensor_early), .rst_sample(rst_sample),
        .rst_sample_request(rst_sample_request), .rst_sdram(rst_sdram), .rst_tx(rst_tx),
        .rst_tx_early(rst_tx_early), .rst_tx_por(rst_tx_por), .rst_rx(rst_rx)
    );

    // configuration from the global registers
    wire        run_core;
    wire [15:0] chip_enable;
    wire [10:0] hwm_lines_core;
    wire [6:0]  hwm_desc_core;
    wire        run_sensor;
    wire [10:0] hwm_lines;
    wire [6:0]  hwm_desc;

    sync_bits u_sync_run (.clk(clk_sensor), .rst(rst_sensor_por), .in(run_core), .out(run_sensor));
    bus_sync #(.WIDTH(18), .RESET_VALUE({11'd1200, 7'd2})) u_sync_hwm (
        .clk(clk_sensor), .rst(rst_sensor), .in({hwm_lines_core, hwm_desc_core}),
        .out({hwm_lines, hwm_desc}));

    // frame timer
    wire [31:0] slot_number;
    wire [13:0] slot_cycle;
    wire        timer_running;
    wire        start_level;
    wire        slot_toggle;

    frame_timer #(.SLOT_CYCLES(SLOT_CYCLES)) u_timer (
        .clk_sensor(clk_sensor), .rst_power(rst_sensor_por), .run(run_sensor),
        .slot_number(slot_number), .slot_cycle(slot_cycle),
        .timer_running(timer_running), .start_pulse(start_level)
    );

    // slot start toggle for the clock monitor
    reg slot_toggle_register;
    always @(posedge clk_sensor or posedge rst_sensor_por) begin
        if (rst_sensor_por)
            slot_toggle_register <= 1'b0;
        else if (timer_running && slot_cycle == 14'd0)
            slot_toggle_register <= ~slot_toggle_register;
    end
    assign slot_toggle = slot_toggle_register;

    // clock monitor and switch-over
    wire master_qualified;
    wire [1:0] switch_count;

    clock_monitor #(.SLOT_CYCLES(SLOT_CYCLES)) u_monitor (
        .clk_master(clk_master), .rst_master(rst_master),
        .clk_lo(clk_lo), .rst_lo(rst_lo), .pll_m_lock(pll_m_lock),
        .slot_toggle(slot_toggle), .timer_running(timer_running),
        .select_local(sensor_clock_local), .master_qualified(master_qualified),
        .switch_count(switch_count), .pll_m_reset(pll_m_reset)
    );

    // clock flags, per slot
    wire local_sensor;
    wire [1:0] switch_sensor;
    reg  [1:0] switch_seen;
    // any change of the Gray count of switches, one step or two
    wire clock_switch_event = |(switch_sensor ^ switch_seen);

    // The switch history is kept through soft resets. A soft reset that
    // cleared it would turn the current count into a clock switch.
    sync_bits #(.WIDTH(3), .RESET_VALUE(3'b100)) u_sync_switch (
        .clk(clk_sensor), .rst(rst_sensor_por),
        .in({sensor_clock_local, switch_count}), .out({local_sensor, switch_sensor}));

    always @(posedge clk_sensor or posedge rst_sensor_por) begin
        if (rst_sensor_por)
            switch_seen <= 2'b00;
        else
            switch_seen <= switch_sensor;
    end

    // sensor clock and start outputs
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            ODDRX1F u_clock (.SCLK(clk_sensor), .RST(1'b0), .D0(1'b0), .D1(1'b1),
                             .Q(sensor_clk[side]));
            ODDRX1F u_start (.SCLK(clk_sensor), .RST(1'b0), .D0(start_level),
                             .D1(start_level), .Q(sensor_start[side]));
        end
    endgenerate

    // lane receivers
    wire [31:0]  word_valid;
    wire [511:0] word;
    wire [31:0]  locked;
    wire [31:0]  relock;
    wire [63:0]  phase;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 32; lane_index = lane_index + 1) begin : g_lane
            wire [1:0] samples;

            IDDRX1F u_iddr (.D(lane[lane_index]), .SCLK(clk_sample), .RST(1'b0),
                            .Q0(samples[0]), .Q1(samples[1]));

            lane_rx #(.SLOT_WORDS(SLOT_WORDS), .MAX_LEN(MAX_LEN), .LOCAL_RESET(1)) u_lane (
                .clk_sample(clk_sample), .clk_sensor(clk_sensor),
                .rst_sample(rst_sample_request), .rst_sensor(rst_sensor_early),
                .sample_in(samples),
                .word_valid(word_valid[lane_index]),
                .word(word[lane_index * 16 +: 16]),
                .locked(locked[lane_index]),
                .relock(relock[lane_index]),
                .phase(phase[lane_index * 2 +: 2])
            );
        end
    endgenerate

    // frame decoders and reorder buffers
    wire [15:0]   head_valid;
    wire [2047:0] head_desc;
    wire [207:0]  head_removed;
    wire [15:0]   head_release;
    wire [175:0]  line_addr;
    wire [15:0]   line_read;
    wire [1023:0] line_data;
    wire [15:0]   above_hwm;
    wire [15:0]   decoder_tracking;
    wire [447:0]  window_centres;
    wire [175:0]  lines_used;
    wire [127:0]  desc_used;

    // actions, clk_sensor side
    wire [15:0]  action_new;
    wire [3:0]   action_bits;
    wire [31:0]  action_slot;
    wire [47:0]  action_hist;
    wire [15:0]  action_pending;
    wire [15:0]  active_bank;

    // mask writes and host reads of the filters
    wire [15:0]  mask_write;
    wire [8:0]   mask_write_addr;
    wire [31:0]  mask_write_data;
    wire [15:0]  filter_read_request_n;
    wire [1:0]   filter_read_target;
    wire [4:0]   filter_read_register_n;
    wire [8:0]   filter_read_index;
    wire [15:0]  filter_read_done;
    wire [511:0] filter_read_data;

    genvar chip;
    generate
        for (chip = 0; chip < 16; chip = chip + 1) begin : g_chip
            wire         decoded_start;
            wire [3:0]   decoded_start_slot;
            wire         decoded_valid;
            wire [15:0]  decoded_word;
            wire         decoded_commit;
            wire [127:0] decoded_desc;
            wire         filter_ready;
            wire         frame_start;
            wire         data_valid;
            wire [15:0]  data_word;
            wire         commit;
            wire [127:0] commit_desc;
            wire [12:0]  commit_removed;

            frame_decoder #(.SLOT_CYCLES(SLOT_CYCLES), .MAX_LEN(MAX_LEN), .LOCAL_RESET(1)) u_decoder (
                .clk_sensor(clk_sensor), .rst_sensor(rst_sensor_early),
                .d0_word_valid(word_valid[2 * chip]),
                .d0_word(word[32 * chip +: 16]),
                .d0_locked(locked[2 * chip]),
                .d0_relock(relock[2 * chip]),
                .d1_word_valid(word_valid[2 * chip + 1]),
                .d1_word(word[32 * chip + 16 +: 16]),
                .d1_locked(locked[2 * chip + 1]),
                .d1_relock(relock[2 * chip + 1]),
                .slot_number(slot_number), .slot_cycle(slot_cycle),
                .timer_running(timer_running),
                .clock_switch(clock_switch_event), .local_clock(local_sensor),
                .out_ready(filter_ready),
                .frame_start(decoded_start), .start_slot(decoded_start_slot),
                .data_valid(decoded_valid), .data_word(decoded_word),
                .commit(decoded_commit), .commit_desc(decoded_desc),
                .tracking_state(decoder_tracking[chip]),
                .window_centres(window_centres[28 * chip +: 28])
            );

            pixel_filter #(.MAX_LEN(MAX_LEN)) u_filter (
                .clk_sensor(clk_sensor), .rst_early(rst_sensor_early), .rst_power(rst_sensor_por),
                .in_start(decoded_start), .in_start_slot(decoded_start_slot),
                .in_valid(decoded_valid), .in_word(decoded_word),
                .in_commit(decoded_commit), .in_desc(decoded_desc), .in_ready(filter_ready),
                .frame_start(frame_start), .data_valid(data_valid), .data_word(data_word),
                .commit(commit), .commit_desc(commit_desc), .commit_removed(commit_removed),
                .slot_number(slot_number), .timer_running(timer_running),
                .action_new(action_new[chip]), .action_bits(action_bits),
                .action_slot(action_slot), .action_hist(action_hist[3 * chip +: 3]),
                .action_pending(action_pending[chip]), .active_bank(active_bank[chip]),
                .clk_core(clk_core), .rst_core(rst_core),
                .host_write(mask_write[chip]), .host_write_addr(mask_write_addr),
                .host_write_data(mask_write_data),
                .read_request_n(filter_read_request_n[chip]), .read_target(filter_read_target),
                .read_register_n(filter_read_register_n), .read_index(filter_read_index), .read_done(filter_read_done[chip]),
                .read_data(filter_read_data[32 * chip +: 32])
            );

            reorder_buffer u_buffer (
                .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
                .frame_start(frame_start), .data_valid(data_valid), .data_word(data_word),
                .commit(commit), .commit_desc(commit_desc), .commit_removed(commit_removed),
                .hwm_lines(hwm_lines), .hwm_desc(hwm_desc),
                .lines_used(lines_used[11 * chip +: 11]),
                .desc_used(desc_used[8 * chip +: 8]),
                .clk_core(clk_core), .rst_core(rst_core),
                .head_valid(head_valid[chip]),
                .head_desc(head_desc[128 * chip +: 128]),
                .head_removed(head_removed[13 * chip +: 13]),
                .head_release(head_release[chip]),
                .line_addr(line_addr[11 * chip +: 11]),
                .line_read(line_read[chip]),
                .line_data(line_data[64 * chip +: 64]),
                .above_hwm(above_hwm[chip])
            );
        end
    endgenerate

    // alignment and merge
    wire        ev_valid;
    wire        ev_ready;
    wire [63:0] ev_data;
    wire        ev_last;
    wire [23:0] spill_free;
    wire        event_done;
    wire        event_dropped;
    wire [63:0] chip_reason;
    wire [31:0] chip_kind;
    wire [63:0] chip_flags;
    wire [511:0] chip_status;
    wire        record_valid;
    wire [3:0]  record_chip;
    wire [3:0]  record_flags;
    wire [3:0]  record_reason;
    wire [1:0]  record_state;
    wire        record_cand_valid;
    wire [31:0] record_offset;
    wire [31:0] record_cand;
    wire [31:0] record_status;
    wire [31:0] record_counter;
    wire [31:0] record_slot;

    wire [15:0]   head_valid_flagged;
    wire [2047:0] head_desc_flagged;
    wire [207:0]  head_removed_flagged;

    slot_flags #(.SLOT_CYCLES(SLOT_CYCLES)) u_slot_flags (
        .clk_sensor(clk_sensor), .rst_sensor(rst_sensor),
        .slot_number(slot_number), .slot_cycle(slot_cycle), .timer_running(timer_running),
        .local_clock(local_sensor), .clock_switch_event(clock_switch_event),
        .clk_core(clk_core), .rst_core(rst_core),
        .head_valid_in(head_valid), .head_desc_in(head_desc), .head_removed_in(head_removed),
        .head_valid_out(head_valid_flagged), .head_desc_out(head_desc_flagged),
        .head_removed_out(head_removed_flagged)
    );

    align_merge u_align (
        .clk_core(clk_core), .rst_core(rst_core),
        .chip_enable(chip_enable), .spill_free(spill_free),
        .head_valid(head_valid_flagged), .head_desc(head_desc_flagged),
        .head_removed(head_removed_flagged), .head_release(head_release),
        .line_addr(line_addr), .line_read(line_read), .line_data(line_data),
        .above_hwm(above_hwm),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data), .ev_last(ev_last),
        .event_done(event_done), .event_dropped(event_dropped), .chip_reason(chip_reason),
        .chip_kind(chip_kind), .chip_flags(chip_flags), .chip_status(chip_status),
        .record_valid(record_valid), .record_chip(record_chip),
        .record_flags(record_flags), .record_reason(record_reason), .record_state(record_state),
        .record_cand_valid(record_cand_valid), .record_offset(record_offset),
        .record_cand(record_cand), .record_status(record_status),
        .record_counter(record_counter), .record_slot(record_slot)
    );

    // spill buffer and SDRAM pads
    wire        rd_valid;
    wire        rd_ready;
    wire [63:0] rd_data;
    wire        rd_commit;

    spill_buffer #(.RING_BITS(SPILL_RING_BITS), .POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES),
                   .LOCAL_RESET(1)) u_spill (
        .clk_core(clk_core), .rst_core(rst_core),
        .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data), .ev_last(ev_last),
        .spill_free(spill_free),
        .clk_tx(clk_tx), .rst_tx(rst_tx_early),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data), .rd_commit(rd_commit),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
        .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
        .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_t(sdram_dq_t), .sdram_dq_oe(sdram_dq_oe),
        .sdram_dq_in(sdram_dq_in)
    );

    // The SDRAM clock is forwarded from clk_sdram_out, 150 degrees after
    // clk_sdram. That puts its edge inside our command and write data and
    // centres the read data on the next-but-one clk_sdram edge, where the I/O
    // cells capture them.
    ODDRX1F u_sdram_clock (.SCLK(clk_sdram_out), .RST(1'b0), .D0(1'b1), .D1(1'b0),
                           .Q(sdram_clk));

    // network
    wire [7:0]  gmii_txd;
    wire        gmii_tx_en;
    wire        gmii_tx_er;
    wire [7:0]  gmii_rxd;
    wire        gmii_rx_dv;
    wire        gmii_rx_er;
    wire        datagram_sent;
    wire        bus_req;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack;
    reg  [31:0] bus_rdata;
    reg  [1:0]  bus_status;
    wire [15:0] enable_write;
    wire        enable_value;

    rgmii_tx u_rgmii_tx (
        .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx(rst_tx),
        .gmii_txd(gmii_txd), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
    );

    rgmii_rx u_rgmii_rx (
        .clk_rx(clk_rx), .rst_rx(rst_rx),
        .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .gmii_rxd(gmii_rxd), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er)
    );

    net_top #(.LOCAL_RESET(1)) u_net (
        .clk_core(clk_core), .clk_tx(clk_tx), .clk_rx(clk_rx),
        .rst_core(rst_core), .rst_core_power(rst_core_por),
        .rst_tx(rst_tx), .rst_tx_early(rst_tx_early), .rst_tx_power(rst_tx_por), .rst_rx(rst_rx),
        .gmii_txd(gmii_txd), .gmii_tx_en(gmii_tx_en), .gmii_tx_er(gmii_tx_er),
        .gmii_rxd(gmii_rxd), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_ready(rd_ready), .rd_commit(rd_commit),
        .datagram_sent(datagram_sent),
        .ext_bus_req(bus_req), .ext_bus_write(bus_write), .ext_bus_addr(bus_addr),
        .ext_bus_wdata(bus_wdata), .ext_bus_ack(bus_ack), .ext_bus_rdata(bus_rdata),
        .ext_bus_status(bus_status),
        .pll_l_lock(pll_l_lock), .pll_e_lock(pll_e_lock), .pll_m_lock(pll_m_lock),
        .master_qualified(master_qualified), .local_clock(sensor_clock_local),
        .run(run_core), .chip_enable(chip_enable),
        .chip_enable_write(enable_write), .chip_enable_value(enable_value),
        .hwm_lines(hwm_lines_core), .hwm_desc(hwm_desc_core),
        .soft_reset(soft_reset)
    );

    // register bus beyond the network unit's registers
    wire        select_counters = (bus_addr[15:9] == 7'b0000_001) || (bus_addr == 16'h0030);
    wire        select_status = (bus_addr == 16'h0031) || (bus_addr == 16'h0032) ||
                                (bus_addr == 16'h0033);
    wire        select_chip_regs = (bus_addr[15:8] == 8'h01);
    wire        select_mask = (bus_addr[15:12] == 4'h1);
    wire        select_bins = (bus_addr[15:13] == 3'b001);
    wire        select_actions = (bus_addr[15:2] == 14'h0014);
    wire        select_jtag_regs = (bus_addr[15:8] == 8'h04);
    wire        select_jtag_vectors = (bus_addr[15:11] == 5'b00001);
    wire        select_mdio = (bus_addr[15:3] == 13'h0008);
    wire [1:0]  jtag_chain = select_jtag_regs ? bus_addr[7:6] : bus_addr[10:9];
    wire        counters_ack;
    wire [31:0] counters_rdata;
    wire [1:0]  counters_status;
    wire        chip_regs_ack;
    wire [31:0] chip_regs_rdata;
    wire [1:0]  chip_regs_status;
    wire        action_ack;
    wire [31:0] action_rdata;
    wire [1:0]  action_status;
    wire [3:0]  jtag_ack;
    wire [127:0] jtag_rdata;
    wire [7:0]  jtag_status;
    wire        mdio_ack;
    wire [31:0] mdio_rdata;
    wire [1:0]  mdio_status;
    reg         unmapped_ack;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            unmapped_ack <= 1'b0;
        else
            unmapped_ack <= bus_req && !select_counters && !select_jtag_regs &&
                            !select_jtag_vectors && !select_status && !select_mdio &&
                            !select_chip_regs && !select_mask && !select_bins &&
                            !select_actions;
    end

    // RESET_STATUS, SLOT_NUMBER and SPILL_USED
    wire [3:0]  resets_core;
    wire [31:0] slot_number_core;
    reg         status_ack;
    reg  [31:0] status_rdata;
    reg  [1:0]  status_status;

    sync_bits #(.WIDTH(4), .RESET_VALUE(4'hF)) u_sync_resets (
        .clk(clk_core), .rst(rst_core),
        .in({rst_rx, rst_tx, rst_sdram, rst_sensor}), .out(resets_core));
    bus_sync #(.WIDTH(32)) u_sync_slot (
        .clk(clk_core), .rst(rst_core), .in(slot_number), .out(slot_number_core));

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            status_ack    <= 1'b0;
            status_rdata  <= 32'd0;
            status_status <= 2'd0;
        end else begin
            status_ack    <= bus_req && select_status;
            status_status <= bus_write ? 2'd3 : 2'd0;
            case (bus_addr[1:0])
                2'd1:    status_rdata <= {27'd0, resets_core, 1'b0};
                2'd2:    status_rdata <= slot_number_core;
                default: status_rdata <= {8'd0, (24'd1 << SPILL_RING_BITS) - spill_free};
            endcase
        end
    end

    integer chain_index;
    always @(*) begin
        bus_ack = counters_ack | unmapped_ack | status_ack | mdio_ack | chip_regs_ack | action_ack;
        bus_rdata = counters_ack ? counters_rdata : status_ack ? status_rdata :
                    mdio_ack ? mdio_rdata : chip_regs_ack ? chip_regs_rdata :
                    action_ack ? action_rdata : 32'd0;
        bus_status = counters_ack ? counters_status : status_ack ? status_status :
                     mdio_ack ? mdio_status : chip_regs_ack ? chip_regs_status :
                     action_ack ? action_status : 2'd1;
        for (chain_index = 0; chain_index < 4; chain_index = chain_index + 1) begin
            if (jtag_ack[chain_index]) begin
                bus_ack = 1'b1;
                bus_rdata = jtag_rdata[32 * chain_index +: 32];
                bus_status = jtag_status[2 * chain_index +: 2];
            end
        end
    end

    // per-chip registers and the mask and histogram windows
    wire [47:0] hist_control;
    wire [15:0] window_blocked;
    wire [15:0] shadow_bank;

    chip_regs u_chip_regs (
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_power(rst_core_por),
        .clk_sensor(clk_sensor), .rst_sensor_power(rst_sensor_por),
        .sensor_in_reset(resets_core[0]),
        .bus_req(bus_req && (select_chip_regs || select_mask || select_bins)),
        .bus_write(bus_write), .bus_window({select_bins, select_mask}),
        .bus_addr(bus_addr[12:0]), .bus_wdata(bus_wdata),
        .bus_ack(chip_regs_ack), .bus_rdata(chip_regs_rdata), .bus_status(chip_regs_status),
        .record_valid(record_valid), .record_chip(record_chip), .record_state(record_state),
        .record_cand_valid(record_cand_valid), .record_reason(record_reason),
        .record_flags(record_flags), .record_offset(record_offset), .record_cand(record_cand),
        .record_status(record_status), .record_counter(record_counter),
        .record_slot(record_slot),
        .chip_enable(chip_enable), .enable_write(enable_write), .enable_value(enable_value),
        .hist_control(hist_control), .window_blocked(window_blocked), .shadow_bank(shadow_bank),
        .mask_write(mask_write), .mask_write_addr(mask_write_addr),
        .mask_write_data(mask_write_data),
        .filter_read_request_n(filter_read_request_n), .filter_read_target(filter_read_target),
        .filter_read_register_n(filter_read_register_n),
        .filter_read_index(filter_read_index), .filter_read_done(filter_read_done),
        .filter_read_data(filter_read_data),
        .lane_locked(locked), .lane_phase(phase), .decoder_tracking(decoder_tracking),
        .window_centres(window_centres), .lines_used(lines_used), .desc_used(desc_used)
    );

    // ACTION_SLOT, ACTION and ACTION_STATUS, and their delivery to the chips
    action_unit u_actions (
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_power(rst_core_por),
        .clk_sensor(clk_sensor), .rst_sensor_power(rst_sensor_por),
        .bus_req(bus_req && select_actions), .bus_write(bus_write),
        .bus_index(bus_addr[1:0]), .bus_wdata(bus_wdata),
        .bus_ack(action_ack), .bus_rdata(action_rdata), .bus_status(action_status),
        .hist_control(hist_control),
        .window_blocked(window_blocked), .shadow_bank(shadow_bank),
        .action_pending(action_pending), .active_bank(active_bank),
        .action_new(action_new), .action_bits(action_bits), .action_slot(action_slot),
        .action_hist(action_hist)
    );

    // JTAG masters
    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_jtag
            jtag_master u_jtag (
                .clk(clk_core), .rst(rst_core),
                .bus_req(bus_req && (select_jtag_regs || select_jtag_vectors) &&
                         (jtag_chain == chain)),
                .bus_write(bus_write), .bus_vector(select_jtag_vectors),
                .bus_index(select_jtag_vectors ? bus_addr[8:0] : {3'd0, bus_addr[5:0]}),
                .bus_wdata(bus_wdata),
                .bus_ack(jtag_ack[chain]), .bus_rdata(jtag_rdata[32 * chain +: 32]),
                .bus_status(jtag_status[2 * chain +: 2]),
                .tck(jtag_tck[chain]), .tms(jtag_tms[chain]), .tdi(jtag_tdi[chain]),
                .tdo(jtag_tdo[chain])
            );
        end
    endgenerate

    // MDIO master and PHY reset
    mdio_master #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_mdio (
        .clk(clk_core), .rst(rst_core), .rst_power(rst_core_por),
        .bus_req(bus_req && select_mdio), .bus_write(bus_write),
        .bus_index(bus_addr[2:0]), .bus_wdata(bus_wdata[26:0]),
        .bus_ack(mdio_ack), .bus_rdata(mdio_rdata), .bus_status(mdio_status),
        .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe),
        .mdio_in(phy_mdio_in), .phy_rst_n(phy_rst_n)
    );

    // counters
    wire datagram_core;
    wire switch_core;

    pulse_sync u_datagram_pulse (.clk_src(clk_tx), .rst_src(rst_tx), .pulse_in(datagram_sent),
                                 .clk_dst(clk_core), .rst_dst(rst_core), .pulse_out(datagram_core));

    wire [1:0] switch_count_core;
    reg  [1:0] switch_count_seen;
    // kept through soft resets, as the clk_sensor copy; clk_core samples the
    // count faster than clk_lo can step it, so every select change counts
    sync_bits #(.WIDTH(2)) u_sync_switch_core (.clk(clk_core), .rst(rst_core_por),
                                               .in(switch_count), .out(switch_count_core));
    always @(posedge clk_core or posedge rst_core_por) begin
        if (rst_core_por)
            switch_count_seen <= 2'b00;
        else
            switch_count_seen <= switch_count_core;
    end
    assign switch_core = |(switch_count_core ^ switch_count_seen);

    counters u_counters (
        .clk(clk_core), .rst(rst_core),
        .event_valid(event_done | event_dropped), .event_emitted(event_done),
        .event_reasons(chip_reason), .event_kinds(chip_kind), .event_flags(chip_flags),
        .event_status(chip_status), .spill_used((24'd1 << SPILL_RING_BITS) - spill_free),
        .global_pulse({12'd0, switch_core, datagram_core, event_dropped, event_done}),
        .bus_req(bus_req && select_counters), .bus_write(bus_write),
        .bus_snapshot_window(bus_addr[15:9] == 7'b0000_001),
        .bus_index(bus_addr[8:0]), .bus_wdata(bus_wdata),
        .bus_ack(counters_ack), .bus_rdata(counters_rdata), .bus_status(counters_status)
    );

    // board outputs
    reg [22:0] led_timer;
    reg        recent_event;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            led_timer    <= 23'd0;
            recent_event <= 1'b0;
        end else if (event_done) begin
            led_timer    <= 23'd0;
            recent_event <= 1'b1;
        end else if (led_timer == 23'd7_999_999) begin
            recent_event <= 1'b0;
        end else begin
            led_timer <= led_timer + 1'b1;
        end
    end

    assign led = {recent_event, run_core, ~sensor_clock_local, pll_l_lock & pll_e_lock};

endmodule
