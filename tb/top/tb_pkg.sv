`timescale 1ns/1ps
package tb_pkg;

    typedef byte unsigned byte_queue_t[$];

    // lane states on the return pair
    localparam int LANE_IDLE = 0;
    localparam int LANE_OPEN = 1;
    localparam int LANE_DONE = 2;
    localparam int LANE_ERROR = 3;
    localparam int LANE_ABORTED = 4;
    localparam int LANE_REFUSED = 5;
    // set by the controller when a new epoch ended a task it had open
    localparam int LANE_LOST = 8;

    int errors = 0;
    int error_limit = 40;
    real first_error_time = -1;

    function automatic void fail(string text);
        errors++;
        if (errors == 1)
            first_error_time = $realtime;
        if (errors <= error_limit)
            $display("ERROR %0.3f us: %s", $realtime / 1000.0, text);
    endfunction

    function automatic void note(string text);
        $display("%0.3f us: %s", $realtime / 1000.0, text);
    endfunction

    // a time against a frame's end, for messages
    function automatic string from_end(real at, real frame_end);
        if (at < frame_end)
            return $sformatf("%0.0f ns before", frame_end - at);
        return $sformatf("%0.0f ns after", at - frame_end);
    endfunction

    function automatic string state_name(int state);
        case (state)
            LANE_IDLE: return "IDLE";
            LANE_OPEN: return "OPEN";
            LANE_DONE: return "DONE";
            LANE_ERROR: return "ERROR";
            LANE_ABORTED: return "ABORTED";
            LANE_REFUSED: return "REFUSED";
            LANE_LOST: return "LOST";
            default: return $sformatf("STATE%0d", state);
        endcase
    endfunction

    // events shared by the two controllers and the top
    bit hold_release = 0;
    bit lane_opens_held[8];
    bit end_sent[int];
    bit link_stopped[2];

    // tasks that the top holds back, by index into tasks, until it sets their entry
    bit task_gate[int];

    // link clock stops, by link, for models that follow them
    real link_stop_from[2][$];
    real link_stop_to[2][$];

    // task events by link and tag, for knobs that wait on another task
    localparam int EVENT_ACKED = 1;
    localparam int EVENT_ACCEPTED = 2;
    localparam int EVENT_FINAL = 4;
    localparam int EVENT_SENT = 8;
    localparam int EVENT_DELIVERED = 16;
    localparam int EVENT_END_ACKED = 32;
    localparam int EVENT_END_SENT = 64;
    int task_events[int];

    function automatic int event_key(int link, int tag);
        return (link << 16) | (tag & 16'hFFFF);
    endfunction

    function automatic void task_event(int link, int tag, int kind);
        int key;
        key = event_key(link, tag);
        if (!task_events.exists(key))
            task_events[key] = 0;
        task_events[key] |= kind;
    endfunction

    function automatic bit event_seen(int link, int tag, int kind);
        int key;
        key = event_key(link, tag);
        return task_events.exists(key) && (task_events[key] & kind) != 0;
    endfunction

    // a wait is written LINK:TAG:EVENT, with EVENT acked, accepted or final
    class task_wait;
        int index, link, tag, kind;
    endclass

    function automatic int event_kind(string text);
        case (text)
            "acked": return EVENT_ACKED;
            "accepted": return EVENT_ACCEPTED;
            "final": return EVENT_FINAL;
            "delivered": return EVENT_DELIVERED;
            "end_acked": return EVENT_END_ACKED;
            "end_sent": return EVENT_END_SENT;
            default: return 0;
        endcase
    endfunction

    // entries are separated by commas, fields by colons; with_index takes a leading index
    function automatic void parse_waits(string text, bit with_index, ref task_wait waits[$]);
        string fields[$];
        string entry;
        int start;
        waits.delete();
        text = {text, ","};
        start = 0;
        for (int i = 0; i < text.len(); i++)
            if (text[i] == ",") begin
                task_wait item;
                int first;
                entry = text.substr(start, i - 1);
                start = i + 1;
                if (entry.len() == 0)
                    continue;
                fields.delete();
                first = 0;
                for (int j = 0; j <= entry.len(); j++)
                    if (j == entry.len() || entry[j] == ":") begin
                        fields.push_back(j > first ? entry.substr(first, j - 1) : "");
                        first = j + 1;
                    end
                item = new;
                if (fields.size() != (with_index ? 4 : 3)) begin
                    fail($sformatf("wait '%s' is not %sLINK:TAG:EVENT", entry, with_index ? "INDEX:" : ""));
                    continue;
                end
                if (with_index)
                    item.index = fields.pop_front().atoi();
                item.link = fields[0].atoi();
                item.tag = fields[1].atohex();
                item.kind = event_kind(fields[2]);
                if (item.kind == 0)
                    fail($sformatf("wait '%s': event must be acked, accepted or final", entry));
                waits.push_back(item);
            end
    endfunction

    function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
        crc ^= {24'h0, value};
        for (int i = 0; i < 8; i++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    function automatic logic [31:0] crc32_of(input byte_queue_t data, int first, input int count);
        logic [31:0] crc = 32'hFFFFFFFF;
        for (int i = first; i < first + count; i++)
            crc = crc32_byte(crc, data[i]);
        return ~crc;
    endfunction

    // bits [87:16] as nine bytes from [23:16] upward, each byte MSB first, poly 0x07, initial 0xFF
    function automatic logic [7:0] ret_crc8(logic [95:0] message);
        logic [7:0] crc = 8'hFF;
        for (int b = 0; b < 9; b++) begin
            crc ^= message[16 + 8*b +: 8];
            for (int i = 0; i < 8; i++)
                crc = crc[7] ? (crc << 1) ^ 8'h07 : crc << 1;
        end
        return crc;
    endfunction

    function automatic int ones_sum(input byte_queue_t data, int first, input int count, input int sum);
        for (int i = 0; i < count; i += 2) begin
            int word;
            word = int'(data[first + i]) << 8;
            if (i + 1 < count)
                word |= int'(data[first + i + 1]);
            sum += word;
            sum = (sum & 32'hFFFF) + (sum >>> 16);
        end
        return sum;
    endfunction

    function automatic string hex_of(input byte_queue_t data, int first, input int count);
        string text = "";
        for (int i = first; i < first + count; i++)
            text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    function automatic byte_queue_t bytes_of_hex(string text);
        byte_queue_t data;
        if (text == "-")
            return data;
        for (int i = 0; i + 1 < text.len(); i += 2)
            data.push_back(byte'(text.substr(i, i + 1).atohex()));
        return data;
    endfunction

    function automatic int u16le(input byte_queue_t data, int first);
        return int'(data[first]) | (int'(data[first + 1]) << 8);
    endfunction

    function automatic int u16be(input byte_queue_t data, int first);
        return (int'(data[first]) << 8) | int'(data[first + 1]);
    endfunction

    function automatic string describe_header(input byte_queue_t payload, int first);
        if (payload.size() < first + 16)
            return $sformatf("short payload of %0d bytes", payload.size() - first);
        return $sformatf("tag %04x lane %0d flags %0d seq %0d first %0d rows %0d code %0d bytes %0d",
                         u16le(payload, first), payload[first + 2], payload[first + 3],
                         u16le(payload, first + 4) | (u16le(payload, first + 6) << 16),
                         u16le(payload, first + 8), u16le(payload, first + 10),
                         payload[first + 12], u16le(payload, first + 14));
    endfunction

    // tasks of the case, from tasks.txt
    class task_info;
        string name;
        int link, lane, tag, port;
        int expect_state, expect_code;
        int datagrams;
        int credit_units;
        int rows_seen, rows_matched;
        bit may_abort;
        int abort_code;
        int abort_codes[$];
        // filled in by the run
        int final_state = -1;
        int final_code = 0;
        real open_time = -1, end_time = -1, final_time = -1;
        int refusals = 0;

        function bit abort_allowed(int code);
            return code inside {abort_codes};
        endfunction
    endclass

    task_info tasks[$];

    function automatic int find_task(int link, int lane, int tag);
        foreach (tasks[i])
            if (tasks[i].link == link && tasks[i].lane == lane && tasks[i].tag == tag)
                return i;
        return -1;
    endfunction

    // expected datagrams per port, tag and lane, in order
    class expected_datagram;
        int line;
        string dst_mac, dst_ip;
        int dst_port, src_port;
        byte_queue_t payload;
    endclass

    expected_datagram expected[int][$];
    int expected_total = 0;
    int received_count[int];
    bit key_aborted[int];
    int key_abort_code[int];
    int ip_id_next[4];
    bit check_ip_id = 1;
    int frames_checked = 0;
    int frames_received = 0;
    int capture_fd = 0;
    bit flip_byte = 0;
    bit drop_frame = 0;
    bit dup_frame = 0;
    real cut_from_ns = -1, cut_to_ns = -1;
    real abort_seen_time[int];
    real end_datagram_time[int];

    // source addresses each port must send, as hex, changed by a case that writes new ones
    string station_hex[4] = '{"020000000000", "020000000001", "020000000002", "020000000003"};
    string card_ip_hex[4] = '{"0a000002", "0a000002", "0a000002", "0a000002"};

    // datagrams a phy took off the wire because its link was down, by key, with the end
    // of the last such frame and the start of the down that lost it
    int lost_count[int];
    real lost_end[int];
    real lost_down[int];

    // first datagram of each task lost on the wire, by key, whether or not it was expected
    int wire_lost_seq[int];
    real wire_lost_end[int];

    // starts of the link downs and RXC stops that each phy put on its port
    real phy_down_from[4][$];

    function automatic bit port_went_down(int port, real from, real to);
        foreach (phy_down_from[port][i])
            if (phy_down_from[port][i] >= from && phy_down_from[port][i] <= to)
                return 1;
        return 0;
    endfunction

    // start of each datagram's frame at its phy, its end there and the end due from its
    // header, by key and sequence number
    real datagram_start[int][int];
    real datagram_end[int][int];
    real datagram_end_due[int][int];

    // RXC stops of each phy: the last edge before the stop and the first edge after it
    real rxc_stop_edge[4][$];
    real rxc_restart_edge[4][$];

    function automatic int key_of(int port, int tag, int lane);
        return (port << 24) | (lane << 16) | tag;
    endfunction

    function automatic void load_expect(string path);
        int fd, number, port, tag, dst_port, src_port, count;
        string line, dst_mac, dst_ip, payload;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        number = 0;
        while ($fgets(line, fd)) begin
            expected_datagram entry;
            number++;
            count = $sscanf(line, "%d %h %s %s %d %d %s", port, tag, dst_mac, dst_ip, dst_port, src_port, payload);
            if (count == 0 || count == -1)
                continue;
            if (count != 7) begin
                fail($sformatf("%s line %0d unreadable", path, number));
                continue;
            end
            entry = new;
            entry.line = number;
            entry.dst_mac = dst_mac;
            entry.dst_ip = dst_ip;
            entry.dst_port = dst_port;
            entry.src_port = src_port;
            entry.payload = bytes_of_hex(payload);
            expected[key_of(port, tag, entry.payload[2])].push_back(entry);
            expected_total++;
        end
        $fclose(fd);
    endfunction

    function automatic void load_tasks(string path);
        int fd, number, count;
        string line, name, aborts;
        int link, lane, tag, port, state, code, datagrams, units, rows_seen, rows_matched;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s", path));
            return;
        end
        number = 0;
        while ($fgets(line, fd)) begin
            task_info info;
            number++;
            count = $sscanf(line, "%s %d %d %h %d %d %d %d %d %s %d %d", name, link, lane, tag, port, state,
                            code, datagrams, units, aborts, rows_seen, rows_matched);
            if (count == 0 || count == -1)
                continue;
            if (count != 12) begin
                fail($sformatf("%s line %0d unreadable", path, number));
                continue;
            end
            info = new;
            info.name = name;
            info.link = link;
            info.lane = lane;
            info.tag = tag;
            info.port = port;
            info.expect_state = state;
            info.expect_code = code;
            info.datagrams = datagrams;
            info.credit_units = units;
            info.rows_seen = rows_seen;
            info.rows_matched = rows_matched;
            parse_ints(aborts, info.abort_codes);
            if (info.abort_codes.size() == 1 && info.abort_codes[0] == 0)
                info.abort_codes.delete();
            info.may_abort = info.abort_codes.size() > 0;
            info.abort_code = info.may_abort ? info.abort_codes[0] : 0;
            tasks.push_back(info);

            // a task that a link loss may abort is marked with 16, whatever else may abort it
            if (info.may_abort)
                key_abort_code[key_of(port, tag, lane)] = info.abort_allowed(16) ? 16 : info.abort_code;
        end
        $fclose(fd);
    endfunction

    // one frame from a phy model, bytes from destination MAC to FCS
    function automatic void check_frame(int port, byte_queue_t frame);
        int length, ip_length, udp_length, sum, tag, lane, key, seq;
        string where, dst_mac, dst_ip;
        byte_queue_t payload;
        expected_datagram entry;

        frames_checked++;
        where = $sformatf("port %0d frame %0d", port, frames_checked);
        if (capture_fd != 0)
            $fdisplay(capture_fd, "%0d %s", port, hex_of(frame, 0, frame.size()));

        length = frame.size() - 4;
        if (length < 60) begin
            fail($sformatf("%s: runt of %0d bytes before FCS", where, length));
            return;
        end

        // ethernet and ipv4 header
        dst_mac = hex_of(frame, 0, 6);
        if (hex_of(frame, 6, 6) != station_hex[port])
            fail($sformatf("%s: source MAC %s, %s expected", where, hex_of(frame, 6, 6), station_hex[port]));
        if (u16be(frame, 12) != 16'h0800) begin
            fail($sformatf("%s: EtherType %04x", where, u16be(frame, 12)));
            return;
        end
        if (frame[14] != 8'h45 || frame[15] != 0)
            fail($sformatf("%s: IPv4 version/IHL/TOS %02x %02x", where, frame[14], frame[15]));
        ip_length = u16be(frame, 16);
        if (ip_length < 28 || 14 + ip_length > length) begin
            fail($sformatf("%s: IPv4 total length %0d in a frame of %0d bytes", where, ip_length, length));
            return;
        end
        if (length != ((14 + ip_length < 60) ? 60 : 14 + ip_length))
            fail($sformatf("%s: frame of %0d bytes for IPv4 length %0d", where, length, ip_length));
        for (int i = 14 + ip_length; i < length; i++)
            if (frame[i] != 0)
                fail($sformatf("%s: pad byte %0d is %02x", where, i, frame[i]));
        if (check_ip_id && u16be(frame, 18) != ip_id_next[port])
            fail($sformatf("%s: IPv4 identification %0d, expected %0d", where, u16be(frame, 18), ip_id_next[port]));
        ip_id_next[port] = (u16be(frame, 18) + 1) & 16'hFFFF;
        if (u16be(frame, 20) != 16'h4000 || frame[22] != 64 || frame[23] != 17)
            fail($sformatf("%s: IPv4 flags %04x TTL %0d protocol %0d", where, u16be(frame, 20), frame[22], frame[23]));
        if (ones_sum(frame, 14, 20, 0) != 16'hFFFF)
            fail($sformatf("%s: IPv4 header checksum %04x wrong", where, u16be(frame, 24)));
        if (hex_of(frame, 26, 4) != card_ip_hex[port])
            fail($sformatf("%s: source IP %s, %s expected", where, hex_of(frame, 26, 4), card_ip_hex[port]));
        dst_ip = hex_of(frame, 30, 4);

        // udp
        udp_length = u16be(frame, 38);
        if (udp_length != ip_length - 20) begin
            fail($sformatf("%s: UDP length %0d for IPv4 length %0d", where, udp_length, ip_length));
            return;
        end
        if (u16be(frame, 40) == 0)
            fail($sformatf("%s: UDP checksum is 0", where));
        sum = ones_sum(frame, 26, 8, 0);
        sum = ones_sum(frame, 34, udp_length, sum + 17 + udp_length);
        sum = (sum & 32'hFFFF) + (sum >>> 16);
        if (sum != 16'hFFFF && !(u16be(frame, 40) == 16'hFFFF && sum == 16'hFFFE))
            fail($sformatf("%s: UDP checksum %04x wrong", where, u16be(frame, 40)));
        if (udp_length < 8 + 16) begin
            fail($sformatf("%s: UDP payload of %0d bytes has no result header", where, udp_length - 8));
            return;
        end
        for (int i = 42; i < 34 + udp_length; i++)
            payload.push_back(frame[i]);

        // against the model
        tag = u16le(payload, 0);
        lane = payload[2];
        key = key_of(port, tag, lane);
        where = $sformatf("%s (tag %04x lane %0d)", where, tag, lane);

        // after a datagram lost on the wire only the abort datagram may follow
        if (wire_lost_seq.exists(key) && !(payload.size() == 16 && payload[3] == 3 && payload[12] == 16)) begin
            fail($sformatf("%s: datagram %s after seq %0d, which was lost on the wire at %0.3f us", where,
                           describe_header(payload, 0), wire_lost_seq[key], wire_lost_end[key] / 1000.0));
            return;
        end
        if (key_aborted.exists(key)) begin
            fail($sformatf("%s: datagram after the abort datagram: %s", where, describe_header(payload, 0)));
            return;
        end
        if (!expected.exists(key) || expected[key].size() == 0) begin
            fail($sformatf("%s: unexpected datagram %s", where, describe_header(payload, 0)));
            return;
        end
        entry = expected[key][0];
        if (payload[3] & 8'h01)
            end_datagram_time[key] = $realtime;
        if (hex_of(payload, 0, payload.size()) == hex_of(entry.payload, 0, entry.payload.size())
            && dst_mac == entry.dst_mac && dst_ip == entry.dst_ip
            && u16be(frame, 36) == entry.dst_port && u16be(frame, 34) == entry.src_port) begin
            void'(expected[key].pop_front());
            received_count[key]++;
            if (payload[3] & 8'h01)
                foreach (tasks[i])
                    if (tasks[i].tag == tag && tasks[i].lane == lane && tasks[i].port == port)
                        task_event(tasks[i].link, tag, EVENT_DELIVERED);
            return;
        end

        // abort datagram in place of the rest of the task; only a link loss sends one
        if (key_abort_code.exists(key) && key_abort_code[key] == 16 && payload[3] == 3 && payload[12] == key_abort_code[key]
            && u16le(payload, 14) == 0 && payload.size() == 16) begin
            accept_abort(key, where, payload);
            return;
        end

        if (dst_mac != entry.dst_mac)
            fail($sformatf("%s: destination MAC %s, expected %s", where, dst_mac, entry.dst_mac));
        if (dst_ip != entry.dst_ip)
            fail($sformatf("%s: destination IP %s, expected %s", where, dst_ip, entry.dst_ip));
        if (u16be(frame, 36) != entry.dst_port || u16be(frame, 34) != entry.src_port)
            fail($sformatf("%s: UDP ports %0d<-%0d, expected %0d<-%0d", where, u16be(frame, 36),
                           u16be(frame, 34), entry.dst_port, entry.src_port));
        if (hex_of(payload, 0, payload.size()) != hex_of(entry.payload, 0, entry.payload.size())) begin
            int first = 0;
            while (first < payload.size() && first < entry.payload.size() && payload[first] == entry.payload[first])
                first++;
            fail($sformatf("%s: payload differs from expect line %0d at byte %0d (%0d bytes, expected %0d)\n    seen     %s\n    expected %s",
                           where, entry.line, first, payload.size(), entry.payload.size(),
                           describe_header(payload, 0), describe_header(entry.payload, 0)));
            if (first >= 16 && first < payload.size() && first < entry.payload.size())
                $display("    row data at %0d: seen %s expected %s", first - 16,
                         hex_of(payload, first, (payload.size() - first < 16) ? payload.size() - first : 16),
                         hex_of(entry.payload, first, (entry.payload.size() - first < 16) ? entry.payload.size() - first : 16));
        end
        void'(expected[key].pop_front());
        received_count[key]++;
    endfunction

    // A datagram lost on the wire still takes its place in the order of its task, so the
    // ones after it are matched against their own lines.
    function automatic void frame_lost(int port, byte_queue_t frame, real down_ns);
        int udp_length, key;
        byte_queue_t payload;
        if (frame.size() < 42 + 16 + 4 || u16be(frame, 12) != 16'h0800)
            return;
        udp_length = u16be(frame, 38);
        if (udp_length < 8 + 16 || 34 + udp_length > frame.size() - 4)
            return;
        for (int i = 42; i < 34 + udp_length; i++)
            payload.push_back(frame[i]);
        key = key_of(port, u16le(payload, 0), payload[2]);
        if (!wire_lost_seq.exists(key)) begin
            wire_lost_seq[key] = u16le(payload, 4) | (u16le(payload, 6) << 16);
            wire_lost_end[key] = $realtime;
        end
        if (!expected.exists(key) || expected[key].size() == 0
            || hex_of(payload, 0, payload.size()) != hex_of(expected[key][0].payload, 0, expected[key][0].payload.size()))
            return;
        void'(expected[key].pop_front());
        lost_count[key] = lost_count.exists(key) ? lost_count[key] + 1 : 1;
        lost_end[key] = $realtime;
        lost_down[key] = down_ns;
        note($sformatf("port %0d tag %04x lane %0d: datagram %s lost on the wire", port, u16le(payload, 0), payload[2],
                       describe_header(payload, 0)));
    endfunction

    // The abort datagram takes the next sequence number. After a datagram lost on the wire
    // the port may also have dropped staged ones, so the number is then bounded from below.
    function automatic void accept_abort(int key, string where, byte_queue_t payload);
        int seq, sent;
        seq = u16le(payload, 4) | (u16le(payload, 6) << 16);
        sent = (received_count.exists(key) ? received_count[key] : 0) + (lost_count.exists(key) ? lost_count[key] : 0);
        if (u16le(payload, 8) != 16'hFFFF || u16le(payload, 10) != 0 || payload[13] != 0)
            fail($sformatf("%s: abort datagram fields %s", where, describe_header(payload, 0)));
        if (wire_lost_seq.exists(key) ? seq < sent : seq != sent)
            fail($sformatf("%s: abort datagram seq %0d after %0d datagrams", where, seq, sent));
        note($sformatf("%s: abort datagram code %0d after %0d datagrams, %0d not sent",
                       where, payload[12], received_count.exists(key) ? received_count[key] : 0,
                       expected.exists(key) ? expected[key].size() : 0));
        key_aborted[key] = 1;
        abort_seen_time[key] = $realtime;
        if (expected.exists(key))
            expected[key].delete();
    endfunction

    function automatic int datagrams_outstanding();
        int count = 0;
        foreach (expected[key])
            count += expected[key].size();
        return count;
    endfunction

    function automatic void parse_ints(string text, ref int values[$]);
        int start = 0;
        values.delete();
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > start)
                    values.push_back(text.substr(start, i - 1).atoi());
                start = i + 1;
            end
    endfunction

    function automatic void parse_hex(string text, ref int values[$]);
        int start = 0;
        values.delete();
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > start)
                    values.push_back(text.substr(start, i - 1).atohex());
                start = i + 1;
            end
    endfunction

    function automatic void parse_reals(string text, ref real values[$]);
        int start = 0;
        values.delete();
        for (int i = 0; i <= text.len(); i++)
            if (i == text.len() || text[i] == ",") begin
                if (i > start)
                    values.push_back(text.substr(start, i - 1).atoreal());
                start = i + 1;
            end
    endfunction

endpackage
