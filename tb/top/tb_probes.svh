    // Core reset around an OPEN of link 0, through RESET. The write is shifted out ahead
    // and its last SCK edge waits for the OPEN. Without a delay both sides of the frame port
    // are forced idle from the OPEN's first transmission, so the OPEN is accepted by link_rx
    // and stays in its buffer until the reset is held, and the reset is released
    // core_reset_ns later. With a delay a 16-cycle pulse comes that long after the OPEN's
    // first word, so that the reset ends while link 0 commits the OPEN.
    int reset_open_tag = -1;
    real reset_open_delay_ns = -1;
    real core_reset_ns = 10000;

    initial begin
        void'($value$plusargs("reset_open_delay_ns=%f", reset_open_delay_ns));
        void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
        if ($value$plusargs("reset_open_tag=%h", reset_open_tag)) begin
            #30000;
            fork
                bmc.write(16'h0006, reset_open_delay_ns >= 0 ? 32'h0100 : 32'h0001, -1, 1);
            join_none
            while (!event_seen(0, reset_open_tag, EVENT_SENT))
                @(posedge dut.clk_core);
            if (reset_open_delay_ns >= 0) begin
                #(reset_open_delay_ns);
                bmc.go = 1;
                note($sformatf("bmc: core reset pulse %0.0f ns after the OPEN %04x started", reset_open_delay_ns,
                               reset_open_tag));
            end else begin
                force dut.fr_valid[0] = 1'b0;
                force dut.fr_ready[0] = 1'b0;
                note($sformatf("link0 frame port held for OPEN %04x", reset_open_tag));
                while (!event_seen(0, reset_open_tag, EVENT_ACKED))
                    @(posedge dut.clk_core);
                bmc.go = 1;
                note("OPEN acknowledged by link0, core reset held through RESET");
                while (!dut.rst_core)
                    @(posedge dut.clk_core);
                release dut.fr_valid[0];
                release dut.fr_ready[0];
                bmc.write(16'h0006, 32'h0000, $realtime + core_reset_ns);
                note("bmc: core reset released");
            end
        end
    end

    // no transfer while the logic behind a port is in reset, and the first one after it
    int core_cycle = 0;
    int core_release_cycle = -1;
    bit core_was_reset = 0;
    bit first_frame_seen = 1;
    bit first_lane_seen = 1;
    bit first_return_seen = 1;

    always @(posedge dut.clk_core) begin
        core_cycle++;
        if (dut.rst_core) begin
            if (|(dut.fr_valid & dut.fr_ready))
                fail("frame accepted from link_rx while the core is in reset");
            if (|dut.in_valid)
                fail("lane input accepted while the core is in reset");
            if (|(dut.rq_valid & dut.rq_ready))
                fail("return queue entry accepted while the core is in reset");
            core_was_reset = 1;
        end else if (core_was_reset) begin
            core_was_reset = 0;
            core_release_cycle = core_cycle;
            first_frame_seen = 0;
            first_lane_seen = 0;
            first_return_seen = 0;
            note($sformatf("core reset ends, link frames waiting: %b", dut.fr_valid));
        end
        if (!dut.rst_core && core_release_cycle > 0) begin
            if (!first_frame_seen && |(dut.fr_valid & dut.fr_ready)) begin
                first_frame_seen = 1;
                note($sformatf("first link frame beat %0d core cycles after the core reset", core_cycle - core_release_cycle));
            end
            if (!first_lane_seen && |dut.in_valid) begin
                first_lane_seen = 1;
                note($sformatf("first lane input beat %0d core cycles after the core reset", core_cycle - core_release_cycle));
            end
            if (!first_return_seen && |(dut.rq_valid & dut.rq_ready)) begin
                first_return_seen = 1;
                note($sformatf("first return queue entry %0d core cycles after the core reset", core_cycle - core_release_cycle));
            end
        end
    end

    always @(posedge dut.clk_tx)
        if (dut.rst_tx && (|dut.rd_desc_pop || |dut.rd_data_pop))
            fail("result FIFO read while the tx domain is in reset");

    // front end input per lane: words taken, cycles offered but refused
    int probe_lanes[$];
    bit probe_strict = 0;
    int lane_words[8], lane_bytes[8], lane_stalls[8], lane_held[8];
    real lane_first[8], lane_last[8];

    initial begin
        string text;
        int value;
        if ($value$plusargs("probe_lanes=%s", text))
            parse_ints(text, probe_lanes);
        if ($value$plusargs("probe_strict=%d", value))
            probe_strict = value != 0;
        foreach (lane_first[l]) begin
            lane_first[l] = -1;
            lane_last[l] = -1;
        end
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane_probe
        always @(posedge dut.clk_core)
            if (!dut.rst_core && dut.g_lane[l].lane.lf_valid) begin
                if (dut.g_lane[l].lane.lf_ready) begin
                    if (lane_first[l] < 0)
                        lane_first[l] = $realtime;
                    lane_last[l] = $realtime;
                    lane_words[l]++;
                    lane_bytes[l] += dut.g_lane[l].lane.lf_bytes;
                end else
                    lane_stalls[l]++;
            end

        // refusals that come from the predicate checker behind the front end
        always @(posedge dut.clk_core)
            if (!dut.rst_core && dut.g_lane[l].lane.tf_valid && !dut.g_lane[l].lane.tf_ready)
                lane_held[l]++;
    end

    function automatic void probe_report();
        foreach (probe_lanes[i]) begin
            int l;
            real span;
            l = probe_lanes[i];
            span = lane_last[l] - lane_first[l];
            if (lane_words[l] == 0 || span <= 0) begin
                fail($sformatf("lane %0d: front end took no input", l));
                continue;
            end
            note($sformatf("lane %0d: front end took %0d words (%0d bytes) in %0.1f us, %0.3f words per core cycle, %0.1f MB/s, %0d refused cycles, %0d cycles held by the predicate checker",
                           l, lane_words[l], lane_bytes[l], span / 1000.0, lane_words[l] / (span / 10.0),
                           lane_bytes[l] / span * 1000.0, lane_stalls[l], lane_held[l]));
            if (probe_strict && lane_stalls[l] > 0)
                fail($sformatf("lane %0d: front end refused input on %0d cycles", l, lane_stalls[l]));
        end
    endfunction

    // port and link status changes, for the log
    always @(dut.port_down)
        if (!dut.rst_core)
            note($sformatf("port down flags %b", dut.port_down));

    always @(dut.link_lost)
        if (!dut.rst_core)
            note($sformatf("link lost flags %b", dut.link_lost));

    // the first link cycle after a link reset already carries the controller's words
    bit [1:0] link_first = 0;

    always @(posedge dut.link0_sclk) begin
        if (dut.link0_sclk_rst)
            link_first[0] = 1;
        else if (link_first[0]) begin
            link_first[0] = 0;
            note($sformatf("link0 reset ends, first cycle captures %09h", dut.link0_rx_q));
        end
    end

    always @(posedge dut.link1_sclk) begin
        if (dut.link1_sclk_rst)
            link_first[1] = 1;
        else if (link_first[1]) begin
            link_first[1] = 0;
            note($sformatf("link1 reset ends, first cycle captures %09h", dut.link1_rx_q));
        end
    end

    // no staging into a port while its share of clk_tx is in reset, and the first RXC
    // cycle after a port reset
    bit [3:0] port_first = 0;

    for (genvar p = 0; p < 4; p++) begin : g_port_probe
        always @(posedge dut.clk_tx)
            if (dut.ports.g_port[p].rst_port && dut.ports.stage_we[p])
                fail($sformatf("port %0d staged a word while in reset", p));

        always @(posedge dut.rxc[p]) begin
            if (dut.ports.g_port[p].rst_rxc)
                port_first[p] = 1;
            else if (port_first[p] && $realtime > 20000) begin
                port_first[p] = 0;
                note($sformatf("port %0d reset ends, first RXC cycle takes RX_DV %0d and %02h", p,
                               dut.ports.g_port[p].rx_dv, dut.ports.g_port[p].rx_data));
            end else
                port_first[p] = 0;
        end
    end

    // link 0 stopped shortly after a lane's release, before the controller can have seen it
    int stop_release_lane = -1;
    real stop_release_ns = 300;

    initial begin
        void'($value$plusargs("stop_release_ns=%f", stop_release_ns));
        if ($value$plusargs("stop_release_lane=%d", stop_release_lane)) begin
            @(posedge dut.clk_core iff !dut.rst_core && dut.lane_release[stop_release_lane]);
            link0.stop_at_ns = $realtime + stop_release_ns;
            note($sformatf("lane %0d released, link0 clock stops in %0.0f ns", stop_release_lane, stop_release_ns));
        end
    end

    // a lane is opened again only after its previous task was released
    bit lane_owned[8];
    real lane_open_time[8], lane_release_time[8];

    always @(posedge dut.clk_core) begin
        for (int l = 0; l < 8; l++) begin
            if (dut.rst_core)
                lane_owned[l] = 0;
            else begin
                if (dut.lane_release[l]) begin
                    lane_owned[l] = 0;
                    lane_release_time[l] = $realtime;
                end
                if (dut.task_open[l]) begin
                    if (lane_owned[l])
                        fail($sformatf("lane %0d opened at %0.3f us while the task opened at %0.3f us is not released",
                                       l, $realtime / 1000.0, lane_open_time[l] / 1000.0));
                    lane_owned[l] = 1;
                    lane_open_time[l] = $realtime;
                end
            end
        end
    end

    // a lane whose result FIFO must be full at the fault, and the time of each lane's
    // first abort datagram (code 16) written into its reserved slot after the fault
    int full_lane = -1;
    real slot_fault_ns = -1, slot_limit_ns = -1;
    real abort_slot_ns[8];
    int fault_desc_used[8];
    bit fault_room[8], fault_held[8], fault_seen[8];

    initial begin
        real number;
        void'($value$plusargs("full_lane=%d", full_lane));
        if ($value$plusargs("fault_at_us=%f", number)) slot_fault_ns = number * 1000;
        if ($value$plusargs("abort_within_us=%f", number)) slot_limit_ns = number * 1000;
        foreach (abort_slot_ns[l])
            abort_slot_ns[l] = -1;
    end

    for (genvar l = 0; l < 8; l++) begin : g_slot_probe
        always @(posedge dut.clk_core) begin
            if (slot_fault_ns >= 0 && !fault_seen[l] && $realtime >= slot_fault_ns) begin
                fault_seen[l] = 1;
                fault_desc_used[l] = dut.g_lane[l].lane.predicate_checker.desc_used;
                fault_room[l] = dut.g_lane[l].lane.predicate_checker.room;
                fault_held[l] = dut.g_lane[l].lane.tf_valid && !dut.g_lane[l].lane.tf_ready;
            end
            if (!dut.rst_core && slot_fault_ns >= 0 && $realtime >= slot_fault_ns && abort_slot_ns[l] < 0
                && dut.g_lane[l].lane.predicate_checker.close_en
                && dut.g_lane[l].lane.predicate_checker.close_desc[22]
                && dut.g_lane[l].lane.predicate_checker.last_error
                && dut.g_lane[l].lane.predicate_checker.last_code == 8'd16)
                abort_slot_ns[l] = $realtime;
        end
    end

    // The lane holds its input once five descriptors are in use or the row data ring is
    // full, so either counts as a full result FIFO.
    function automatic void check_full_lane();
        int l;
        if (full_lane < 0)
            return;
        l = full_lane;
        if (!fault_seen[l]) begin
            fail($sformatf("lane %0d: no fault time given, result FIFO not sampled", l));
            return;
        end
        if ((fault_room[l] && fault_desc_used[l] < 5) || !fault_held[l])
            fail($sformatf("lane %0d: result FIFO not full at the fault (%0d descriptors, room %0d, input held %0d)", l,
                           fault_desc_used[l], fault_room[l], fault_held[l]));
        else
            note($sformatf("lane %0d: result FIFO full at the fault (%0d descriptors, room %0d), input held", l,
                           fault_desc_used[l], fault_room[l]));
        if (abort_slot_ns[l] < 0)
            fail($sformatf("lane %0d: no abort datagram written into the reserved slot after the fault", l));
        else if (slot_limit_ns > 0 && abort_slot_ns[l] - slot_fault_ns > slot_limit_ns)
            fail($sformatf("lane %0d: abort datagram written into the reserved slot %0.1f us after the fault", l,
                           (abort_slot_ns[l] - slot_fault_ns) / 1000.0));
        else
            note($sformatf("lane %0d: abort datagram written into the reserved slot %0.1f us after the fault", l,
                           (abort_slot_ns[l] - slot_fault_ns) / 1000.0));
    endfunction

    // Port disabled after a run of distributor beats into a lane, so that the abort meets
    // words of the task on their way into the lane. The force stands in for a PORT_ENABLE
    // write that lands in that cycle.
    int busy_abort_lane = -1, busy_abort_port = 1, busy_abort_beats = 8, busy_abort_window = 4;
    real busy_abort_after_ns = 0, busy_abort_for_ns = 20000;
    real busy_disable_ns = -1, busy_pulse_ns = -1;
    int busy_beat_cycle = -1, busy_pulse_cycle = -1, busy_pulse_code = -1, busy_beats_after = 0;

    initial begin
        real number;
        int run;
        void'($value$plusargs("busy_abort_port=%d", busy_abort_port));
        void'($value$plusargs("busy_abort_beats=%d", busy_abort_beats));
        void'($value$plusargs("busy_abort_window=%d", busy_abort_window));
        if ($value$plusargs("busy_abort_after_us=%f", number)) busy_abort_after_ns = number * 1000;
        if ($value$plusargs("busy_abort_for_us=%f", number)) busy_abort_for_ns = number * 1000;
        if ($value$plusargs("busy_abort_lane=%d", busy_abort_lane)) begin
            #(busy_abort_after_ns);
            run = 0;
            while (run < busy_abort_beats) begin
                @(posedge dut.clk_core);
                run = !dut.rst_core && dut.ln_valid[busy_abort_lane] ? run + 1 : 0;
            end
            case (busy_abort_port)
                0: force dut.port_enable[0] = 1'b0;
                1: force dut.port_enable[1] = 1'b0;
                2: force dut.port_enable[2] = 1'b0;
                default: force dut.port_enable[3] = 1'b0;
            endcase
            busy_disable_ns = $realtime;
            note($sformatf("port %0d disabled after %0d beats into lane %0d", busy_abort_port, run, busy_abort_lane));
            #(busy_abort_for_ns);

            // A released variable keeps its forced value until the register behind it is
            // written again, so the enable is forced back to 1 before the release.
            case (busy_abort_port)
                0: force dut.port_enable[0] = 1'b1;
                1: force dut.port_enable[1] = 1'b1;
                2: force dut.port_enable[2] = 1'b1;
                default: force dut.port_enable[3] = 1'b1;
            endcase
            case (busy_abort_port)
                0: release dut.port_enable[0];
                1: release dut.port_enable[1];
                2: release dut.port_enable[2];
                default: release dut.port_enable[3];
            endcase
            note($sformatf("port %0d enabled again", busy_abort_port));
        end
    end

    always @(posedge dut.clk_core)
        if (busy_abort_lane >= 0 && busy_disable_ns >= 0 && busy_pulse_ns < 0 && !dut.rst_core) begin
            if (dut.ln_valid[busy_abort_lane]) begin
                busy_beat_cycle = core_cycle;
                busy_beats_after++;
            end
            if (dut.ln_abort[busy_abort_lane]) begin
                busy_pulse_ns = $realtime;
                busy_pulse_cycle = core_cycle;
                busy_pulse_code = dut.ln_code[8 * busy_abort_lane +: 8];
            end
        end

    always @(posedge dut.clk_core)
        if (busy_abort_lane >= 0 && busy_disable_ns < 0 && !dut.rst_core
            && dut.ln_valid[busy_abort_lane])
            busy_beat_cycle = core_cycle;

    // the distributor must have sent a beat of the task within the window before the abort
    function automatic void check_busy_abort();
        if (busy_abort_lane < 0)
            return;
        if (busy_disable_ns < 0)
            fail($sformatf("lane %0d: no run of %0d beats, port %0d never disabled", busy_abort_lane, busy_abort_beats,
                           busy_abort_port));
        else if (busy_pulse_ns < 0)
            fail($sformatf("lane %0d: no abort after port %0d was disabled", busy_abort_lane, busy_abort_port));
        else if (busy_pulse_code != 18)
            fail($sformatf("lane %0d: abort code %0d, 18 expected", busy_abort_lane, busy_pulse_code));
        else if (busy_pulse_cycle - busy_beat_cycle > busy_abort_window)
            fail($sformatf("lane %0d: last beat %0d cycles before the abort, more than %0d", busy_abort_lane,
                           busy_pulse_cycle - busy_beat_cycle, busy_abort_window));
        else
            note($sformatf("lane %0d: abort %0.0f ns after the disable, last beat %0d cycles before it, %0d beats in between",
                           busy_abort_lane, busy_pulse_ns - busy_disable_ns, busy_pulse_cycle - busy_beat_cycle,
                           busy_beats_after));
    endfunction

    // DATA payload read from each link's frame buffer, sampled at the end of every frame
    real link_rate_min = 0, link_rate_max = 0;
    real frame_end_ns[2][$];
    longint frame_end_bytes[2][$];
    longint link_payload[2];
    bit [1:0] frame_is_data;

    initial begin
        void'($value$plusargs("link_rate_min=%f", link_rate_min));
        void'($value$plusargs("link_rate_max=%f", link_rate_max));
    end

    for (genvar n = 0; n < 2; n++) begin : g_link_probe
        always @(posedge dut.clk_core)
            if (!dut.rst_core && dut.fr_valid[n] && dut.fr_ready[n]) begin
                if (dut.fr_first[n])
                    frame_is_data[n] = dut.fr_data[64 * n +: 4] == 4'd1;
                else if (frame_is_data[n])
                    link_payload[n] += dut.fr_bytes[4 * n +: 4];
                if (dut.fr_last[n] && frame_is_data[n]) begin
                    frame_end_ns[n].push_back($realtime);
                    frame_end_bytes[n].push_back(link_payload[n]);
                end
            end
    end

    // time at which a link's payload first reached the given share of its total
    function automatic real payload_time(int n, real share);
        foreach (frame_end_bytes[n][i])
            if (frame_end_bytes[n][i] >= share * link_payload[n])
                return frame_end_ns[n][i];
        return -1;
    endfunction

    function automatic longint payload_at(int n, real when);
        longint bytes = 0;
        foreach (frame_end_ns[n][i])
            if (frame_end_ns[n][i] <= when)
                bytes = frame_end_bytes[n][i];
        return bytes;
    endfunction

    // Both links' payload over the span in which each has moved from 10 % to 90 % of its
    // own total, so that the start and the tail of the tasks stay outside it.
    function automatic void check_link_rate();
        real from_ns, to_ns, rate, ports;
        real port_rates[4];
        if (link_rate_min <= 0 && link_rate_max <= 0)
            return;
        port_rates[0] = phy0.port_rate();
        port_rates[1] = phy1.port_rate();
        port_rates[2] = phy2.port_rate();
        port_rates[3] = phy3.port_rate();
        from_ns = payload_time(0, 0.1) > payload_time(1, 0.1) ? payload_time(0, 0.1) : payload_time(1, 0.1);
        to_ns = payload_time(0, 0.9) < payload_time(1, 0.9) ? payload_time(0, 0.9) : payload_time(1, 0.9);
        if (link_payload[0] == 0 || link_payload[1] == 0 || to_ns <= from_ns) begin
            fail($sformatf("link payload %0d and %0d bytes, no common span to measure a rate", link_payload[0],
                           link_payload[1]));
            return;
        end
        rate = real'(payload_at(0, to_ns) - payload_at(0, from_ns) + payload_at(1, to_ns) - payload_at(1, from_ns))
               / (to_ns - from_ns) * 1000.0;
        ports = 0;
        for (int p = 0; p < 4; p++)
            if (port_rates[p] > 0)
                ports += port_rates[p];
        for (int n = 0; n < 2; n++)
            note($sformatf("link%0d: %0d bytes of DATA payload from the frame buffer, %0.1f MB/s from 10 to 90 %%", n,
                           link_payload[n], real'(payload_at(n, payload_time(n, 0.9)) - payload_at(n, payload_time(n, 0.1)))
                           / (payload_time(n, 0.9) - payload_time(n, 0.1)) * 1000.0));
        note($sformatf("both links: %0.1f MB/s of DATA payload from %0.1f to %0.1f us, ports %0.1f MB/s of UDP payload (%0.1f %%)",
                       rate, from_ns / 1000.0, to_ns / 1000.0, ports, 100.0 * ports / rate));
        note($sformatf("controller credit waits: link0 lanes %0d %0d %0d %0d, link1 lanes %0d %0d %0d %0d",
                       link0.credit_waits[0], link0.credit_waits[1], link0.credit_waits[2], link0.credit_waits[3],
                       link1.credit_waits[0], link1.credit_waits[1], link1.credit_waits[2], link1.credit_waits[3]));
        if (link_rate_min > 0 && rate < link_rate_min)
            fail($sformatf("both links carried %0.1f MB/s of DATA payload, below %0.1f MB/s", rate, link_rate_min));
        if (link_rate_max > 0 && rate > link_rate_max)
            fail($sformatf("both links carried %0.1f MB/s of DATA payload, above %0.1f MB/s", rate, link_rate_max));
    endfunction
