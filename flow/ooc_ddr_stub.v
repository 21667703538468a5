// stand-ins for the DDR I/O cells in out-of-context timing only: nextpnr cannot pack an
// ODDRX1F or IDDRX1F that does not sit at a top-level pin, and these keep the same
// register boundary so the paths into and out of them are still timed
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
    reg q;
    always @(posedge SCLK) q <= D0 ^ D1;
    assign Q = q;
endmodule

module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
    reg q0, q1;
    always @(posedge SCLK) begin
        q0 <= D;
        q1 <= q0;
    end
    assign Q0 = q0;
    assign Q1 = q1;
endmodule
