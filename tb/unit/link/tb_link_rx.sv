`timescale 1ns/1ps

module tb_link_rx;

    logic sclk = 1'b0;
    logic clk_core = 1'b0;
    logic sclk_rst = 1'b1;
    logic rst_por = 1'b1;
    logic rst_core = 1'b1;

    always #4 sclk = ~sclk;
    always #5 clk_core = ~clk_core;

    logic [35:0] rx_data_q;
    logic [8:0]  delay_move;
    logic [8:0]  delay_dir;
    logic [8:0]  delay_load_n;
    logic [1:0]  ret_bits;
    logic        relock;
    logic        sclk_div;
    logic        clock_bad = 1'b0;
    logic        fr_valid;
    logic        fr_ready;
    logic [63:0] fr_data;
    logic [3:0]  fr_bytes;
    logic        fr_first;
    logic        fr_last;
    logic        rq_valid;
    logic        rq_ready;
    logic        rq_kind;
    logic [2:0]  rq_lane;
    logic [3:0]  rq_units;
    logic [15:0] rq_tag;
    logic [2:0]  rq_state;
    logic [4:0]  rq_cause;
    logic [7:0]  rq_epoch;
    logic        epoch_bump = 1'b0;
    logic        link_up;
    logic [7:0]  link_epoch;
    logic [15:0] link_ack;
    logic        link_lost;
    logic [15:0] crc_errors;
    logic [15:0] nak_frames;
    logic [15:0] frames_accepted;
    logic [15:0] retrains;
    logic [15:0] payload_bytes;

    link_rx #(
        .GUARD_CYCLES  (64),
        .SAMPLE_CYCLES (16),
        .MIN_WINDOW    (12)
    ) dut (.*);

    // The return queue takes requests either from the tasks below or from a return
    // table fed with lane states, as the task manager feeds it on the card.
    logic        table_on = 1'b0;
    logic        push_valid = 1'b0;
    logic        push_kind;
    logic [2:0]  push_lane;
    logic [3:0]  push_units;
    logic [15:0] push_tag;
    logic [2:0]  push_state;
    logic [4:0]  push_cause;
    logic [7:0]  push_epoch;
    logic        table_valid;
    logic        table_kind;
    logic [2:0]  table_lane;
    logic [3:0]  table_units;
    logic [15:0] table_tag;
    logic [2:0]  table_state;
    logic [4:0]  table_cause;
    logic [7:0]  table_epoch;
    logic        view_we = 1'b0;
    logic [2:0]  view_lane;
    logic [15:0] view_tag;
    logic [2:0]  view_state;
    logic [4:0]  view_cause;
    logic [7:0]  epoch_in;
    logic [7:0]  epoch_of;
    logic        new_epoch;
    logic        drop_busy;

    always_ff @(posedge clk_core)
        epoch_in <= link_epoch;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            epoch_of  <= '0;
            new_epoch <= 1'b0;
        end else begin
            epoch_of  <= epoch_in;
            new_epoch <= epoch_in != epoch_of;
        end
    end

    task_ret #(.LINK(1'b0)) return_table (
        .clk        (clk_core),
        .rst        (rst_core),
        .epoch      (epoch_of),
        .epoch_next (epoch_in),
        .new_epoch  (new_epoch),
        .link_lost  (link_lost),
        .cr_valid   (8'd0),
        .cr_link    (8'd0),
        .cr_units   (32'd0),
        .cr_epoch   (64'd0),
        .drop_valid (1'b0),
        .drop_lane  (3'd0),
        .drop_units (4'd0),
        .drop_epoch (8'd0),
        .drop_busy  (drop_busy),
        .view_we    (view_we),
        .view_lane  (view_lane),
        .view_tag   (view_tag),
        .view_state (view_state),
        .view_cause (view_cause),
        .view_epoch (epoch_of),
        .rq_valid   (table_valid),
        .rq_ready   (rq_ready & table_on),
        .rq_kind    (table_kind),
        .rq_lane    (table_lane),
        .rq_units   (table_units),
        .rq_tag     (table_tag),
        .rq_state   (table_state),
        .rq_cause   (table_cause),
        .rq_epoch   (table_epoch)
    );

    always_comb begin
        if (table_on)
            {rq_valid, rq_kind, rq_lane, rq_units, rq_tag, rq_state, rq_cause, rq_epoch} =
                {table_valid, table_kind, table_lane, table_units, table_tag, table_state,
                 table_cause, table_epoch};
        else
            {rq_valid, rq_kind, rq_lane, rq_units, rq_tag, rq_state, rq_cause, rq_epoch} =
                {push_valid, push_kind, push_lane, push_units, push_tag, push_state, push_cause,
                 push_epoch};
    end

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        errors++;
    endtask

    function automatic logic [31:0] crc32_bytes(input byte unsigned data[$]);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        foreach (data[i]) begin
            crc = crc ^ 32'(data[i]);
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
        return ~crc;
    endfunction

    function automatic logic [7:0] crc8(input logic [95:0] message);
        logic [7:0] crc;
        crc = 8'hFF;
        for (int b = 0; b < 9; b++) begin
            crc = crc ^ message[16 + 8*b +: 8];
            for (int i = 0; i < 8; i++)
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        end
        return crc;
    endfunction

    // delay lines: a clean eye per pair, noise outside it; with a period the eye
    // repeats, and each later eye holds the bit before
    int tap     [9];
    int eye_lo  [9];
    int eye_hi  [9];
    int period  [9];
    int skew    [9];
    int bit_offset = 1;
    logic [8:0] move_seen;

    always @(posedge sclk) begin
        for (int k = 0; k < 9; k++) begin
            if (!delay_load_n[k])
                tap[k] <= 0;
            else if (delay_move[k] && !move_seen[k] && tap[k] < 127)
                tap[k] <= tap[k] + 1;
        end
        move_seen <= delay_move;
    end

    // controller frames
    typedef struct {
        int           ftype;
        int           lane;
        logic [15:0]  tag;
        logic [6:0]   reserved;
        byte unsigned payload[$];
    } frame_t;

    frame_t frames [$];
    int     sent_epoch [$];

    function automatic void frame_words(input frame_t f, input logic [15:0] seq,
                                        input logic [7:0] epoch, output logic [31:0] w[$]);
        byte unsigned bytes[$];
        int           len;
        logic [31:0]  h0;
        logic [31:0]  h1;
        len = f.payload.size();
        h0 = {epoch, f.reserved[6:1], 10'(len), f.reserved[0], 3'(f.lane), 4'(f.ftype)};
        h1 = {f.tag, seq};
        w = {h0, h1};
        bytes = {};
        for (int i = 0; i < 4; i++) bytes.push_back(h0[8*i +: 8]);
        for (int i = 0; i < 4; i++) bytes.push_back(h1[8*i +: 8]);
        for (int i = 0; i < (len + 3) / 4; i++) begin
            logic [31:0] p;
            p = '0;
            for (int j = 0; j < 4; j++)
                if (4*i + j < len)
                    p[8*j +: 8] = f.payload[4*i + j];
            w.push_back(p);
            for (int j = 0; j < 4; j++) bytes.push_back(p[8*j +: 8]);
        end
        w.push_back(crc32_bytes(bytes));
    endfunction

    // Return pair decoder. A message is taken only when the sync word of the next one follows
    // it, as the controller rules ask, so the window holds a message and 16 more bits.
    function automatic logic message_good(input logic [95:0] message);
        return message[15:0] == 16'hA53C && crc8(message) == message[95:88] && !message[43]
               && !message[47];
    endfunction

    function automatic logic window_taken(input logic [111:0] window);
        return message_good(window[95:0]) && window[111:96] == 16'hA53C;
    endfunction

    logic [111:0] ret_shift;
    int          ret_phase = -1;
    int          msg_count = 0;
    int          bad_msgs = 0;
    logic [7:0]  c_epoch;
    logic [15:0] c_ack;
    logic        c_nak;
    logic [1:0]  c_state = 2'd0;
    int          c_units [8];
    logic [15:0] c_tag   [8];
    logic [2:0]  c_lstate [8];
    logic [4:0]  c_cause [8];

    // messages are taken at a phase locked on the first good one
    int msg_phase = -1;

    always @(posedge sclk) begin
        logic [111:0] w;
        logic [95:0]  m;
        logic         good;
        w = {ret_bits, ret_shift[111:2]};
        m = w[95:0];
        ret_shift <= w;
        good = window_taken(w);
        if (msg_phase < 0) begin
            if (good)
                msg_phase <= 0;
        end else begin
            msg_phase <= (msg_phase == 47) ? 0 : msg_phase + 1;
        end
        if ((msg_phase < 0 && good) || msg_phase == 47) begin
            int l;
            if (!good) begin
                bad_msgs  <= bad_msgs + 1;
                msg_phase <= -1;
            end else begin
                msg_count  <= msg_count + 1;
                c_epoch    <= m[23:16];
                c_ack      <= m[39:24];
                c_nak      <= m[40];
                c_state    <= m[42:41];
                l = int'(m[46:44]);
                if (m[42:41] == 2'd1) begin
                    c_units[l]  <= int'(m[63:48]);
                    c_tag[l]    <= m[79:64];
                    c_lstate[l] <= m[82:80];
                    c_cause[l]  <= m[87:83];
                end
            end
        end
    end

    // Cut messages. No window may be taken while the link domain was in reset in one of
    // its clocks. Every message taken is also cut after each of its bits from the end of
    // the sync word on, with the rest and the 16 bits after it held at 0 and at 1, as a
    // reset or a stopped clock leaves the pair, and none of these may be taken either.
    // Nor may it be taken when the next sync word is cut after 1 to 15 bits and held at
    // 0 or at its last bit. The cuts that pass the message's own checks are counted.
    int          reset_lengths[2] = '{1, 50};
    logic [55:0] reset_history = '0;
    int          reset_cut_passed = 0;
    int          cut_passed = 0;
    int          cut_taken = 0;
    int          cut_checked = 0;

    always @(posedge sclk) begin
        logic [111:0] w;
        logic [55:0]  seen;
        int           first;
        w = {ret_bits, ret_shift[111:2]};
        seen = {dut.rst_link, reset_history[55:1]};
        reset_history <= seen;
        if (|seen && window_taken(w)) begin
            first = 0;
            while (!seen[first])
                first++;
            fail($sformatf("message cut by a reset at bit %0d is taken: %h", 2 * first, w));
            reset_cut_passed <= reset_cut_passed + 1;
        end
    end

    always @(posedge sclk) begin
        logic [111:0] w;
        w = {ret_bits, ret_shift[111:2]};
        if (msg_phase == 47 && window_taken(w)) begin
            for (int c = 16; c < 96; c++) begin
                for (int hold = 0; hold <= 1; hold++) begin
                    logic [111:0] mask;
                    logic [111:0] cut;
                    mask = ~(112'd0) << c;
                    cut = (hold == 1) ? (w | mask) : (w & ~mask);
                    if (message_good(cut[95:0]))
                        cut_passed++;
                    if (window_taken(cut)) begin
                        if (cut_taken < 5)
                            fail($sformatf("message cut at bit %0d held at %0d is taken: %h", c,
                                           hold, cut));
                        cut_taken++;
                    end
                end
            end

            // next sync word cut
            for (int c = 97; c < 112; c++) begin
                for (int hold = 0; hold <= int'(w[c-1]); hold++) begin
                    logic [111:0] mask;
                    logic [111:0] cut;
                    mask = ~(112'd0) << c;
                    cut = (hold == 1) ? (w | mask) : (w & ~mask);
                    if (window_taken(cut)) begin
                        if (cut_taken < 5)
                            fail($sformatf("message with its next sync word cut at bit %0d held at %0d is taken: %h",
                                           c, hold, cut));
                        cut_taken++;
                    end
                end
            end
            cut_checked++;
        end
    end

    // controller transmitter
    int          next_send = 0;
    int          base = 0;
    logic [31:0] tx_words [$];
    int          tx_sof = 0;
    int          corrupt_pct = 0;
    int          last_goback = 0;
    int          last_ack_change = 0;
    logic [15:0] seen_ack = 0;
    logic [7:0]  tx_epoch = 0;
    logic [63:0] hist [9];
    logic        align_break = 1'b0;
    int          window = 6;
    int          now = 0;

    always @(posedge sclk) begin
        logic [31:0] w;
        logic [3:0]  f;
        now <= now + 1;

        if (c_state != 2'd1) begin
            w = 32'h0000FFFF;
            f = 4'b0011;
            tx_words = {};
        end else begin
            // acks and go-back-N
            if (c_epoch != tx_epoch) begin
                tx_epoch  = c_epoch;
                seen_ack  = c_ack;
                next_send = base;
            end
            if (c_ack != seen_ack) begin
                base            = base + int'(16'(c_ack - seen_ack));
                seen_ack        = c_ack;
                last_ack_change = now;
            end
            if (base > next_send)
                next_send = base;
            if ((c_nak && now - last_goback > 200) ||
                (next_send > base && now - last_ack_change > 2000 && now - last_goback > 2000)) begin
                next_send   = base;
                last_goback = now;
            end

            if (tx_words.size() == 0 && next_send < frames.size() && next_send - base < window) begin
                frame_words(frames[next_send], 16'(seen_ack + 16'(next_send - base)), tx_epoch,
                            tx_words);
                frames[next_send].reserved = '0;
                if ($urandom_range(99) < corrupt_pct) begin
                    int word_index;
                    int bit_index;
                    word_index = $urandom_range(tx_words.size() - 1);
                    bit_index  = $urandom_range(31);
                    tx_words[word_index][bit_index] = ~tx_words[word_index][bit_index];
                end
                next_send++;
                tx_sof = 1;
            end
            if (tx_words.size() > 0) begin
                w = tx_words.pop_front();
                f = tx_sof ? 4'b0111 : 4'b0011;
                tx_sof = 0;
            end else begin
                w = $urandom;
                f = 4'b0011;
            end
        end
        if (align_break)
            f = 4'b0101;

        for (int k = 0; k < 9; k++) begin
            logic [3:0] n;
            if (k < 8)
                n = {w[24 + k], w[16 + k], w[8 + k], w[k]};
            else
                n = f;
            hist[k] <= {n, hist[k][63:4]};
        end
    end

    function automatic int eye_of(input int k, input int t);
        int first;
        if (period[k] == 0)
            return (t >= eye_lo[k] && t <= eye_hi[k]) ? 0 : -1;
        first = eye_lo[k];
        while (first > 0)
            first -= period[k];
        if ((t - first) % period[k] > eye_hi[k] - eye_lo[k])
            return -1;
        return (t - first) / period[k];
    endfunction

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            int e;
            e = eye_of(k, tap[k]);
            if (e >= 0)
                rx_data_q[4*k +: 4] = hist[k][56 - bit_offset - skew[k] - e +: 4];
            else
                rx_data_q[4*k +: 4] = 4'($urandom);
        end
    end

    // core side: collect frames, check order and content
    int          rx_index = 0;
    int          ready_pct = 90;
    byte unsigned rx_payload[$];
    logic [63:0] rx_header;
    int          credit_due [8];
    int          credit_sent [8];

    always @(posedge clk_core)
        fr_ready <= ($urandom_range(99) < ready_pct);

    always @(posedge clk_core) begin
        if (!rst_core && fr_valid && fr_ready) begin
            if (fr_first) begin
                rx_header = fr_data;
                rx_payload = {};
                if (fr_bytes != 4'd8)
                    fail("header beat bytes");
                if (fr_data[7] || fr_data[23:18] != 6'd0)
                    fail($sformatf("reserved header bits delivered: %h", fr_data[31:0]));
            end else begin
                for (int b = 0; b < int'(fr_bytes); b++)
                    rx_payload.push_back(fr_data[8*b +: 8]);
            end
            if (fr_last) begin
                frame_t f;
                while (rx_index < frames.size() && frames[rx_index].ftype == 4)
                    rx_index++;
                if (rx_index >= frames.size()) begin
                    fail("frame beyond the list");
                end else begin
                    f = frames[rx_index];
                    if (rx_header[3:0] != 4'(f.ftype) || rx_header[6:4] != 3'(f.lane)
                        || rx_header[63:48] != f.tag || rx_header[17:8] != 10'(f.payload.size()))
                        fail($sformatf("frame %0d header %h", rx_index, rx_header));
                    else if (rx_payload != f.payload)
                        fail($sformatf("frame %0d payload differs", rx_index));
                    if (f.ftype == 1)
                        credit_due[f.lane] += (f.payload.size() == 0) ? 1
                                              : (f.payload.size() + 63) / 64;
                end
                rx_index++;
            end
        end
    end

    task automatic push_rq(input logic kind, input int lane, input int units, input logic [15:0] tag,
                           input logic [2:0] state, input logic [4:0] cause, input logic [7:0] epoch);
        @(posedge clk_core);
        push_valid <= 1'b1;
        push_kind  <= kind;
        push_lane  <= 3'(lane);
        push_units <= 4'(units);
        push_tag   <= tag;
        push_state <= state;
        push_cause <= cause;
        push_epoch <= epoch;
        do @(posedge clk_core); while (!rq_ready);
        push_valid <= 1'b0;
    endtask

    task automatic write_view(input int lane, input logic [15:0] tag, input logic [2:0] state,
                              input logic [4:0] cause);
        view_we    <= 1'b1;
        view_lane  <= 3'(lane);
        view_tag   <= tag;
        view_state <= state;
        view_cause <= cause;
        @(posedge clk_core);
        view_we <= 1'b0;
    endtask

    // return credits as the core would
    task automatic return_credits();
        for (int l = 0; l < 8; l++)
            while (credit_sent[l] < credit_due[l]) begin
                int u;
                u = credit_due[l] - credit_sent[l];
                if (u > 8)
                    u = 8;
                push_rq(1'b0, l, u, 16'h0, 3'd0, 5'd0, link_epoch);
                credit_sent[l] += u;
            end
    endtask

    task automatic add_frames(input int count, input int max_len);
        for (int i = 0; i < count; i++) begin
            frame_t f;
            int     len;
            f.ftype = $urandom_range(1, 3);
            f.lane  = $urandom_range(7);
            f.tag   = 16'($urandom);
            f.reserved = '0;
            len = (f.ftype == 3) ? 0 : $urandom_range(max_len);
            f.payload = {};
            for (int j = 0; j < len; j++)
                f.payload.push_back(8'($urandom));
            frames.push_back(f);
        end
    endtask

    // control frames stay in the receiver
    function automatic int undelivered();
        int count;
        count = 0;
        for (int i = rx_index; i < frames.size(); i++)
            if (frames[i].ftype != 4)
                count++;
        return count;
    endfunction

    task automatic wait_delivered(input int limit_us);
        int t;
        t = 0;
        while (undelivered() > 0 && t < limit_us * 125) begin
            @(posedge sclk);
            t++;
        end
        if (undelivered() != 0)
            fail($sformatf("%0d of %0d frames not delivered", undelivered(), frames.size()));
        while (base < frames.size() && t < limit_us * 125) begin
            @(posedge sclk);
            t++;
        end
        if (base != frames.size())
            fail($sformatf("acked %0d of %0d frames", base, frames.size()));
    endtask

    task automatic wait_up(input int limit_us);
        int t;
        t = 0;
        while (!(c_state == 2'd1 && link_up) && t < limit_us * 125) begin
            @(posedge sclk);
            t++;
        end
        if (c_state != 2'd1)
            fail("link did not come up");
    endtask

    task automatic wait_train();
        int t;
        t = 0;
        while (c_state == 2'd1 && t < 10000) begin
            @(posedge sclk);
            t++;
        end
        if (c_state == 2'd1)
            fail("link did not go to training");
    endtask

    // center of the widest run of good taps, the later one of equal runs
    task automatic check_parked();
        for (int k = 0; k < 9; k++) begin
            int best_len;
            int best_end;
            int len;
            int center;
            best_len = 0;
            best_end = 0;
            len = 0;
            for (int t = 0; t < 128; t++) begin
                if (eye_of(k, t) >= 0 && (len == 0 || eye_of(k, t) == eye_of(k, t - 1)))
                    len++;
                else
                    len = (eye_of(k, t) >= 0) ? 1 : 0;
                if (len > 0 && len >= best_len) begin
                    best_len = len;
                    best_end = t;
                end
            end
            center = best_end - (best_len - 1) / 2;
            if (tap[k] != center)
                fail($sformatf("pair %0d parked at tap %0d, window center %0d", k, tap[k], center));
        end
    endtask

    // link domain reset alone, as the input cells' restart would give
    task automatic pulse_link_reset(input int cycles);
        @(posedge sclk);
        sclk_rst <= 1'b1;
        repeat (cycles) @(posedge sclk);
        sclk_rst <= 1'b0;
    endtask

    // The frame buffer's block RAM takes each word a clock after its room check. A write
    // still pending must never fall in a frame that the commit pointer has published.
    int pending_in_published = 0;

    always @(posedge sclk) begin
        logic [9:0] gray;
        logic [9:0] published;
        logic [8:0] behind;
        gray = dut.frame_buf.commit_gray;
        for (int i = 0; i < 10; i++)
            published[i] = ^(gray >> i);
        behind = published[8:0] - dut.frame_buf.mem_addr;
        if (dut.frame_buf.mem_we && behind != 9'd0 && behind <= 9'd66) begin
            if (pending_in_published == 0)
                fail($sformatf("frame buffer word %0d written after its frame was published",
                               dut.frame_buf.mem_addr));
            pending_in_published <= pending_in_published + 1;
        end
    end

    // the link must stay up through a case
    logic watch_up = 1'b0;
    logic up_dropped = 1'b0;

    always @(posedge sclk)
        if (watch_up && (c_state != 2'd1 || !link_up || link_lost))
            up_dropped <= 1'b1;

    // clocks in which a state request meets a new epoch in link_ret
    int read_meets = 0;
    int write_meets = 0;

    always @(posedge sclk) begin
        if (dut.ret.req_valid && !dut.ret.write_phase && !dut.ret.snapshot && dut.ret.rq_kind
            && dut.ret.clear)
            read_meets <= read_meets + 1;
        if (dut.ret.write_phase && dut.ret.rq_kind && dut.ret.clear)
            write_meets <= write_meets + 1;
    end

    logic [7:0]  epoch_before;
    logic [15:0] crc_before;
    logic [15:0] nak_before;
    logic [15:0] ack_before;
    logic [15:0] accepted_before;
    logic [15:0] retrains_before;

    initial begin
        for (int k = 0; k < 9; k++) begin
            tap[k]    = 0;
            eye_lo[k] = 10 + 7 * k;
            eye_hi[k] = eye_lo[k] + 30 + k;
            period[k] = 0;
            skew[k]   = (k == 2) ? -2 : (k == 5) ? -1 : (k == 7) ? 1 : 0;
            hist[k]   = '0;
        end
        for (int l = 0; l < 8; l++) begin
            c_units[l] = 0;
            credit_due[l] = 0;
            credit_sent[l] = 0;
        end
        bit_offset = 2;

        // crc-8 against two vectors of the reference model
        if (crc8(96'hd78abeef00ab33123405a53c) != 8'hd7)
            fail("crc8 vector");
        begin
            byte unsigned v[$];
            v = {};
            for (int i = 1; i < 12; i++)
                v.push_back(8'(i));
            if (crc32_bytes(v) != 32'h8222bee6)
                fail("crc32 vector");
        end

        repeat (10) @(posedge sclk);
        rst_por  = 1'b0;
        sclk_rst = 1'b0;
        rst_core = 1'b0;

        // training, alignment with skew
        wait_up(400);
        check_parked();
        $display("up in epoch %0d after %0t", c_epoch, $time);

        // frames with stalls
        add_frames(60, 512);
        wait_delivered(400);

        // crc errors and replay
        corrupt_pct = 20;
        add_frames(80, 200);
        wait_delivered(800);
        corrupt_pct = 0;
        if (crc_errors == 0 || nak_frames == 0)
            fail("no crc errors counted");

        // a full frame buffer refuses frames, they come back by replay
        ready_pct = 0;
        add_frames(40, 512);
        repeat (3000) @(posedge sclk);
        ready_pct = 90;
        wait_delivered(800);
        if (frames_accepted != 16'(frames.size()))
            fail($sformatf("frames_accepted %0d, sent %0d", frames_accepted, frames.size()));

        // A good frame with one reserved header bit set is dropped with a NAK and comes
        // back clean by replay, one frame per bit and one at a time so each is in order.
        $display("case reserved_bits");
        crc_before = crc_errors;
        nak_before = nak_frames;
        for (int r = 0; r < 7; r++) begin
            frame_t f;
            f.ftype    = 1;
            f.lane     = r;
            f.tag      = 16'h7e00 + 16'(r);
            f.reserved = 7'(1 << r);
            f.payload  = {};
            for (int j = 0; j < 20; j++)
                f.payload.push_back(8'($urandom));
            frames.push_back(f);
            wait_delivered(100);
        end
        if (crc_errors != crc_before)
            fail("reserved bits: counted as crc errors");
        if (16'(nak_frames - nak_before) < 16'd7)
            fail($sformatf("reserved bits: %0d frames dropped with a nak, 7 sent",
                           16'(nak_frames - nak_before)));

        // credits and lane states on the return pair
        return_credits();
        push_rq(1'b1, 5, 0, 16'h1234, 3'd2, 5'd0, link_epoch);
        push_rq(1'b1, 6, 0, 16'h5678, 3'd4, 5'd16, link_epoch);
        push_rq(1'b0, 3, 7, 16'h0, 3'd0, 5'd0, link_epoch - 8'd1);
        repeat (1200) @(posedge sclk);
        for (int l = 0; l < 8; l++)
            if (c_units[l] != credit_due[l])
                fail($sformatf("lane %0d units %0d, returned %0d", l, c_units[l], credit_due[l]));
        if (c_tag[5] != 16'h1234 || c_lstate[5] != 3'd2 || c_tag[6] != 16'h5678
            || c_lstate[6] != 3'd4 || c_cause[6] != 5'd16)
            fail("lane states on the return pair");

        // core reset bumps the epoch, tables restart from zero
        epoch_before = c_epoch;
        @(posedge clk_core);
        epoch_bump <= 1'b1;
        @(posedge clk_core);
        epoch_bump <= 1'b0;
        repeat (1200) @(posedge sclk);
        if (c_epoch != epoch_before + 8'd1 || c_ack != 16'd0 || c_state != 2'd1)
            fail($sformatf("epoch bump: epoch %0d ack %0d", c_epoch, c_ack));
        for (int l = 0; l < 8; l++) begin
            if (c_units[l] != 0)
                fail("units not cleared by the new epoch");
            credit_due[l]  = 0;
            credit_sent[l] = 0;
        end
        if (link_epoch != c_epoch)
            fail("link_epoch in the core");
        add_frames(20, 300);
        wait_delivered(400);

        // A link reset alone moves the epoch by one, also when a second one hits the
        // training, keeps the lane states and brings back no bump of the core.
        push_rq(1'b1, 5, 0, 16'h1234, 3'd2, 5'd0, link_epoch);
        push_rq(1'b1, 6, 0, 16'h5678, 3'd4, 5'd16, link_epoch);
        repeat (1200) @(posedge sclk);
        epoch_before = c_epoch;
        pulse_link_reset(300);
        wait_train();
        repeat (2000) @(posedge sclk);
        pulse_link_reset(50);
        wait_up(400);
        repeat (1200) @(posedge sclk);
        if (c_epoch != epoch_before + 8'd1)
            fail($sformatf("link reset: epoch %0d after %0d", c_epoch, epoch_before));
        if (c_tag[5] != 16'h1234 || c_lstate[5] != 3'd2 || c_tag[6] != 16'h5678 || c_lstate[6] != 3'd4)
            fail("lane states lost in a link reset");
        for (int l = 0; l < 8; l++)
            if (c_units[l] != 0)
                fail("units kept over a new epoch");
        repeat (20) @(posedge clk_core);
        if (link_epoch != c_epoch)
            fail("link_epoch in the core after a link reset");

        // loss of alignment retrains in a new epoch
        epoch_before = c_epoch;
        align_break = 1'b1;
        repeat (8) @(posedge sclk);
        align_break = 1'b0;
        wait_train();
        wait_up(400);
        if (c_epoch != epoch_before + 8'd1)
            fail("alignment loss did not start a new epoch");
        add_frames(10, 100);
        wait_delivered(400);

        // sixteen bad frames in a row retrain
        epoch_before = c_epoch;
        crc_before = crc_errors;
        corrupt_pct = 100;
        add_frames(4, 16);
        wait_train();
        corrupt_pct = 0;
        wait_up(400);
        if (c_epoch != epoch_before + 8'd1 || 16'(crc_errors - crc_before) < 16)
            fail("crc retrain");
        wait_delivered(400);

        // A control frame without payload requests nothing. The frame before it has a
        // byte 0 of 1, which the receiver must not take for the control byte.
        epoch_before    = c_epoch;
        ack_before      = c_ack;
        accepted_before = frames_accepted;
        retrains_before = retrains;
        begin
            frame_t f;
            f.ftype = 1;
            f.lane = 3;
            f.tag = 16'h2c3b;
            f.reserved = '0;
            f.payload = {8'd1, 8'd0, 8'd0, 8'd0, 8'd1, 8'd1};
            frames.push_back(f);
            f.ftype = 4;
            f.lane = 0;
            f.tag = 0;
            f.payload = {};
            frames.push_back(f);
        end
        up_dropped = 1'b0;
        watch_up = 1'b1;
        wait_delivered(400);
        repeat (1200) @(posedge sclk);
        watch_up = 1'b0;
        if (up_dropped)
            fail("link went down on a control frame without payload");
        if (c_epoch != epoch_before)
            fail($sformatf("control frame without payload: epoch %0d after %0d", c_epoch, epoch_before));
        if (c_ack != ack_before + 16'd2)
            fail($sformatf("control frame without payload: ack %0d after %0d", c_ack, ack_before));
        if (frames_accepted != accepted_before + 16'd2)
            fail($sformatf("control frame without payload: frames_accepted %0d after %0d",
                           frames_accepted, accepted_before));
        if (retrains != retrains_before)
            fail($sformatf("control frame without payload: retrains %0d after %0d", retrains,
                           retrains_before));

        // control frame asks for a retrain
        epoch_before    = c_epoch;
        retrains_before = retrains;
        begin
            frame_t f;
            f.ftype = 4;
            f.lane = 0;
            f.tag = 0;
            f.reserved = '0;
            f.payload = {8'd1, 8'd0, 8'd0, 8'd0};
            frames.push_back(f);
        end
        wait_train();
        void'(frames.pop_back());
        next_send = base;
        wait_up(400);
        repeat (20) @(posedge clk_core);
        if (c_epoch != epoch_before + 8'd1)
            fail("control retrain");
        if (retrains != retrains_before + 16'd1)
            fail($sformatf("control retrain: retrains %0d after %0d", retrains, retrains_before));

        // clock monitor says bad: lost, then relock when it clears
        clock_bad = 1'b1;
        repeat (50) @(posedge sclk);
        if (!link_lost || link_up)
            fail("clock_bad did not mark the link lost");
        clock_bad = 1'b0;
        fork
            begin
                int t;
                t = 0;
                while (!relock && t < 100) begin
                    @(posedge sclk);
                    t++;
                end
                if (!relock)
                    fail("no relock pulse");
            end
        join
        wait_up(400);
        repeat (20) @(posedge clk_core);
        if (link_lost)
            fail("link_lost after retraining");

        // Repeating eyes, two in the sweep for some pairs and clipped at the last tap
        // for others, so that pairs park one bit time apart.
        epoch_before = c_epoch;
        for (int k = 0; k < 9; k++) begin
            period[k] = 80;
            eye_lo[k] = 25 + 7 * k;
            eye_hi[k] = eye_lo[k] + 69;
        end
        align_break = 1'b1;
        repeat (8) @(posedge sclk);
        align_break = 1'b0;
        wait_train();
        wait_up(400);
        check_parked();
        if (c_epoch != epoch_before + 8'd1)
            fail("alignment loss with repeating eyes");
        add_frames(20, 300);
        wait_delivered(400);

        // Two eyes of the same width in the sweep, each pair must park in the later one.
        $display("case equal_eyes");
        epoch_before = c_epoch;
        for (int k = 0; k < 9; k++) begin
            period[k] = 60;
            eye_lo[k] = 5 + 3 * k;
            eye_hi[k] = eye_lo[k] + 29;
        end
        align_break = 1'b1;
        repeat (8) @(posedge sclk);
        align_break = 1'b0;
        wait_train();
        wait_up(400);
        check_parked();
        for (int k = 0; k < 9; k++)
            if (eye_of(k, tap[k]) != 2)
                fail($sformatf("equal eyes: pair %0d parked in eye %0d", k, eye_of(k, tap[k])));
        if (c_epoch != epoch_before + 8'd1)
            fail("alignment loss with equal eyes");
        add_frames(20, 300);
        wait_delivered(400);

        // A state request read or written in the clock of a new epoch keeps its state
        // and takes no units of the older epoch. The request is swept across the new
        // epoch of a loss of alignment, and the counts below show that both clocks met.
        $display("case epoch_sweep");
        for (int d = 0; d < 30; d++) begin
            logic [15:0] tag;
            tag = 16'ha500 + 16'(d);
            push_rq(1'b0, 4, 5, 16'h0, 3'd0, 5'd0, link_epoch);
            repeat (1200) @(posedge sclk);
            if (c_units[4] != 5)
                fail($sformatf("epoch sweep %0d: units %0d before the new epoch", d, c_units[4]));
            epoch_before = c_epoch;

            // The new epoch follows the break by 12 clocks. It must not fall in the
            // snapshot clock, in which no request is read, so the break is held to slot 26.
            do @(posedge sclk); while (dut.ret.slot != 6'd26);
            fork
                begin
                    align_break = 1'b1;
                    repeat (8) @(posedge sclk);
                    align_break = 1'b0;
                end
                begin
                    repeat (20 + d) #2;
                    push_rq(1'b1, 4, 0, tag, 3'd1, 5'd0, link_epoch);
                end
            join
            wait_train();
            wait_up(400);
            repeat (1200) @(posedge sclk);
            if (c_epoch != epoch_before + 8'd1)
                fail($sformatf("epoch sweep %0d: no new epoch", d));
            if (c_units[4] != 0 || c_tag[4] != tag || c_lstate[4] != 3'd1)
                fail($sformatf("epoch sweep %0d: lane 4 units %0d tag %h state %0d", d, c_units[4],
                               c_tag[4], c_lstate[4]));
            repeat (20) @(posedge clk_core);
        end
        $display("state requests meeting a new epoch: %0d in the read clock, %0d in the write clock",
                 read_meets, write_meets);
        if (read_meets == 0 || write_meets == 0)
            fail("epoch sweep: a state request never met a new epoch in its read or write clock");

        // A lane state written in any core clock around a link reset reaches the return
        // pair once the link is up again. The second sweep resets a link that is still
        // training after a loss, which keeps its epoch.
        $display("case release_sweep");
        table_on = 1'b1;
        for (int training = 0; training < 2; training++) begin
            for (int d = 0; d < 32; d++) begin
                logic [15:0] tag;
                int          t;
                tag = 16'hc000 + 16'(32 * training + d);
                @(posedge clk_core);
                write_view(0, tag, 3'd1, 5'd0);
                t = 0;
                while (!(c_tag[0] == tag && c_lstate[0] == 3'd1) && t < 2000) begin
                    @(posedge sclk);
                    t++;
                end
                if (t == 2000)
                    fail($sformatf("release sweep %0d %0d: open state not reported", training, d));
                if (training == 1) begin
                    pulse_link_reset(300);
                    wait_train();
                    repeat (2000) @(posedge sclk);
                end
                @(posedge clk_core);
                fork
                    begin
                        repeat (24) @(posedge clk_core);
                        sclk_rst <= 1'b1;
                        repeat (50) @(posedge sclk);
                        sclk_rst <= 1'b0;
                    end
                    begin
                        repeat (d) @(posedge clk_core);
                        write_view(0, tag, 3'd4, 5'd18);
                    end
                join
                wait_up(400);
                repeat (1200) @(posedge sclk);
                if (c_tag[0] != tag || c_lstate[0] != 3'd4 || c_cause[0] != 5'd18)
                    fail($sformatf("release sweep %0d, written %0d clocks from the reset: tag %h state %0d cause %0d",
                                   training, d - 23, c_tag[0], c_lstate[0], c_cause[0]));
            end
        end
        table_on = 1'b0;

        // a link reset of one clock and of 50 clocks in each clock of a return message
        $display("case reset_cut");
        foreach (reset_lengths[i]) begin
            for (int slot = 0; slot < 48; slot++) begin
                do @(posedge sclk); while (dut.ret.slot != 6'(slot));
                sclk_rst <= 1'b1;
                repeat (reset_lengths[i]) @(posedge sclk);
                sclk_rst <= 1'b0;
                wait_up(400);
            end
        end
        $display("cut messages taken: %0d of the reset sweep, %0d of %0d messages each cut after every bit (%0d cuts pass their own checks)",
                 reset_cut_passed, cut_taken, cut_checked, cut_passed);
        if (cut_taken > 0)
            fail($sformatf("%0d cut messages are taken", cut_taken));

        $display("crc_errors %0d nak_frames %0d frames_accepted %0d retrains %0d epoch %0d",
                 crc_errors, nak_frames, frames_accepted, retrains, link_epoch);
        if (errors == 0)
            $display("PASS tb_link_rx");
        else
            $display("FAIL tb_link_rx: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_link_rx: time-out");
        $finish;
    end

endmodule
