`timescale 1ns/1ps

module tb_counter_sources;

    int errors;
    int checks;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // clocks and resets
    logic sclk     = 1'b0;
    logic clk_core = 1'b0;
    logic clk_tx   = 1'b0;
    logic clk_tx90 = 1'b0;
    logic rst_por  = 1'b1;
    logic sclk_rst = 1'b1;
    logic rst_core = 1'b1;
    logic rst_tx   = 1'b1;

    always #4ns sclk = ~sclk;
    always #5ns clk_core = ~clk_core;
    always #4ns clk_tx = ~clk_tx;
    initial begin
        #2ns;
        forever #4ns clk_tx90 = ~clk_tx90;
    end

    // link receiver, with training bypassed: the words and frame nibbles are forced
    logic [31:0] link_word  = '0;
    logic [3:0]  link_frame = 4'b0011;
    logic        trained    = 1'b0;

    logic        link_fr_valid;
    logic [63:0] link_fr_data;
    logic [3:0]  link_fr_bytes;
    logic        link_fr_first;
    logic        link_fr_last;
    logic        link_rq_ready;
    logic        link_up;
    logic        link_lost;
    logic [7:0]  link_epoch;
    logic [15:0] link_ack;
    logic [15:0] crc_errors;
    logic [15:0] nak_frames;
    logic [15:0] frames_accepted;
    logic [15:0] payload_bytes;
    logic [15:0] retrains;

    /* verilator lint_off PINCONNECTEMPTY */
    link_rx #(
        .GUARD_CYCLES  (64),
        .SAMPLE_CYCLES (16)
    ) link (
        .sclk            (sclk),
        .sclk_rst        (sclk_rst),
        .rst_por         (rst_por),
        .rx_data_q       (36'd0),
        .delay_move      (),
        .delay_dir       (),
        .delay_load_n    (),
        .ret_bits        (),
        .relock          (),
        .sclk_div        (),
        .clock_bad       (1'b0),
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .fr_valid        (link_fr_valid),
        .fr_ready        (1'b1),
        .fr_data         (link_fr_data),
        .fr_bytes        (link_fr_bytes),
        .fr_first        (link_fr_first),
        .fr_last         (link_fr_last),
        .rq_valid        (1'b0),
        .rq_ready        (link_rq_ready),
        .rq_kind         (1'b0),
        .rq_lane         (3'd0),
        .rq_units        (4'd0),
        .rq_tag          (16'd0),
        .rq_state        (3'd0),
        .rq_cause        (5'd0),
        .rq_epoch        (8'd0),
        .epoch_bump      (1'b0),
        .link_up         (link_up),
        .link_epoch      (link_epoch),
        .link_ack        (link_ack),
        .link_lost       (link_lost),
        .crc_errors      (crc_errors),
        .nak_frames      (nak_frames),
        .frames_accepted (frames_accepted),
        .payload_bytes   (payload_bytes),
        .retrains        (retrains)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    initial begin
        force link.word       = link_word;
        force link.frame      = link_frame;
        force link.train_done = trained;
    end

    function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
        logic [31:0] crc;
        crc = '1;
        foreach (bytes[b])
            for (int i = 0; i < 8; i++)
                crc = (crc[0] ^ bytes[b][i]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return ~crc;
    endfunction

    // one frame on the link, idle words after it
    task automatic send_link_frame(input int kind, input int length, input logic [15:0] seq, input bit corrupt);
        logic [31:0] words [$];
        logic [7:0]  bytes [$];
        logic [31:0] header0;
        logic [31:0] header1;
        header0 = {8'd0, 6'd0, 10'(length), 1'b0, 3'd0, 4'(kind)};
        header1 = {16'h0042, seq};
        words   = {header0, header1};
        for (int i = 0; i < (length + 3) / 4; i++) begin
            logic [31:0] payload;
            payload = $urandom;
            if (kind == 4 && i == 0)
                payload[7:0] = 8'd2;
            for (int b = 0; b < 4; b++)
                if (4 * i + b >= length)
                    payload[8*b +: 8] = 8'd0;
            words.push_back(payload);
        end
        foreach (words[w])
            for (int b = 0; b < 4; b++)
                bytes.push_back(words[w][8*b +: 8]);
        words.push_back(crc32(bytes) ^ (corrupt ? 32'h0000_0100 : 32'd0));

        foreach (words[w]) begin
            @(negedge sclk);
            link_word  = words[w];
            link_frame = w == 0 ? 4'b0111 : 4'b0011;
        end
        repeat ($urandom_range(1, 4)) begin
            @(negedge sclk);
            link_word  = '0;
            link_frame = 4'b0011;
        end
    endtask

    // The clk_core copy of the byte count only ever moves forward, and by no more than
    // the frames that can arrive within one handshake. After a core reset it starts from 0,
    // so its first step is not checked.
    logic [15:0] bytes_seen = '0;
    bit          bytes_restart = 1'b1;
    int          bytes_total = 0;

    always @(posedge clk_core)
        if (rst_core) begin
            bytes_restart <= 1'b1;
        end else begin
            if (!bytes_restart)
                check(16'(payload_bytes - bytes_seen) <= 16'd1024,
                      $sformatf("payload bytes jumped from %0d to %0d", bytes_seen, payload_bytes));
            if (payload_bytes != '0)
                bytes_restart <= 1'b0;
            bytes_seen <= payload_bytes;
        end

    // A frame's bytes lost on the way, planted: the step of one accepted frame is forced to 0.
    initial
        if ($test$plusargs("lose_bytes")) begin
            wait (link.frames_accepted == 16'd20);
            @(negedge sclk);
            while (link.byte_step == '0)
                @(negedge sclk);
            force link.byte_step = '0;
            @(negedge sclk);
            release link.byte_step;
        end

    task automatic test_link_bytes();
        int          accepted;
        logic [15:0] seq;

        // the frame buffer refuses frames until the link has been down for a cycle after its reset
        repeat (50) @(negedge sclk);
        trained = 1'b1;
        wait (link_up);
        repeat (20) @(negedge sclk);

        // good frames of every size, bad CRCs and wrong sequence numbers in between
        accepted = 0;
        seq      = '0;
        for (int f = 0; f < 200; f++) begin
            int length;
            int kind;
            length = f < 130 ? 512 : f % 7 == 0 ? 0 : $urandom_range(1, 512);
            kind   = f % 31 == 5 ? 4 : f % 17 == 3 ? 3 : 1;
            if (f % 23 == 11) begin
                send_link_frame(kind, length, seq, 1'b1);
                send_link_frame(kind, length, seq + 16'd1, 1'b0);
            end
            send_link_frame(kind, length, seq, 1'b0);
            bytes_total += length;
            accepted    += 1;
            seq         += 16'd1;
        end
        repeat (40) @(posedge clk_core);

        check(frames_accepted == 16'(accepted), $sformatf("%0d frames accepted, %0d sent in sequence", frames_accepted, accepted));
        check(crc_errors == 16'd9, $sformatf("%0d bad CRCs counted, 9 sent", crc_errors));
        check(payload_bytes == 16'(bytes_total),
              $sformatf("link payload bytes %0d, expected %0d (%0d modulo 65536)", payload_bytes, bytes_total,
                        bytes_total % 65536));
        check(bytes_total > 65536, "the byte count did not wrap");
    endtask

    // task manager: frames straight into its stream ports
    logic [1:0]   tm_fr_valid = '0;
    logic [1:0]   tm_fr_ready;
    logic [127:0] tm_fr_data  = '0;
    logic [7:0]   tm_fr_bytes = '0;
    logic [1:0]   tm_fr_first = '0;
    logic [1:0]   tm_fr_last  = '0;
    logic [15:0]  tm_epoch    = '0;
    logic         tm_epoch_bump;
    logic [7:0]   tm_task_open;
    logic [7:0]   tm_lane_ended = '0;
    logic [1:0]   frame_discard;

    // the frame ports' credit senders, as on the card
    logic [1:0]   port_valid;
    logic [127:0] port_data;
    logic [7:0]   port_bytes;
    logic [1:0]   port_first;
    logic [1:0]   port_last;
    logic [1:0]   port_credit;

    for (genvar k = 0; k < 2; k++) begin : g_frame_port
        credit_send #(.WIDTH(70), .CREDITS(16)) sender (
            .clk       (clk_core),
            .rst       (rst_core),
            .in_valid  (tm_fr_valid[k]),
            .in_ready  (tm_fr_ready[k]),
            .in_data   ({tm_fr_data[64*k +: 64], tm_fr_bytes[4*k +: 4], tm_fr_first[k], tm_fr_last[k]}),
            .out_valid (port_valid[k]),
            .out_data  ({port_data[64*k +: 64], port_bytes[4*k +: 4], port_first[k], port_last[k]}),
            .credit    (port_credit[k])
        );
    end

    /* verilator lint_off PINCONNECTEMPTY */
    task_mgr tasks (
        .clk           (clk_core),
        .rst           (rst_core),
        .fr_valid      (port_valid),
        .fr_data       (port_data),
        .fr_bytes      (port_bytes),
        .fr_first      (port_first),
        .fr_last       (port_last),
        .fr_credit     (port_credit),
        .link_lost     (2'b00),
        .link_epoch    (tm_epoch),
        .epoch_bump    (tm_epoch_bump),
        .rq_valid      (),
        .rq_ready      (2'b11),
        .rq_kind       (),
        .rq_lane       (),
        .rq_units      (),
        .rq_tag        (),
        .rq_state      (),
        .rq_cause      (),
        .rq_epoch      (),
        .port_down     (4'b0000),
        .cfg_we        (),
        .cfg_addr      (),
        .cfg_head      (),
        .cfg_link      (),
        .task_open     (tm_task_open),
        .ln_valid      (),
        .ln_cfg        (),
        .ln_eot        (),
        .ln_data       (),
        .ln_bytes      (),
        .ln_addr       (),
        .ln_link       (),
        .ln_units      (),
        .ln_frame_last (),
        .ln_epoch      (),
        .ln_open       (),
        .ln_tag        (),
        .ln_abort      (),
        .ln_code       (),
        .lane_ended    (tm_lane_ended),
        .lane_release  (8'd0),
        .lane_status   (24'd0),
        .lane_code     (64'd0),
        .lane_eot_done (8'd0),
        .cr_valid      (8'd0),
        .cr_link       (8'd0),
        .cr_units      (32'd0),
        .cr_epoch      (64'd0),
        .frame_discard (frame_discard)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int discard_pulses [2] = '{0, 0};
    bit lane_opened = 1'b0;

    always @(posedge clk_core) begin
        for (int k = 0; k < 2; k++)
            if (frame_discard[k])
                discard_pulses[k]++;
        if (tm_task_open[1])
            lane_opened = 1'b1;
    end

    // Every dropped DATA frame counted, planted: this takes in the empty frame that an
    // open lane accepts.
    logic [1:0] dropped;

    always @(posedge clk_core)
        dropped <= {tasks.drop_valid[1], tasks.drop_valid[0]};

    initial
        if ($test$plusargs("count_drops"))
            force tasks.frame_discard = dropped;

    // one frame into stream k, beats of 64 bits, the header first
    task automatic send_core_frame(input int k, input int kind, input int lane, input logic [15:0] tag,
                                   input int length, input logic [63:0] first_word = '0);
        logic [63:0] beats [$];
        beats = {{tag, 16'd0, tm_epoch[8*k +: 8], 6'd0, 10'(length), 1'b0, 3'(lane), 4'(kind)}};
        for (int i = 0; i < (length + 7) / 8; i++)
            beats.push_back(i == 0 ? first_word : 64'(i));
        @(negedge clk_core);
        foreach (beats[b]) begin
            tm_fr_valid[k]          = 1'b1;
            tm_fr_data[64*k +: 64]  = beats[b];
            tm_fr_first[k]          = b == 0;
            tm_fr_last[k]           = b == beats.size() - 1;
            tm_fr_bytes[4*k +: 4]   = b == 0 || 8 * b <= length ? 4'd8 : 4'(length - 8 * (b - 1));
            forever begin
                bit ready;
                ready = tm_fr_ready[k];
                @(negedge clk_core);
                if (ready)
                    break;
            end
        end
        tm_fr_valid[k] = 1'b0;
    endtask

    task automatic test_discards();
        int expected [2];

        // the first epoch after the reset
        repeat (10) @(posedge clk_core);
        tm_epoch = 16'h0101;
        repeat (8) @(posedge clk_core);
        expected = '{0, 0};

        // lanes that are not open: DATA is discarded, END is not counted
        send_core_frame(0, 1, 2, 16'h0011, 100);
        send_core_frame(0, 1, 3, 16'h0011, 0);
        send_core_frame(0, 3, 2, 16'h0011, 0);
        expected[0] += 2;

        // an open task on lane 1 through link 0 takes its own DATA, also an empty frame
        send_core_frame(0, 2, 1, 16'h0055, 448, 64'h0000_0000_0A2C_0000);
        wait (lane_opened);
        send_core_frame(0, 1, 1, 16'h0055, 64);
        send_core_frame(0, 1, 1, 16'h0055, 0);

        // another tag, and the owner's tag through the other link
        send_core_frame(0, 1, 1, 16'h0066, 16);
        send_core_frame(1, 1, 1, 16'h0055, 16);
        expected[0] += 1;
        expected[1] += 1;

        // a late frame once the lane has ended
        @(negedge clk_core);
        tm_lane_ended[1] = 1'b1;
        @(negedge clk_core);
        tm_lane_ended[1] = 1'b0;
        send_core_frame(0, 1, 1, 16'h0055, 32);
        expected[0] += 1;

        // both links at once
        fork
            for (int i = 0; i < 60; i++)
                send_core_frame(0, 1, 4 + i % 4, 16'(i), $urandom_range(0, 512));
            for (int i = 0; i < 45; i++)
                send_core_frame(1, 1, i % 8, 16'(i), $urandom_range(0, 64));
        join
        expected[0] += 60;
        expected[1] += 45;
        repeat (20) @(posedge clk_core);

        for (int k = 0; k < 2; k++)
            check(discard_pulses[k] == expected[k],
                  $sformatf("link %0d: %0d discard pulses, %0d DATA frames were discarded", k, discard_pulses[k], expected[k]));
    endtask

    // ethernet ports, idle on the transmit side, in-band status and RXC fault driven per port
    logic [3:0]   rxc = '0;
    logic [3:0]   status [4] = '{default: 4'b0000};
    logic [3:0]   rxc_fault = '0;
    logic [3:0]   fault_in;
    logic [15:0]  eth_rxd;
    logic [3:0]   port_down;
    logic [63:0]  down_transitions;

    always #4ns rxc[0] = ~rxc[0];
    always #4.01ns rxc[1] = ~rxc[1];
    always #3.99ns rxc[2] = ~rxc[2];
    always #4.02ns rxc[3] = ~rxc[3];

    // the nibble changes 1 ns after each RXC edge, so either edge takes a whole one
    // A cause that never reaches the count, planted: the RXC fault of port 1 is cut off.
    assign fault_in = $test$plusargs("ignore_fault") ? rxc_fault & 4'b1101 : rxc_fault;

    for (genvar p = 0; p < 4; p++) begin : g_rxd
        always @(rxc[p])
            eth_rxd[4*p +: 4] <= #1ns status[p];
    end

    /* verilator lint_off PINCONNECTEMPTY */
    udp_mac_top ports (
        .clk_tx           (clk_tx),
        .clk_tx90         (clk_tx90),
        .rst_tx           (rst_tx),
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .port_reset       (4'b0000),
        .rs_valid         (8'd0),
        .rs_word          ('0),
        .rs_last          (8'd0),
        .rs_port          ('0),
        .rs_cancel        (8'd0),
        .rs_freed         (),
        .rs_taken         (),
        .rs_cleared       (),
        .station_mac      ('0),
        .card_ip          (32'h0A000002),
        .port_enable      (4'hF),
        .rxc_fault        (fault_in),
        .port_down        (port_down),
        .inband_status    (),
        .frames_sent      (),
        .bytes_sent       (),
        .eth_txc          (),
        .eth_tx_ctl       (),
        .eth_txd          (),
        .eth_rxc          (rxc),
        .eth_rx_ctl       (4'b0000),
        .eth_rxd          (eth_rxd),
        .frames_received  (),
        .fcs_errors       (),
        .pause_received   (),
        .arp_answered     (),
        .arp_dropped      (),
        .down_transitions (down_transitions),
        .counts_reset     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    int down_edges [4] = '{0, 0, 0, 0};
    logic [3:0] down_last = '1;

    always @(posedge clk_core) begin
        for (int p = 0; p < 4; p++)
            if (port_down[p] && !down_last[p] && !rst_core)
                down_edges[p]++;
        down_last <= port_down;
    end


    task automatic test_port_downs();
        int expected [4];
        bit up [4];

        #3ns;
        for (int p = 0; p < 4; p++) begin
            status[p]   = 4'b1101;
            expected[p] = 0;
            up[p]       = 1'b0;
        end

        // random causes, each held long enough to cross: in-band status, RXC stopped or out of range
        for (int step = 0; step < 120; step++) begin
            for (int p = 0; p < 4; p++) begin
                bit now_up;
                case ($urandom_range(0, 5))
                    0: status[p] = 4'b1100;
                    1: status[p] = 4'b1011;
                    2: rxc_fault[p] = 1'b1;
                    3: begin
                        status[p]    = 4'b1100;
                        rxc_fault[p] = 1'b1;
                    end
                    default: begin
                        status[p]    = 4'b1101;
                        rxc_fault[p] = 1'b0;
                    end
                endcase
                now_up = status[p] == 4'b1101 && !rxc_fault[p];
                if (up[p] && !now_up)
                    expected[p]++;
                up[p] = now_up;
            end
            #200ns;
        end
        #200ns;

        for (int p = 0; p < 4; p++) begin
            check(down_transitions[16*p +: 16] == 16'(down_edges[p]),
                  $sformatf("port %0d: down count %0d, port_down rose %0d times", p, down_transitions[16*p +: 16],
                            down_edges[p]));
            check(down_transitions[16*p +: 16] == 16'(expected[p]),
                  $sformatf("port %0d: down count %0d, the port was taken down %0d times", p,
                            down_transitions[16*p +: 16], expected[p]));
        end
    endtask

    task automatic core_reset(input bit value);
        @(posedge clk_core);
        rst_core <= value;
    endtask

    initial begin
        #100ns;
        rst_por = 1'b0;
        #40ns;
        sclk_rst = 1'b0;
        rst_tx   = 1'b0;
        #40ns;
        core_reset(1'b0);

        fork
            test_link_bytes();
            test_discards();
            test_port_downs();
        join

        // a core reset alone: the byte count stays in SCLK and its copy comes back
        core_reset(1'b1);
        #500ns;
        check(payload_bytes == '0, "payload bytes copy during a core reset");
        core_reset(1'b0);
        repeat (20) @(posedge clk_core);
        check(payload_bytes == 16'(bytes_total),
              $sformatf("link payload bytes %0d after a core reset, expected %0d", payload_bytes, bytes_total % 65536));

        if (errors == 0 && checks > 0)
            $display("PASS tb_counter_sources (%0d checks)", checks);
        else
            $display("FAIL tb_counter_sources (%0d errors in %0d checks)", errors, checks);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL tb_counter_sources: time-out");
        $finish;
    end

endmodule
