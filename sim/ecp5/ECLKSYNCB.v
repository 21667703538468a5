`timescale 1ns/1ps

// Edge clock synchronizer, simulation only (ECP5 and ECP5-5G High-Speed I/O Interface,
// section on the ECLKSYNC element). STOP is taken on the falling edge of ECLKI, so the
// output stops and restarts without a runt pulse.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stop_meta;
    reg stop_hold;

    initial begin
        stop_meta = 1'b0;
        stop_hold = 1'b0;
    end

    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_hold <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stop_hold;

endmodule
