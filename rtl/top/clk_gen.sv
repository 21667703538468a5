module clk_gen #(
    parameter int POR_CYCLES = 256
) (
    input  logic clk_ref,
    input  logic rst_core_req,
    input  logic rst_tx_req,

    output logic clk_core,
    output logic clk_tx,
    output logic clk_tx90,
    output logic pll_lock,

    output logic rst_ref,
    output logic rst_core,
    output logic rst_tx
);

    // power-on delay in clk_ref, which runs before the pll
    localparam int POR_WIDTH = $clog2(POR_CYCLES + 1);

    // nothing resets the power-on counter, so it starts from its configuration value
    /* verilator lint_off PROCASSINIT */
    logic [POR_WIDTH-1:0] por_count = '0;
    logic                 por_done  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_ref) begin
        if (!por_done) begin
            por_count <= por_count + 1'b1;
            por_done  <= por_count == POR_WIDTH'(POR_CYCLES - 1);
        end
    end

    reset_sync ref_reset (.clk(clk_ref), .rst_in(~por_done), .rst_out(rst_ref));

    logic clk_tx90_pll;

    // pll: vco 500 MHz, clkop 100 MHz, clkos 125 MHz, clkos2 125 MHz lagging by one vco cycle (90 degrees)
    // clkos3, intlock, refclk and clkintfb are not used
    /* verilator lint_off PINMISSING */
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "125",
       FREQUENCY_PIN_CLKOS2 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (4),
        .FEEDBK_PATH   ("INT_OP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (5),
        .CLKOP_CPHASE  (4),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (4),
        .CLKOS_CPHASE  (3),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (4),
        .CLKOS2_CPHASE (4),
        .CLKOS2_FPHASE (0),
        .CLKOS3_ENABLE ("DISABLED"),
        .PLLRST_ENA    ("ENABLED"),
        .STDBY_ENABLE  ("DISABLED"),
        .DPHASE_SOURCE ("DISABLED"),
        .INTFB_WAKE    ("DISABLED")
    ) pll (
        .CLKI         (clk_ref),
        .CLKFB        (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (~por_done),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_core),
        .CLKOS        (clk_tx),
        .CLKOS2       (clk_tx90_pll),
        .LOCK         (pll_lock)
    );
    /* verilator lint_on PINMISSING */

    // nextpnr gives each clock net that it buffers itself the lowest free primary clock
    // net, but only the first eight can reach logic inputs such as a block RAM clock. The
    // clocks that reach only flip-flop and I/O register clocks are therefore buffered here,
    // so that nextpnr takes them after the clocks that feed block RAMs.
    DCCA tx90_buffer (.CLKI(clk_tx90_pll), .CE(1'b1), .CLKO(clk_tx90));

    // domain resets, asserted while the pll is out of lock
    reset_sync core_reset (.clk(clk_core), .rst_in(~pll_lock | rst_ref | rst_core_req), .rst_out(rst_core));
    reset_sync tx_reset (.clk(clk_tx), .rst_in(~pll_lock | rst_ref | rst_tx_req), .rst_out(rst_tx));

endmodule
