`timescale 1ns/1ps

// User access to the configuration MCLK pin, simulation only (ECP5 and ECP5-5G sysCONFIG
// Usage Guide, section on the USRMCLK primitive). The pin has no port in the design, so a
// testbench reads it as the hierarchical net mclk.
// the pin net is read by testbenches only
/* verilator lint_off UNUSEDSIGNAL */
module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
