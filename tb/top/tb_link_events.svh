    // BMC reads of STATUS, each started status_poll_us after the one before, with every
    // port's transitions to down against its faults
    real status_poll_from_ns = -1, status_poll_to_ns = -1, status_poll_ns = 10000;
    int status_downs[4];
    int status_last[4] = '{-1, -1, -1, -1};
    real status_up_ns[4] = '{-1, -1, -1, -1};

    function automatic int port_faults(int port);
        case (port)
            0: return phy0.down_events();
            1: return phy1.down_events();
            2: return phy2.down_events();
            default: return phy3.down_events();
        endcase
    endfunction

    initial begin
        real number;
        logic [31:0] words[$];
        if ($value$plusargs("status_poll_us=%f", number)) status_poll_ns = number * 1000;
        if ($value$plusargs("status_poll_to_us=%f", number)) status_poll_to_ns = number * 1000;
        if ($value$plusargs("status_poll_from_us=%f", number)) begin
            status_poll_from_ns = number * 1000;
            #(status_poll_from_ns);
            while ($realtime < status_poll_to_ns) begin
                real next_ns;
                next_ns = $realtime + status_poll_ns;
                bmc.read(16'h0001, 1, words);
                for (int p = 0; p < 4; p++) begin
                    if (status_last[p] == 1 && !words[0][4 + p]) begin
                        status_downs[p]++;
                        note($sformatf("bmc: STATUS shows port %0d down", p));
                        if (status_downs[p] > port_faults(p))
                            fail($sformatf("bmc: port %0d down again at %0.3f us, up since %0.3f us, after %0d faults",
                                           p, $realtime / 1000.0, status_up_ns[p] / 1000.0, port_faults(p)));
                    end
                    if (status_last[p] == 0 && words[0][4 + p]) begin
                        status_up_ns[p] = $realtime;
                        note($sformatf("bmc: STATUS shows port %0d up", p));
                    end
                    status_last[p] = words[0][4 + p];
                end
                if (next_ns > $realtime)
                    #(next_ns - $realtime);
            end
        end
    end

    // every fault seen as one down and the port up at the end of the polls
    function automatic void check_status_polls();
        if (status_poll_from_ns < 0)
            return;
        for (int p = 0; p < 4; p++) begin
            if (status_downs[p] != port_faults(p))
                fail($sformatf("bmc: STATUS polls saw port %0d go down %0d times, the phy put %0d faults on it", p,
                               status_downs[p], port_faults(p)));
            if (status_last[p] != 1)
                fail($sformatf("bmc: port %0d not up at the last STATUS poll", p));
        end
    endfunction

    // Link holds from RESET aimed just after a sync word on the return pair. The hold
    // takes effect on a clk_ref rising edge a fixed lead after the last SCK edge, so each
    // attempt picks a later message whose sync word ends at the chosen distance before
    // such an edge. The distance steps by ret_reset_step_ns from attempt to attempt.
    real ret_reset_at_ns = -1, ret_reset_hold_ns = 5000, ret_reset_lead_ns = 168;
    real ret_reset_from_ns = -6, ret_reset_step_ns = 2;
    int ret_reset_link = 1, ret_reset_tries = 5;
    real ret_reset_sync_ns = -1;

    function automatic real last_sync(int link);
        return link == 0 ? link0.last_sync_ns : link1.last_sync_ns;
    endfunction

    function automatic real message_ns(int link);
        return 384.0 * (1.0 + (link == 0 ? link0.ppm : link1.ppm) * 1.0e-6);
    endfunction

    initial begin
        real number, edge_ns;
        void'($value$plusargs("ret_reset_link=%d", ret_reset_link));
        void'($value$plusargs("ret_reset_tries=%d", ret_reset_tries));
        void'($value$plusargs("ret_reset_lead_ns=%f", ret_reset_lead_ns));
        void'($value$plusargs("ret_reset_from_ns=%f", ret_reset_from_ns));
        void'($value$plusargs("ret_reset_step_ns=%f", ret_reset_step_ns));
        if ($value$plusargs("ret_reset_hold_us=%f", number)) ret_reset_hold_ns = number * 1000;
        if ($value$plusargs("ret_reset_at_us=%f", number)) begin
            ret_reset_at_ns = number * 1000;
            #(ret_reset_at_ns);
            for (int attempt = 0; attempt < ret_reset_tries; attempt++) begin
                real distance, sync_ns;
                bit found;
                wait (ret_reset_link == 0 ? link0.up : link1.up);
                fork
                    bmc.write(16'h0006, 32'h4 << ret_reset_link, -1, 1);
                join_none
                #(bmc.write_ns() + 1000);

                // a later sync end and a clk_ref rising edge the given distance after it
                distance = ret_reset_from_ns + attempt * ret_reset_step_ns;
                sync_ns = last_sync(ret_reset_link);
                found = 0;
                for (int m = 4; m < 2000 && !found; m++) begin
                    real end_ns;
                    end_ns = sync_ns + m * message_ns(ret_reset_link);
                    edge_ns = 20.0 + 40.0 * $floor((end_ns + distance - 20.0) / 40.0 + 0.5);
                    if (edge_ns - end_ns - distance <= 0.6 && end_ns + distance - edge_ns <= 0.6
                        && edge_ns - ret_reset_lead_ns > $realtime + 10.0) begin
                        found = 1;
                        ret_reset_sync_ns = end_ns;
                    end
                end
                if (!found) begin
                    fail($sformatf("bmc: no clk_ref edge %0.1f ns after a sync word of link%0d", distance, ret_reset_link));
                    break;
                end
                #(edge_ns - ret_reset_lead_ns - $realtime);
                bmc.go = 1;
                note($sformatf("bmc: link%0d hold aimed %0.1f ns after the end of a sync word", ret_reset_link,
                               edge_ns - ret_reset_sync_ns));
                #(ret_reset_hold_ns);
                bmc.write(16'h0006, 0);
                note($sformatf("bmc: link%0d hold cleared", ret_reset_link));
                #(20000);
            end
        end
    end

`ifdef TB_PROBES
    // Release grants and the first core cycle of each link reset, which also times the
    // return pair checks of the controller models. A grant is logged with
    // the state of its link's clock, because a state granted while the clock is stopped
    // waits for the link to come back.
    real grant_ns[2][8];
    real link_reset_ns[2] = '{-1, -1};
    bit link_reset_last[2];

    initial
        foreach (grant_ns[n, l])
            grant_ns[n][l] = -1;

    function automatic real stopped_since(int link);
        if (link_stop_from[link].size() > link_stop_to[link].size())
            return link_stop_from[link][link_stop_from[link].size() - 1];
        return -1;
    endfunction

    always @(posedge dut.clk_core) begin
        if (!dut.rst_core && dut.tasks.rel_write) begin
            int n, l;
            n = dut.tasks.rel_link;
            l = dut.tasks.rel_lane;
            grant_ns[n][l] = $realtime;
            if (stopped_since(n) >= 0)
                note($sformatf("lane %0d release granted to link%0d, %0.3f us after its clock stopped", l, n,
                               ($realtime - stopped_since(n)) / 1000.0));
            else if (link_reset_ns[n] >= 0 && $realtime - link_reset_ns[n] < 2000.0)
                note($sformatf("lane %0d release granted to link%0d, %0.0f ns after its link reset began", l, n,
                               $realtime - link_reset_ns[n]));
        end
        for (int n = 0; n < 2; n++) begin
            bit now_reset;
            now_reset = n == 0 ? dut.link0_sclk_rst : dut.link1_sclk_rst;
            if (now_reset && !link_reset_last[n]) begin
                link_reset_ns[n] = $realtime;
                if (n == ret_reset_link && ret_reset_sync_ns >= 0 && $realtime - ret_reset_sync_ns < 2000.0)
                    note($sformatf("link%0d reset began %0.0f ns after the end of the sync word", n,
                                   $realtime - ret_reset_sync_ns));
            end

            // the return pair checks of the controller models
            if (now_reset != link_reset_last[n]) begin
                if (n == 0)
                    link0.link_reset_edge(now_reset);
                else
                    link1.link_reset_edge(now_reset);
            end
            link_reset_last[n] = now_reset;
        end
    end

    // Link reset pulses from RESET around the release grant of each task of one lane,
    // after a first task whose grant gives the delay from its END frame. The aim moves by
    // one core cycle per pulse, from sweep_first to sweep_last or back with
    // sweep_down, and a pulse that lands more than a clk_ref period off its aim is aimed
    // again with the delays it gave. An offset is the grant's core cycle less the first
    // core cycle of the link reset. The reset starts on a clk_ref edge and the grant
    // follows clk_tx, so only some offsets of each clk_ref period can be reached.
    int sweep_link = 0, sweep_lane = -1, sweep_first = -32, sweep_last = 12;
    int sweep_bits = 'h400;
    bit sweep_down = 0;
    int sweep_pulses = 0;
    int sweep_aim;
    bit sweep_hit[int];

    function automatic real end_sent_at(int link, int tag);
        if (link == 0)
            return link0.end_sent_ns.exists(tag) ? link0.end_sent_ns[tag] : -1;
        return link1.end_sent_ns.exists(tag) ? link1.end_sent_ns[tag] : -1;
    endfunction

    initial begin
        #1;
        wait (ref_release_ns >= 0);
        note($sformatf("rst_ref released at %0.3f us", ref_release_ns / 1000.0));
    end

    initial begin
        int tags[$];
        int value;
        real end_ns, go_ns, release_delay, reset_delay;
        void'($value$plusargs("sweep_link=%d", sweep_link));
        void'($value$plusargs("sweep_first=%d", sweep_first));
        void'($value$plusargs("sweep_last=%d", sweep_last));
        void'($value$plusargs("sweep_bits=%h", sweep_bits));
        if ($value$plusargs("sweep_down=%d", value)) sweep_down = value != 0;
        if ($value$plusargs("sweep_lane=%d", sweep_lane)) begin
            #1;
            foreach (tasks[i])
                if (tasks[i].link == sweep_link && tasks[i].lane == sweep_lane)
                    tags.push_back(tasks[i].tag);
            reset_delay = 200;
            sweep_aim = sweep_down ? sweep_last : sweep_first;

            // first task: grant against its END frame
            wait (end_sent_at(sweep_link, tags[0]) >= 0);
            end_ns = end_sent_at(sweep_link, tags[0]);
            wait (grant_ns[sweep_link][sweep_lane] > end_ns);
            release_delay = grant_ns[sweep_link][sweep_lane] - end_ns;
            note($sformatf("sweep: release of %04x granted %0.3f us after its END", tags[0], release_delay / 1000.0));

            for (int k = 1; k < tags.size() && sweep_aim >= sweep_first && sweep_aim <= sweep_last; k++) begin
                int offset;
                real reset_at;
                fork
                    bmc.write(16'h0006, sweep_bits, -1, 1);
                join_none
                wait (end_sent_at(sweep_link, tags[k]) >= 0);
                end_ns = end_sent_at(sweep_link, tags[k]);
                go_ns = end_ns + release_delay - 10.0 * sweep_aim - reset_delay;
                if (go_ns < $realtime) begin
                    fail($sformatf("sweep: END of %04x came %0.3f us before the pulse was due", tags[k],
                                   ($realtime - go_ns) / 1000.0));
                    break;
                end
                #(go_ns - $realtime);
                bmc.go = 1;
                wait (link_reset_ns[sweep_link] >= go_ns && grant_ns[sweep_link][sweep_lane] > end_ns);
                reset_at = link_reset_ns[sweep_link];
                offset = $rtoi((grant_ns[sweep_link][sweep_lane] - reset_at) / 10.0
                               + (grant_ns[sweep_link][sweep_lane] >= reset_at ? 0.5 : -0.5));
                sweep_hit[offset] = 1;
                sweep_pulses++;
                note($sformatf("sweep: %04x granted %0d core cycles after the link%0d reset began (aimed at %0d)", tags[k],
                               offset, sweep_link, sweep_aim));
                release_delay = grant_ns[sweep_link][sweep_lane] - end_ns;
                reset_delay = reset_at - go_ns;
                if (offset - sweep_aim <= 4 && sweep_aim - offset <= 4)
                    sweep_aim += sweep_down ? -1 : 1;
            end
        end
    end

    // every clk_ref period of the range must hold a reached offset
    // RXC windows of the port monitor, counted from the release of rst_ref. A stop whose
    // detection and end fall in one window is the case in which the window before it was
    // judged good, so a case that needs it checks that its stops do.
    real ref_release_ns = -1;
    bit ref_was_reset = 0;
    bit rxc_window_check = 0;

    always @(posedge clk_ref)
        if (dut.rst_ref === 1'b1)
            ref_was_reset = 1;
        else if (ref_was_reset && ref_release_ns < 0)
            ref_release_ns = $realtime;

    initial begin
        int value;
        if ($value$plusargs("rxc_window_check=%d", value)) rxc_window_check = value != 0;
    end

    function automatic void check_rxc_windows();
        real stops[4], lengths[4];
        if (!rxc_window_check)
            return;
        stops = '{phy0.rxc_stop_ns, phy1.rxc_stop_ns, phy2.rxc_stop_ns, phy3.rxc_stop_ns};
        lengths = '{phy0.rxc_stop_for_ns, phy1.rxc_stop_for_ns, phy2.rxc_stop_for_ns, phy3.rxc_stop_for_ns};
        foreach (stops[p])
            if (stops[p] >= 0) begin
                int first, last;
                first = $rtoi($floor((stops[p] + 2000.0 - ref_release_ns) / 40960.0));
                last = $rtoi($floor((stops[p] + lengths[p] - ref_release_ns) / 40960.0));
                if (first != last)
                    fail($sformatf("port %0d: RXC stop from %0.3f us for %0.1f us spans windows %0d to %0d, so the case missed its window",
                                   p, stops[p] / 1000.0, lengths[p] / 1000.0, first, last));
                else
                    note($sformatf("port %0d: RXC stop detected and ended in window %0d (%0.3f to %0.3f us)", p, first,
                                   (ref_release_ns + first * 40960.0) / 1000.0, (ref_release_ns + (first + 1) * 40960.0) / 1000.0));
            end
    endfunction

    function automatic void check_sweep();
        string reached = "", gaps = "";
        int run;
        if (sweep_lane < 0)
            return;
        run = 0;
        for (int offset = sweep_first; offset <= sweep_last; offset++) begin
            if (sweep_hit.exists(offset)) begin
                reached = {reached, $sformatf(" %0d", offset)};
                run = 0;
            end else begin
                run++;
                if (run == 4)
                    gaps = {gaps, $sformatf(" %0d..%0d", offset - 3, offset)};
            end
        end
        if (sweep_aim >= sweep_first && sweep_aim <= sweep_last)
            fail($sformatf("sweep: %0d link resets, the aim stopped at %0d of %0d to %0d", sweep_pulses, sweep_aim,
                           sweep_first, sweep_last));
        else if (gaps != "")
            fail($sformatf("sweep: %0d link resets, no offset reached in%s", sweep_pulses, gaps));
        note($sformatf("sweep: %0d link resets reached offsets%s", sweep_pulses, reached));
    endfunction
`endif

    function automatic void link_events_report();
        check_status_polls();
`ifdef TB_PROBES
        check_sweep();
        check_rxc_windows();
`endif
    endfunction
