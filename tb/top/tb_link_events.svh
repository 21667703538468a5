    // BMC reads of STATUS, with every port's transitions to down against its faults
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
                #(status_poll_ns);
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
            if (now_reset && !link_reset_last[n])
                link_reset_ns[n] = $realtime;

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
`endif
    endfunction
