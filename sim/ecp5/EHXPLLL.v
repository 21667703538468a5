`timescale 1ns/1ps

// Behavioral model of the ECP5 general purpose PLL, simulation only. Written from the ECP5
// and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, sections on the PLL divider settings
// and the static phase shift. Output frequency f_out = f_vco / CLKOx_DIV with
// f_vco = f_clki * CLKFB_DIV * (feedback divider) / CLKI_DIV. A static phase offset of
// (CPHASE - (DIV - 1)) + FPHASE / 8 VCO cycles is applied to each output.
// vendor parameters are kept so the netlist instances elaborate unchanged
/* verilator lint_off UNUSEDPARAM */
// the timing processes sequence on blocking updates on purpose
/* verilator lint_off BLKSEQ */
// string parameters compared against literals of other lengths
/* verilator lint_off WIDTHEXPAND */
// delays are computed from the measured reference period
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    // model only: reference cycles of a steady period before LOCK is asserted
    parameter integer LOCK_CYCLES = 32
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // feedback divider per feedback path
    localparam integer FB_OUT_DIV = (FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
                                    (FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                    CLKOP_DIV;

    real    ref_period;
    real    last_edge;
    real    vco_period;
    integer steady;
    reg     locked;
    reg     lost;
    wire    running;

    initial begin
        ref_period = 0.0;
        last_edge  = -1.0;
        vco_period = 0.0;
        steady     = 0;
        locked     = 1'b0;
        lost       = 1'b0;
        CLKOP      = 1'b0;
        CLKOS      = 1'b0;
        CLKOS2     = 1'b0;
        CLKOS3     = 1'b0;
    end

    // reference period and lock
    always @(posedge CLKI or posedge RST or posedge STDBY) begin
        if (RST || STDBY) begin
            steady    = 0;
            locked    = 1'b0;
            last_edge = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period
                        && ($realtime - last_edge) < 1.01 * ref_period) begin
                    if (steady < LOCK_CYCLES)
                        steady = steady + 1;
                end else begin
                    steady = 0;
                    locked = 1'b0;
                end
                ref_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (steady == LOCK_CYCLES && !locked) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_OUT_DIV);
                locked     = 1'b1;
            end
        end
    end

    // reference loss drops lock after two missing cycles
    always begin
        if (locked) begin
            #(ref_period / 2.0);
            lost = locked && ($realtime - last_edge > 2.0 * ref_period);
        end else begin
            lost = 1'b0;
            @(posedge locked);
        end
    end

    assign running = locked & ~lost;

    function real phase_offset(input integer div, input integer cphase, input integer fphase);
        real steps;
        begin
            steps = (cphase - (div - 1)) + fphase / 8.0;
            while (steps < 0.0)
                steps = steps + div;
            while (steps >= div)
                steps = steps - div;
            phase_offset = steps * vco_period;
        end
    endfunction

    // output dividers, all started from the lock instant so their phases are related
    always begin
        CLKOP = 1'b0;
        @(posedge running);
        if (CLKOP_ENABLE == "ENABLED") begin
            #(phase_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
            while (running) begin
                CLKOP = 1'b1;
                #(vco_period * CLKOP_DIV / 2.0);
                CLKOP = 1'b0;
                #(vco_period * CLKOP_DIV / 2.0);
            end
        end
    end

    always begin
        CLKOS = 1'b0;
        @(posedge running);
        if (CLKOS_ENABLE == "ENABLED") begin
            #(phase_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
            while (running) begin
                CLKOS = 1'b1;
                #(vco_period * CLKOS_DIV / 2.0);
                CLKOS = 1'b0;
                #(vco_period * CLKOS_DIV / 2.0);
            end
        end
    end

    always begin
        CLKOS2 = 1'b0;
        @(posedge running);
        if (CLKOS2_ENABLE == "ENABLED") begin
            #(phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
            while (running) begin
                CLKOS2 = 1'b1;
                #(vco_period * CLKOS2_DIV / 2.0);
                CLKOS2 = 1'b0;
                #(vco_period * CLKOS2_DIV / 2.0);
            end
        end
    end

    always begin
        CLKOS3 = 1'b0;
        @(posedge running);
        if (CLKOS3_ENABLE == "ENABLED") begin
            #(phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
            while (running) begin
                CLKOS3 = 1'b1;
                #(vco_period * CLKOS3_DIV / 2.0);
                CLKOS3 = 1'b0;
                #(vco_period * CLKOS3_DIV / 2.0);
            end
        end
    end

    assign LOCK     = running;
    assign INTLOCK  = running;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    wire unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                    PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on ZERODLY */
