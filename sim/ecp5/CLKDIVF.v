`timescale 1ns/1ps

// Clock divider for the x2 gearing, simulation only (ECP5 and ECP5-5G High-Speed I/O
// Interface, section on the CLKDIV element). Only DIV "2.0" is modeled. RST holds CDIVX
// low, and an ALIGNWD pulse slips the output by one CLKI cycle.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    reg divided;
    reg slip;

    initial begin
        divided = 1'b0;
        slip    = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF model: DIV %s is not modeled", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            slip    <= 1'b0;
        end else if (ALIGNWD && !slip) begin
            slip <= 1'b1;
        end else begin
            slip    <= ALIGNWD;
            divided <= ~divided;
        end
    end

    assign CDIVX = divided;

endmodule
/* verilator lint_on UNUSEDPARAM */
