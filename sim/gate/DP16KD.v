// Behavioral ECP5 DP16KD block RAM, for the gate-level run only
//
// Yosys installs no behaviour for DP16KD, so we model the configurations that
// its memory mapping produces: ports of 9, 18 or 36 bits without output
// registers, byte enables on the low address bits, zero initial contents.
// Anything else stops the simulation rather than read back wrong data.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0, INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0, INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0, INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0, INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0, INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0, INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0, INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0, INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
    parameter INIT_DATA = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // CSDECODE is a string such as "0b010", one character per chip select
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire async_reset_a = (RESETMODE == "ASYNC") && RSTA;
    wire async_reset_b = (RESETMODE == "ASYNC") && RSTB;
    wire sync_reset_a = (RESETMODE != "ASYNC") && RSTA;
    wire sync_reset_b = (RESETMODE != "ASYNC") && RSTB;
    wire wide = DATA_WIDTH_A == 36;

    // 2,048 bytes of 9 bits
    reg [8:0] memory [0:2047];

    integer index;
    initial begin
        for (index = 0; index < 2048; index = index + 1)
            memory[index] = 9'd0;
        if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
            !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
            (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD %m: output registers not modelled");
        if ({INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17, INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37, INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
            $fatal(1, "DP16KD %m: initial contents not modelled");
    end

    // byte numbers of a port's word, by width
    function [10:0] byte_number(input integer width, input [13:0] address, input integer lane);
        case (width)
            9:       byte_number = address[13:3];
            18:      byte_number = {address[13:4], lane[0]};
            default: byte_number = {address[13:5], lane[1:0]};
        endcase
    endfunction

    reg [17:0] read_a;
    reg [17:0] read_b;
    reg [35:0] read_wide;

    // Port A, which is the write port in 36-bit mode. In 18 and 36-bit mode
    // the low address bits are the byte enables.
    always @(posedge clock_a or posedge async_reset_a) begin
        if (async_reset_a || sync_reset_a) begin
            read_a <= 18'd0;
        end else if (CEA && select_a) begin
            if (wide) begin
                if (WEA) begin
                    if (address_a[0]) memory[byte_number(36, address_a, 0)] <= data_in_a[8:0];
                    if (address_a[1]) memory[byte_number(36, address_a, 1)] <= data_in_a[17:9];
                    if (address_a[2]) memory[byte_number(36, address_a, 2)] <= data_in_b[8:0];
                    if (address_a[3]) memory[byte_number(36, address_a, 3)] <= data_in_b[17:9];
                end
            end else if (DATA_WIDTH_A == 9) begin
                if (WEA)
                    memory[byte_number(9, address_a, 0)] <= data_in_a[8:0];
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= {9'd0, memory[byte_number(9, address_a, 0)]};
                else if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= {9'd0, data_in_a[8:0]};
            end else begin
                if (WEA && address_a[0]) memory[byte_number(18, address_a, 0)] <= data_in_a[8:0];
                if (WEA && address_a[1]) memory[byte_number(18, address_a, 1)] <= data_in_a[17:9];
                if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= {memory[byte_number(18, address_a, 1)], memory[byte_number(18, address_a, 0)]};
                else if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= data_in_a;
            end
        end
    end

    // Port B, the read port in 36-bit mode
    always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || sync_reset_b) begin
            read_b <= 18'd0;
            read_wide <= 36'd0;
        end else if (CEB && select_b) begin
            if (wide) begin
                read_wide <= {memory[byte_number(36, address_b, 3)], memory[byte_number(36, address_b, 2)],
                              memory[byte_number(36, address_b, 1)], memory[byte_number(36, address_b, 0)]};
            end else if (DATA_WIDTH_B == 9) begin
                if (WEB)
                    memory[byte_number(9, address_b, 0)] <= data_in_b[8:0];
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= {9'd0, memory[byte_number(9, address_b, 0)]};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= {9'd0, data_in_b[8:0]};
            end else begin
                if (WEB && address_b[0]) memory[byte_number(18, address_b, 0)] <= data_in_b[8:0];
                if (WEB && address_b[1]) memory[byte_number(18, address_b, 1)] <= data_in_b[17:9];
                if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= {memory[byte_number(18, address_b, 1)], memory[byte_number(18, address_b, 0)]};
                else if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= data_in_b;
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = wide ? read_wide[17:0] : read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = wide ? read_wide[35:18] : read_b;

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
