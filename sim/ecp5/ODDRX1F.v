`timescale 1ns/1ps

// 2:1 output register, simulation only (ECP5 and ECP5-5G High-Speed I/O Interface, section on
// the generic DDR output). D0 and D1 are taken on the rising edge of SCLK; D0 is driven while
// SCLK is high and D1 while it is low.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  D0,
    input  D1,
    input  SCLK,
    input  RST,
    output Q
);

    reg first;
    reg second;
    reg second_late;

    initial begin
        first = 1'b0;
        second = 1'b0;
        second_late = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_late <= 1'b0;
        else
            second_late <= second;
    end

    assign Q = SCLK ? first : second_late;

endmodule
/* verilator lint_on UNUSEDPARAM */
