`timescale 1ns/1ps

// Primary clock buffer with enable, simulation only (ECP5 and ECP5-5G sysCLOCK PLL/DLL
// Design and Usage Guide, section on the DCCA element). The enable is taken as static, so
// the glitch-free gating of the silicon is not modeled.
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    assign CLKO = CLKI & CE;

endmodule
