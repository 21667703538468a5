`timescale 1ns/1ps
module link_ctrl #(
    parameter int LINK = 0
) (
    output logic       clk_p,
    output logic       frame_p,
    output logic [7:0] data_p,
    input  logic       ret_p
);
    import tb_pkg::*;

    localparam int TYPE_DATA = 1;
    localparam int TYPE_OPEN = 2;
    localparam int TYPE_END = 3;

    class link_frame;
        int kind, lane, tag, units;
        byte_queue_t payload;
    endclass

    class link_task;
        int index, lane, tag, info;
        link_frame frames[$];
        int next = 0;
        // 0 waiting, 1 sending, 2 every frame sent, 3 finished, 4 cut by a new epoch and
        // waiting for its final report
        int phase = 0;
        int final_state = -1;
        int final_code = 0;
        bit open_sent = 0;
        bit open_acked = 0;
        bit open_accepted = 0;
        int open_messages = 0;
        real retry_time = 0;
        real ack_time = 0;
        int final_epochs = -1;
        int other_reports = 0;
        int refusals = 0;
        int data_acked = 0;
        real report_time = -1;
    endclass

    class sent_frame;
        int seq, kind, lane, units, index, length;
        // a clean copy was sent before the task was reported ended
        bit sent_early = 0;
        link_task owner;
        logic [31:0] words[$];
    endclass

    // knobs
    string prefix;
    real ppm = 0, wander_ppm = 0, wander_us = 20;
    real skew_ns[9];
    real start_ns = 200;
    int idle_gap = 1;
    int pace = 0;
    real rate_limit = 0;
    real paced_bytes = 0;
    real pace_start = -1;
    int crc_errors[$];
    int sof_errors[$];
    int junk_at[$];
    bit junk_sent[int];
    int crc_rate = 0;
    bit crc_any = 0;
    int ret_drop = 0;
    real timeout_ns = 10000;
    bit open_wait = 0;
    real retry_ns = 2000;
    int hold_from = -1;
    int max_active = 0;
    bit early_open = 0;
    real stop_at_ns = -1, stop_for_ns = 0;
    real noise_at_ns = -1, noise_for_ns = 0;
    real noise_min_ns = 0.5, noise_max_ns = 6.0;
    int noise_seed;
    real slow_at_ns = -1, slow_for_ns = 0, slow_mhz = 4;
    bit slow_lost = 0;
    int rate_lanes[$];
    int steady_lanes[$];
    int credit_waits[8];
    real min_rate = 0;
    int min_replays = 0;
    int min_timeouts = 0;
    int max_outstanding = 256;
    bit idle_random = 1;
    task_wait after_waits[$];
    task_wait late_waits[$];
    task_wait stop_waits[$];
    int cut_tag = -1;
    int cut_sizes[$];
    int idle_lanes[$];
    int pending_lane = -1;
    int pending_min = 0;
    real pending_at_ns = -1;
    int pending_seen = -1;
    bit late_held[int];
    int late_final[$];

    // protocol state
    link_task tasks[$];
    sent_frame outstanding[$];
    int resend_index = 0;
    int next_seq = 0;
    int cur_epoch = 0;
    bit have_epoch = 0;
    bit up = 0;
    bit was_up_in_epoch = 0;
    real last_message_time = -1e9;
    real last_progress = 0;
    bit replay_armed = 0;
    int nak_ack = 0;
    int charged[8];
    int returned[8];
    bit opened_in_epoch[8];
    int lane_tag[8], lane_state[8], lane_cause[8];
    int rr_next = 0;
    int gap_left = 0;
    int corrupt_run = 0;
    logic [31:0] pending_words[$];
    bit drop_sof = 0;
    bit pending_sof = 0;
    bit stopped = 0;
    bit noisy = 0;
    bit noise_done = 0;
    bit slow_started = 0;
    bit slow_done = 0;

    // rate samples per lane: time and unwrapped returned units
    real sample_time[8][$];
    int sample_units[8][$];
    int units_unwrapped[8];

    // counters
    int messages = 0, messages_dropped = 0, message_misses = 0;
    int frames_new = 0, frames_replayed = 0, frames_corrupted = 0, frames_hidden = 0, frames_junk = 0;
    int naks = 0, timeouts = 0, epochs = 0, trainings = 0;
    int words_sent = 0, frame_words_sent = 0, acked_total = 0;

    // Accepted frames, payload bytes and distributor discards as far as this side can tell.
    // Frames still unacknowledged when an epoch ends may or may not have been accepted.
    longint acked_bytes = 0;
    int frames_unsure = 0, data_unsure = 0;
    longint bytes_unsure = 0;
    int discards_due = 0;

    function automatic string name();
        return $sformatf("link%0d", LINK);
    endfunction

    // frames file
    function automatic void load_frames(string path);
        int fd, number, kind, lane, tag, count;
        string line, payload;
        link_task current[8];
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail($sformatf("%s: cannot open %s", name(), path));
            return;
        end
        number = 0;
        while ($fgets(line, fd)) begin
            link_frame frame;
            number++;
            count = $sscanf(line, "%d %d %h %s", kind, lane, tag, payload);
            if (count == 0 || count == -1)
                continue;
            if (count != 4 || lane < 0 || lane > 7) begin
                fail($sformatf("%s line %0d unreadable", path, number));
                continue;
            end
            frame = new;
            frame.kind = kind;
            frame.lane = lane;
            frame.tag = tag;
            frame.payload = bytes_of_hex(payload);
            frame.units = 0;
            if (kind == TYPE_DATA)
                frame.units = frame.payload.size() == 0 ? 1 : (frame.payload.size() + 63) / 64;

            // an OPEN starts the next task of its lane
            if (kind == TYPE_OPEN || current[lane] == null) begin
                link_task item = new;
                item.index = tasks.size();
                item.lane = lane;
                item.tag = tag;
                item.info = find_task(LINK, lane, tag);
                tasks.push_back(item);
                current[lane] = item;
            end
            current[lane].frames.push_back(frame);
        end
        $fclose(fd);
        if (cut_tag >= 0)
            cut_task();
        note($sformatf("%s: %0d tasks from %s", name(), tasks.size(), path));
    endfunction

    // cut a task's data again into frames of the listed sizes, in turn
    function automatic void cut_task();
        foreach (tasks[i])
            if (tasks[i].tag == cut_tag) begin
                link_task item;
                link_frame frames[$];
                byte_queue_t data;
                int position, turn, units;
                item = tasks[i];
                foreach (item.frames[f])
                    if (item.frames[f].kind == TYPE_DATA)
                        foreach (item.frames[f].payload[b])
                            data.push_back(item.frames[f].payload[b]);
                frames.push_back(item.frames[0]);
                position = 0;
                turn = 0;
                units = 0;
                while (position < data.size()) begin
                    link_frame frame;
                    int size;
                    size = cut_sizes[turn % cut_sizes.size()];
                    turn++;
                    if (size == 0 || size > data.size() - position)
                        size = data.size() - position;
                    frame = new;
                    frame.kind = TYPE_DATA;
                    frame.lane = item.lane;
                    frame.tag = item.tag;
                    for (int b = 0; b < size; b++)
                        frame.payload.push_back(data[position + b]);
                    frame.units = (size + 63) / 64;
                    units += frame.units;
                    position += size;
                    frames.push_back(frame);
                end
                frames.push_back(item.frames[item.frames.size() - 1]);
                item.frames = frames;
                if (item.info >= 0)
                    tb_pkg::tasks[item.info].credit_units = units;
                note($sformatf("%s: task %04x cut again into %0d DATA frames, %0d units", name(), item.tag,
                               frames.size() - 2, units));
                return;
            end
        fail($sformatf("%s: no task %04x to cut", name(), cut_tag));
    endfunction

    function automatic bit waits_met(task_wait waits[$], int index);
        foreach (waits[i])
            if ((index < 0 || waits[i].index == index) && !event_seen(waits[i].link, waits[i].tag, waits[i].kind))
                return 0;
        return 1;
    endfunction

    // a frame held back until its wait is met
    function automatic bit frame_late(int index);
        foreach (late_waits[i])
            if (late_waits[i].index == index && !event_seen(late_waits[i].link, late_waits[i].tag, late_waits[i].kind))
                return 1;
        return 0;
    endfunction

    function automatic void read_knobs();
        string text;
        int value;
        real number;
        real skews[$];
        int seed;
        real skew_max;

        prefix = $sformatf("l%0d_", LINK);
        void'($value$plusargs({prefix, "ppm=%f"}, ppm));
        void'($value$plusargs({prefix, "wander_ppm=%f"}, wander_ppm));
        void'($value$plusargs({prefix, "wander_us=%f"}, wander_us));
        void'($value$plusargs({prefix, "start_ns=%f"}, start_ns));
        void'($value$plusargs({prefix, "idle_gap=%d"}, idle_gap));
        void'($value$plusargs({prefix, "pace=%d"}, pace));
        void'($value$plusargs({prefix, "rate_mbs=%f"}, rate_limit));
        void'($value$plusargs({prefix, "crc_rate=%d"}, crc_rate));
        if ($value$plusargs({prefix, "crc_any=%d"}, value)) crc_any = value != 0;
        void'($value$plusargs({prefix, "ret_drop=%d"}, ret_drop));
        if ($value$plusargs({prefix, "timeout_us=%f"}, number)) timeout_ns = number * 1000;
        if ($value$plusargs({prefix, "open_wait=%d"}, value)) open_wait = value != 0;
        if ($value$plusargs({prefix, "retry_us=%f"}, number)) retry_ns = number * 1000;
        void'($value$plusargs({prefix, "hold_from=%d"}, hold_from));
        void'($value$plusargs({prefix, "max_active=%d"}, max_active));
        if ($value$plusargs({prefix, "early_open=%d"}, value)) early_open = value != 0;
        if ($value$plusargs({prefix, "stop_at_us=%f"}, number)) stop_at_ns = number * 1000;
        if ($value$plusargs({prefix, "stop_for_us=%f"}, number)) stop_for_ns = number * 1000;
        if ($value$plusargs({prefix, "noise_at_us=%f"}, number)) noise_at_ns = number * 1000;
        if ($value$plusargs({prefix, "noise_for_us=%f"}, number)) noise_for_ns = number * 1000;
        void'($value$plusargs({prefix, "noise_min_ns=%f"}, noise_min_ns));
        void'($value$plusargs({prefix, "noise_max_ns=%f"}, noise_max_ns));
        if ($value$plusargs({prefix, "slow_at_us=%f"}, number)) slow_at_ns = number * 1000;
        if ($value$plusargs({prefix, "slow_for_us=%f"}, number)) slow_for_ns = number * 1000;
        void'($value$plusargs({prefix, "slow_mhz=%f"}, slow_mhz));
        if ($value$plusargs({prefix, "slow_lost=%d"}, value)) slow_lost = value != 0;
        if (noise_min_ns < 0.1 || noise_max_ns < noise_min_ns)
            fail($sformatf("%s: noise intervals %0.3f to %0.3f ns", name(), noise_min_ns, noise_max_ns));
        if (slow_mhz <= 0)
            fail($sformatf("%s: slow clock of %0.3f MHz", name(), slow_mhz));
        noise_seed = 101 + LINK;
        void'($value$plusargs("seed=%d", noise_seed));
        noise_seed = noise_seed * 3 + LINK;
        void'($value$plusargs({prefix, "min_rate=%f"}, min_rate));
        void'($value$plusargs({prefix, "min_replays=%d"}, min_replays));
        void'($value$plusargs({prefix, "min_timeouts=%d"}, min_timeouts));
        if ($value$plusargs({prefix, "idle_random=%d"}, value)) idle_random = value != 0;
        if ($value$plusargs({prefix, "crc_err=%s"}, text)) parse_ints(text, crc_errors);
        if ($value$plusargs({prefix, "sof_err=%s"}, text)) parse_ints(text, sof_errors);
        if ($value$plusargs({prefix, "junk_at=%s"}, text)) parse_ints(text, junk_at);
        if ($value$plusargs({prefix, "rate_lanes=%s"}, text)) parse_ints(text, rate_lanes);
        if ($value$plusargs({prefix, "steady_lanes=%s"}, text)) parse_ints(text, steady_lanes);
        if ($value$plusargs({prefix, "after=%s"}, text)) parse_waits(text, 1, after_waits);
        if ($value$plusargs({prefix, "late_frame=%s"}, text)) parse_waits(text, 1, late_waits);
        if ($value$plusargs({prefix, "stop_on=%s"}, text)) parse_waits(text, 0, stop_waits);
        if ($value$plusargs({prefix, "idle_lanes=%s"}, text)) parse_ints(text, idle_lanes);
        if ($value$plusargs({prefix, "late_final=%s"}, text)) parse_hex(text, late_final);
        if ($value$plusargs({prefix, "cut=%s"}, text)) begin
            int colon;
            colon = 0;
            while (colon < text.len() && text[colon] != ":")
                colon++;
            if (colon == text.len())
                fail($sformatf("%s: cut '%s' is not TAG:SIZE,SIZE,...", name(), text));
            else begin
                cut_tag = text.substr(0, colon - 1).atohex();
                parse_ints(text.substr(colon + 1, text.len() - 1), cut_sizes);
                foreach (cut_sizes[i])
                    if (cut_sizes[i] < 0 || cut_sizes[i] > 512)
                        fail($sformatf("%s: cut size %0d out of range", name(), cut_sizes[i]));
            end
        end
        void'($value$plusargs({prefix, "pending_lane=%d"}, pending_lane));
        void'($value$plusargs({prefix, "pending_min=%d"}, pending_min));
        if ($value$plusargs("fault_at_us=%f", number)) pending_at_ns = number * 1000;

        // fixed per-pair skew, explicit or drawn from a seed
        foreach (skew_ns[k])
            skew_ns[k] = 0;
        if ($value$plusargs({prefix, "skew_ps=%s"}, text)) begin
            parse_reals(text, skews);
            foreach (skews[k])
                if (k < 9)
                    skew_ns[k] = skews[k] / 1000.0;
        end else if ($value$plusargs({prefix, "skew_max_ps=%f"}, skew_max)) begin
            seed = 17 + LINK;
            void'($value$plusargs("seed=%d", seed));
            seed = seed * 2 + LINK;
            for (int k = 0; k < 9; k++)
                skew_ns[k] = (real'($dist_uniform(seed, -1000, 1000)) / 1000.0) * skew_max / 1000.0;
        end
        foreach (skew_ns[k])
            if (skew_ns[k] > 0.8 || skew_ns[k] < -0.8)
                fail($sformatf("%s: skew of pair %0d out of range", name(), k));
    endfunction

    // link clock, center-aligned data, skew per pair and drift against clk_ref
    real bit_start;
    int order[9];

    function automatic bit slow_now();
        return slow_at_ns >= 0 && $realtime >= slow_at_ns && $realtime < slow_at_ns + slow_for_ns;
    endfunction

    function automatic real bit_period();
        real offset;
        if (slow_now())
            return 500.0 / slow_mhz;
        offset = ppm;
        if (wander_ppm != 0)
            offset += wander_ppm * $sin(6.283185307 * $realtime / (wander_us * 1000.0));
        return 2.0 * (1.0 + offset * 1.0e-6);
    endfunction

    task automatic wait_until(real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    task automatic drive_bit(logic [7:0] value, logic frame_bit);
        real period;
        period = bit_period();
        for (int i = 0; i < 9; i++) begin
            int k;
            k = order[i];
            wait_until(bit_start + skew_ns[k]);
            if (k == 8)
                frame_p = frame_bit;
            else
                data_p[k] = value[k];
        end
        wait_until(bit_start + period / 2);
        if (halt_request)
            return;
        clk_p = ~clk_p;
        bit_start += period;
    endtask

    initial begin
        logic [31:0] word;
        bit sof;

        clk_p = 0;
        frame_p = 0;
        data_p = 0;
        read_knobs();
        for (int k = 0; k < 9; k++)
            order[k] = k;
        for (int i = 0; i < 9; i++)
            for (int j = i + 1; j < 9; j++)
                if (skew_ns[order[j]] < skew_ns[order[i]]) begin
                    int swap;
                    swap = order[i];
                    order[i] = order[j];
                    order[j] = swap;
                end
        wait_until(start_ns);
        bit_start = $realtime + 1.0;
        forever begin
            if (stop_waits.size() > 0 && stop_at_ns < 0 && waits_met(stop_waits, -1))
                stop_at_ns = $realtime;
            if (stop_at_ns >= 0 && !stopped && $realtime >= stop_at_ns) begin
                stopped = 1;
                stop_clock(stop_for_ns);
            end
            foreach (end_stops[i])
                if (!end_stops[i].done && end_sent_ns.exists(end_stops[i].tag)
                    && $realtime >= end_sent_ns[end_stops[i].tag] + end_stops[i].delay_ns) begin
                    end_stops[i].done = 1;
                    note($sformatf("%s: END of %04x sent %0.3f us ago", name(), end_stops[i].tag,
                                   ($realtime - end_sent_ns[end_stops[i].tag]) / 1000.0));
                    stop_clock(end_stops[i].for_ns);
                end
            if (halt_request) begin
                halt_request = 0;
                stop_clock(halt_for_ns);
            end
            if (noise_at_ns >= 0 && !noise_done && $realtime >= noise_at_ns) begin
                noise_done = 1;
                make_noise();
                up = 0;
                bit_start = $realtime + 1.0;
            end

            // the whole controller runs on the slow clock and learns of a loss from the card
            if (slow_at_ns >= 0 && !slow_started && $realtime >= slow_at_ns) begin
                slow_started = 1;
                note($sformatf("%s: clock at %0.3f MHz for %0.1f us", name(), slow_mhz, slow_for_ns / 1000.0));
            end
            if (slow_started && !slow_done && $realtime >= slow_at_ns + slow_for_ns) begin
                slow_done = 1;
                note($sformatf("%s: clock back at 250 MHz", name()));
            end
            next_word(word, sof);
            words_sent++;
            for (int t = 0; t < 4 && !halt_request; t++)
                drive_bit(word[8*t +: 8], t < 2 || (t == 2 && sof));
        end
    end

    // Clock pair toggled at random intervals, data and frame pairs redrawn once between
    // two clock edges. The controller's own clock keeps running, so it sends nothing and
    // its return receiver ignores the pair meanwhile.
    task automatic make_noise();
        real noise_end;
        int edges;
        noisy = 1;
        edges = 0;
        note($sformatf("%s: clock and data pairs carry noise for %0.1f us", name(), noise_for_ns / 1000.0));
        noise_end = $realtime + noise_for_ns;
        while ($realtime < noise_end) begin
            real step, split;
            step = real'($dist_uniform(noise_seed, int'(noise_min_ns * 1000), int'(noise_max_ns * 1000))) / 1000.0;
            split = step * real'($dist_uniform(noise_seed, 0, 1000)) / 1000.0;
            #(split);
            data_p = 8'($dist_uniform(noise_seed, 0, 255));
            frame_p = 1'($dist_uniform(noise_seed, 0, 1));
            #(step - split);
            clk_p = ~clk_p;
            edges++;
        end
        noisy = 0;
        note($sformatf("%s: noise ends after %0d clock edges", name(), edges));
    endtask

    // units the lane holds at the fault, as this controller sees them
    initial begin
        #1;
        if (pending_lane >= 0 && pending_at_ns >= 0) begin
            wait_until(pending_at_ns);
            pending_seen = (charged[pending_lane] - returned[pending_lane]) & 16'hFFFF;
            note($sformatf("%s lane %0d: %0d units charged and not returned at the fault", name(), pending_lane, pending_seen));
        end
    end

    // Return pair, sampled on both clock edges so that one phase is mid-bit. A message is
    // taken only once the next sync word has followed it, because a message cut by a link
    // reset or a stopped clock is followed by a constant pair and may still pass its CRC.
    logic [111:0] shift[2];
    int since[2];
    int misses[2];
    bit locked[2];
    int active = -1;

    always @(negedge clk_p) receive(0, ret_p);
    always @(posedge clk_p) receive(1, ret_p);

    function automatic bit message_ok(logic [111:0] window);
        return window[15:0] == 16'hA53C && window[95:88] == ret_crc8(window[95:0])
               && !window[43] && !window[47] && window[111:96] == 16'hA53C;
    endfunction

    function automatic void receive(int phase, logic value);
        if (noisy)
            return;
        shift[phase] = {value === 1'b1, shift[phase][111:1]};
        since[phase]++;
        return_sample(phase);
        if (locked[phase] && since[phase] < 96)
            return;
        if (message_ok(shift[phase])) begin
            locked[phase] = 1;
            since[phase] = 0;
            misses[phase] = 0;
            if (active < 0 || !locked[active])
                active = phase;
            if (active == phase) begin
                check_quiet(phase, shift[phase]);
                if (ret_drop > 0 && $urandom_range(999) < ret_drop)
                    messages_dropped++;
                else
                    handle_message(shift[phase][95:0]);
            end
        end else if (locked[phase]) begin
            since[phase] = 0;
            misses[phase]++;
            if (active == phase)
                message_misses++;
            if (misses[phase] >= 2)
                locked[phase] = 0;
        end
    endfunction

    function automatic void handle_message(logic [95:0] message);
        int epoch, ack, lane, units, tag, state, cause, advance, base, outstanding_units;
        bit nak, link_up;

        epoch = message[23:16];
        ack = message[39:24];
        nak = message[40];
        link_up = message[42:41] == 1;
        lane = message[46:44];
        units = message[63:48];
        tag = message[79:64];
        state = message[82:80];
        cause = message[87:83];
        messages++;
        last_message_time = $realtime;

        if (message[42:41] > 1)
            fail($sformatf("%s: return message with link state %0d", name(), message[42:41]));
        if (!link_up) begin
            if (up) begin
                note($sformatf("%s: training (epoch %0d)", name(), epoch));
                trainings++;
            end
            up = 0;
            return;
        end
        if (!have_epoch || epoch != cur_epoch) begin
            if (have_epoch && slow_lost && slow_now())
                fail($sformatf("%s: up in epoch %0d while the clock runs at %0.3f MHz", name(), epoch, slow_mhz));
            new_epoch(epoch);
        end
        else if (!up && was_up_in_epoch)
            fail($sformatf("%s: link up again after training without a new epoch (%0d)", name(), epoch));
        if (!up) begin
            note($sformatf("%s: up, epoch %0d", name(), epoch));
            up_since_ns = $realtime;
        end
        up = 1;
        was_up_in_epoch = 1;

        // cumulative ack
        base = outstanding.size() > 0 ? outstanding[0].seq : next_seq;
        advance = (ack - base) & 16'hFFFF;
        if (advance > outstanding.size()) begin
            fail($sformatf("%s: ack %0d outside the window %0d..%0d", name(), ack, base, next_seq));
        end else if (advance > 0) begin
            repeat (advance) begin
                sent_frame done;
                done = outstanding.pop_front();
                if (done.kind == TYPE_OPEN && done.owner != null && done.owner.open_sent) begin
                    done.owner.open_acked = 1;
                    done.owner.open_messages = 0;
                    done.owner.other_reports = 0;
                    done.owner.ack_time = $realtime;
                    task_event(LINK, done.owner.tag, EVENT_ACKED);
                end
                if (done.kind == TYPE_END && done.owner != null)
                    task_event(LINK, done.owner.tag, EVENT_END_ACKED);
                acked_bytes += done.length;
                if (done.kind == TYPE_DATA) begin
                    if (done.owner != null)
                        done.owner.data_acked++;
                    if (!done.sent_early)
                        discards_due++;
                end
            end
            resend_index = resend_index > advance ? resend_index - advance : 0;
            last_progress = $realtime;
            acked_total += advance;
        end

        // go-back-N, once per NAK at one ack
        if (!nak)
            replay_armed = 0;
        else if (outstanding.size() > 0 && !(replay_armed && nak_ack == ack)) begin
            replay_armed = 1;
            nak_ack = ack;
            resend_index = 0;
            naks++;
        end

        // lane report
        if ((units - returned[lane]) & 16'h8000)
            fail($sformatf("%s lane %0d: returned units went back from %0d to %0d", name(), lane, returned[lane], units));
        units_unwrapped[lane] += (units - returned[lane]) & 16'hFFFF;
        returned[lane] = units;
        outstanding_units = (charged[lane] - units) & 16'hFFFF;
        if (outstanding_units > 64)
            fail($sformatf("%s lane %0d: %0d units returned of %0d charged", name(), lane, units, charged[lane]));
        sample_time[lane].push_back($realtime);
        sample_units[lane].push_back(units_unwrapped[lane]);
        lane_tag[lane] = tag;
        lane_state[lane] = state;
        lane_cause[lane] = cause;

        // a core reset leaves every lane IDLE until this link opens it again
        if (epochs > 0 && lane inside {idle_lanes} && !opened_in_epoch[lane] && state != LANE_IDLE)
            fail($sformatf("%s lane %0d: reports %04x %s cause %0d in epoch %0d before any OPEN, IDLE expected",
                           name(), lane, tag, state_name(state), cause, epoch));
        lane_report(lane, tag, state, cause);
    endfunction

    function automatic void new_epoch(int epoch);
        if (have_epoch) begin
            note($sformatf("%s: new epoch %0d after %0d", name(), epoch, cur_epoch));
            epochs++;
        end
        cur_epoch = epoch;
        have_epoch = 1;
        was_up_in_epoch = 0;
        next_seq = 0;
        foreach (outstanding[i]) begin
            frames_unsure++;
            bytes_unsure += outstanding[i].length;
            if (outstanding[i].kind == TYPE_DATA)
                data_unsure++;
        end
        outstanding.delete();
        resend_index = 0;
        replay_armed = 0;
        last_progress = $realtime;
        for (int lane = 0; lane < 8; lane++) begin
            charged[lane] = 0;
            returned[lane] = 0;
            opened_in_epoch[lane] = 0;
        end

        // Open tasks of the old epoch send nothing more. Lane reports outlive a link-loss
        // epoch, so each one waits for a final report with its own tag; an IDLE report
        // (core reset) or another tag means the card dropped it.
        foreach (tasks[i]) begin
            link_task item;
            item = tasks[i];
            if (item.phase == 1 && !item.open_sent) begin
                item.phase = 0;
                item.next = 0;
            end else if (item.phase == 1 || item.phase == 2) begin
                item.phase = 4;
                item.open_messages = 0;
                note($sformatf("%s: task %04x on lane %0d cut by the new epoch, waiting for its final report",
                               name(), item.tag, item.lane));
            end
        end
    endfunction

    function automatic void lose_task(link_task item, string why);
        note($sformatf("%s: task %04x on lane %0d lost in the new epoch (%s)", name(), item.tag, item.lane, why));
        finish_task(item, LANE_LOST, 0);
    endfunction

    function automatic void finish_task(link_task item, int state, int code);
        if (state >= 0 && state != LANE_LOST)
            task_event(LINK, item.tag, EVENT_FINAL);
        item.phase = 3;
        item.final_epochs = epochs;
        item.final_state = state;
        item.final_code = code;
        if (item.info >= 0) begin
            tb_pkg::tasks[item.info].final_state = state;
            tb_pkg::tasks[item.info].final_code = code;
            tb_pkg::tasks[item.info].final_time = item.report_time >= 0 ? item.report_time : $realtime;
            tb_pkg::tasks[item.info].refusals = item.refusals;
        end
    endfunction

    function automatic void lane_report(int lane, int tag, int state, int cause);
        foreach (tasks[i]) begin
            link_task item;
            item = tasks[i];
            if (item.lane != lane || item.phase == 0 || item.phase == 3 || !item.open_sent)
                continue;

            // a task cut by a new epoch
            if (item.phase == 4) begin
                bit accepted;
                accepted = item.open_accepted;
                if (item.final_state >= 0 && item.final_state != LANE_LOST)
                    finish_task(item, item.final_state, item.final_code);
                else if (state == LANE_IDLE)
                    lose_task(item, "lane IDLE");
                else if (tag != item.tag)
                    lose_task(item, $sformatf("lane shows %04x", tag));
                else if (state == LANE_DONE || state == LANE_ERROR || state == LANE_ABORTED
                         || (state == LANE_REFUSED && cause == 17))
                    finish_task(item, state, cause);
                else if (state == LANE_REFUSED)
                    lose_task(item, "OPEN refused in the old epoch");
                else if (item.info >= 0 && tb_pkg::tasks[item.info].abort_allowed(19))
                    fail($sformatf("%s lane %0d: task %04x still OPEN after the core reset", name(), lane, tag));
                if (item.phase == 3 && item.final_state == LANE_LOST && accepted && item.info >= 0
                    && tb_pkg::tasks[item.info].abort_allowed(16))
                    fail($sformatf("%s lane %0d: the report of task %04x, accepted before the link loss, was replaced by %04x %s",
                                   name(), lane, item.tag, tag, state_name(state)));
                continue;
            end
            if (item.tag != tag) begin
                // an acknowledged OPEN must show up in the lane report
                if (item.open_acked && !item.open_accepted && item.phase != 4) begin
                    item.other_reports++;
                    if (item.other_reports == 8)
                        fail($sformatf("%s lane %0d: OPEN %04x acknowledged at %0.3f us, the lane still reports %04x %s cause %0d",
                                       name(), lane, item.tag, item.ack_time / 1000.0, tag, state_name(state), cause));
                end

                // a later task of this lane was accepted, so this one was released
                for (int j = i + 1; j < tasks.size(); j++)
                    if (tasks[j].lane == lane && tasks[j].tag == tag && tasks[j].open_accepted && item.phase == 2)
                        finish_task(item, -2, 0);
                continue;
            end

            // decide an OPEN two reports after its ack
            if (!item.open_accepted && item.open_acked) begin
                item.open_messages++;
                if (item.open_messages >= 2) begin
                    if (state == LANE_REFUSED && cause != 17) begin
                        if (cause != 0)
                            fail($sformatf("%s: OPEN %04x on lane %0d refused with cause %0d, 0 or 17 expected",
                                           name(), tag, lane, cause));
                        item.refusals++;
                        item.open_acked = 0;
                        item.open_sent = 0;
                        if (open_wait) begin
                            item.next = 0;
                            item.retry_time = $realtime + retry_ns;
                            note($sformatf("%s: OPEN %04x on lane %0d refused (cause %0d), retry", name(), tag, lane, cause));
                        end else begin
                            fail($sformatf("%s: OPEN %04x on lane %0d refused (cause %0d)", name(), tag, lane, cause));
                            finish_task(item, state, cause);
                        end
                        continue;
                    end
                    if (state == LANE_IDLE) begin
                        fail($sformatf("%s: lane %0d still IDLE after the OPEN of %04x", name(), lane, tag));
                        continue;
                    end
                    item.open_accepted = 1;
                    task_event(LINK, item.tag, EVENT_ACCEPTED);
                    if (item.info >= 0)
                        tb_pkg::tasks[item.info].open_time = $realtime;
                end
            end

            if (state == LANE_DONE || state == LANE_ERROR || state == LANE_ABORTED
                || (state == LANE_REFUSED && cause == 17)) begin
                if (item.final_state < 0 && item.phase == 2)
                    finish_task(item, state, cause);
                else if (item.final_state < 0 && state != LANE_DONE) begin
                    // The card ended the task early, and the rest of its frames are discarded
                    // there. The report time is kept, because the task finishes only once the
                    // rest has been sent.
                    item.final_state = state;
                    item.final_code = cause;
                    item.report_time = $realtime;
                    task_event(LINK, item.tag, EVENT_FINAL);
                end else if (item.phase == 2)
                    finish_task(item, item.final_state, item.final_code);
            end
        end
    endfunction

    // the word for the next four bit times
    function automatic void next_word(output logic [31:0] word, output bit sof);
        sof = 0;
        word = idle_random ? $urandom : 32'h0;
        if (pending_words.size() > 0) begin
            word = pending_words.pop_front();
            sof = pending_sof;
            pending_sof = 0;
            frame_words_sent++;
            return;
        end
        if (!up || $realtime - last_message_time > 2000.0) begin
            word = 32'h0000FFFF;
            return;
        end
        if (gap_left > 0) begin
            gap_left--;
            return;
        end
        if (pace > 0 && $urandom_range(999) < pace)
            return;

        if (outstanding.size() > 0 && resend_index >= outstanding.size()
            && $realtime - last_progress > timeout_ns) begin
            resend_index = 0;
            last_progress = $realtime;
            timeouts++;
            note($sformatf("%s: no ack progress for %0.1f us, resend from %0d", name(),
                           timeout_ns / 1000.0, outstanding[0].seq));
        end
        if (frames_new inside {junk_at} && !junk_sent.exists(frames_new)) begin
            junk_sent[frames_new] = 1;
            junk_frame(junk_sent.size() % 2 == 1);
        end else if (resend_index < outstanding.size()) begin
            if (frame_late(outstanding[resend_index].index)) begin
                if (!late_held.exists(outstanding[resend_index].index))
                    note($sformatf("%s: frame %0d (seq %0d) held back", name(), outstanding[resend_index].index,
                                   outstanding[resend_index].seq));
                late_held[outstanding[resend_index].index] = 1;
                return;
            end
            if (late_held.exists(outstanding[resend_index].index) && late_held[outstanding[resend_index].index]) begin
                late_held[outstanding[resend_index].index] = 0;
                note($sformatf("%s: frame %0d (seq %0d) sent again after its wait", name(), outstanding[resend_index].index,
                               outstanding[resend_index].seq));
            end
            load_frame(outstanding[resend_index], 0);
            resend_index++;
            frames_replayed++;
        end else if (!new_frame())
            return;
        word = pending_words.pop_front();
        sof = !drop_sof;
        drop_sof = 0;
        pending_sof = 0;
        frame_words_sent++;
        gap_left = idle_gap;
    endfunction

    // a frame the card must drop: an invalid type (dropped with a NAK) or an old epoch
    // (dropped silently); it takes no sequence number and is never replayed
    function automatic void junk_frame(bit bad_type);
        byte_queue_t raw;
        logic [31:0] header0, header1;
        header0 = bad_type ? 32'h0000_0407 | (cur_epoch << 24) : 32'h0000_0401 | (((cur_epoch - 1) & 8'hFF) << 24);
        header1 = next_seq | (16'hDEAD << 16);
        for (int b = 0; b < 4; b++)
            raw.push_back(header0[8*b +: 8]);
        for (int b = 0; b < 4; b++)
            raw.push_back(header1[8*b +: 8]);
        repeat (4)
            raw.push_back(8'h5A);
        pending_words.delete();
        for (int w = 0; w < raw.size(); w += 4)
            pending_words.push_back({raw[w + 3], raw[w + 2], raw[w + 1], raw[w]});
        pending_words.push_back(crc32_of(raw, 0, raw.size()));
        frames_junk++;
    endfunction

    function automatic void load_frame(sent_frame frame, bit first);
        bit corrupt;
        pending_words = frame.words;
        corrupt = first && ((frames_new - 1) inside {crc_errors} || frame_late(frames_new - 1));
        if (first && (frames_new - 1) inside {sof_errors}) begin
            drop_sof = 1;
            frames_hidden++;
        end
        if (crc_rate > 0 && corrupt_run < 8 && $urandom_range(999) < crc_rate)
            corrupt = 1;
        if (!corrupt && !drop_sof && frame.owner != null && frame.owner.phase != 3 && frame.owner.final_state < 0)
            frame.sent_early = 1;
        if (corrupt) begin
            int index, position;
            index = crc_any ? $urandom_range(pending_words.size() - 1) : 2 + $urandom_range(pending_words.size() - 3);
            position = $urandom_range(31);
            pending_words[index][position] ^= 1'b1;
            frames_corrupted++;
            corrupt_run++;
        end else
            corrupt_run = 0;
    endfunction

    function automatic bit can_start(link_task item);
        int active_count = 0;
        if (hold_from >= 0 && item.index >= hold_from && !hold_release)
            return 0;
        if (lane_opens_held[item.lane])
            return 0;
        if (item.info >= 0 && task_gate.exists(item.info) && !task_gate[item.info])
            return 0;
        if (!waits_met(after_waits, item.index))
            return 0;
        foreach (tasks[i]) begin
            if (tasks[i].phase == 1 || tasks[i].phase == 2)
                active_count++;
            if (i < item.index && tasks[i].lane == item.lane && tasks[i].phase != 3
                && !(early_open && tasks[i].phase == 2))
                return 0;
        end

        // a lane's next OPEN waits for the stop timed on its predecessor's END, so the stop never cuts it
        foreach (end_stops[k])
            if (!end_stops[k].done)
                foreach (tasks[i])
                    if (i < item.index && tasks[i].lane == item.lane && tasks[i].tag == end_stops[k].tag)
                        return 0;
        return max_active == 0 || active_count < max_active;
    endfunction

    function automatic bit new_frame();
        if (outstanding.size() >= max_outstanding)
            return 0;

        // Payload rate cap, one frame of burst. Time spent idle, waiting for a lane's release
        // for example, saves no more than that frame, so that a late task is not sent at the
        // full link rate until it has caught up.
        if (rate_limit > 0 && pace_start >= 0) begin
            real allowed;
            allowed = rate_limit * ($realtime - pace_start) / 1000.0;
            if (paced_bytes < allowed - 512)
                paced_bytes = allowed - 512;
            if (paced_bytes > allowed + 512)
                return 0;
        end
        foreach (tasks[i])
            if (tasks[i].phase == 0 && can_start(tasks[i])) begin
                tasks[i].phase = 1;
                note($sformatf("%s: task %04x starts on lane %0d", name(), tasks[i].tag, tasks[i].lane));
            end
        for (int step = 0; step < tasks.size(); step++) begin
            link_task item;
            link_frame frame;
            int index;
            index = (rr_next + step) % tasks.size();
            item = tasks[index];
            if (item.phase != 1)
                continue;
            frame = item.frames[item.next];
            if (frame.kind == TYPE_OPEN && $realtime < item.retry_time)
                continue;
            if (open_wait && frame.kind != TYPE_OPEN && !item.open_accepted && item.final_state < 0)
                continue;
            if (frame.kind == TYPE_DATA && ((charged[frame.lane] - returned[frame.lane]) & 16'hFFFF) + frame.units > 64) begin
                credit_waits[frame.lane]++;
                continue;
            end
            send(item, frame);
            rr_next = (index + 1) % tasks.size();
            return 1;
        end
        return 0;
    endfunction

    function automatic void send(link_task item, link_frame frame);
        sent_frame sent;
        byte_queue_t raw;
        logic [31:0] header0, header1, crc;

        header0 = frame.kind | (frame.lane << 4) | (frame.payload.size() << 8) | (cur_epoch << 24);
        header1 = next_seq | (frame.tag << 16);
        for (int b = 0; b < 4; b++)
            raw.push_back(header0[8*b +: 8]);
        for (int b = 0; b < 4; b++)
            raw.push_back(header1[8*b +: 8]);
        foreach (frame.payload[b])
            raw.push_back(frame.payload[b]);
        while (raw.size() % 4 != 0)
            raw.push_back(0);
        crc = crc32_of(raw, 0, raw.size());

        sent = new;
        sent.index = frames_new;
        sent.seq = next_seq;
        sent.kind = frame.kind;
        sent.lane = frame.lane;
        sent.units = frame.units;
        sent.length = frame.payload.size();
        sent.owner = item;
        for (int w = 0; w < raw.size(); w += 4)
            sent.words.push_back({raw[w + 3], raw[w + 2], raw[w + 1], raw[w]});
        sent.words.push_back(crc);
        if (outstanding.size() == 0)
            last_progress = $realtime;
        outstanding.push_back(sent);
        resend_index = outstanding.size();
        next_seq = (next_seq + 1) & 16'hFFFF;
        charged[frame.lane] = (charged[frame.lane] + frame.units) & 16'hFFFF;
        frames_new++;
        if (pace_start < 0)
            pace_start = $realtime;
        paced_bytes += frame.payload.size();
        load_frame(sent, 1);

        if (frame.kind == TYPE_OPEN) begin
            task_event(LINK, item.tag, EVENT_SENT);
            opened_in_epoch[frame.lane] = 1;
            item.open_sent = 1;
            item.open_acked = 0;
            item.open_messages = 0;
        end
        item.next++;
        if (item.next == item.frames.size()) begin
            item.phase = 2;
            end_sent[item.tag] = 1;
            if (!end_sent_ns.exists(item.tag))
                end_sent_ns[item.tag] = $realtime;
            task_event(LINK, item.tag, EVENT_END_SENT);
            if (item.info >= 0)
                tb_pkg::tasks[item.info].end_time = $realtime;
            // the card may have ended it already
            if (item.final_state >= 0)
                finish_task(item, item.final_state, item.final_code);
        end
    endfunction

    // DATA frames the distributor may have discarded: those of every task that did not end
    // DONE, and those that may have been accepted just before an epoch ended
    function automatic int discards_possible();
        int count;
        count = data_unsure;
        foreach (tasks[i])
            if (tasks[i].final_state != LANE_DONE)
                count += tasks[i].data_acked;
        return count;
    endfunction

    // end of test
    function automatic bit quiet();
        if (!up || outstanding.size() > 0 || pending_words.size() > 0)
            return 0;
        foreach (tasks[i])
            if (tasks[i].phase != 3)
                return 0;
        for (int lane = 0; lane < 8; lane++)
            if (charged[lane] != returned[lane])
                return 0;
        return 1;
    endfunction

    function automatic real lane_rate(link_task item, output real span_ns);
        int total, first_units, low, high, u_low, u_high;
        real t_low, t_high;
        span_ns = 0;
        if (item.info < 0)
            return -1;
        total = tb_pkg::tasks[item.info].credit_units;
        // units returned before the task's first report
        first_units = -1;
        t_low = -1;
        t_high = -1;
        foreach (sample_time[item.lane][i]) begin
            if (sample_time[item.lane][i] < tb_pkg::tasks[item.info].open_time)
                continue;
            if (first_units < 0)
                first_units = sample_units[item.lane][i];
            if (t_low < 0 && sample_units[item.lane][i] - first_units >= total / 5) begin
                t_low = sample_time[item.lane][i];
                u_low = sample_units[item.lane][i];
            end
            if (t_high < 0 && sample_units[item.lane][i] - first_units >= total * 4 / 5) begin
                t_high = sample_time[item.lane][i];
                u_high = sample_units[item.lane][i];
            end
        end
        if (t_low < 0 || t_high <= t_low)
            return -1;
        span_ns = t_high - t_low;
        return real'(u_high - u_low) * 64.0 / span_ns * 1000.0;
    endfunction

    function automatic void final_check();
        note($sformatf("%s: %0d words, %0d frame words, %0d new frames, %0d replayed, %0d corrupted, %0d without start marker, %0d to be dropped, %0d NAKs, %0d timeouts",
                       name(), words_sent, frame_words_sent, frames_new, frames_replayed, frames_corrupted, frames_hidden,
                       frames_junk, naks, timeouts));
        note($sformatf("%s: %0d return messages, %0d dropped on purpose, %0d missed, %0d new epochs, %0d trainings",
                       name(), messages, messages_dropped, message_misses, epochs, trainings));
        if (messages == 0)
            fail($sformatf("%s: no return message received", name()));
        if (!up)
            fail($sformatf("%s: link not up at the end", name()));
        if (outstanding.size() > 0)
            fail($sformatf("%s: %0d frames never acknowledged (first seq %0d)", name(), outstanding.size(), outstanding[0].seq));
        for (int lane = 0; lane < 8; lane++)
            if (charged[lane] != returned[lane])
                fail($sformatf("%s lane %0d: %0d units charged, %0d returned", name(), lane, charged[lane], returned[lane]));
        foreach (tasks[i])
            if (tasks[i].phase != 3)
                fail($sformatf("%s: task %04x on lane %0d not finished (phase %0d, %0d of %0d frames sent, lane shows %04x %s)",
                               name(), tasks[i].tag, tasks[i].lane, tasks[i].phase, tasks[i].next, tasks[i].frames.size(),
                               lane_tag[tasks[i].lane], state_name(lane_state[tasks[i].lane])));
        if (timeouts < min_timeouts)
            fail($sformatf("%s: %0d replays after a time-out, at least %0d expected", name(), timeouts, min_timeouts));
        foreach (tasks[i])
            if (tasks[i].tag inside {late_final} && tasks[i].final_epochs == 0)
                fail($sformatf("%s: the final report of %04x came before the first new epoch, so the case missed its window",
                               name(), tasks[i].tag));
        if (pending_lane >= 0 && pending_seen < pending_min)
            fail($sformatf("%s lane %0d: %0d units pending at the fault, at least %0d expected", name(), pending_lane,
                           pending_seen, pending_min));
        check_stops();
        if (frames_replayed < min_replays)
            fail($sformatf("%s: %0d frames replayed, at least %0d expected", name(), frames_replayed, min_replays));

        // lanes that must take the offered rate without running out of credits
        foreach (steady_lanes[i]) begin
            note($sformatf("%s lane %0d: %0d word slots waiting for credits", name(), steady_lanes[i], credit_waits[steady_lanes[i]]));
            if (credit_waits[steady_lanes[i]] > 0)
                fail($sformatf("%s lane %0d: the controller waited for credits in %0d word slots", name(),
                               steady_lanes[i], credit_waits[steady_lanes[i]]));
        end

        // front end rate from the credit returns
        foreach (tasks[i])
            if (tasks[i].lane inside {rate_lanes}) begin
                real rate, span;
                rate = lane_rate(tasks[i], span);
                if (rate < 0)
                    fail($sformatf("%s: task %04x lane %0d: too few credit reports to measure a rate", name(), tasks[i].tag, tasks[i].lane));
                else begin
                    note($sformatf("%s: task %04x lane %0d: %0.1f MB/s from credit returns over %0.1f us",
                                   name(), tasks[i].tag, tasks[i].lane, rate, span / 1000.0));
                    if (rate < min_rate)
                        fail($sformatf("%s: task %04x lane %0d: %0.1f MB/s is below %0.1f MB/s", name(),
                                       tasks[i].tag, tasks[i].lane, rate, min_rate));
                end
            end
    endfunction

    // clock stops timed from a task's END or from a return sync word
    class timed_stop;
        int tag = -1;
        int bits = 0;
        real at_ns = -1, delay_ns = 0, for_ns = 0;
        bit done = 0;
    endclass

    timed_stop end_stops[$];
    timed_stop sync_stops[$];
    real end_sent_ns[int];
    bit halt_request = 0;
    real halt_for_ns = 0;
    int halt_countdown = -1;
    real last_sync_ns = -1;
    int samples_after_stop[2] = '{1000, 1000};
    real link_reset_from = -1, link_reset_to = -1;
    int quiet_fails = 0;

    // entries TAG:DELAY_US:FOR_US (END-timed) or AT_US:BITS:FOR_US (sync-timed)
    function automatic void parse_stops(string text, bit by_tag, ref timed_stop stops[$]);
        int start;
        text = {text, ","};
        start = 0;
        for (int i = 0; i < text.len(); i++)
            if (text[i] == ",") begin
                string entry, fields[$];
                int first;
                timed_stop item;
                entry = text.substr(start, i - 1);
                start = i + 1;
                if (entry.len() == 0)
                    continue;
                first = 0;
                for (int j = 0; j <= entry.len(); j++)
                    if (j == entry.len() || entry[j] == ":") begin
                        fields.push_back(j > first ? entry.substr(first, j - 1) : "");
                        first = j + 1;
                    end
                if (fields.size() != 3) begin
                    fail($sformatf("%s: stop '%s' is not %s", name(), entry, by_tag ? "TAG:DELAY_US:FOR_US" : "AT_US:BITS:FOR_US"));
                    continue;
                end
                item = new;
                if (by_tag) begin
                    item.tag = fields[0].atohex();
                    item.delay_ns = fields[1].atoreal() * 1000;
                end else begin
                    item.at_ns = fields[0].atoreal() * 1000;
                    item.bits = fields[1].atoi();
                end
                item.for_ns = fields[2].atoreal() * 1000;
                stops.push_back(item);
            end
    endfunction

    // the final report of a task cut by a new epoch, counted from the link's UP in it
    real final_within_ns = 250000;
    real up_since_ns = -1;
    bit final_late[int];

    initial begin
        string text;
        real number;
        string knob;
        knob = $sformatf("l%0d_", LINK);
        if ($value$plusargs({knob, "end_stops=%s"}, text)) parse_stops(text, 1, end_stops);
        if ($value$plusargs({knob, "sync_stops=%s"}, text)) parse_stops(text, 0, sync_stops);
        if ($value$plusargs({knob, "final_within_us=%f"}, number)) final_within_ns = number * 1000;
    end

    // a stop requested by the top, taken before the next bit
    function automatic void halt(real for_ns);
        halt_for_ns = for_ns;
        halt_request = 1;
    endfunction

    task automatic stop_clock(real for_ns);
        link_stopped[LINK] = 1;
        link_stop_from[LINK].push_back($realtime);
        note($sformatf("%s: clock stopped for %0.1f us", name(), for_ns / 1000.0));
        wait_until($realtime + for_ns);
        link_stop_to[LINK].push_back($realtime);
        samples_after_stop = '{0, 0};
        note($sformatf("%s: clock restarted", name()));
        up = 0;
        bit_start = $realtime + 1.0;
    endtask

    always begin
        #1000;
        if (up && up_since_ns >= 0 && $realtime - up_since_ns > final_within_ns)
            foreach (tasks[i])
                if (tasks[i].phase == 4 && !final_late.exists(i)) begin
                    final_late[i] = 1;
                    fail($sformatf("%s lane %0d: task %04x has no final report %0.1f us after the link came up in epoch %0d, the lane shows %04x %s",
                                   name(), tasks[i].lane, tasks[i].tag, ($realtime - up_since_ns) / 1000.0, cur_epoch,
                                   lane_tag[tasks[i].lane], state_name(lane_state[tasks[i].lane])));
                end
    end

    // Return pair after a clock stop or in a link reset. A message is accepted only once
    // all of its 96 samples are in, so one accepted within 96 samples of a restart has
    // bits from both sides of the stop. The link reset window comes from the probes.

    function automatic void return_sample(int phase);
        if (samples_after_stop[phase] < 1000)
            samples_after_stop[phase]++;
        if (phase == active && halt_countdown > 0) begin
            halt_countdown--;
            if (halt_countdown == 0)
                halt_request = 1;
        end
        if (phase != active || !locked[phase] || shift[phase][80 +: 16] != 16'hA53C || since[phase] != 16)
            return;
        last_sync_ns = $realtime;
        foreach (sync_stops[i])
            if (!sync_stops[i].done && $realtime >= sync_stops[i].at_ns) begin
                sync_stops[i].done = 1;
                halt_for_ns = sync_stops[i].for_ns;
                if (sync_stops[i].bits > 0)
                    halt_countdown = sync_stops[i].bits;
                else
                    halt_request = 1;
                note($sformatf("%s: sync word received, clock stops %0d return bits later", name(), sync_stops[i].bits));
                return;
            end
    endfunction

    function automatic void link_reset_edge(bit asserted);
        if (asserted)
            link_reset_from = $realtime;
        else
            link_reset_to = $realtime;
    endfunction

    function automatic void check_quiet(int phase, logic [95:0] message);
        string fields;
        bit in_reset;
        fields = $sformatf("epoch %0d, %s, ack %0d, lane %0d %s tag %04x", message[23:16],
                           message[42:41] == 1 ? "UP" : "TRAINING", message[39:24], message[46:44],
                           state_name(message[82:80]), message[79:64]);
        if (samples_after_stop[phase] < 96) begin
            quiet_fails++;
            fail($sformatf("%s: valid return message across the clock stop, %0d of its bits after the restart: %s",
                           name(), samples_after_stop[phase], fields));
        end

        // a message that ends in the reset or within one message time after it has a bit
        // sent while the link domain was in reset
        in_reset = link_reset_from >= 0 && $realtime >= link_reset_from + 40.0 + 8.0 * bit_period()
                   && (link_reset_to < link_reset_from || $realtime <= link_reset_to + 384.0);
        if (in_reset && !noisy) begin
            quiet_fails++;
            fail($sformatf("%s: valid return message %0.3f us after the link reset began%s: %s", name(),
                           ($realtime - link_reset_from) / 1000.0, link_reset_to < link_reset_from ? ", still in reset"
                           : $sformatf(" and %0.3f us after it ended", ($realtime - link_reset_to) / 1000.0), fields));
        end
    endfunction

    function automatic void check_stops();
        foreach (end_stops[i])
            if (!end_stops[i].done)
                fail($sformatf("%s: no clock stop after the END of %04x", name(), end_stops[i].tag));
        foreach (sync_stops[i])
            if (!sync_stops[i].done)
                fail($sformatf("%s: no clock stop after a sync word from %0.1f us", name(), sync_stops[i].at_ns / 1000.0));
    endfunction

endmodule
