`timescale 1ns/1ps

// Input delay cell, simulation only (ECP5 and ECP5-5G High-Speed I/O Interface, section on
// the input delay elements). 128 taps of 25 ps. LOADN low loads DEL_VALUE, a rising edge of
// MOVE steps one tap (DIRECTION 0 adds delay, 1 removes it), and CFLAG is high while the
// delay sits at the end it is being moved toward.
// the tap count is zero after LOADN with DEL_VALUE 0
/* verilator lint_off ZERODLY */
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0,
    // model only: delay of one tap in ns
    parameter real TAP_NS = 0.025
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output reg Z,
    output CFLAG
);

    localparam integer LAST_TAP = 127;

    integer taps;

    initial begin
        taps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        Z    = 1'b0;
    end

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps <= (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        else if (!DIRECTION && taps < LAST_TAP)
            taps <= taps + 1;
        else if (DIRECTION && taps > 0)
            taps <= taps - 1;
    end

    // transport delay, so pulses shorter than the delay still pass
    real  due [$];
    logic level [$];
    event queued;

    always @(A) begin
        due.push_back($realtime + taps * TAP_NS);
        level.push_back(A);
        ->queued;
    end

    initial forever begin
        if (due.size() == 0)
            @queued;
        if (due[0] > $realtime)
            #(due[0] - $realtime);
        Z = level.pop_front();
        void'(due.pop_front());
    end

    assign CFLAG = DIRECTION ? (taps == 0) : (taps == LAST_TAP);

endmodule
/* verilator lint_on ZERODLY */
