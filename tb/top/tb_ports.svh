    // phy models by port number
    function automatic void phy_schedule_down(int port, real start_ns, real end_ns);
        case (port)
            0: phy0.schedule_down(start_ns, end_ns);
            1: phy1.schedule_down(start_ns, end_ns);
            2: phy2.schedule_down(start_ns, end_ns);
            default: phy3.schedule_down(start_ns, end_ns);
        endcase
    endfunction

    function automatic void phy_stop_rxc_on_datagram(int port, int tag, int seq, real delay_ns, real for_ns);
        case (port)
            0: phy0.stop_rxc_on_datagram(tag, seq, delay_ns, for_ns);
            1: phy1.stop_rxc_on_datagram(tag, seq, delay_ns, for_ns);
            2: phy2.stop_rxc_on_datagram(tag, seq, delay_ns, for_ns);
            default: phy3.stop_rxc_on_datagram(tag, seq, delay_ns, for_ns);
        endcase
    endfunction

    function automatic void phy_send_arp(int port, int count);
        case (port)
            0: phy0.send_arp(count);
            1: phy1.send_arp(count);
            2: phy2.send_arp(count);
            default: phy3.send_arp(count);
        endcase
    endfunction

    function automatic int phy_arp_replies(int port);
        case (port)
            0: return phy0.arp_replies;
            1: return phy1.arp_replies;
            2: return phy2.arp_replies;
            default: return phy3.arp_replies;
        endcase
    endfunction

    function automatic void phy_disabled(int port, real start_ns, real end_ns);
        case (port)
            0: begin phy0.disabled_from_ns = start_ns; phy0.disabled_until_ns = end_ns; phy0.was_disabled = 1; end
            1: begin phy1.disabled_from_ns = start_ns; phy1.disabled_until_ns = end_ns; phy1.was_disabled = 1; end
            2: begin phy2.disabled_from_ns = start_ns; phy2.disabled_until_ns = end_ns; phy2.was_disabled = 1; end
            default: begin phy3.disabled_from_ns = start_ns; phy3.disabled_until_ns = end_ns; phy3.was_disabled = 1; end
        endcase
    endfunction

    // knobs whose action never came about, checked at the end
    string actions_due[$];

    function automatic void action_done(string name);
        foreach (actions_due[i])
            if (actions_due[i] == name) begin
                actions_due.delete(i);
                return;
            end
    endfunction

    task automatic wait_for_event(string text);
        task_wait waits[$];
        parse_waits(text, 0, waits);
        if (waits.size() != 1) begin
            fail($sformatf("'%s' is not one LINK:TAG:EVENT", text));
            return;
        end
        while (!event_seen(waits[0].link, waits[0].tag, waits[0].kind))
            #10;
    endtask

    // one ARP request, answered within 20 us
    task automatic expect_arp_reply(int port);
        int replies_before;
        replies_before = phy_arp_replies(port);
        phy_send_arp(port, 1);
        for (int step = 0; step < 200 && phy_arp_replies(port) == replies_before; step++)
            #100;
        if (phy_arp_replies(port) == replies_before)
            fail($sformatf("port %0d: ARP request for %s not answered within 20 us", port, card_ip_hex[port]));
    endtask

    // STATUS bit 4 + p and PORT_STATUS bit 5 against the port's expected state
    task automatic check_port_up(int port, bit up, string when);
        logic [31:0] words[$];
        bmc.read(16'h0001, 1, words);
        if (words[0][4 + port] != up)
            fail($sformatf("bmc: STATUS reads %08x while port %0d is %s, bit %0d should be %0d", words[0], port, when,
                           4 + port, up));
        bmc.read(16'h0010 + port, 1, words);
        if (words[0][5] != up || !words[0][0])
            fail($sformatf("bmc: PORT_STATUS%0d reads %08x while the port is %s, port up %0d and in-band link up expected",
                           port, words[0], when, up));
        note($sformatf("bmc: STATUS and PORT_STATUS%0d (%08x) read while port %0d is %s", port, words[0], port, when));
    endtask

    // Core reset from an event of a task. The write is shifted out ahead and its last
    // SCK edge waits for the event, so the reset starts about 50 ns after it.
    initial begin
        string text;
        real delay_ns = 0, hold_ns = 32000;
        int bits = 1;
        #1;
        if ($value$plusargs("reset_on=%s", text)) begin
            void'($value$plusargs("reset_on_delay_ns=%f", delay_ns));
            void'($value$plusargs("reset_on_bits=%h", bits));
            void'($value$plusargs("reset_on_hold_ns=%f", hold_ns));
            actions_due.push_back("reset_on");

            // the SPI port ignores a transaction that began before its own reset ended
            #30000;
            fork
                bmc.write(16'h0006, bits, -1, 1);
            join_none
            wait_for_event(text);
            #(delay_ns);
            bmc.go = 1;
            #100;
            action_done("reset_on");
            note($sformatf("bmc: RESET written with %04x %0.0f ns after %s, last SCK edge at %0.3f us", bits[15:0],
                           delay_ns, text, bmc.last_edge_ns / 1000.0));
            bmc.write(16'h0006, 0, bmc.last_edge_ns + hold_ns);
            note("bmc: RESET cleared");
        end
    end

    // PORT_ENABLE bit cleared in mid-traffic, STATUS and PORT_STATUS read while the port
    // is disabled and after it is enabled again, and an ARP request sent to it meanwhile
    initial begin
        real at_ns = -1, for_ns = 30000, number, disabled_ns;
        int port = -1, arp = 0;
        logic [31:0] words[$];
        #1;
        void'($value$plusargs("disable_port=%d", port));
        void'($value$plusargs("disable_arp=%d", arp));
        if ($value$plusargs("disable_at_us=%f", number)) at_ns = number * 1000;
        if ($value$plusargs("disable_for_us=%f", number)) for_ns = number * 1000;
        if (port >= 0 && at_ns >= 0) begin
            actions_due.push_back("disable_port");
            #(at_ns - bmc.write_ns() - 1000 - $realtime);
            bmc.write(16'h0005, 4'hF & ~(4'h1 << port), at_ns);
            disabled_ns = bmc.last_edge_ns;
            phy_disabled(port, disabled_ns, -1);
            note($sformatf("bmc: port %0d disabled, last SCK edge at %0.3f us", port, disabled_ns / 1000.0));
            #2000;
            if (arp > 0)
                phy_send_arp(port, arp);
            check_port_up(port, 0, "disabled");
            bmc.write(16'h0005, 4'hF, at_ns + for_ns);
            phy_disabled(port, disabled_ns, bmc.last_edge_ns);
            note($sformatf("bmc: port %0d enabled again, last SCK edge at %0.3f us", port, bmc.last_edge_ns / 1000.0));
            #10000;
            check_port_up(port, 1, "enabled again");
            bmc.read(16'h0002, 1, words);
            if (words[0][4 + port])
                fail($sformatf("bmc: ALERT reads %08x, the disable of port %0d set its down bit", words[0], port));
            action_done("disable_port");
        end
    end

    // New station MAC and card IP written while every port is enabled. Each port keeps the
    // old ones until its next enable, so the given port is disabled and enabled again after
    // an event, and the tasks held from then on see the new ones.
    initial begin
        string text, mac_text, ip_text, after = "";
        real at_ns = 60000, off_ns = 5000, number;
        int port = -1;
        logic [47:0] mac;
        logic [31:0] ip;
        logic [31:0] words[$];
        #1;
        if ($value$plusargs("station_port=%d", port)) begin
            actions_due.push_back("station_port");
            void'($value$plusargs("station_mac=%h", mac));
            void'($value$plusargs("station_ip=%h", ip));
            void'($value$plusargs("station_after=%s", after));
            if ($value$plusargs("station_at_us=%f", number)) at_ns = number * 1000;
            if ($value$plusargs("station_off_us=%f", number)) off_ns = number * 1000;
            #(at_ns - $realtime);
            bmc.write(16'h0008 + 2 * port, mac[31:0]);
            bmc.write(16'h0009 + 2 * port, {16'h0, mac[47:32]});
            bmc.write(16'h0004, ip);
            bmc.read(16'h0004, 1, words);
            if (words[0] != ip)
                fail($sformatf("bmc: CARD_IP reads %08x after a write of %08x", words[0], ip));
            bmc.read(16'h0008 + 2 * port, 2, words);
            if (words[0] != mac[31:0] || words[1] != {16'h0, mac[47:32]})
                fail($sformatf("bmc: MAC_LO%0d and MAC_HI%0d read %08x %08x after a write of %012x", port, port,
                               words[0], words[1], mac));
            note($sformatf("bmc: station MAC %012x of port %0d and card IP %08x written", mac, port, ip));

            // every port still answers for the old IP from its old MAC
            for (int p = 0; p < 4; p++)
                expect_arp_reply(p);

            wait_for_event(after);
            bmc.write(16'h0005, 4'hF & ~(4'h1 << port));
            note($sformatf("bmc: port %0d disabled after %s", port, after));
            #(off_ns);
            bmc.write(16'h0005, 4'hF);
            station_hex[port] = $sformatf("%012x", mac);
            card_ip_hex[port] = $sformatf("%08x", ip);
            note($sformatf("bmc: port %0d enabled again, now %s and %s", port, station_hex[port], card_ip_hex[port]));
            #5000;
            expect_arp_reply(port);
            hold_release = 1;
            note("held tasks released");
            action_done("station_port");
        end
    end

    // ALERT cleared and ALERT_MASK set once both links are up, before the held tasks start
    logic [12:0] alert_mask = 0;

    initial begin
        logic [31:0] words[$];
        #1;
        if ($value$plusargs("alert_mask=%h", alert_mask)) begin
            wait (link0.up && link1.up);
            #1000;
            bmc.write(16'h0003, alert_mask);
            bmc.write(16'h0002, 32'h1FFF);
            bmc.read(16'h0002, 2, words);
            if (words[0] != 0 || words[1] != alert_mask || bmc_alert_n !== 1'b1)
                fail($sformatf("bmc: ALERT %08x and ALERT_MASK %08x after the clear, bmc_alert_n %b", words[0], words[1],
                               bmc_alert_n));
            if (hold_release)
                fail("bmc: ALERT cleared after the held tasks were released");
            note($sformatf("bmc: ALERT cleared, ALERT_MASK %04x", alert_mask));
        end
    end

    // registers read at the end of a case
    task automatic check_port_registers();
        logic [31:0] words[$];
        logic [12:0] expect_alert;
        if ($value$plusargs("alert_expect=%h", expect_alert) && !bmc.busy) begin
            bmc.read(16'h0002, 1, words);
            if (words[0] != expect_alert)
                fail($sformatf("bmc: ALERT reads %08x at the end, %08x expected", words[0], expect_alert));
            if (bmc_alert_n !== !(|(expect_alert & alert_mask)))
                fail($sformatf("bmc: bmc_alert_n is %b with ALERT %08x and ALERT_MASK %04x", bmc_alert_n, words[0],
                               alert_mask));
            else
                note($sformatf("bmc: ALERT reads %08x, bmc_alert_n %b", words[0], bmc_alert_n));
        end
    endtask

    // LANE_STATUS read alone and in a burst of eight while a lane streams datagrams
    // a released lane keeps the link, port and tag of its last task, with bits 0 and 2 clear
    function automatic logic [31:0] lane_status_due(int lane, int ended[$]);
        logic [31:0] word = 0;
        foreach (tasks[i])
            if (tasks[i].lane == lane && tasks[i].open_time >= 0)
                word = tasks[i].final_state == -1
                    ? {16'(tasks[i].tag), 11'd0, 2'(tasks[i].port), lane inside {ended}, 1'(tasks[i].link), 1'b1}
                    : {16'(tasks[i].tag), 11'd0, 2'(tasks[i].port), 1'b0, 1'(tasks[i].link), 1'b0};
        return word;
    endfunction

    initial begin
        string text;
        int lane, after = 10, index = -1, key;
        int ended[$];
        logic [31:0] due[8], words[$];
        #1;
        if ($value$plusargs("lane_status_lane=%d", lane)) begin
            actions_due.push_back("lane_status_lane");
            void'($value$plusargs("lane_status_after=%d", after));
            if ($value$plusargs("lane_status_ended=%s", text))
                parse_ints(text, ended);
            foreach (tasks[i])
                if (index < 0 && tasks[i].lane == lane)
                    index = i;
            key = key_of(tasks[index].port, tasks[index].tag, lane);
            while (!(received_count.exists(key) && received_count[key] >= after
                     && (tasks[index].link == 0 ? link0.lane_state[lane] == LANE_OPEN && link0.lane_tag[lane] == tasks[index].tag
                                                : link1.lane_state[lane] == LANE_OPEN && link1.lane_tag[lane] == tasks[index].tag)))
                #100;
            foreach (due[l])
                due[l] = lane_status_due(l, ended);
            note($sformatf("lane %0d reports %04x OPEN after %0d datagrams, LANE_STATUS read", lane, tasks[index].tag,
                           received_count[key]));
            bmc.read(16'h0020 + lane, 1, words);
            if (words[0] != due[lane])
                fail($sformatf("bmc: LANE_STATUS%0d reads %08x alone, %08x expected", lane, words[0], due[lane]));
            bmc.read(16'h0020, 8, words);
            foreach (due[l])
                if (words[l] != due[l])
                    fail($sformatf("bmc: LANE_STATUS%0d reads %08x in a burst, %08x expected", l, words[l], due[l]));
            foreach (due[l])
                if (due[l] != lane_status_due(l, ended))
                    fail($sformatf("lane %0d changed owner during the LANE_STATUS reads, so the case missed its window", l));
            note("bmc: LANE_STATUS words checked");
            action_done("lane_status_lane");
        end
    end

    // port down once the lanes' datagram counts (0x0208) show every datagram closed
    initial begin
        string text;
        int counts[$], port = 0;
        real for_ns = 10000, number;
        logic [31:0] words[$];
        bit closed;
        #1;
        void'($value$plusargs("closed_port=%d", port));
        if ($value$plusargs("closed_down_us=%f", number)) for_ns = number * 1000;
        if ($value$plusargs("closed_counts=%s", text)) begin
            actions_due.push_back("closed_counts");
            parse_ints(text, counts);
            wait (link0.up && link1.up);
            closed = 0;
            while (!closed) begin
                #2000;
                closed = 1;
                for (int i = 0; i + 1 < counts.size(); i += 2) begin
                    bmc.read(16'h0208 + 16'h10 * counts[i], 1, words);
                    closed &= words[0] >= counts[i + 1];
                end
            end
            note($sformatf("bmc: datagram counts %s reached, port %0d goes down", text, port));
            phy_schedule_down(port, $realtime, $realtime + for_ns);
            action_done("closed_counts");
        end
    end

    // A task reported DONE or ERROR must have had every datagram delivered. A frame lost
    // on the wire is excused only if the lane was released after the frame had ended and
    // the frame ended within down_grace_ns of the link going down, because the card learns
    // of the down through the in-band status only that much later. The release time is
    // known only to the sweep's probe.
    real down_grace_ns = 0;
    real release_seen[int];

    initial
        void'($value$plusargs("down_grace_ns=%f", down_grace_ns));

    bit delivered_checked = 0;

    function automatic void check_delivered();
        if (delivered_checked)
            return;
        delivered_checked = 1;
        foreach (tasks[i])
            if (tasks[i].final_state == LANE_DONE || tasks[i].final_state == LANE_ERROR) begin
                int key;
                key = key_of(tasks[i].port, tasks[i].tag, tasks[i].lane);
                if (lost_count.exists(key)) begin
                    if (lost_end[key] - lost_down[key] <= down_grace_ns && release_seen.exists(key)
                        && release_seen[key] >= lost_end[key] - 10)
                        note($sformatf("task %s (%04x): datagram lost %0.0f ns after the link went down and released %0.0f ns after its end, within the grace",
                                       tasks[i].name, tasks[i].tag, lost_end[key] - lost_down[key],
                                       release_seen[key] - lost_end[key]));
                    else
                        fail($sformatf("task %s (%04x) reported %s at %0.3f us, %0d datagrams lost on port %0d, the last one ending %0.3f us after the link went down at %0.3f us",
                                       tasks[i].name, tasks[i].tag, state_name(tasks[i].final_state),
                                       tasks[i].final_time / 1000.0, lost_count[key], tasks[i].port,
                                       (lost_end[key] - lost_down[key]) / 1000.0, lost_down[key] / 1000.0));
                end
                if (expected.exists(key) && expected[key].size() > 0)
                    fail($sformatf("task %s (%04x) reported %s at %0.3f us, %0d datagrams never sent, the first %s",
                                   tasks[i].name, tasks[i].tag, state_name(tasks[i].final_state),
                                   tasks[i].final_time / 1000.0, expected[key].size(),
                                   describe_header(expected[key][0].payload, 0)));
                check_rxc_ran(tasks[i]);
            end
    endfunction

    // A task reported DONE or ERROR must have had its port's RXC running from the start of
    // its last frame to release_guard_ns after its end. Only a stop that the monitor always
    // detects counts, 2.1 us without an edge (50 clk_ref cycles and the sampling of RXC
    // divided by 32).
    real release_guard_ns = 248;
    localparam real RXC_DETECTED_NS = 2100;

    initial
        void'($value$plusargs("release_guard_ns=%f", release_guard_ns));

    function automatic void check_rxc_ran(task_info info);
        int key, last, port;
        real start, finish, stop, restart;
        key = key_of(info.port, info.tag, info.lane);
        last = info.datagrams - 1;
        port = info.port;
        foreach (rxc_sweep_index[n])
            if (tasks[rxc_sweep_index[n]] == info)
                return;
        if (!datagram_end.exists(key) || !datagram_end[key].exists(last) || !datagram_start[key].exists(last))
            return;
        start = datagram_start[key][last];
        finish = datagram_end[key][last];
        foreach (rxc_stop_edge[port][j]) begin
            stop = rxc_stop_edge[port][j];
            restart = j < rxc_restart_edge[port].size() ? rxc_restart_edge[port][j] : $realtime;
            if (restart - stop >= RXC_DETECTED_NS && stop <= finish + release_guard_ns && restart > start)
                fail($sformatf("task %s (%04x) reported %s at %0.3f us, RXC of port %0d stopped %s the end of its last frame at %0.3f us, for %0.2f us",
                               info.name, info.tag, state_name(info.final_state), info.final_time / 1000.0, port,
                               from_end(stop, finish), finish / 1000.0, (restart - stop) / 1000.0));
        end
    endfunction

    // RXC stop swept around the end of the last frame of each task of one lane, one stop per
    // task at the offsets of rxc_sweep_offsets_ns, each lasting the next of rxc_sweep_for_us.
    // After each stop the lane's next task waits until STATUS shows the port up again. Tasks
    // beyond the offsets run without a stop.
    int rxc_sweep_lane = -1, rxc_sweep_port = 2;
    real rxc_sweep_offsets[$];
    real rxc_sweep_for[$];
    real rxc_sweep_done_ns = 355;
    real rxc_sweep_abort_ns = 100000;
    int rxc_sweep_index[$];
    real rxc_sweep_aimed[$];
    real rxc_sweep_stop[$];
    real rxc_sweep_restart[$];

    initial begin
        string text;
        real number;
        int order[$];
        logic [31:0] words[$];
        #1;
        void'($value$plusargs("rxc_sweep_port=%d", rxc_sweep_port));
        void'($value$plusargs("rxc_sweep_done_ns=%f", rxc_sweep_done_ns));
        if ($value$plusargs("abort_within_us=%f", number)) rxc_sweep_abort_ns = number * 1000;
        rxc_sweep_offsets = '{-1560, -1200, -900, -600, -400, -250, -150, -100, -60, -30, -10, 0, 10, 30, 60, 100, 150,
                              200, 220, 230, 240, 248, 256, 265, 280, 300, 320, 340, 355, 400, 520, 600};
        rxc_sweep_for = '{5, 6, 7, 8, 9, 10};
        if ($value$plusargs("rxc_sweep_offsets_ns=%s", text))
            parse_reals(text, rxc_sweep_offsets);
        if ($value$plusargs("rxc_sweep_for_us=%s", text))
            parse_reals(text, rxc_sweep_for);
        if ($value$plusargs("rxc_sweep_lane=%d", rxc_sweep_lane)) begin
            actions_due.push_back("rxc_sweep_lane");
            foreach (tasks[i])
                if (tasks[i].lane == rxc_sweep_lane && tasks[i].port == rxc_sweep_port)
                    order.push_back(i);
            if (order.size() <= rxc_sweep_offsets.size())
                fail($sformatf("rxc sweep: %0d tasks on lane %0d for %0d offsets and the last task without a stop",
                               order.size(), rxc_sweep_lane, rxc_sweep_offsets.size()));
            foreach (rxc_sweep_offsets[n]) begin
                int i, stops;
                real for_ns, up_wait;
                if (n + 1 >= order.size())
                    break;
                i = order[n];
                for_ns = rxc_sweep_for[n % rxc_sweep_for.size()] * 1000;
                stops = rxc_stop_edge[rxc_sweep_port].size();
                phy_stop_rxc_on_datagram(rxc_sweep_port, tasks[i].tag, tasks[i].datagrams - 1, rxc_sweep_offsets[n], for_ns);

                // the lane's next OPEN waits from the task's own OPEN until the port is up again
                while (!event_seen(tasks[i].link, tasks[i].tag, EVENT_SENT))
                    #100;
                lane_opens_held[rxc_sweep_lane] = 1;
                while (rxc_restart_edge[rxc_sweep_port].size() <= stops)
                    #100;
                rxc_sweep_index.push_back(i);
                rxc_sweep_aimed.push_back(rxc_sweep_offsets[n]);
                rxc_sweep_stop.push_back(rxc_stop_edge[rxc_sweep_port][stops]);
                rxc_sweep_restart.push_back(rxc_restart_edge[rxc_sweep_port][stops]);
                #40000;
                words = '{0};
                for (up_wait = 0; up_wait < 150000 && !words[0][4 + rxc_sweep_port]; up_wait += 10500)
                    bmc.read(16'h0001, 1, words);
                if (!words[0][4 + rxc_sweep_port]) begin
                    fail($sformatf("rxc sweep: port %0d still down %0.1f us after RXC restarted at %0.3f us", rxc_sweep_port,
                                   ($realtime - rxc_sweep_restart[n]) / 1000.0, rxc_sweep_restart[n] / 1000.0));
                    break;
                end
                lane_opens_held[rxc_sweep_lane] = 0;
            end
            action_done("rxc_sweep_lane");
        end
    end

    // Each stop must land within 10 ns of its aim, measured from the end of the task's last
    // frame at the phy to RXC's last edge, and the lowest offset must reach the middle of
    // that frame. A stop up to release_guard_ns after the end must abort the task (18)
    // within abort_within_us, and one from rxc_sweep_done_ns must leave it DONE.
    function automatic void check_rxc_sweep();
        real lowest = 1e9, lowest_half = 0;
        int aborted = 0, done = 0;
        if (rxc_sweep_lane < 0)
            return;
        foreach (rxc_sweep_index[n]) begin
            task_info info;
            int key, last;
            real finish, offset, half_frame;
            string where;
            info = tasks[rxc_sweep_index[n]];
            key = key_of(info.port, info.tag, info.lane);
            last = info.datagrams - 1;
            if (!datagram_end.exists(key) || !datagram_end[key].exists(last)) begin
                fail($sformatf("rxc sweep: task %04x, its last frame never reached the phy", info.tag));
                continue;
            end
            finish = datagram_end[key][last];
            offset = rxc_sweep_stop[n] - finish;
            half_frame = (finish - datagram_start[key][last]) / 2;
            where = $sformatf("RXC stopped %s the end of its last frame", from_end(rxc_sweep_stop[n], finish));
            note($sformatf("rxc sweep: task %04x, %s (aimed %0.0f, end due %0.3f ns off) for %0.2f us, %s code %0d at %0.3f us, %0d delivered",
                           info.tag, where, rxc_sweep_aimed[n],
                           datagram_end_due[key][last] - finish, (rxc_sweep_restart[n] - rxc_sweep_stop[n]) / 1000.0,
                           state_name(info.final_state), info.final_code, info.final_time / 1000.0,
                           received_count.exists(key) ? received_count[key] : 0));
            if (offset - rxc_sweep_aimed[n] > 10 || offset - rxc_sweep_aimed[n] < -10)
                fail($sformatf("rxc sweep: task %04x, %s, %0.0f ns aimed", info.tag, where, rxc_sweep_aimed[n]));
            if (offset < lowest) begin
                lowest = offset;
                lowest_half = half_frame;
            end
            if (info.final_state == LANE_ABORTED && info.final_time - rxc_sweep_stop[n] > rxc_sweep_abort_ns)
                fail($sformatf("rxc sweep: task %04x reported ABORTED %0.1f us after RXC stopped", info.tag,
                               (info.final_time - rxc_sweep_stop[n]) / 1000.0));
            if (offset <= release_guard_ns) begin
                if (info.final_state != LANE_ABORTED || info.final_code != 18)
                    fail($sformatf("rxc sweep: task %04x ended %s code %0d at %0.3f us, %s, ABORTED 18 required",
                                   info.tag, state_name(info.final_state), info.final_code, info.final_time / 1000.0, where));
            end else if (offset >= rxc_sweep_done_ns && info.final_state != LANE_DONE)
                fail($sformatf("rxc sweep: task %04x ended %s code %0d, %s, DONE required", info.tag,
                               state_name(info.final_state), info.final_code, where));
            else if (info.final_state != LANE_DONE && !(info.final_state == LANE_ABORTED && info.final_code == 18))
                fail($sformatf("rxc sweep: task %04x ended %s code %0d, DONE or ABORTED 18 expected", info.tag,
                               state_name(info.final_state), info.final_code));
            if (info.final_state == LANE_ABORTED)
                aborted++;
            if (info.final_state == LANE_DONE)
                done++;
        end
        foreach (tasks[i])
            if (tasks[i].lane == rxc_sweep_lane && tasks[i].port == rxc_sweep_port && !(i inside {rxc_sweep_index})
                && tasks[i].final_state != LANE_DONE)
                fail($sformatf("rxc sweep: task %04x ended %s code %0d without an RXC stop, DONE required", tasks[i].tag,
                               state_name(tasks[i].final_state), tasks[i].final_code));
        if (rxc_sweep_index.size() < rxc_sweep_offsets.size())
            fail($sformatf("rxc sweep: %0d of %0d stops made", rxc_sweep_index.size(), rxc_sweep_offsets.size()));
        else if (lowest > -lowest_half + 10)
            fail($sformatf("rxc sweep: the lowest stop came %0.0f ns before the end of a frame of %0.0f ns, short of its middle",
                           -lowest, 2 * lowest_half));
        note($sformatf("rxc sweep: %0d stops, %0d tasks ABORTED and %0d DONE", rxc_sweep_index.size(), aborted, done));
    endfunction

`ifdef TB_PROBES
    // Port down swept around the release of each task of one lane, in steps of
    // down_sweep_step_ns. The first task runs without a fault and gives the delay from the
    // controller's END frame to the release. Each later task takes the first offset not
    // yet reached. An offset is exact when the release came before the down, and
    // otherwise predicted from the last measured delay.
    int down_sweep_lane = -1, down_sweep_port = 1;
    real down_sweep_from_ns = -400, down_sweep_to_ns = 800, down_sweep_step_ns = 10, down_sweep_down_ns = 1000;
    real down_sweep_releases[$];
    bit down_sweep_covered[];
    int down_sweep_index[$];
    real down_sweep_offset[$];
    bit down_sweep_exact[$];
    real down_sweep_delays[$];

    always @(posedge dut.clk_core)
        if (down_sweep_lane >= 0 && !dut.rst_core && dut.lane_release[down_sweep_lane])
            down_sweep_releases.push_back($realtime);

    function automatic real release_after(real when);
        foreach (down_sweep_releases[i])
            if (down_sweep_releases[i] > when)
                return down_sweep_releases[i];
        return -1;
    endfunction

    initial begin
        real number, delay, t_end, t_down, t_release, target, offset;
        int bin, first;
        int order[$];
        #1;
        void'($value$plusargs("down_sweep_port=%d", down_sweep_port));
        void'($value$plusargs("down_sweep_from_ns=%f", down_sweep_from_ns));
        void'($value$plusargs("down_sweep_to_ns=%f", down_sweep_to_ns));
        void'($value$plusargs("down_sweep_step_ns=%f", down_sweep_step_ns));
        void'($value$plusargs("down_sweep_down_ns=%f", down_sweep_down_ns));
        if ($value$plusargs("down_sweep_lane=%d", down_sweep_lane)) begin
            down_sweep_covered = new[int'((down_sweep_to_ns - down_sweep_from_ns) / down_sweep_step_ns) + 1];
            foreach (tasks[i])
                if (tasks[i].lane == down_sweep_lane && tasks[i].port == down_sweep_port)
                    order.push_back(i);
            delay = -1;
            foreach (order[n]) begin
                int i;
                i = order[n];
                while (tasks[i].end_time < 0)
                    #100;
                t_end = tasks[i].end_time;
                first = -1;
                foreach (down_sweep_covered[b])
                    if (first < 0 && !down_sweep_covered[b])
                        first = b;

                // no fault: calibration, or every offset reached
                if (delay < 0 || first < 0) begin
                    for (int step = 0; step < 2000 && release_after(t_end) < 0; step++)
                        #100;
                    if (release_after(t_end) >= 0) begin
                        delay = release_after(t_end) - t_end;
                        down_sweep_delays.push_back(delay);
                    end
                    continue;
                end

                target = down_sweep_from_ns + first * down_sweep_step_ns;
                t_down = t_end + delay + target;
                if (t_down <= $realtime)
                    t_down = $realtime + 1;
                phy_schedule_down(down_sweep_port, t_down, t_down + down_sweep_down_ns);
                for (int step = 0; step < 2000 && (release_after(t_end) < 0 || $realtime < t_down + down_sweep_down_ns); step++)
                    #100;
                t_release = release_after(t_end);
                if (t_release >= 0)
                    release_seen[key_of(tasks[i].port, tasks[i].tag, tasks[i].lane)] = t_release;
                if (t_release >= 0 && t_release <= t_down) begin
                    offset = t_down - t_release;
                    delay = t_release - t_end;
                    down_sweep_delays.push_back(delay);
                    down_sweep_exact.push_back(1);
                end else begin
                    offset = t_down - (t_end + delay);
                    down_sweep_exact.push_back(0);
                end
                bin = int'($floor((offset - down_sweep_from_ns) / down_sweep_step_ns + 0.5));
                if (bin >= 0 && bin < down_sweep_covered.size())
                    down_sweep_covered[bin] = 1;
                down_sweep_index.push_back(i);
                down_sweep_offset.push_back(offset);
            end
        end
    end

    // Every offset must be reached, the lowest must end ABORTED and the highest DONE with
    // its datagram delivered, so that the range holds the whole change from one to the other.
    function automatic void check_down_sweep();
        int missed = 0, low = -1, high = -1, incomplete = 0;
        real spread_low = 1e9, spread_high = -1e9, incomplete_low = 1e9, incomplete_high = -1e9;
        if (down_sweep_lane < 0)
            return;
        foreach (down_sweep_offset[n]) begin
            task_info info;
            int key;
            info = tasks[down_sweep_index[n]];
            key = key_of(info.port, info.tag, info.lane);
            note($sformatf("sweep: task %04x, port down %0.0f ns %s the release (%s), %s code %0d, %0d delivered, %0d lost on the wire",
                           info.tag, down_sweep_offset[n] < 0 ? -down_sweep_offset[n] : down_sweep_offset[n],
                           down_sweep_offset[n] < 0 ? "before" : "after", down_sweep_exact[n] ? "measured" : "predicted",
                           state_name(info.final_state), info.final_code,
                           received_count.exists(key) ? received_count[key] : 0, lost_count.exists(key) ? lost_count[key] : 0));
            if ((info.final_state == LANE_DONE || info.final_state == LANE_ERROR)
                && (lost_count.exists(key) || (expected.exists(key) && expected[key].size() > 0))) begin
                incomplete++;
                incomplete_low = down_sweep_offset[n] < incomplete_low ? down_sweep_offset[n] : incomplete_low;
                incomplete_high = down_sweep_offset[n] > incomplete_high ? down_sweep_offset[n] : incomplete_high;
            end
            if (low < 0 || down_sweep_offset[n] < down_sweep_offset[low])
                low = n;
            if (high < 0 || down_sweep_offset[n] > down_sweep_offset[high])
                high = n;
        end
        foreach (down_sweep_delays[n]) begin
            spread_low = down_sweep_delays[n] < spread_low ? down_sweep_delays[n] : spread_low;
            spread_high = down_sweep_delays[n] > spread_high ? down_sweep_delays[n] : spread_high;
        end
        foreach (down_sweep_covered[b])
            if (!down_sweep_covered[b]) begin
                if (missed == 0)
                    fail($sformatf("sweep: offset %0.0f ns never reached", down_sweep_from_ns + b * down_sweep_step_ns));
                missed++;
            end
        note($sformatf("sweep: %0d downs, %0d of %0d offsets from %0.0f to %0.0f ns reached, release %0.1f to %0.1f ns after the END frame",
                       down_sweep_offset.size(), down_sweep_covered.size() - missed, down_sweep_covered.size(), down_sweep_from_ns, down_sweep_to_ns,
                       spread_low, spread_high));
        if (incomplete > 0)
            note($sformatf("sweep: %0d tasks reported DONE without every datagram, port down from %0.0f to %0.0f ns after the release",
                           incomplete, incomplete_low, incomplete_high));
        if (low < 0)
            return;
        if (tasks[down_sweep_index[low]].final_state != LANE_ABORTED)
            fail($sformatf("sweep: the lowest offset (%0.0f ns) ended %s, so the range starts inside the hazard",
                           down_sweep_offset[low], state_name(tasks[down_sweep_index[low]].final_state)));
        if (tasks[down_sweep_index[high]].final_state != LANE_DONE)
            fail($sformatf("sweep: the highest offset (%0.0f ns) ended %s, so the range ends inside the hazard",
                           down_sweep_offset[high], state_name(tasks[down_sweep_index[high]].final_state)));
    endfunction
`endif

    // A held RESET write still waits for its event, so the BMC is busy and no register is read.
    function automatic void check_port_actions();
        foreach (actions_due[i])
            fail($sformatf("+%s given, but its action never came about, so the case missed its window", actions_due[i]));
        actions_due.delete();
    endfunction

    function automatic void check_port_cases();
        check_delivered();
        check_rxc_sweep();
`ifdef TB_PROBES
        check_down_sweep();
        check_loss_sweep();
`else
        if ($test$plusargs("down_sweep_lane"))
            fail("+down_sweep_lane needs the probes (TB_PROBES)");
        if ($test$plusargs("loss_sweep_lanes"))
            fail("+loss_sweep_lanes needs the probes (TB_PROBES)");
`endif
    endfunction
