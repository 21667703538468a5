`timescale 1ns/1ps
module rgmii_phy #(
    parameter int PORT = 0
) (
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd,
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);
    import tb_pkg::*;

    string prefix;
    real ppm = 0;
    real phase_ns = 0;
    real down_at_ns = -1, up_at_ns = -1;
    real rxc_stop_ns = -1, rxc_stop_for_ns = 0;

    // RXC stops set during the run, and one armed on a datagram's frame
    real rxc_stop_from[$], rxc_stop_until[$];
    int rxc_on_tag = -1, rxc_on_seq = -1;
    real rxc_on_delay_ns = 0, rxc_on_for_ns = 0;
    bit rxc_on_due = 0;

    // downs set during the run, by an event trigger or a sweep
    real down_from[$], down_until[$];

    // A disabled port starts no frame once the disable has reached its MAC, and an ARP
    // request sent to it meanwhile gets no reply.
    real disabled_from_ns = -1, disabled_until_ns = -1;
    bit was_disabled = 0;
    int arp_unanswered = 0;

    // frames sent to the card: ARP requests for the card IP, some of them with a bad FCS
    real rx_at_ns = -1;
    int arp_count = 0, bad_fcs_count = 0;
    int rx_nibbles[$];
    bit rx_second = 0;
    int rx_good = 0, rx_bad = 0, arp_requests = 0, arp_replies = 0;

    // PAUSE to the station MAC, and the window in which the card must start no frame
    real pause_at_ns = -1;
    int pause_quanta = 0;
    bit pause_bad_fcs = 0;
    int pause_frames = 0;
    int rx_frames_queued = 0, rx_frames_sent = 0, pause_frame_index = -1;
    real pause_from_ns = -1, pause_until_ns = -1;

    // card transmit side, low nibble and TX_EN on the rising edge of TXC
    logic [3:0] low_nibble;
    logic tx_en;
    byte_queue_t frame;
    bit in_frame = 0;
    int gap = 0;
    int frames = 0, bad_frames = 0, dropped_down = 0, cut_frames = 0, min_gap = 1 << 30;
    real frame_start, first_end = -1, last_end = -1;
    longint payload_bytes = 0;
    longint frame_bytes = 0;
    int     arp_frames = 0;
    longint arp_bytes = 0;
    int payload_after_first = 0;

    always @(posedge txc) begin
        low_nibble = txd;
        tx_en = tx_ctl;
    end

    always @(negedge txc) begin
        logic [7:0] value;
        logic tx_er;
        value = {txd, low_nibble};
        tx_er = tx_ctl ^ tx_en;
        if (tx_en) begin
            if (!in_frame) begin
                in_frame = 1;
                frame.delete();
                frame_start = $realtime;
                if (frames > 0 && gap < 12)
                    fail($sformatf("port %0d: inter-frame gap of %0d bytes", PORT, gap));
                if (frames > 0 && gap < min_gap)
                    min_gap = gap;
                check_pause_start();
                check_disabled_start();
            end
            if (tx_er && !(cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns))
                fail($sformatf("port %0d: TX_ER asserted in a frame", PORT));
            frame.push_back(value);
            if (frame.size() == 8 + 42 + 8)
                note_datagram_start();
        end else begin
            if (in_frame) begin
                in_frame = 0;
                gap = 0;
                finish_frame();
            end
            if (tx_er && !(cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns))
                fail($sformatf("port %0d: TX_ER without TX_EN", PORT));
            gap++;
        end
    end

    function automatic void finish_frame();
        byte_queue_t body;
        logic [31:0] fcs;
        int length;

        frames++;
        frames_received++;
        note_datagram_end();
        for (int i = 0; i < 7; i++)
            if (i >= frame.size() || frame[i] != 8'h55) begin
                fail($sformatf("port %0d: preamble byte %0d is %02x", PORT, i, i < frame.size() ? frame[i] : 0));
                bad_frames++;
                return;
            end
        if (frame.size() < 8 + 64 && cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns) begin
            cut_frames++;
            note($sformatf("port %0d: frame of %0d bytes in the reset window, not delivered", PORT, frame.size()));
            return;
        end
        if (frame.size() < 8 + 64 || frame[7] != 8'hD5) begin
            fail($sformatf("port %0d: SFD %02x, %0d bytes", PORT, frame.size() > 7 ? frame[7] : 0, frame.size()));
            bad_frames++;
            return;
        end
        for (int i = 8; i < frame.size(); i++)
            body.push_back(frame[i]);
        length = body.size() - 4;

        // the card counts every frame it sends, delivered or not, and its datagram counts
        // leave out the ARP replies, which have a count of their own
        frame_bytes += body.size();
        if (length >= 14 && u16be(body, 12) == 16'h0806) begin
            arp_frames++;
            arp_bytes += body.size();
        end

        // self-test knobs: the checks below must catch these
        if (flip_byte && frames_received == 2) begin
            body[50] ^= 8'h01;
            note($sformatf("port %0d: byte 50 of the second frame flipped for the self-test", PORT));
        end
        if (drop_frame && frames_received == 2) begin
            note($sformatf("port %0d: second frame dropped for the self-test", PORT));
            return;
        end

        // a phy whose link goes down at any time during a frame puts nothing on the wire
        if (down_within(frame_start, $realtime) >= 0) begin
            dropped_down++;
            if (body.size() > 20)
                ip_id_next[PORT] = ((int'(body[18]) << 8 | int'(body[19])) + 1) & 16'hFFFF;
            note($sformatf("port %0d: frame of %0d bytes from %0.3f us sent while the link was down, not delivered", PORT,
                           body.size(), frame_start / 1000.0));
            frame_lost(PORT, body, down_within(frame_start, $realtime));
            return;
        end

        fcs = crc32_of(body, 0, length);

        // a frame cut short by a reset of the transmitter is not delivered
        if (fcs != {body[length + 3], body[length + 2], body[length + 1], body[length]}
            && cut_from_ns >= 0 && $realtime >= cut_from_ns && $realtime <= cut_to_ns) begin
            cut_frames++;
            note($sformatf("port %0d: frame of %0d bytes with a bad FCS in the reset window, not delivered", PORT, body.size()));
            return;
        end
        if (fcs != {body[length + 3], body[length + 2], body[length + 1], body[length]}) begin
            fail($sformatf("port %0d: FCS %02x%02x%02x%02x, expected %08x", PORT, body[length + 3],
                           body[length + 2], body[length + 1], body[length], fcs));
            bad_frames++;
        end
        if (length >= 14 && u16be(body, 12) == 16'h0806) begin
            check_arp_reply(body);
            return;
        end

        // egress rate counted from the end of the first frame
        if (first_end < 0)
            first_end = $realtime;
        else if (length >= 42)
            payload_after_first += (int'(body[38]) << 8 | int'(body[39])) - 8;
        last_end = $realtime;
        if (length >= 42)
            payload_bytes += (int'(body[38]) << 8 | int'(body[39])) - 8;
        check_frame(PORT, body);
        if (dup_frame && frames_received == 2) begin
            note($sformatf("port %0d: second frame delivered twice for the self-test", PORT));
            check_frame(PORT, body);
        end
    endfunction

    // A frame already started when the PAUSE arrives is completed, and the quanta cross
    // into clk_tx in about 110 ns, so only a frame started 1 us into the pause counts. The
    // margin is a bound on the card's timing, not a figure from the specification.
    function automatic void check_pause_start();
        if (pause_from_ns < 0 || $realtime < pause_from_ns + 1000 || $realtime >= pause_until_ns)
            return;

        // a port that went down has ended its pause
        if (down_within(pause_from_ns, $realtime) >= 0)
            return;
        fail($sformatf("port %0d: frame started at %0.3f us, in the pause from %0.3f to %0.3f us", PORT,
                       $realtime / 1000.0, pause_from_ns / 1000.0, pause_until_ns / 1000.0));
    endfunction

    // The disable takes effect at the MAC through a synchronizer, and a frame the MAC had
    // already taken may still start, so only a frame started 1 us after the write counts.
    function automatic void check_disabled_start();
        if (disabled_from_ns < 0 || $realtime < disabled_from_ns + 1000
            || (disabled_until_ns >= 0 && $realtime >= disabled_until_ns))
            return;
        fail($sformatf("port %0d: frame started at %0.3f us, the port was disabled at %0.3f us", PORT,
                       $realtime / 1000.0, disabled_from_ns / 1000.0));
    endfunction

    function automatic bit disabled_now();
        return disabled_from_ns >= 0 && $realtime >= disabled_from_ns
               && !(disabled_until_ns >= 0 && $realtime >= disabled_until_ns);
    endfunction

    // Tag, lane and sequence number of a datagram, recorded once its header has arrived.
    // The frame's end is due when its last byte has been sampled, so it follows from the
    // IPv4 length and the byte time seen so far.
    function automatic void note_datagram_start();
        int tag, seq, key, bytes;
        real due;
        if (frame[8 + 12] != 8'h08 || frame[8 + 13] != 8'h00)
            return;
        tag = u16le(frame, 8 + 42);
        seq = u16le(frame, 8 + 46) | (u16le(frame, 8 + 48) << 16);
        key = key_of(PORT, tag, frame[8 + 44]);
        bytes = 8 + 14 + u16be(frame, 8 + 16) + 4;
        if (bytes < 8 + 64)
            bytes = 8 + 64;
        due = frame_start + bytes * ($realtime - frame_start) / (frame.size() - 1);
        datagram_start[key][seq] = frame_start;
        datagram_end_due[key][seq] = due;
        if (rxc_on_due && tag == rxc_on_tag && seq == rxc_on_seq) begin
            rxc_on_due = 0;
            if (due + rxc_on_delay_ns <= $realtime)
                fail($sformatf("port %0d: RXC stop %0.0f ns from the end of datagram %0d of %04x is already past",
                               PORT, rxc_on_delay_ns, seq, tag));
            schedule_rxc_stop(due + rxc_on_delay_ns, due + rxc_on_delay_ns + rxc_on_for_ns);
        end
    endfunction

    function automatic void note_datagram_end();
        if (frame.size() < 8 + 42 + 8 || frame[8 + 12] != 8'h08 || frame[8 + 13] != 8'h00)
            return;
        datagram_end[key_of(PORT, u16le(frame, 8 + 42), frame[8 + 44])][u16le(frame, 8 + 46) | (u16le(frame, 8 + 48) << 16)]
            = $realtime;
    endfunction

    function automatic void schedule_rxc_stop(real start_ns, real end_ns);
        rxc_stop_from.push_back(start_ns);
        rxc_stop_until.push_back(end_ns);
        phy_down_from[PORT].push_back(start_ns);
        note($sformatf("port %0d: RXC stopped from %0.3f to %0.3f us", PORT, start_ns / 1000.0, end_ns / 1000.0));
    endfunction

    // RXC stop this long from the end of the datagram's frame, negative for a stop inside it
    function automatic void stop_rxc_on_datagram(int tag, int seq, real delay_ns, real for_ns);
        rxc_on_tag = tag;
        rxc_on_seq = seq;
        rxc_on_delay_ns = delay_ns;
        rxc_on_for_ns = for_ns;
        rxc_on_due = 1;
    endfunction

    function automatic bit rxc_stopped_at(real when);
        foreach (rxc_stop_from[i])
            if (when >= rxc_stop_from[i] && when < rxc_stop_until[i])
                return 1;
        return 0;
    endfunction

    // ARP reply to the requests this model sent, from the station MAC and the card IP
    function automatic void check_arp_reply(byte_queue_t body);
        string station, requester;
        station = station_hex[PORT];
        requester = $sformatf("02990000000%0d", PORT);
        arp_replies++;
        if (hex_of(body, 0, 6) != requester || hex_of(body, 6, 6) != station
            || hex_of(body, 14, 8) != "0001080006040002" || hex_of(body, 22, 6) != station
            || hex_of(body, 28, 4) != card_ip_hex[PORT] || hex_of(body, 32, 6) != requester
            || hex_of(body, 38, 4) != $sformatf("0a00090%0d", PORT))
            fail($sformatf("port %0d: ARP reply %s", PORT, hex_of(body, 0, 42)));
        else
            note($sformatf("port %0d: ARP reply %0d received", PORT, arp_replies));
        if (arp_replies > arp_requests - arp_unanswered)
            fail($sformatf("port %0d: %0d ARP replies to %0d requests with a good FCS, %0d of them sent while the port was disabled",
                           PORT, arp_replies, arp_requests, arp_unanswered));
    endfunction

    // one frame to the card: preamble, SFD, body padded to 60 bytes and FCS, then the gap
    function automatic void queue_frame(byte_queue_t body, bit bad_fcs);
        byte_queue_t line;
        logic [31:0] fcs;
        while (body.size() < 60)
            body.push_back(0);
        fcs = crc32_of(body, 0, body.size());
        if (bad_fcs)
            fcs ^= 32'h0000_0100;
        repeat (7)
            line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (body[i])
            line.push_back(body[i]);
        for (int b = 0; b < 4; b++)
            line.push_back(fcs[8*b +: 8]);
        foreach (line[i]) begin
            rx_nibbles.push_back(line[i][3:0]);
            rx_nibbles.push_back(line[i][7:4]);
        end
        repeat (2 * 12)
            rx_nibbles.push_back(-1);
        rx_frames_queued++;
    endfunction

    function automatic byte_queue_t arp_request();
        byte_queue_t body;
        body = bytes_of_hex({"ffffffffffff", $sformatf("02990000000%0d", PORT), "0806", "0001080006040001",
                             $sformatf("02990000000%0d", PORT), $sformatf("0a00090%0d", PORT),
                             "000000000000", card_ip_hex[PORT]});
        return body;
    endfunction

    // MAC control frame, opcode 1, with its quanta
    function automatic byte_queue_t pause_frame(int quanta);
        return bytes_of_hex({$sformatf("02000000000%0d", PORT), $sformatf("02990000000%0d", PORT), "8808", "0001",
                             $sformatf("%04x", quanta)});
    endfunction

    initial begin
        real number;
        #1;
        if ($value$plusargs({prefix, "pause_at_us=%f"}, number)) pause_at_ns = number * 1000;
        void'($value$plusargs({prefix, "pause_quanta=%d"}, pause_quanta));
        void'($value$plusargs({prefix, "pause_bad_fcs=%d"}, pause_bad_fcs));
        if (pause_at_ns >= 0) begin
            #(pause_at_ns - $realtime);
            note($sformatf("port %0d: PAUSE with %0d quanta (%0.3f us)%s", PORT, pause_quanta, pause_quanta * 0.512,
                           pause_bad_fcs ? " and a bad FCS" : ""));
            pause_frame_index = rx_frames_queued;
            queue_frame(pause_frame(pause_quanta), pause_bad_fcs);

            // self-test: the card drops this PAUSE, so the pause check must see its frames
            if (pause_bad_fcs)
                rx_bad++;
            else begin
                rx_good++;
                pause_frames++;
            end
        end
    end

    initial begin
        real number;
        #1;
        if ($value$plusargs({prefix, "rx_at_us=%f"}, number)) rx_at_ns = number * 1000;
        void'($value$plusargs({prefix, "arp=%d"}, arp_count));
        void'($value$plusargs({prefix, "bad_fcs=%d"}, bad_fcs_count));
        if (rx_at_ns >= 0 && arp_count + bad_fcs_count > 0) begin
            #(rx_at_ns - $realtime);
            note($sformatf("port %0d: %0d ARP requests with a bad FCS, then %0d back to back", PORT, bad_fcs_count,
                           arp_count));
            repeat (bad_fcs_count) begin
                queue_frame(arp_request(), 1);
                rx_bad++;
            end
            repeat (arp_count) begin
                queue_frame(arp_request(), 0);
                rx_good++;
                arp_requests++;
            end
        end
    end

    // Port counters against what this model sent and saw. A second fault on the port may
    // overlap the first, so the down count is then only a bound.
    function automatic void check_counters(input logic [31:0] words[$]);
        longint value[8];
        int downs;
        for (int i = 0; i < 8; i++)
            value[i] = {words[2 * i + 1], words[2 * i]};
        downs = down_events();
        note($sformatf("bmc: port %0d counters: %0d frames, %0d frame bytes, %0d good FCS, %0d PAUSE, %0d ARP replies, %0d down, %0d bad FCS, %0d ARP dropped",
                       PORT, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]));
        if (value[0] != frames - arp_frames || value[1] != frame_bytes - arp_bytes)
            fail($sformatf("bmc: port %0d counts %0d datagram frames and %0d bytes, the phy saw %0d and %0d", PORT,
                           value[0], value[1], frames - arp_frames, frame_bytes - arp_bytes));
        if (value[2] != rx_good || value[6] != rx_bad)
            fail($sformatf("bmc: port %0d counts %0d frames with a good FCS and %0d with a bad one, %0d and %0d were sent",
                           PORT, value[2], value[6], rx_good, rx_bad));
        if (value[3] != pause_frames)
            fail($sformatf("bmc: port %0d counts %0d PAUSE frames, %0d were sent", PORT, value[3], pause_frames));
        if (value[4] != arp_replies)
            fail($sformatf("bmc: port %0d counts %0d ARP replies, the phy saw %0d", PORT, value[4], arp_replies));
        if (downs <= 1 ? value[5] != downs : (value[5] < 1 || value[5] > downs))
            fail($sformatf("bmc: port %0d counts %0d transitions to down, the phy caused %0d", PORT, value[5], downs));

        // every request is answered or dropped, unless the port went down or was disabled
        if (downs == 0 && !was_disabled ? value[7] != arp_requests - arp_replies : value[7] > arp_requests - arp_replies)
            fail($sformatf("bmc: port %0d counts %0d ARP requests dropped, %0d sent and %0d answered", PORT,
                           value[7], arp_requests, arp_replies));
    endfunction

    // faults this model put on the port, each of which takes it from up to down once
    function automatic int down_events();
        int count = 0;
        if (down_at_ns >= 0 && $realtime > down_at_ns)
            count++;
        foreach (rxc_stop_from[i])
            if (rxc_stop_until[i] - rxc_stop_from[i] > 2000 && $realtime > rxc_stop_from[i] + 2000)
                count++;
        foreach (down_from[i])
            if ($realtime > down_from[i])
                count++;
        return count;
    endfunction

    function automatic bit link_down_at(real when);
        if (down_at_ns >= 0 && when >= down_at_ns && !(up_at_ns >= 0 && when >= up_at_ns))
            return 1;

        // the downs are in time order and apart, so the last one begun before the time decides
        for (int i = down_from.size() - 1; i >= 0; i--)
            if (when >= down_from[i])
                return when < down_until[i];
        return 0;
    endfunction

    // start of a down that overlaps the interval, or -1
    function automatic real down_within(real from, real to);
        if (down_at_ns >= 0 && down_at_ns <= to && !(up_at_ns >= 0 && up_at_ns <= from))
            return down_at_ns;
        for (int i = down_from.size() - 1; i >= 0 && down_until[i] > from; i--)
            if (down_from[i] <= to)
                return down_from[i];
        return -1;
    endfunction

    function automatic void schedule_down(real start_ns, real end_ns);
        down_from.push_back(start_ns);
        down_until.push_back(end_ns);
        phy_down_from[PORT].push_back(start_ns);
        note($sformatf("port %0d: link down from %0.3f to %0.3f us", PORT, start_ns / 1000.0, end_ns / 1000.0));
    endfunction

    function automatic void send_arp(int count);
        repeat (count) begin
            queue_frame(arp_request(), 0);
            rx_good++;
            arp_requests++;
        end
        if (disabled_now())
            arp_unanswered += count;
        if (disabled_now())
            note($sformatf("port %0d: %0d ARP requests for %s while the port is disabled", PORT, count, card_ip_hex[PORT]));
        else
            note($sformatf("port %0d: %0d ARP requests for %s", PORT, count, card_ip_hex[PORT]));
    endfunction

    // link down after a task event, or a delay after a datagram's frame has started here
    bit down_due = 0;

    initial begin
        string text;
        task_wait waits[$];
        real delay_ns = 0, for_ns = 10000, number, start;
        int tag, seq, colon, key;
        #1;
        void'($value$plusargs({prefix, "down_delay_ns=%f"}, delay_ns));
        if ($value$plusargs({prefix, "down_for_us=%f"}, number)) for_ns = number * 1000;
        if ($value$plusargs({prefix, "down_on=%s"}, text)) begin
            down_due = 1;
            parse_waits(text, 0, waits);
            if (waits.size() != 1)
                fail($sformatf("port %0d: down_on '%s' is not one LINK:TAG:EVENT", PORT, text));
            else begin
                while (!event_seen(waits[0].link, waits[0].tag, waits[0].kind))
                    #10;
                note($sformatf("port %0d: %s seen", PORT, text));
                schedule_down($realtime + delay_ns, $realtime + delay_ns + for_ns);
                down_due = 0;
            end
        end
        if ($value$plusargs({prefix, "down_on_datagram=%s"}, text)) begin
            down_due = 1;
            colon = 0;
            while (colon < text.len() && text[colon] != ":")
                colon++;
            tag = text.substr(0, colon - 1).atohex();
            seq = text.substr(colon + 1, text.len() - 1).atoi();
            key = -1;
            while (key < 0) begin
                #10;
                foreach (datagram_start[k])
                    if ((k & 16'hFFFF) == tag && (k >> 24) == PORT && datagram_start[k].exists(seq))
                        key = k;
            end
            start = datagram_start[key][seq];
            note($sformatf("port %0d: datagram %0d of %04x started at %0.3f us", PORT, seq, tag, start / 1000.0));
            schedule_down(start + delay_ns, start + delay_ns + for_ns);
            down_due = 0;
        end
    end

    // RXC stop timed on a datagram's frame end, TAG:SEQ
    initial begin
        string text;
        real delay_ns = 0, for_ns = 10000, number;
        int colon;
        #1;
        void'($value$plusargs({prefix, "rxc_stop_delay_ns=%f"}, delay_ns));
        if ($value$plusargs({prefix, "rxc_stop_for_us=%f"}, number)) for_ns = number * 1000;
        if ($value$plusargs({prefix, "rxc_stop_on_datagram=%s"}, text)) begin
            colon = 0;
            while (colon < text.len() && text[colon] != ":")
                colon++;
            stop_rxc_on_datagram(text.substr(0, colon - 1).atohex(), text.substr(colon + 1, text.len() - 1).atoi(),
                                 delay_ns, for_ns);
        end
    end

    function automatic real port_rate();
        if (frames < 3 || last_end <= first_end)
            return -1;
        return real'(payload_after_first) / (last_end - first_end) * 1000.0;
    endfunction

    function automatic void report();
        real rate;
        if (down_due)
            fail($sformatf("port %0d: the trigger of its link-down never came, so the case missed its window", PORT));
        if (rxc_on_due)
            fail($sformatf("port %0d: datagram %0d of %04x never came, so its RXC stop missed its window", PORT,
                           rxc_on_seq, rxc_on_tag));
        rate = port_rate();
        if (frames > 0)
            note($sformatf("port %0d: %0d frames (%0d bad, %0d sent while down, %0d cut by a reset), %0d UDP payload bytes, minimum gap %0d bytes, %s",
                           PORT, frames, bad_frames, dropped_down, cut_frames, payload_bytes, frames > 1 ? min_gap : 0,
                           rate < 0 ? "rate not measured" : $sformatf("%0.1f MB/s of payload after the first frame", rate)));
    endfunction

    // card receive side: in-band status (link up, 1000 Mb/s, full duplex) between frames
    real rxc_edge_ns = 0;

    initial begin
        real half;
        prefix = $sformatf("p%0d_", PORT);
        void'($value$plusargs({prefix, "ppm=%f"}, ppm));
        void'($value$plusargs({prefix, "phase_ns=%f"}, phase_ns));
        if ($value$plusargs({prefix, "down_at_us=%f"}, half)) down_at_ns = half * 1000;
        if ($value$plusargs({prefix, "up_at_us=%f"}, half)) up_at_ns = half * 1000;
        if ($value$plusargs({prefix, "rxc_stop_at_us=%f"}, half)) rxc_stop_ns = half * 1000;
        if ($value$plusargs({prefix, "rxc_stop_for_us=%f"}, half)) rxc_stop_for_ns = half * 1000;
        if (down_at_ns >= 0)
            phy_down_from[PORT].push_back(down_at_ns);
        if (rxc_stop_ns >= 0)
            schedule_rxc_stop(rxc_stop_ns, rxc_stop_ns + rxc_stop_for_ns);
        rxc = 0;
        rx_ctl = 0;
        rxd = 4'b1101;
        #(1.0 + phase_ns + PORT * 1.3);
        forever begin
            half = 4.0 * (1.0 + ppm * 1.0e-6);

            // the last edge before a stop and the first after it are recorded for the checks
            if (rxc_stopped_at($realtime)) begin
                if (rxc_stop_edge[PORT].size() == rxc_restart_edge[PORT].size())
                    rxc_stop_edge[PORT].push_back(rxc_edge_ns);
                #(half);
                continue;
            end
            if (rxc_stop_edge[PORT].size() > rxc_restart_edge[PORT].size())
                rxc_restart_edge[PORT].push_back($realtime + half / 2);

            // a frame starts on a rising edge with its low nibble, and in-band status fills the gaps
            if (rx_nibbles.size() > 0 && (rxc == 0 || rx_second)) begin
                int nibble;
                nibble = rx_nibbles.pop_front();
                rx_second = !rx_second;

                // the pause runs from the end of the PAUSE frame, 512 ns per quantum
                if (nibble < 0 && rx_ctl) begin
                    rx_frames_sent++;
                    if (rx_frames_sent == pause_frame_index + 1) begin
                        pause_from_ns = $realtime;
                        pause_until_ns = $realtime + pause_quanta * 512.0;
                        note($sformatf("port %0d: PAUSE received by %0.3f us, port paused until %0.3f us", PORT,
                                       pause_from_ns / 1000.0, pause_until_ns / 1000.0));
                    end
                end
                rx_ctl = nibble >= 0;
                rxd = nibble >= 0 ? 4'(nibble) : {3'b110, !link_down_at($realtime)};
            end else begin
                rx_ctl = 0;
                rxd = {3'b110, !link_down_at($realtime)};
            end
            #(half / 2) rxc = ~rxc;
            rxc_edge_ns = $realtime;
            #(half / 2);
        end
    end

    // in-band link down from the moment a link's clock stops, and up again this long after
    // it restarts
    initial begin
        int link;
        real number, up_after_ns;
        #1;
        up_after_ns = 3000;
        if ($value$plusargs({prefix, "up_after_link_us=%f"}, number)) up_after_ns = number * 1000;
        if ($value$plusargs({prefix, "down_with_link=%d"}, link)) begin
            wait (link_stop_from[link].size() > 0);
            down_at_ns = $realtime;
            phy_down_from[PORT].push_back(down_at_ns);
            note($sformatf("port %0d: in-band link down with the link%0d clock", PORT, link));
            wait (link_stop_to[link].size() > 0);
            up_at_ns = $realtime + up_after_ns;
            #(up_after_ns);
            note($sformatf("port %0d: in-band link up", PORT));
        end
    end

endmodule
