// Records the input pins of the card for the four-state replay. It is bound into
// qf_card_top, so it works under any testbench.
module pin_recorder (
    input logic        clk_ref,
    input logic        link0_clk_p,
    input logic        link0_frame_p,
    input logic [7:0]  link0_data_p,
    input logic        link1_clk_p,
    input logic        link1_frame_p,
    input logic [7:0]  link1_data_p,
    input logic [3:0]  eth_rxc,
    input logic [3:0]  eth_rx_ctl,
    input logic [15:0] eth_rxd,
    input logic        flash_miso,
    input logic        bmc_sck,
    input logic        bmc_csn,
    input logic        bmc_mosi
);

    int pin_file = 0;
    real until_ns = 1.0e9;
    logic [49:0] pins;

    assign pins = {clk_ref, link0_clk_p, link0_frame_p, link0_data_p, link1_clk_p, link1_frame_p, link1_data_p,
                   eth_rxc, eth_rx_ctl, eth_rxd, flash_miso, bmc_sck, bmc_csn, bmc_mosi};

    initial begin
        string path;
        real until_us;
        if ($value$plusargs("record_pins=%s", path)) begin
            pin_file = $fopen(path, "w");
            if (pin_file == 0)
                $fatal(1, "cannot write %s", path);
        end
        if ($value$plusargs("record_until_us=%f", until_us))
            until_ns = until_us * 1000.0;
    end

    always @(pins)
        if (pin_file != 0 && $realtime <= until_ns)
            $fdisplay(pin_file, "%0d %h", longint'($realtime * 1000.0), pins);

    final
        if (pin_file != 0)
            $fclose(pin_file);

endmodule

bind qf_card_top pin_recorder recorder (.*);
