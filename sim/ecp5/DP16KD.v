`timescale 1ns/1ps

// True dual-port block RAM, simulation only (ECP5 and ECP5-5G Memory Usage Guide, section on
// the true dual-port RAM). Only the 1,024 x 18 organization in NORMAL write mode with the
// synchronous reset tied low is modeled, with or without the output register. CE gates the
// array access of a port and OCE its output register. A write in NORMAL mode leaves the port's
// read data unchanged. In the 18-bit organization AD[13:4] is the word address and AD[1:0]
// are the byte write enables.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // unmodeled settings
    initial begin
        if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
            $fatal(1, "DP16KD model %m: widths %0d and %0d are not modeled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model %m: register modes %0s and %0s are not modeled", REGMODE_A, REGMODE_B);
        if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
            $fatal(1, "DP16KD model %m: write modes %0s and %0s are not modeled", WRITEMODE_A, WRITEMODE_B);
        if (RESETMODE != "SYNC" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
            || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model %m: reset mode, chip select decode or clock inversion is not modeled");
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                             ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                             ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // a chip select decode of 0b000 selects the port with CS low
    wire enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;

    reg [17:0] mem [0:1023];
    reg [17:0] latch_a;
    reg [17:0] latch_b;
    reg [17:0] out_a;
    reg [17:0] out_b;
    integer    i;

    initial begin
        for (i = 0; i < 1024; i = i + 1)
            mem[i] = 18'd0;
        latch_a = 18'd0;
        latch_b = 18'd0;
        out_a   = 18'd0;
        out_b   = 18'd0;
    end

    // port A
    always @(posedge CLKA) begin
        if (RSTA === 1'b1)
            $fatal(1, "DP16KD model %m: RSTA asserted, the reset is not modeled");
        if (enable_a && WEA) begin
            if (ADA0)
                mem[address_a[13:4]][8:0] <= data_a[8:0];
            if (ADA1)
                mem[address_a[13:4]][17:9] <= data_a[17:9];
        end else if (enable_a) begin
            latch_a <= mem[address_a[13:4]];
        end
        if (OCEA)
            out_a <= latch_a;
    end

    // port B
    always @(posedge CLKB) begin
        if (RSTB === 1'b1)
            $fatal(1, "DP16KD model %m: RSTB asserted, the reset is not modeled");
        if (enable_b && WEB) begin
            if (ADB0)
                mem[address_b[13:4]][8:0] <= data_b[8:0];
            if (ADB1)
                mem[address_b[13:4]][17:9] <= data_b[17:9];
        end else if (enable_b) begin
            latch_b <= mem[address_b[13:4]];
        end
        if (OCEB)
            out_b <= latch_b;
    end

    // The two ports are assumed to share one clock here. A write that meets an access of the
    // other port on the same word has no defined outcome, so the run stops.
    always @(posedge CLKA) begin
        if (enable_a === 1'b1 && enable_b === 1'b1 && (WEA === 1'b1 || WEB === 1'b1)
            && address_a[13:4] === address_b[13:4])
            $fatal(1, "DP16KD model %m: port collision on word %0d", address_a[13:4]);
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? out_b : latch_b;

endmodule
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
