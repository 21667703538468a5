`timescale 1ns/1ps

// Flags an unknown value on a signal at every sampling edge once its domain's reset is
// released. A qualified data signal is only checked while its qualifier is high, and one
// whose qualifier never rises is reported as idle rather than failed.
module x_probe #(
    parameter NAME = "",
    parameter WIDTH = 1,
    parameter BOTH_EDGES = 0,
    parameter QUALIFIED = 0
) (
    input             clk,
    input             rst,
    input             qualify,
    input [WIDTH-1:0] value
);

    integer samples = 0;
    integer unknown = 0;
    integer active = 0;
    integer after_hold = 0;
    integer after_pulse = 0;
    reg     released = 0;

    task sample;
        begin
            if (rst === 1'b0) begin
                released = 1;
                if (qualify === 1'b1) begin
                    samples = samples + 1;
                    if (xprop_tb.reset_phase == 1)
                        after_hold = after_hold + 1;
                    if (xprop_tb.reset_phase == 2)
                        after_pulse = after_pulse + 1;
                    if (|value === 1'b1)
                        active = active + 1;
                    if (^value === 1'bx) begin
                        unknown = unknown + 1;
                        if (unknown <= 3)
                            $display("ERROR %0.3f us: %0s is %b after reset", $realtime / 1000.0, NAME, value);
                    end
                end
            end
        end
    endtask

    always @(posedge clk) sample;
    always @(negedge clk) if (BOTH_EDGES) sample;

    task report(inout integer failures);
        begin
            if (!released) begin
                $display("FAIL %-34s reset never released, nothing checked", NAME);
                failures = failures + 1;
            end else if (samples == 0 && QUALIFIED)
                $display("idle %-34s qualifier never high, nothing checked", NAME);
            else if (samples == 0) begin
                $display("FAIL %-34s no sample after reset", NAME);
                failures = failures + 1;
            end else if (unknown > 0) begin
                $display("FAIL %-34s %0d of %0d samples unknown", NAME, unknown, samples);
                failures = failures + 1;
            end else if (!QUALIFIED && (after_hold == 0 || after_pulse == 0)) begin
                $display("FAIL %-34s %0d samples after the RESET hold, %0d after the pulse", NAME, after_hold,
                         after_pulse);
                failures = failures + 1;
            end else
                $display("ok   %-34s %0d samples, %0d with a bit high, %0d and %0d after the RESET hold and pulse",
                         NAME, samples, active, after_hold, after_pulse);
        end
    endtask

endmodule

module xprop_tb;

    reg         clk_ref, link0_clk_p, link0_frame_p, link1_clk_p, link1_frame_p;
    reg  [7:0]  link0_data_p, link1_data_p;
    reg  [3:0]  eth_rxc, eth_rx_ctl;
    reg  [15:0] eth_rxd;
    reg         flash_miso, replay_sck, replay_csn, replay_mosi;
    wire        bmc_sck, bmc_csn, bmc_mosi;
    wire        link0_ret_p, link1_ret_p;
    wire [3:0]  eth_txc, eth_tx_ctl;
    wire [15:0] eth_txd;
    wire        mdc, phy_rst_n, flash_csn, flash_mosi, bmc_miso, bmc_alert_n;
    wire        mdio;

    pullup (mdio);

    qf_card_top dut (
        .clk_ref       (clk_ref),
        .link0_clk_p   (link0_clk_p),
        .link0_frame_p (link0_frame_p),
        .link0_data_p  (link0_data_p),
        .link0_ret_p   (link0_ret_p),
        .link1_clk_p   (link1_clk_p),
        .link1_frame_p (link1_frame_p),
        .link1_data_p  (link1_data_p),
        .link1_ret_p   (link1_ret_p),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd),
        .eth_rxc       (eth_rxc),
        .eth_rx_ctl    (eth_rx_ctl),
        .eth_rxd       (eth_rxd),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_rst_n     (phy_rst_n),
        .flash_csn     (flash_csn),
        .flash_mosi    (flash_mosi),
        .flash_miso    (flash_miso),
        .bmc_sck       (bmc_sck),
        .bmc_csn       (bmc_csn),
        .bmc_mosi      (bmc_mosi),
        .bmc_miso      (bmc_miso),
        .bmc_alert_n   (bmc_alert_n)
    );

    // output ports
    x_probe #(.NAME("link0_ret_p"), .BOTH_EDGES(1)) p_link0_ret (dut.link0_sclk, dut.link0_sclk_rst, 1'b1, link0_ret_p);
    x_probe #(.NAME("link1_ret_p"), .BOTH_EDGES(1)) p_link1_ret (dut.link1_sclk, dut.link1_sclk_rst, 1'b1, link1_ret_p);
    x_probe #(.NAME("eth_txc"), .WIDTH(4), .BOTH_EDGES(1)) p_txc (dut.clk_tx, dut.rst_tx, 1'b1, eth_txc);
    x_probe #(.NAME("eth_tx_ctl"), .WIDTH(4), .BOTH_EDGES(1)) p_tx_ctl (dut.clk_tx, dut.rst_tx, 1'b1, eth_tx_ctl);
    x_probe #(.NAME("eth_txd[3:0] while tx_ctl[0]"), .WIDTH(4), .BOTH_EDGES(1), .QUALIFIED(1)) p_txd0 (dut.clk_tx, dut.rst_tx, eth_tx_ctl[0], eth_txd[3:0]);
    x_probe #(.NAME("eth_txd[7:4] while tx_ctl[1]"), .WIDTH(4), .BOTH_EDGES(1), .QUALIFIED(1)) p_txd1 (dut.clk_tx, dut.rst_tx, eth_tx_ctl[1], eth_txd[7:4]);
    x_probe #(.NAME("eth_txd[11:8] while tx_ctl[2]"), .WIDTH(4), .BOTH_EDGES(1), .QUALIFIED(1)) p_txd2 (dut.clk_tx, dut.rst_tx, eth_tx_ctl[2], eth_txd[11:8]);
    x_probe #(.NAME("eth_txd[15:12] while tx_ctl[3]"), .WIDTH(4), .BOTH_EDGES(1), .QUALIFIED(1)) p_txd3 (dut.clk_tx, dut.rst_tx, eth_tx_ctl[3], eth_txd[15:12]);
    // The management ports take the power-on reset only and work on through a core reset,
    // so they are probed against rst_mgmt.
    x_probe #(.NAME("mdc")) p_mdc (dut.clk_core, dut.rst_mgmt, 1'b1, mdc);
    x_probe #(.NAME("mdio")) p_mdio (dut.clk_core, dut.rst_mgmt, 1'b1, mdio);
    x_probe #(.NAME("phy_rst_n")) p_phy_rst_n (dut.clk_core, dut.rst_mgmt, 1'b1, phy_rst_n);
    x_probe #(.NAME("flash_csn")) p_flash_csn (dut.clk_core, dut.rst_mgmt, 1'b1, flash_csn);
    x_probe #(.NAME("flash_mosi while flash_csn low"), .QUALIFIED(1)) p_flash_mosi (dut.clk_core, dut.rst_mgmt, ~flash_csn, flash_mosi);
    x_probe #(.NAME("bmc_miso while bmc_csn low"), .QUALIFIED(1)) p_bmc_miso (dut.clk_core, dut.rst_mgmt, ~bmc_csn, bmc_miso);
    x_probe #(.NAME("bmc_alert_n")) p_bmc_alert_n (dut.clk_core, dut.rst_mgmt, 1'b1, bmc_alert_n);

    // unit boundaries, clk_core
    x_probe #(.NAME("link_rx fr_valid"), .WIDTH(2)) p_fr_valid (dut.clk_core, dut.rst_core, 1'b1, dut.fr_valid);
    x_probe #(.NAME("task_mgr fr_ready"), .WIDTH(2)) p_fr_ready (dut.clk_core, dut.rst_core, 1'b1, dut.fr_ready);
    x_probe #(.NAME("task_mgr rq_valid"), .WIDTH(2)) p_rq_valid (dut.clk_core, dut.rst_core, 1'b1, dut.rq_valid);
    x_probe #(.NAME("link_rx rq_ready"), .WIDTH(2)) p_rq_ready (dut.clk_core, dut.rst_core, 1'b1, dut.rq_ready);
    x_probe #(.NAME("link_rx link_up"), .WIDTH(2)) p_link_up (dut.clk_core, dut.rst_core, 1'b1, dut.link_up);
    x_probe #(.NAME("link_rx link_lost"), .WIDTH(2)) p_link_lost (dut.clk_core, dut.rst_core, 1'b1, dut.link_lost);
    x_probe #(.NAME("task_mgr epoch_bump")) p_epoch_bump (dut.clk_core, dut.rst_core, 1'b1, dut.epoch_bump);
    x_probe #(.NAME("task_mgr cfg_we"), .WIDTH(8)) p_cfg_we (dut.clk_core, dut.rst_core, 1'b1, dut.cfg_we);
    x_probe #(.NAME("task_mgr task_open"), .WIDTH(8)) p_task_open (dut.clk_core, dut.rst_core, 1'b1, dut.task_open);
    x_probe #(.NAME("task_mgr ln_abort"), .WIDTH(8)) p_task_abort (dut.clk_core, dut.rst_core, 1'b1, dut.ln_abort);
    x_probe #(.NAME("task_mgr ln_valid"), .WIDTH(8)) p_in_valid (dut.clk_core, dut.rst_core, 1'b1, dut.ln_valid);
    x_probe #(.NAME("lane stages in_valid"), .WIDTH(8)) p_in_ready (dut.clk_core, dut.rst_core, 1'b1, dut.in_valid);
    x_probe #(.NAME("qf_lane lane_ended"), .WIDTH(8)) p_lane_ended (dut.clk_core, dut.rst_core, 1'b1, dut.lane_ended);
    x_probe #(.NAME("qf_lane lane_release"), .WIDTH(8)) p_lane_release (dut.clk_core, dut.rst_core, 1'b1, dut.lane_release);
    x_probe #(.NAME("qf_lane cr_valid"), .WIDTH(8)) p_cr_valid (dut.clk_core, dut.rst_core, 1'b1, dut.cr_valid);
    x_probe #(.NAME("udp_mac_top port_down"), .WIDTH(4)) p_port_down (dut.clk_core, dut.rst_core, 1'b1, dut.port_down);

    // inside the lanes, clk_core
    x_probe #(.NAME("lane 0 lf_valid lf_ready"), .WIDTH(2)) p_lf0 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[0].lane .lf_valid, dut.\g_lane[0].lane .lf_ready});
    x_probe #(.NAME("lane 1 lf_valid lf_ready"), .WIDTH(2)) p_lf1 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[1].lane .lf_valid, dut.\g_lane[1].lane .lf_ready});
    x_probe #(.NAME("lane 2 lf_valid lf_ready"), .WIDTH(2)) p_lf2 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[2].lane .lf_valid, dut.\g_lane[2].lane .lf_ready});
    x_probe #(.NAME("lane 3 lf_valid lf_ready"), .WIDTH(2)) p_lf3 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[3].lane .lf_valid, dut.\g_lane[3].lane .lf_ready});
    x_probe #(.NAME("lane 4 lf_valid lf_ready"), .WIDTH(2)) p_lf4 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[4].lane .lf_valid, dut.\g_lane[4].lane .lf_ready});
    x_probe #(.NAME("lane 5 lf_valid lf_ready"), .WIDTH(2)) p_lf5 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[5].lane .lf_valid, dut.\g_lane[5].lane .lf_ready});
    x_probe #(.NAME("lane 6 lf_valid lf_ready"), .WIDTH(2)) p_lf6 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[6].lane .lf_valid, dut.\g_lane[6].lane .lf_ready});
    x_probe #(.NAME("lane 7 lf_valid lf_ready"), .WIDTH(2)) p_lf7 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[7].lane .lf_valid, dut.\g_lane[7].lane .lf_ready});
    x_probe #(.NAME("lane 0 tf_valid tf_ready"), .WIDTH(2)) p_tf0 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[0].lane .tf_valid, dut.\g_lane[0].lane .tf_ready});
    x_probe #(.NAME("lane 1 tf_valid tf_ready"), .WIDTH(2)) p_tf1 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[1].lane .tf_valid, dut.\g_lane[1].lane .tf_ready});
    x_probe #(.NAME("lane 2 tf_valid tf_ready"), .WIDTH(2)) p_tf2 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[2].lane .tf_valid, dut.\g_lane[2].lane .tf_ready});
    x_probe #(.NAME("lane 3 tf_valid tf_ready"), .WIDTH(2)) p_tf3 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[3].lane .tf_valid, dut.\g_lane[3].lane .tf_ready});
    x_probe #(.NAME("lane 4 tf_valid tf_ready"), .WIDTH(2)) p_tf4 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[4].lane .tf_valid, dut.\g_lane[4].lane .tf_ready});
    x_probe #(.NAME("lane 5 tf_valid tf_ready"), .WIDTH(2)) p_tf5 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[5].lane .tf_valid, dut.\g_lane[5].lane .tf_ready});
    x_probe #(.NAME("lane 6 tf_valid tf_ready"), .WIDTH(2)) p_tf6 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[6].lane .tf_valid, dut.\g_lane[6].lane .tf_ready});
    x_probe #(.NAME("lane 7 tf_valid tf_ready"), .WIDTH(2)) p_tf7 (dut.clk_core, dut.rst_core, 1'b1, {dut.\g_lane[7].lane .tf_valid, dut.\g_lane[7].lane .tf_ready});

    // result FIFOs toward the MACs, clk_tx
    x_probe #(.NAME("qf_lane rd_desc_valid"), .WIDTH(8)) p_rd_desc_valid (dut.clk_tx, dut.rst_tx, 1'b1, dut.rd_desc_valid);
    x_probe #(.NAME("udp_mac_top rd_desc_pop"), .WIDTH(8)) p_rd_desc_pop (dut.clk_tx, dut.rst_tx, 1'b1, dut.rd_desc_pop);
    x_probe #(.NAME("udp_mac_top rd_data_pop"), .WIDTH(8)) p_rd_data_pop (dut.clk_tx, dut.rst_tx, 1'b1, dut.rd_data_pop);

    // RESET writes over the BMC port after the recorded start-up: a hold of the core logic,
    // its release and a pulse. The port stays with the testbench to the end, because the
    // recorded BMC starts its final register reads while the writes are still going on.
    reg     bmc_own, own_sck, own_csn, own_mosi;
    reg     replay_done;
    integer failures;
    real    reset_at_ns;
    integer reset_phase;
    integer core_resets;
    integer pulse_cycles;
    real    hold_from_ns, hold_to_ns, pulse_from_ns;

    assign bmc_sck  = bmc_own ? own_sck : replay_sck;
    assign bmc_csn  = bmc_own ? own_csn : replay_csn;
    assign bmc_mosi = bmc_own ? own_mosi : replay_mosi;

    task spi_write(input [15:0] address, input [31:0] data);
        reg [55:0] bits;
        integer    i;
        begin
            bits = {8'h02, address, data};
            #80 own_csn = 1'b0;
            for (i = 55; i >= 0; i = i - 1) begin
                own_mosi = bits[i];
                #96 own_sck = 1'b1;
                #64 own_sck = 1'b0;
            end
            #80 own_csn = 1'b1;
            own_mosi = 1'b0;
            #160;
        end
    endtask

    initial begin
        bmc_own      = 1'b0;
        replay_done  = 1'b0;
        own_sck      = 1'b0;
        own_csn      = 1'b1;
        own_mosi     = 1'b0;
        reset_phase  = 0;
        core_resets  = 0;
        pulse_cycles = 0;
        if (!$value$plusargs("reset_at_us=%f", reset_at_ns)) begin
            $display("XPROP FAIL: no +reset_at_us=TIME given");
            $finish;
        end
        reset_at_ns = reset_at_ns * 1000.0;
        #(reset_at_ns);
        if (replay_csn !== 1'b1) begin
            $display("FAIL replay: the recorded BMC is in a transaction at %0.1f us", reset_at_ns / 1000.0);
            failures = failures + 1;
        end
        bmc_own = 1'b1;
        spi_write(16'h0006, 32'h0000_0001);
        spi_write(16'h0006, 32'h0000_0000);
        wait (reset_phase == 1);
        spi_write(16'h0006, 32'h0000_0100);
    end

    // Each RESET write must be seen on the core reset. The PLL loses lock once the recorded
    // clk_ref runs out, so the reset that follows is not counted.
    always @(posedge dut.rst_core)
        if ($realtime > reset_at_ns && !replay_done) begin
            core_resets = core_resets + 1;
            if (core_resets == 1)
                hold_from_ns = $realtime;
            else
                pulse_from_ns = $realtime;
            reset_phase = 3;
        end

    always @(negedge dut.rst_core)
        if (reset_phase == 3) begin
            if (core_resets == 1) begin
                hold_to_ns = $realtime;
                reset_phase = 1;
            end else
                reset_phase = 2;
        end

    always @(posedge dut.clk_core)
        if (reset_phase == 3 && core_resets == 2)
            pulse_cycles = pulse_cycles + 1;

    // replay of the recorded input pins
    reg [8*512-1:0] path;
    integer         pin_file;
    integer         count;
    integer         changes;
    reg [63:0]      stamp;
    reg [49:0]      value;
    real            settle_ns;

    initial begin
        failures = 0;
        {clk_ref, link0_clk_p, link0_frame_p, link0_data_p, link1_clk_p, link1_frame_p, link1_data_p,
         eth_rxc, eth_rx_ctl, eth_rxd, flash_miso, replay_sck, replay_csn, replay_mosi} = 50'bx;
        settle_ns = 2000;
        if (!$value$plusargs("pins=%s", path)) begin
            $display("XPROP FAIL: no +pins=FILE given");
            $finish;
        end
        pin_file = $fopen(path, "r");
        if (pin_file == 0) begin
            $display("XPROP FAIL: cannot read %0s", path);
            $finish;
        end
        changes = 0;
        count = $fscanf(pin_file, "%d %h\n", stamp, value);
        while (count == 2) begin
            if (stamp / 1000.0 > $realtime)
                #(stamp / 1000.0 - $realtime);
            {clk_ref, link0_clk_p, link0_frame_p, link0_data_p, link1_clk_p, link1_frame_p, link1_data_p,
             eth_rxc, eth_rx_ctl, eth_rxd, flash_miso, replay_sck, replay_csn, replay_mosi} = value;
            changes = changes + 1;
            count = $fscanf(pin_file, "%d %h\n", stamp, value);
        end
        $fclose(pin_file);
        replay_done = 1'b1;
        #(settle_ns);

        if (changes < 1000) begin
            $display("FAIL replay: only %0d pin changes in %0s", changes, path);
            failures = failures + 1;
        end
        p_link0_ret.report(failures);
        p_link1_ret.report(failures);
        p_txc.report(failures);
        p_tx_ctl.report(failures);
        p_txd0.report(failures);
        p_txd1.report(failures);
        p_txd2.report(failures);
        p_txd3.report(failures);
        p_mdc.report(failures);
        p_mdio.report(failures);
        p_phy_rst_n.report(failures);
        p_flash_csn.report(failures);
        p_flash_mosi.report(failures);
        p_bmc_miso.report(failures);
        p_bmc_alert_n.report(failures);
        p_fr_valid.report(failures);
        p_fr_ready.report(failures);
        p_rq_valid.report(failures);
        p_rq_ready.report(failures);
        p_link_up.report(failures);
        p_link_lost.report(failures);
        p_epoch_bump.report(failures);
        p_cfg_we.report(failures);
        p_task_open.report(failures);
        p_task_abort.report(failures);
        p_in_valid.report(failures);
        p_in_ready.report(failures);
        p_lane_ended.report(failures);
        p_lane_release.report(failures);
        p_cr_valid.report(failures);
        p_port_down.report(failures);
        p_lf0.report(failures);
        p_lf1.report(failures);
        p_lf2.report(failures);
        p_lf3.report(failures);
        p_lf4.report(failures);
        p_lf5.report(failures);
        p_lf6.report(failures);
        p_lf7.report(failures);
        p_tf0.report(failures);
        p_tf1.report(failures);
        p_tf2.report(failures);
        p_tf3.report(failures);
        p_tf4.report(failures);
        p_tf5.report(failures);
        p_tf6.report(failures);
        p_tf7.report(failures);
        p_rd_desc_valid.report(failures);
        p_rd_desc_pop.report(failures);
        p_rd_data_pop.report(failures);

        if (core_resets != 2) begin
            $display("FAIL RESET: %0d core resets after %0.1f us, 2 expected", core_resets, reset_at_ns / 1000.0);
            failures = failures + 1;
        end else if (reset_phase != 2) begin
            $display("FAIL RESET: the core logic is still in reset at the end of the replay");
            failures = failures + 1;
        end else
            $display("RESET core hold %0.3f to %0.3f us, pulse from %0.3f us for %0d clk_core cycles",
                     hold_from_ns / 1000.0, hold_to_ns / 1000.0, pulse_from_ns / 1000.0, pulse_cycles);

        // the window must reach traffic, or it proves nothing about it
        if (p_fr_valid.active == 0) begin
            $display("FAIL replay: no frame reached the task manager before the pins ran out");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("XPROP PASS %0d pin changes replayed, %0.1f us", changes, $realtime / 1000.0);
        else
            $display("XPROP FAIL %0d probes, %0.1f us", failures, $realtime / 1000.0);
        $finish;
    end

endmodule
