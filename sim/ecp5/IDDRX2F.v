`timescale 1ns/1ps

// 1:4 input gearing, simulation only (ECP5 and ECP5-5G High-Speed I/O Interface, section on
// the generic DDRX2 input). D is taken on both edges of ECLK and the last four bits are
// moved out on each rising SCLK edge, Q0 the earliest and Q3 the latest.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      ECLK,
    input      RST,
    input      ALIGNWD,
    output reg Q0,
    output reg Q1,
    output reg Q2,
    output reg Q3
);

    reg [3:0] history;

    initial begin
        history = 4'b0;
        {Q3, Q2, Q1, Q0} = 4'b0;
    end

    // a rising SCLK edge derived from the same ECLK edge sees this bit
    always @(posedge ECLK or negedge ECLK)
        history <= {D, history[3:1]};

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else
            {Q3, Q2, Q1, Q0} <= history;
    end

    wire unused = &{1'b0, ALIGNWD};

endmodule
/* verilator lint_on UNUSEDPARAM */
