// Lane receiver: IDDR samples at clk_sample to 16-bit words at clk_sensor.
// The gearbox hands four samples per bit to clk_sensor, the phase picker keeps
// the sample farthest from the bit edges and gives 0 to 2 bits per cycle, and
// the word aligner finds the frame structure and cuts words at its phase.
//
// The hierarchy is kept so that synthesis does not merge the control flops of
// the 32 lanes. With LOCAL_RESET set, the lane releases its own resets next to
// its pins. rst_sample is then the asynchronous clk_sample reset request, which
// the lane synchronizes itself, because no single flop can release lanes at
// both side banks within one 160 MHz cycle. rst_sensor is the stage before the
// last of the clk_sensor synchronizer, and the lane holds the last stage.
(* keep_hierarchy *)
module lane_rx #(
    parameter SLOT_WORDS = 576,
    parameter MAX_LEN = 570,
    parameter LOCAL_RESET = 0
) (
    input  wire        clk_sample,
    input  wire        clk_sensor,
    input  wire        rst_sample,
    input  wire        rst_sensor,
    input  wire [1:0]  sample_in,
    output wire        word_valid,
    output wire [15:0] word,
    output wire        locked,
    output wire        relock,
    output wire [1:0]  phase
);

    wire rst_sample_local;
    wire rst_sensor_local;
    generate
        if (LOCAL_RESET) begin : g_local_reset
            reset_sync u_rst_sample (.clk(clk_sample), .rst_in(rst_sample),
                                     .rst_out(rst_sample_local));
            reset_stage u_rst_sensor (.clk(clk_sensor), .rst_early(rst_sensor),
                                      .rst_out(rst_sensor_local));
        end else begin : g_domain_reset
            assign rst_sample_local = rst_sample;
            assign rst_sensor_local = rst_sensor;
        end
    endgenerate

    wire [3:0] samples;
    rx_gearbox u_gearbox (
        .clk_sample(clk_sample), .rst_sample(rst_sample_local),
        .clk_sensor(clk_sensor), .rst_sensor(rst_sensor_local),
        .sample_in(sample_in), .samples(samples));

    wire [1:0] bit_count;
    wire [1:0] bits;
    rx_phase_picker u_picker (
        .clk(clk_sensor), .rst(rst_sensor_local), .samples(samples),
        .bit_count(bit_count), .bits(bits), .phase(phase));

    rx_word_aligner #(.SLOT_WORDS(SLOT_WORDS), .MAX_LEN(MAX_LEN)) u_aligner (
        .clk(clk_sensor), .rst(rst_sensor_local), .bit_count(bit_count), .bits(bits),
        .word_valid(word_valid), .word(word), .relock(relock), .locked(locked));

endmodule
