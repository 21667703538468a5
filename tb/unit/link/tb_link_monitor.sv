`timescale 1ns/1ps

module tb_link_monitor;

    logic clk_ref = 1'b0;
    logic rst_ref = 1'b1;

    always #20 clk_ref = ~clk_ref;

    // link sclk divided by 32, rxc divided by 16, each from a clock of adjustable period
    real  sclk_half = 4.0;
    real  rxc_half  = 4.0;
    logic run_sclk  = 1'b1;
    logic run_rxc   = 1'b1;
    logic divider_reset = 1'b0;
    logic [1:0] link_hold = '0;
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
        if (run_rxc)
            rxc = ~rxc;
    end

    always @(posedge sclk or posedge divider_reset) begin
        if (divider_reset) begin
            sclk_count     <= '0;
            link_toggle[0] <= 1'b0;
        end else begin
            sclk_count <= sclk_count + 5'd1;
            if (sclk_count == 5'd15 || sclk_count == 5'd31)
                link_toggle[0] <= ~link_toggle[0];
        end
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
        .hold      (link_hold),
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
        .hold      ('0),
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

    // the first miss is reported, and the wait runs its full length either way
    task automatic expect_link_for(input logic bad, input int cycles, input string what);
        logic missed;
        missed = 1'b0;
        for (int i = 0; i < cycles; i++) begin
            @(posedge clk_ref);
            if (link_bad[0] !== bad && !missed) begin
                $display("FAIL %0t: link clock %s: clock_bad %b", $time, what, link_bad[0]);
                errors++;
                missed = 1'b1;
            end
        end
    endtask

    // returns on the falling edge after a window end, clear of the edge that judges it
    task automatic wait_window_end();
        do @(posedge clk_ref); while (!link_check.window_end);
        @(negedge clk_ref);
    endtask

    task automatic wait_rxc_window_end();
        do @(posedge clk_ref); while (!rxc_check.window_end);
        @(negedge clk_ref);
    endtask

    // Stops a clock for stop_time, then follows its clock_bad for the given cycles. The
    // verdict must be bad at the restart and clear exactly once, no earlier than one whole
    // window after the restart.
    task automatic stop_and_watch(input bit on_rxc, input realtime stop_time, input int window,
                                  input int cycles, input string what);
        int   clears;
        int   sets;
        int   clear_cycle;
        logic bad;
        logic last_bad;

        if (on_rxc)
            run_rxc = 1'b0;
        else
            run_sclk = 1'b0;
        #(stop_time);
        if (on_rxc)
            run_rxc = 1'b1;
        else
            run_sclk = 1'b1;

        bad = on_rxc ? port_clock_bad[2] : link_bad[0];
        if (bad !== 1'b1) begin
            $display("FAIL %0t: %s: clock_bad %b at the restart", $time, what, bad);
            errors++;
        end

        clears      = 0;
        sets        = 0;
        clear_cycle = -1;
        last_bad    = bad;
        for (int i = 0; i < cycles; i++) begin
            @(posedge clk_ref);
            #1;
            bad = on_rxc ? port_clock_bad[2] : link_bad[0];
            if (last_bad && !bad) begin
                clears++;
                if (clear_cycle < 0)
                    clear_cycle = i;
            end
            if (!last_bad && bad)
                sets++;
            last_bad = bad;
        end

        if (clears != 1 || sets != 0 || bad !== 1'b0) begin
            $display("FAIL %0t: %s: %0d clears and %0d sets after the restart, clock_bad %b at the end",
                     $time, what, clears, sets, bad);
            errors++;
        end else if (clear_cycle < window) begin
            $display("FAIL %0t: %s: clock_bad cleared %0d cycles after the restart, inside a window",
                     $time, what, clear_cycle);
            errors++;
        end else begin
            $display("%s: cleared %0d cycles after the restart", what, clear_cycle);
        end
    endtask

    // restart of link 0 as the top level runs it: clock stopped, divider reset
    task automatic restart_link(input realtime stop_time, input logic held);
        link_hold[0] = held;
        #1us;
        run_sclk = 1'b0;
        #(stop_time);
        divider_reset = 1'b1;
        #10ns;
        divider_reset = 1'b0;
        run_sclk = 1'b1;
        #1us;
        link_hold[0] = 1'b0;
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

        // A restart in mid-window costs about five edges, which takes a clock 3 % slow
        // below the range unless hold skips the window.
        sclk_half = 4.0 / 0.97;
        #45us;
        expect_link(1'b0, "3 % slow");
        wait_window_end();
        fork
            begin
                #8us;
                restart_link(800ns, 1'b1);
            end
            expect_link_for(1'b0, 3 * 512, "3 % slow, restart under hold");
        join

        wait_window_end();
        #8us;
        restart_link(800ns, 1'b0);
        wait_window_end();
        repeat (3) @(posedge clk_ref);
        expect_link(1'b1, "3 % slow, restart without hold");
        wait_window_end();
        repeat (3) @(posedge clk_ref);
        expect_link(1'b0, "3 % slow, window after the restart");

        // a hold across a window end skips both windows
        wait_window_end();
        fork
            begin
                #18.78us;
                restart_link(1400ns, 1'b1);
            end
            expect_link_for(1'b0, 3 * 512, "3 % slow, restart under hold across a window end");
        join

        // A bad verdict is kept through a held window, although the clock is back in
        // range for all of it.
        sclk_half = 4.0 / 0.94;
        #45us;
        expect_link(1'b1, "6 % slow");
        wait_window_end();
        link_hold[0] = 1'b1;
        sclk_half = 4.0;
        fork
            begin
                #30us;
                link_hold[0] = 1'b0;
            end
            expect_link_for(1'b1, 2 * 512 + 4, "held windows after 6 % slow");
        join
        wait_window_end();
        repeat (3) @(posedge clk_ref);
        expect_link(1'b0, "first window judged after the hold");

        // hold never masks a stop
        link_hold[0] = 1'b1;
        #1us;
        run_sclk = 1'b0;
        #2300ns;
        expect_link(1'b1, "stopped under hold");
        run_sclk = 1'b1;
        #1us;
        link_hold[0] = 1'b0;
        #45us;
        expect_link(1'b0, "restarted after a stop under hold");

        // A stop that ends inside a window keeps the clock bad through that window and the
        // next, whole one, so the verdict clears once.
        wait_rxc_window_end();
        #8us;
        stop_and_watch(1'b1, 10us, 768, 3 * 768, "rxc stopped for 10 us in mid-window");

        wait_rxc_window_end();
        #25us;
        stop_and_watch(1'b1, 15us, 768, 3 * 768, "rxc stopped for 15 us across a window end");

        wait_rxc_window_end();
        #2us;
        stop_and_watch(1'b1, 45us, 768, 3 * 768, "rxc stopped for 45 us");

        wait_window_end();
        #5us;
        stop_and_watch(1'b0, 5us, 512, 3 * 512, "link clock stopped for 5 us without hold");

        wait_window_end();
        #15us;
        stop_and_watch(1'b0, 10us, 512, 3 * 512, "link clock stopped for 10 us across a window end");

        if (errors == 0)
            $display("PASS tb_link_monitor");
        else
            $display("FAIL tb_link_monitor: %0d errors", errors);
        $finish;
    end

endmodule
