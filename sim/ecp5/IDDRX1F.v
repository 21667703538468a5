`timescale 1ns/1ps

// 1:2 input register, simulation only (ECP5 and ECP5-5G High-Speed I/O Interface, section on
// the generic DDR input). Q0 holds the bit taken on the rising edge and Q1 the bit taken on
// the following falling edge, both presented on the next rising edge.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    reg rise_bit;
    reg fall_bit;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_bit <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
            rise_bit <= D;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;
    end

endmodule
/* verilator lint_on UNUSEDPARAM */
