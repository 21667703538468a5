`timescale 1ns/1ps

module tb_link_monitor;

    logic clk_ref = 1'b0;
    logic rst_ref = 1'b1;

    always #20 clk_ref = ~clk_ref;

    // link sclk divided by 32, rxc divided by 16, each from a clock of adjustable period
    real  sclk_half = 4.0;
    real  rxc_half  = 4.0;
    logic run_sclk  = 1'b1;
    logic sclk = 1'b0;
    logic rxc  = 1'b0;
    logic [4:0] sclk_count = '0;
    logic [2:0] rxc_count = '0;
    logic [1:0] link_toggle = '0;
    logic [3:0] rxc_toggle = '0;
    logic [1:0] link_bad;
    logic [3:0] port_clock_bad;

    always begin
        #(sclk_half);
        if (run_sclk)
            sclk = ~sclk;
    end

    always begin
        #(rxc_half);
        rxc = ~rxc;
    end

    always @(posedge sclk) begin
        sclk_count <= sclk_count + 5'd1;
        if (sclk_count == 5'd15 || sclk_count == 5'd31)
            link_toggle[0] <= ~link_toggle[0];
    end

    always @(posedge rxc) begin
        rxc_count <= rxc_count + 3'd1;
        if (rxc_count == 3'd7)
            rxc_toggle[2] <= ~rxc_toggle[2];
    end

    link_monitor link_check (
        .clk_ref   (clk_ref),
        .rst_ref   (rst_ref),
        .toggle    (link_toggle),
        .clock_bad (link_bad)
    );

    link_monitor #(
        .CHANNELS  (4),
        .WINDOW    (768),
        .COUNT_MIN (476),
        .COUNT_MAX (484)
    ) rxc_check (
        .clk_ref   (clk_ref),
        .rst_ref   (rst_ref),
        .toggle    (rxc_toggle),
        .clock_bad (port_clock_bad)
    );

    int errors = 0;

    task automatic expect_link(input logic bad, input string what);
        if (link_bad[0] !== bad)
            begin
                $display("FAIL %0t: link clock %s: clock_bad %b", $time, what, link_bad[0]);
                errors++;
            end
    endtask

    task automatic expect_rxc(input logic bad, input string what);
        if (port_clock_bad[2] !== bad)
            begin
                $display("FAIL %0t: rxc %s: clock_bad %b", $time, what, port_clock_bad[2]);
                errors++;
            end
    endtask

    initial begin
        #200 rst_ref = 1'b0;

        // two rxc windows settle every verdict
        #90us;
        expect_link(1'b0, "nominal");
        expect_rxc(1'b0, "nominal");
        if (link_bad[1] !== 1'b1 || port_clock_bad[0] !== 1'b1)
            begin
                $display("FAIL: a channel without toggles is not bad");
                errors++;
            end

        sclk_half = 4.0 / 1.04;
        rxc_half  = 4.0 / 1.005;
        #90us;
        expect_link(1'b0, "4 % fast");
        expect_rxc(1'b0, "0.5 % fast");

        sclk_half = 4.0 / 1.06;
        rxc_half  = 4.0 / 1.015;
        #90us;
        expect_link(1'b1, "6 % fast");
        expect_rxc(1'b1, "1.5 % fast");

        sclk_half = 4.0 / 0.94;
        rxc_half  = 4.0 / 0.985;
        #90us;
        expect_link(1'b1, "6 % slow");
        expect_rxc(1'b1, "1.5 % slow");

        // chatter far above the rate still reads as out of range
        sclk_half = 1.3;
        rxc_half  = 4.0;
        #90us;
        expect_link(1'b1, "noise at 385 MHz");
        expect_rxc(1'b0, "back to nominal");

        sclk_half = 4.0;
        #90us;
        expect_link(1'b0, "back to nominal");

        // a stopped clock is flagged within 2 us plus the synchronizer
        run_sclk = 1'b0;
        #2300ns;
        expect_link(1'b1, "stopped");
        run_sclk = 1'b1;
        #90us;
        expect_link(1'b0, "restarted");

        if (errors == 0)
            $display("PASS tb_link_monitor");
        else
            $display("FAIL tb_link_monitor: %0d errors", errors);
        $finish;
    end

endmodule
