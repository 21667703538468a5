`timescale 1ns/1ps

module udp_mac_tb;

    localparam int LANES      = 8;
    localparam int PORTS      = 4;
    localparam int DESC_WIDTH = 242;
    localparam int MAX_DG     = 200;
    localparam int MAX_BYTES  = 1456;

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20)
            $display("FAIL: %s", what);
    endtask

    // clocks: clk_tx 125 MHz, clk_tx90 2 ns later, clk_core 100 MHz, each phy rxc drifts around 125 MHz
    logic clk_tx = 1'b0;
    logic clk_tx90 = 1'b0;
    logic clk_core = 1'b0;
    logic rst_tx = 1'b1;
    logic rst_core = 1'b1;

    always #4 clk_tx = ~clk_tx;
    initial begin
        #2;
        forever #4 clk_tx90 = ~clk_tx90;
    end
    always #5 clk_core = ~clk_core;

    // datagrams queued in the lanes
    int          dg_count = 0;
    int          dg_lane [MAX_DG];
    int          dg_port [MAX_DG];
    int          dg_bytes [MAX_DG];
    logic [7:0]  dg_data [MAX_DG][MAX_BYTES];
    logic [127:0] dg_header [MAX_DG];
    logic [47:0] dg_mac [MAX_DG];
    logic [31:0] dg_ip [MAX_DG];
    logic [15:0] dg_dst_port [MAX_DG];
    logic [15:0] dg_src_port [MAX_DG];
    bit          dg_sent [MAX_DG];
    bit          dg_dropped [MAX_DG];
    bit          dg_popped [MAX_DG];
    realtime     dg_pop_time [MAX_DG];
    bit          dg_pop_down [MAX_DG];
    realtime     dg_start [MAX_DG];
    realtime     dg_end [MAX_DG];

    int lane_head [LANES];
    int lane_word [LANES];
    bit lane_hold [LANES];

    function automatic logic [DESC_WIDTH-1:0] pack(input int n);
        return {2'(dg_port[n]), dg_src_port[n], dg_dst_port[n], dg_ip[n], dg_mac[n], dg_header[n]};
    endfunction

    task automatic add_datagram(input int lane, input int port, input int bytes, input int seq);
        int n;
        n = dg_count++;
        dg_lane[n] = lane;
        dg_port[n] = port;
        dg_bytes[n] = bytes;
        for (int i = 0; i < bytes; i++)
            dg_data[n][i] = 8'($urandom);
        dg_header[n] = '0;
        dg_header[n][15:0] = 16'h1000 + 16'(lane);
        dg_header[n][23:16] = 8'(lane);
        dg_header[n][31:24] = bytes < MAX_BYTES ? 8'h01 : 8'h00;
        dg_header[n][63:32] = 32'(seq);
        dg_header[n][79:64] = 16'h0000;
        dg_header[n][95:80] = 16'(bytes / 7);
        dg_header[n][127:112] = 16'(bytes);
        dg_mac[n] = {8'h10 + 8'(lane), 40'h0000_0000_02};
        dg_ip[n] = {8'(lane + 1), 24'h01000a};
        dg_dst_port[n] = 16'd5000 + 16'(lane);
        dg_src_port[n] = 16'd4000 + 16'(port);
        dg_sent[n] = 1'b0;
        dg_dropped[n] = 1'b0;
        dg_popped[n] = 1'b0;
    endtask

    // next queued datagram of a lane after index n, or -1
    function automatic int next_of(input int lane, input int from);
        for (int i = from; i < dg_count; i++)
            if (dg_lane[i] == lane)
                return i;
        return -1;
    endfunction

    logic [LANES-1:0]            rd_desc_valid;
    logic [LANES*DESC_WIDTH-1:0] rd_desc;
    logic [LANES-1:0]            rd_desc_pop;
    logic [LANES*32-1:0]         rd_data;
    logic [LANES-1:0]            rd_data_pop;
    logic [3:0]                  port_down;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            int n;
            logic [31:0] word;
            n = lane_head[l];
            rd_desc_valid[l] = !rst_tx && n >= 0 && !lane_hold[l];
            rd_desc[l*DESC_WIDTH +: DESC_WIDTH] = n >= 0 ? pack(n) : '0;
            word = '0;
            if (n >= 0)
                for (int b = 0; b < 4; b++)
                    if (4 * lane_word[l] + b < dg_bytes[n])
                        word[8*b +: 8] = dg_data[n][4*lane_word[l] + b];
            rd_data[l*32 +: 32] = lane_hold[l] ? 32'hDEAD_BEEF : word;
        end
    end

    always @(posedge clk_tx) begin
        for (int l = 0; l < LANES; l++) begin
            // a lane being flushed ignores its pops, like the result FIFO
            if (rd_data_pop[l] && !lane_hold[l]) begin
                if (lane_head[l] < 0 || 4 * lane_word[l] >= dg_bytes[lane_head[l]])
                    fail($sformatf("lane %0d data popped past the datagram", l));
                lane_word[l] <= lane_word[l] + 1;
            end
            if (rd_desc_pop[l] && !lane_hold[l]) begin
                if (lane_head[l] < 0) begin
                    fail($sformatf("lane %0d descriptor popped while empty", l));
                end else begin
                    if (lane_word[l] != (dg_bytes[lane_head[l]] + 3) / 4)
                        fail($sformatf("lane %0d popped %0d words for %0d bytes", l, lane_word[l],
                                       dg_bytes[lane_head[l]]));
                    lane_head[l] <= next_of(l, lane_head[l] + 1);
                    lane_word[l] <= 0;
                    dg_popped[lane_head[l]] = 1'b1;
                    dg_pop_time[lane_head[l]] = $realtime;
                    dg_pop_down[lane_head[l]] = port_down[dg_port[lane_head[l]]] === 1'b1;
                end
            end
        end
    end

    // phy side: in-band status nibble per port, 4'b1101 is link up, 1000 Mb/s, full duplex
    logic [3:0]  status [PORTS];
    logic [3:0]  eth_rxc;
    logic [3:0]  eth_rx_ctl;
    logic [15:0] eth_rxd;
    logic [3:0]  eth_txc;
    logic [3:0]  eth_tx_ctl;
    logic [15:0] eth_txd;
    logic [15:0] inband_status;
    logic [63:0] frames_sent;
    logic [63:0] bytes_sent;

    logic [63:0] frames_received;
    logic [63:0] fcs_errors;
    logic [63:0] pause_received;
    logic [63:0] arp_answered;
    logic [63:0] arp_dropped;

    // phy receive side: frames queued by the test, in-band status in between
    logic [7:0] rx_frame [PORTS][128];
    int         rx_length [PORTS];
    bit         rx_pending [PORTS];
    realtime    rx_end [PORTS];

    // RXC stops: the last edge before the stop, the restart, and the port's down after it
    bit      rxc_stopped [PORTS];
    realtime rxc_edge [PORTS];
    realtime rxc_stop_at [PORTS];
    realtime rxc_restart_at [PORTS];
    realtime rxc_down_at [PORTS];

    for (genvar p = 0; p < PORTS; p++) begin : g_rx
        logic    clock;
        realtime half;
        realtime step;
        logic [3:0] nibble;
        logic       control;
        logic [7:0] current;
        int         index;
        int         idle;

        // the half period sweeps between 3.966 and 4.034 ns, inside 125 MHz +/- 1 %
        initial begin
            clock = 1'b0;
            half = 4.0 + 0.01 * p;
            step = p % 2 == 1 ? 0.0003 : -0.0003;
            forever begin
                #(half);
                if (!rxc_stopped[p]) begin
                    clock = ~clock;
                    rxc_edge[p] = $realtime;
                end
                half = half + step;
                if (half > 4.034 || half < 3.966)
                    step = -step;
            end
        end

        // data changes midway between RXC edges, as from a phy that delays RXC itself
        initial begin
            nibble = 4'b0;
            control = 1'b0;
            index = -1;
            idle = 0;
            forever begin
                @(negedge clock);
                #(half / 2);
                if (index < 0 && rx_pending[p] && idle >= 12) begin
                    index = 0;
                end
                if (index >= 0) begin
                    current = index < 8 ? (index == 7 ? 8'hD5 : 8'h55) : rx_frame[p][index - 8];
                    nibble = current[3:0];
                    control = 1'b1;
                end else begin
                    nibble = status[p];
                    control = 1'b0;
                    idle++;
                end
                @(posedge clock);
                #(half / 2);
                if (index >= 0) begin
                    nibble = current[7:4];
                    index++;
                    if (index == rx_length[p] + 8) begin
                        index = -1;
                        idle = 0;
                        rx_end[p] = $realtime;
                        rx_pending[p] = 1'b0;
                    end
                end else begin
                    nibble = status[p];
                end
            end
        end

        assign eth_rxc[p] = clock;
        assign eth_rx_ctl[p] = control;
        assign eth_rxd[4*p +: 4] = nibble;
    end

    // management settings, which the ports load at each enable
    localparam logic [31:0] CARD_IP = 32'h0A000002;

    logic [PORTS*48-1:0] station_mac;
    logic [31:0]         card_ip = CARD_IP;
    logic [PORTS-1:0]    port_enable = '1;
    logic [PORTS-1:0]    rxc_fault = '0;
    logic [PORTS-1:0]    port_lost;
    logic [63:0]         down_transitions;
    logic [47:0]         expect_station [PORTS];
    logic [31:0]         expect_card_ip [PORTS];
    int                  lost_count [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            station_mac[48*p +: 48] = 48'h0200_0000_0000 + 48'(p);
            expect_station[p] = 48'h0200_0000_0000 + 48'(p);
            expect_card_ip[p] = CARD_IP;
            lost_count[p] = 0;
        end
    end

    always @(posedge clk_core)
        for (int p = 0; p < PORTS; p++)
            if (port_lost[p] === 1'b1)
                lost_count[p]++;

    // each lane's read port goes through a sender and a register stage, as on the card
    logic [LANES-1:0]    rs_valid;
    logic [LANES*32-1:0] rs_word;
    logic [LANES-1:0]    rs_last;
    logic [LANES*2-1:0]  rs_port;
    logic [LANES-1:0]    rs_cancel;
    logic [LANES*5-1:0]  rs_freed;
    logic [LANES-1:0]    rs_taken;
    logic [LANES-1:0]    rs_cleared;
    logic [LANES-1:0]    lane_confirmed;

    for (genvar l = 0; l < LANES; l++) begin : g_sender
        logic        sent_valid;
        logic [31:0] sent_word;
        logic        sent_last;
        logic [1:0]  sent_port;
        logic        sent_cancel;
        logic [4:0]  freed;
        logic        taken;
        logic        cleared;

        result_send #(.LANE(l), .DESC_WIDTH(DESC_WIDTH), .CREDITS(16)) sender (
            .clk_tx        (clk_tx),
            .rst_tx        (rst_tx),
            .rd_desc_valid (rd_desc_valid[l]),
            .rd_desc       (rd_desc[DESC_WIDTH*l +: DESC_WIDTH]),
            .rd_desc_pop   (rd_desc_pop[l]),
            .rd_data       (rd_data[32*l +: 32]),
            .rd_data_pop   (rd_data_pop[l]),
            .out_valid     (sent_valid),
            .out_word      (sent_word),
            .out_last      (sent_last),
            .out_port      (sent_port),
            .out_cancel    (sent_cancel),
            .freed         (freed),
            .taken         (taken),
            .cleared       (cleared)
        );

        route_stages #(.WIDTH(37), .STAGES(2)) forward (
            .clk (clk_tx),
            .rst (rst_tx),
            .d   ({sent_valid, sent_word, sent_last, sent_port, sent_cancel}),
            .q   ({rs_valid[l], rs_word[32*l +: 32], rs_last[l], rs_port[2*l +: 2], rs_cancel[l]})
        );

        route_stages #(.WIDTH(7), .STAGES(2)) back (
            .clk (clk_tx),
            .rst (rst_tx),
            .d   ({rs_freed[5*l +: 5], rs_taken[l], rs_cleared[l]}),
            .q   ({freed, taken, cleared})
        );
    end

    udp_mac_top #(
        .LANES (LANES),
        .PORTS (PORTS)
    ) dut (
        .clk_tx        (clk_tx),
        .clk_tx90      (clk_tx90),
        .rst_tx        (rst_tx),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .rs_valid      (rs_valid),
        .rs_word       (rs_word),
        .rs_last       (rs_last),
        .rs_port       (rs_port),
        .rs_cancel     (rs_cancel),
        .rs_freed      (rs_freed),
        .rs_taken      (rs_taken),
        .rs_cleared    (rs_cleared),
        .lane_confirmed (lane_confirmed),
        .station_mac   (station_mac),
        .card_ip       (card_ip),
        .port_enable   (port_enable),
        .rxc_fault     (rxc_fault),
        .port_down     (port_down),
        .port_lost     (port_lost),
        .inband_status (inband_status),
        .frames_sent   (frames_sent),
        .bytes_sent    (bytes_sent),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd),
        .eth_rxc       (eth_rxc),
        .eth_rx_ctl    (eth_rx_ctl),
        .eth_rxd       (eth_rxd),
        .frames_received (frames_received),
        .fcs_errors      (fcs_errors),
        .pause_received  (pause_received),
        .arp_answered    (arp_answered),
        .arp_dropped     (arp_dropped),
        .down_transitions (down_transitions)
    );

    // Lane confirmation. A lane must read unconfirmed while a datagram that it handed to
    // the stager waits or is on the wire, for GUARD_NS after the frame has left the pins,
    // and for HOLD_NS after its port is seen down in clk_core, which the abort of a lane
    // needs to arrive. GUARD_NS is the guard less the frame's way from the pins to the
    // buffer release, with a margin of 100 ns.
    localparam realtime GUARD_NS = 250.0;
    localparam realtime HOLD_NS  = 100.0;

    // An RXC that stops during a lane's frame or up to RXC_GUARD_NS after its end at the
    // pins keeps the lane unconfirmed until RXC restarts or HOLD_NS after the port is seen
    // down. With RXC running the lane is confirmed by CONFIRM_NS after the frame's end.
    localparam realtime RXC_GUARD_NS = 248.0;
    localparam realtime CONFIRM_NS   = 500.0;

    realtime down_at [PORTS];
    logic [PORTS-1:0] down_last = '0;
    int confirm_errors = 0;

    initial
        for (int p = 0; p < PORTS; p++) begin
            down_at[p] = -1.0e9;
            rxc_stopped[p] = 1'b0;
            rxc_reported[p] = 1'b0;
            rxc_stop_at[p] = 1.0e18;
            rxc_restart_at[p] = 1.0e18;
            rxc_down_at[p] = 1.0e18;
        end

    always @(posedge clk_core) begin
        for (int p = 0; p < PORTS; p++)
            if (port_down[p] === 1'b1 && down_last[p] !== 1'b1) begin
                down_at[p] = $realtime;
                if (rxc_stop_at[p] < $realtime && rxc_down_at[p] > $realtime)
                    rxc_down_at[p] = $realtime;
            end
        down_last <= port_down;
    end

    always @(posedge clk_tx) begin
        if (!rst_tx) begin
            for (int n = 0; n < dg_count; n++) begin
                int      lane;
                int      port;
                bit      held;
                lane = dg_lane[n];
                port = dg_port[n];
                if (!dg_popped[n] || dg_dropped[n] || lane_confirmed[lane] !== 1'b1)
                    continue;
                if (dg_sent[n])
                    held = $realtime < dg_end[n] + GUARD_NS;
                else
                    held = !dg_pop_down[n] && down_at[port] < dg_pop_time[n] || $realtime < down_at[port] + HOLD_NS;
                if (down_at[port] > dg_pop_time[n] && (!dg_sent[n] || down_at[port] < dg_end[n] + GUARD_NS)
                    && $realtime < down_at[port] + HOLD_NS)
                    held = 1'b1;
                if (held)
                    confirm_errors++;
                if (held && confirm_errors <= 5)
                    fail($sformatf("lane %0d confirmed with datagram %0d %s", lane, n,
                                   dg_sent[n] ? $sformatf("sent %0.1f ns ago", $realtime - dg_end[n])
                                              : $sformatf("not sent, popped %0.1f, down %0.1f, down at pop %0d, now %0.1f", dg_pop_time[n], down_at[port], dg_pop_down[n], $realtime)));
            end
        end
    end

    // one message for each RXC stop that a lane's confirmation does not wait for
    bit rxc_reported [PORTS];

    function automatic string from_end(input realtime at, input realtime frame_end);
        if (at < frame_end)
            return $sformatf("%0.1f ns before", frame_end - at);
        return $sformatf("%0.1f ns after", at - frame_end);
    endfunction

    always @(posedge clk_tx) begin
        if (!rst_tx)
            for (int n = 0; n < dg_count; n++) begin
                int port;
                port = dg_port[n];
                if (dg_sent[n] && lane_confirmed[dg_lane[n]] === 1'b1 && !rxc_reported[port]
                    && rxc_stop_at[port] <= dg_end[n] + RXC_GUARD_NS && rxc_restart_at[port] > dg_start[n]
                    && $realtime < rxc_restart_at[port] && $realtime < rxc_down_at[port] + HOLD_NS) begin
                    rxc_reported[port] = 1'b1;
                    fail($sformatf("lane %0d confirmed %0.1f ns after the end of its frame, RXC of port %0d stopped %s it and %s",
                                   dg_lane[n], $realtime - dg_end[n], port, from_end(rxc_stop_at[port], dg_end[n]),
                                   rxc_down_at[port] < 1.0e17 ? $sformatf("the port down %0.1f ns ago", $realtime - rxc_down_at[port])
                                                              : "the port still up"));
                end
            end
    end

    // phy receiver models
    int received [PORTS];
    int wire_bytes [PORTS];
    int next_ident [PORTS];
    int last_seq [LANES];

    function automatic logic [31:0] crc32(input logic [7:0] bytes [1600], input int length);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < length; i++) begin
            crc = crc ^ 32'(bytes[i]);
            for (int k = 0; k < 8; k++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] ones_sum(input logic [31:0] start, input logic [7:0] bytes [1600],
                                             input int first, input int length);
        logic [31:0] sum;
        sum = start;
        for (int i = 0; i < length; i += 2)
            sum += {16'b0, bytes[first + i], i + 1 < length ? bytes[first + i + 1] : 8'h00};
        while (sum[31:16] != 0)
            sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
        return sum[15:0];
    endfunction

    // transmitted frames in order: start time and kind (1 is an ARP reply)
    realtime frame_start [PORTS];
    realtime tx_start [PORTS][256];
    bit      tx_kind [PORTS][256];
    int      tx_frames [PORTS];
    int      arp_replies [PORTS];
    logic [47:0] arp_expect_mac [PORTS];
    logic [31:0] arp_expect_ip [PORTS];

    task automatic check_arp(input int port, input logic [7:0] frame [1600], input int size);
        arp_replies[port]++;
        if (size != 64)
            fail($sformatf("port %0d ARP reply of %0d bytes", port, size));
        if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} !== arp_expect_mac[port])
            fail($sformatf("port %0d ARP reply destination MAC", port));
        if ({frame[14], frame[15], frame[16], frame[17], frame[18], frame[19], frame[20], frame[21]} !== 64'h0001_0800_0604_0002)
            fail($sformatf("port %0d ARP reply fixed fields", port));
        if ({frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} !== expect_station[port])
            fail($sformatf("port %0d ARP reply sender MAC", port));
        if ({frame[28], frame[29], frame[30], frame[31]} !== expect_card_ip[port])
            fail($sformatf("port %0d ARP reply sender IP", port));
        if ({frame[32], frame[33], frame[34], frame[35], frame[36], frame[37]} !== arp_expect_mac[port])
            fail($sformatf("port %0d ARP reply target MAC", port));
        if ({frame[38], frame[39], frame[40], frame[41]} !== arp_expect_ip[port])
            fail($sformatf("port %0d ARP reply target IP", port));
        for (int i = 42; i < 60; i++)
            if (frame[i] !== 8'h00)
                fail($sformatf("port %0d ARP reply pad byte %0d", port, i));
    endtask

    task automatic check_frame(input int port, input logic [7:0] raw [1600], input int length);
        logic [7:0]  frame [1600];
        int          size;
        int          lane;
        int          n;
        int          udp_len;
        logic [31:0] pseudo;

        for (int i = 0; i < 7; i++)
            if (raw[i] !== 8'h55)
                fail($sformatf("port %0d preamble byte %0d is %02x", port, i, raw[i]));
        if (raw[7] !== 8'hD5)
            fail($sformatf("port %0d SFD is %02x", port, raw[7]));
        size = length - 8;
        for (int i = 0; i < size; i++)
            frame[i] = raw[8 + i];
        if (size < 64)
            fail($sformatf("port %0d frame of %0d bytes is below the minimum", port, size));
        if (crc32(frame, size - 4) !== {frame[size-1], frame[size-2], frame[size-3], frame[size-4]})
            fail($sformatf("port %0d bad FCS", port));

        if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} !== expect_station[port])
            fail($sformatf("port %0d source MAC", port));
        tx_kind[port][tx_frames[port]] = {frame[12], frame[13]} == 16'h0806;
        tx_start[port][tx_frames[port]] = frame_start[port];
        tx_frames[port]++;
        if ({frame[12], frame[13]} == 16'h0806) begin
            check_arp(port, frame, size);
            return;
        end
        if ({frame[12], frame[13]} !== 16'h0800)
            fail($sformatf("port %0d EtherType", port));
        if (frame[14] !== 8'h45 || frame[15] !== 8'h00 || {frame[20], frame[21]} !== 16'h4000
                || frame[22] !== 8'd64 || frame[23] !== 8'd17)
            fail($sformatf("port %0d IPv4 fixed fields", port));
        if (ones_sum(0, frame, 14, 20) !== 16'hFFFF)
            fail($sformatf("port %0d IPv4 header checksum", port));
        if ({frame[18], frame[19]} !== 16'(next_ident[port]))
            fail($sformatf("port %0d identification %0d, expected %0d", port, {frame[18], frame[19]},
                           next_ident[port]));
        next_ident[port]++;
        if ({frame[26], frame[27], frame[28], frame[29]} !== expect_card_ip[port])
            fail($sformatf("port %0d source IP", port));

        udp_len = {frame[38], frame[39]};
        if ({frame[16], frame[17]} !== 16'(udp_len + 20))
            fail($sformatf("port %0d IPv4 total length", port));
        if ({frame[40], frame[41]} == 16'h0000)
            fail($sformatf("port %0d UDP checksum sent as zero", port));
        pseudo = {16'b0, frame[26], frame[27]} + {16'b0, frame[28], frame[29]} + {16'b0, frame[30], frame[31]}
               + {16'b0, frame[32], frame[33]} + 32'd17 + 32'(udp_len);
        if (ones_sum(pseudo, frame, 34, udp_len) !== 16'hFFFF)
            fail($sformatf("port %0d UDP checksum", port));
        if (size - 4 != (42 + udp_len - 8 < 60 ? 60 : 42 + udp_len - 8))
            fail($sformatf("port %0d frame length %0d for UDP length %0d", port, size, udp_len));

        lane = frame[44];
        n = lane < LANES ? next_of(lane, 0) : -1;
        while (n >= 0 && (dg_sent[n] || dg_dropped[n]))
            n = next_of(lane, n + 1);
        if (n < 0) begin
            fail($sformatf("port %0d frame for lane %0d that has nothing outstanding", port, lane));
            return;
        end
        dg_sent[n] = 1'b1;
        dg_start[n] = frame_start[port];
        dg_end[n] = $realtime;
        if (dg_port[n] != port)
            fail($sformatf("lane %0d datagram %0d left on port %0d, bound to %0d", lane, n, port, dg_port[n]));
        if (udp_len != 8 + 16 + dg_bytes[n])
            fail($sformatf("lane %0d UDP length %0d for %0d bytes", lane, udp_len, dg_bytes[n]));
        if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} !==
                {dg_mac[n][7:0], dg_mac[n][15:8], dg_mac[n][23:16], dg_mac[n][31:24], dg_mac[n][39:32], dg_mac[n][47:40]})
            fail($sformatf("lane %0d destination MAC", lane));
        if ({frame[30], frame[31], frame[32], frame[33]} !==
                {dg_ip[n][7:0], dg_ip[n][15:8], dg_ip[n][23:16], dg_ip[n][31:24]})
            fail($sformatf("lane %0d destination IP", lane));
        if ({frame[34], frame[35]} !== dg_src_port[n] || {frame[36], frame[37]} !== dg_dst_port[n])
            fail($sformatf("lane %0d UDP ports", lane));
        for (int i = 0; i < 16; i++)
            if (frame[42 + i] !== dg_header[n][8*i +: 8])
                fail($sformatf("lane %0d result header byte %0d", lane, i));
        for (int i = 0; i < dg_bytes[n] && i < udp_len - 24; i++)
            if (frame[58 + i] !== dg_data[n][i]) begin
                fail($sformatf("lane %0d row data byte %0d of %0d: %02x expected %02x (dg %0d)", lane, i, dg_bytes[n], frame[58 + i], dg_data[n][i], n));
                break;
            end
        for (int i = 58 + dg_bytes[n]; i < size - 4; i++)
            if (frame[i] !== 8'h00)
                fail($sformatf("port %0d pad byte %0d not zero", port, i));
        received[port]++;
        wire_bytes[port] += size;
    endtask

    for (genvar p = 0; p < PORTS; p++) begin : g_phy
        logic [7:0] raw [1600];
        int         length;
        int         gap;
        logic [3:0] low;
        logic       en_rise;

        initial begin
            length = 0;
            gap = 100;
            forever begin
                @(posedge eth_txc[p]);
                low = eth_txd[4*p +: 4];
                en_rise = eth_tx_ctl[p];
                @(negedge eth_txc[p]);
                if (en_rise) begin
                    if (length == 0)
                        frame_start[p] = $realtime;
                    if (length == 0 && gap < 12)
                        fail($sformatf("port %0d inter-frame gap of %0d bytes", p, gap));
                    if (eth_tx_ctl[p] !== 1'b1)
                        fail($sformatf("port %0d TX_ER asserted", p));
                    if (length < 1600)
                        raw[length] = {eth_txd[4*p +: 4], low};
                    length++;
                    gap = 0;
                end else begin
                    if (length > 0)
                        check_frame(p, raw, length);
                    length = 0;
                    gap++;
                end
            end
        end
    end

    // frames for the phy to send: destination, source and type, then the body, padded to 60
    logic [7:0] build [1600];

    task automatic build_header(input logic [47:0] dest, input logic [47:0] source, input logic [15:0] kind);
        for (int i = 0; i < 1600; i++)
            build[i] = 8'h00;
        for (int i = 0; i < 6; i++) begin
            build[i] = dest[8*(5-i) +: 8];
            build[6 + i] = source[8*(5-i) +: 8];
        end
        build[12] = kind[15:8];
        build[13] = kind[7:0];
    endtask

    task automatic send_rx(input int port, input bit bad_fcs);
        logic [31:0] fcs;
        fcs = crc32(build, 60);
        if (bad_fcs)
            fcs = fcs ^ 32'h0000_0100;
        wait (!rx_pending[port]);
        for (int i = 0; i < 60; i++)
            rx_frame[port][i] = build[i];
        for (int k = 0; k < 4; k++)
            rx_frame[port][60 + k] = fcs[8*k +: 8];
        rx_length[port] = 64;
        rx_pending[port] = 1'b1;
        wait (!rx_pending[port]);
    endtask

    task automatic send_pause(input int port, input logic [47:0] dest, input logic [15:0] quanta, input bit bad_fcs);
        build_header(dest, 48'h0210_2030_4050, 16'h8808);
        build[15] = 8'h01;
        build[16] = quanta[15:8];
        build[17] = quanta[7:0];
        send_rx(port, bad_fcs);
    endtask

    task automatic send_arp(input int port, input logic [47:0] sender, input logic [31:0] sender_ip,
                            input logic [31:0] target_ip);
        build_header(48'hFFFF_FFFF_FFFF, sender, 16'h0806);
        {build[14], build[15], build[16], build[17], build[18], build[19], build[20], build[21]} = 64'h0001_0800_0604_0001;
        for (int i = 0; i < 6; i++)
            build[22 + i] = sender[8*(5-i) +: 8];
        for (int i = 0; i < 4; i++) begin
            build[28 + i] = sender_ip[8*(3-i) +: 8];
            build[38 + i] = target_ip[8*(3-i) +: 8];
        end
        send_rx(port, 1'b0);
    endtask

    task automatic queue(input int lane, input int port, input int bytes);
        int n;
        n = dg_count;
        add_datagram(lane, port, bytes, 100 + n);
        @(negedge clk_tx);
        if (lane_head[lane] < 0)
            lane_head[lane] = n;
    endtask

    // a datagram with the END flag set or clear, whatever its length
    task automatic queue_final(input int lane, input int port, input int bytes, input bit last);
        int n;
        n = dg_count;
        add_datagram(lane, port, bytes, 100 + n);
        dg_header[n][24] = last;
        @(negedge clk_tx);
        if (lane_head[lane] < 0)
            lane_head[lane] = n;
    endtask

    // waits up to the given time for datagram n to be sent
    task automatic wait_sent(input int n, input int limit_ns);
        for (int t = 0; t < limit_ns / 100 && !dg_sent[n]; t++)
            #100;
    endtask

    // time of the first frame on a port after frame number 'after', or 0 when none has started
    function automatic realtime start_after(input int port, input int after);
        return tx_frames[port] > after ? tx_start[port][after] : 0.0;
    endfunction

    task automatic expect_start(input string what, input realtime start, input realtime reference,
                                input realtime delay, input realtime window);
        $display("%s: next frame %0.1f ns after the PAUSE frame, %0.1f ns expected", what, start - reference, delay);
        if (start < reference + delay || start > reference + delay + window)
            fail($sformatf("%s: frame started %0.1f ns after the PAUSE frame, expected %0.1f to %0.1f ns", what,
                           start - reference, delay, delay + window));
    endtask

    localparam realtime QUANTUM = 512.0;
    localparam logic [47:0] PAUSE_MAC = 48'h0180_C200_0001;

    int expect_port [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            status[p] = 4'b1101;
            received[p] = 0;
            wire_bytes[p] = 0;
            next_ident[p] = 0;
            expect_port[p] = 0;
            rx_pending[p] = 1'b0;
            rx_length[p] = 0;
            tx_frames[p] = 0;
            arp_replies[p] = 0;
        end
        for (int l = 0; l < LANES; l++) begin
            lane_head[l] = -1;
            lane_word[l] = 0;
            lane_hold[l] = 1'b0;
        end

        // port 3 reports 100 Mb/s, so it is down and its lanes are not served
        status[3] = 4'b1011;

        for (int l = 0; l < LANES; l++) begin
            add_datagram(l, l % 3, 0, 0);
            add_datagram(l, l % 3, 1 + l, 1);
            add_datagram(l, l % 3, MAX_BYTES, 2);
            add_datagram(l, l % 3, 1 + int'($urandom % MAX_BYTES), 3);
        end
        // lane 5 reopened for another port while its earlier datagrams wait
        add_datagram(5, 0, 37, 0);
        add_datagram(5, 0, 3, 1);
        // lane 7 bound to the down port
        add_datagram(7, 3, 100, 0);

        repeat (5) @(posedge clk_core);
        rst_core = 1'b0;
        rst_tx = 1'b0;
        repeat (20) @(posedge clk_core);

        for (int l = 0; l < LANES; l++)
            lane_head[l] = next_of(l, 0);

        // every datagram except the one behind the down port must leave
        for (int t = 0; t < 4000 && !(received[0] + received[1] + received[2] == dg_count - 1); t++)
            #1000;
        #2000;

        for (int n = 0; n < dg_count; n++) begin
            if (dg_port[n] != 3 && !dg_sent[n])
                fail($sformatf("datagram %0d of lane %0d (port %0d, %0d bytes) never sent", n, dg_lane[n],
                               dg_port[n], dg_bytes[n]));
            if (dg_port[n] == 3 && dg_sent[n])
                fail($sformatf("datagram %0d sent on a down port", n));
            if (dg_port[n] == 0)
                expect_port[0]++;
            if (dg_port[n] == 1)
                expect_port[1]++;
            if (dg_port[n] == 2)
                expect_port[2]++;
        end
        if (port_down !== 4'b1000)
            fail($sformatf("port_down is %b, expected 1000", port_down));
        if (lane_head[7] < 0 || dg_port[lane_head[7]] != 3)
            fail("lane 7 head should be waiting for the down port");

        #3000;
        for (int p = 0; p < 3; p++) begin
            if (frames_sent[16*p +: 16] !== 16'(expect_port[p]))
                fail($sformatf("port %0d frames_sent %0d, expected %0d", p, frames_sent[16*p +: 16], expect_port[p]));
            if (bytes_sent[16*p +: 16] !== 16'(wire_bytes[p]))
                fail($sformatf("port %0d bytes_sent %0d, expected %0d", p, bytes_sent[16*p +: 16], wire_bytes[p]));
        end

        // PAUSE arriving during a long frame: the frame completes and the next waits 300 quanta
        begin
            int mark;
            mark = tx_frames[0];
            queue(0, 0, MAX_BYTES);
            wait (tx_frames[0] > mark || eth_tx_ctl[0] === 1'b1);
            queue(3, 0, 200);
            send_pause(0, PAUSE_MAC, 16'd300, 1'b0);
            wait (tx_frames[0] >= mark + 2);
            expect_start("port 0 after a pause of 300 quanta", start_after(0, mark + 1), rx_end[0], 300 * QUANTUM, 300.0);
        end

        // a quanta of 0 to the station MAC ends a long pause
        begin
            int mark;
            mark = tx_frames[1];
            send_pause(1, 48'h0200_0000_0001, 16'hFFFF, 1'b0);
            queue(1, 1, 64);
            #20000;
            if (tx_frames[1] != mark)
                fail("port 1 sent a frame while paused");
            send_pause(1, 48'h0200_0000_0001, 16'd0, 1'b0);
            wait (tx_frames[1] > mark);
            expect_start("port 1 after a quanta of 0", start_after(1, mark), rx_end[1], 0.0, 500.0);
        end

        // a PAUSE with a bad FCS is ignored
        begin
            int mark;
            mark = tx_frames[2];
            send_pause(2, PAUSE_MAC, 16'hFFFF, 1'b1);
            queue(2, 2, 300);
            #6000;
            if (tx_frames[2] != mark + 1)
                fail("port 2 held back by a PAUSE with a bad FCS");
        end

        // an ARP request during a datagram is answered mark the next datagram
        begin
            int mark;
            mark = tx_frames[2];
            queue(2, 2, MAX_BYTES);
            queue(2, 2, MAX_BYTES);
            queue(5, 2, 500);
            wait (eth_tx_ctl[2] === 1'b1);
            arp_expect_mac[2] = 48'h0233_4455_6677;
            arp_expect_ip[2] = 32'h0A00_0009;
            send_arp(2, arp_expect_mac[2], arp_expect_ip[2], CARD_IP);
            wait (tx_frames[2] >= mark + 4);
            if (tx_kind[2][mark] || !tx_kind[2][mark + 1] || tx_kind[2][mark + 2] || tx_kind[2][mark + 3])
                fail("port 2 ARP reply not sent between the first and the second datagram");
        end

        // an ARP request for another address is counted and ignored
        begin
            int mark;
            mark = arp_replies[1];
            send_arp(1, 48'h0233_4455_6688, 32'h0A00_0009, CARD_IP + 1);
            #5000;
            if (arp_replies[1] != mark)
                fail("port 1 answered an ARP request for another IP");
        end

        // a paused port holds its ARP reply, and a second request meanwhile is dropped
        begin
            int mark;
            mark = tx_frames[0];
            send_pause(0, PAUSE_MAC, 16'd100, 1'b0);
            arp_expect_mac[0] = 48'h0244_5566_7788;
            arp_expect_ip[0] = 32'h0A00_0011;
            send_arp(0, arp_expect_mac[0], arp_expect_ip[0], CARD_IP);
            send_arp(0, 48'h0244_5566_7799, 32'h0A00_0012, CARD_IP);
            wait (tx_frames[0] > mark);
            #5000;
            if (tx_frames[0] != mark + 1 || !tx_kind[0][mark])
                fail("port 0 should have sent exactly one ARP reply");
            if (start_after(0, mark) < rx_end[0])
                fail("port 0 ARP reply sent during the pause");
        end

        // a lane flushed while its datagram is being staged: the partial frame is dropped and
        // the next lane is staged at once
        begin
            int mark;
            int n;
            mark = received[1];
            queue(4, 1, MAX_BYTES);
            n = lane_head[4];
            wait (rd_data_pop[4] === 1'b1);
            queue(1, 1, 301);
            repeat (20) @(posedge clk_tx);
            @(negedge clk_tx);
            lane_hold[4] = 1'b1;
            dg_dropped[n] = 1'b1;
            lane_head[4] = next_of(4, n + 1);
            lane_word[4] = 0;
            repeat (40) @(posedge clk_tx);
            @(negedge clk_tx);
            lane_hold[4] = 1'b0;
            queue(4, 1, 100);
            #20000;
            if (received[1] != mark + 2)
                fail($sformatf("port 1 sent %0d frames around a lane flush, expected 2", received[1] - mark));
        end

        // receive counters reach clk_core
        #3000;
        begin
            int pauses [PORTS] = '{2, 2, 0, 0};
            int answers [PORTS] = '{1, 0, 1, 0};
            int drops [PORTS] = '{1, 0, 0, 0};
            int bad [PORTS] = '{0, 0, 1, 0};
            int good [PORTS] = '{4, 3, 1, 0};
            for (int p = 0; p < PORTS; p++) begin
                if (pause_received[16*p +: 16] !== 16'(pauses[p]))
                    fail($sformatf("port %0d pause_received %0d, expected %0d", p, pause_received[16*p +: 16], pauses[p]));
                if (arp_answered[16*p +: 16] !== 16'(answers[p]) || arp_replies[p] != answers[p])
                    fail($sformatf("port %0d arp_answered %0d, %0d seen, expected %0d", p, arp_answered[16*p +: 16],
                                   arp_replies[p], answers[p]));
                if (arp_dropped[16*p +: 16] !== 16'(drops[p]))
                    fail($sformatf("port %0d arp_dropped %0d, expected %0d", p, arp_dropped[16*p +: 16], drops[p]));
                if (fcs_errors[16*p +: 16] !== 16'(bad[p]))
                    fail($sformatf("port %0d fcs_errors %0d, expected %0d", p, fcs_errors[16*p +: 16], bad[p]));
                if (frames_received[16*p +: 16] !== 16'(good[p]))
                    fail($sformatf("port %0d frames_received %0d, expected %0d", p, frames_received[16*p +: 16], good[p]));
            end
        end
        // All four ports busy with full datagrams, two lanes each. One stager fills every
        // port's buffers, so in steady state each port must start a frame every 1,538 bytes
        // of line time plus its own few cycles between frames.
        begin
            int      mark [PORTS];
            realtime interval;
            status[3] = 4'b1101;
            wait (tx_frames[3] >= 1);
            for (int p = 0; p < PORTS; p++)
                mark[p] = tx_frames[p];
            for (int k = 0; k < 6; k++)
                for (int p = 0; p < PORTS; p++)
                    queue(2 * p + k % 2, p, MAX_BYTES);
            for (int t = 0; t < 200 && !(tx_frames[0] >= mark[0] + 6 && tx_frames[1] >= mark[1] + 6
                    && tx_frames[2] >= mark[2] + 6 && tx_frames[3] >= mark[3] + 6); t++)
                #1000;
            #20000;
            for (int p = 0; p < PORTS; p++) begin
                if (tx_frames[p] != mark[p] + 6)
                    fail($sformatf("port %0d sent %0d of 6 full datagrams", p, tx_frames[p] - mark[p]));
                for (int k = mark[p] + 2; k < mark[p] + 6 && k < tx_frames[p]; k++) begin
                    interval = tx_start[p][k] - tx_start[p][k - 1];
                    if (interval > (1538 + 16) * 8.0)
                        fail($sformatf("port %0d frame %0d started %0.1f ns after the previous one", p, k, interval));
                end
            end
            $display("full load: frame intervals %0.1f %0.1f %0.1f %0.1f ns", tx_start[0][mark[0] + 5] - tx_start[0][mark[0] + 4],
                     tx_start[1][mark[1] + 5] - tx_start[1][mark[1] + 4], tx_start[2][mark[2] + 5] - tx_start[2][mark[2] + 4],
                     tx_start[3][mark[3] + 5] - tx_start[3][mark[3] + 4]);
        end

        // A port that goes down drops what it has staged. The fault reaches the MAC one clk_tx
        // cycle later in each pass, from before the pick of the datagram to after the start of
        // its frame, so it meets every cycle around the close, and the lane monitor checks
        // that a dropped datagram keeps its lane unconfirmed.
        begin
            int n;
            int missed;
            missed = 0;
            for (int k = 0; k < 72; k++) begin
                n = dg_count;
                queue(4, 1, 40);
                repeat (k) @(negedge clk_tx);
                rxc_fault[1] = 1'b1;
                #2000;
                rxc_fault[1] = 1'b0;
                wait_sent(n, 20000);
                if (!dg_sent[n]) begin
                    missed++;
                    dg_dropped[n] = 1'b1;
                    if (lane_head[4] == n)
                        lane_head[4] = next_of(4, n + 1);
                end
            end
            $display("fault sweep: port 1 dropped %0d of 72 datagrams", missed);
            if (missed == 0 || missed == 72)
                fail($sformatf("the fault sweep dropped %0d of 72 datagrams, so it missed the close", missed));
        end

        // The last datagram of a lane is staged behind a full one on the wire, and the PHY
        // reports link down for 10 us from 4 us after its close, past the end of that frame.
        // The frame on the wire completes, the staged one is dropped, and the lane stays
        // unconfirmed until the down has been seen.
        begin
            int first;
            first = dg_count;
            queue(4, 1, MAX_BYTES);
            queue(4, 1, 75);
            wait (lane_head[4] < 0);
            if (eth_tx_ctl[1] !== 1'b1 || dg_sent[first])
                fail("port 1 was not sending the first datagram when the second was closed");
            #4000;
            if (lane_confirmed[4] !== 1'b0)
                fail("lane 4 confirmed while its datagrams wait in port 1");
            status[1] = 4'b1100;
            #10000;
            status[1] = 4'b1101;
            wait_sent(first + 1, 40000);
            if (!dg_sent[first])
                fail("port 1 cut the frame on the wire at a link down");
            if (dg_sent[first + 1])
                fail("port 1 sent a datagram staged before a link down");
            dg_dropped[first + 1] = 1'b1;
            if (lane_confirmed[4] !== 1'b1)
                fail("lane 4 unconfirmed after its datagrams were sent or dropped");
        end

        // Both buffers of port 1 are held by a PAUSE when a fault comes, and both datagrams are
        // dropped, whichever lane they belong to.
        begin
            int first;
            first = dg_count;
            send_pause(1, PAUSE_MAC, 16'hFFFF, 1'b0);
            #1000;
            queue_final(4, 1, 200, 1'b0);
            queue_final(5, 1, 100, 1'b1);
            wait (lane_head[4] < 0 && lane_head[5] < 0);
            #200;
            if (tx_frames[1] != 0 && dg_sent[first])
                fail("port 1 sent while paused");
            if (lane_confirmed[5:4] !== 2'b00)
                fail("lanes 4 and 5 confirmed while their datagrams wait behind a PAUSE");
            rxc_fault[1] = 1'b1;
            #2000;
            rxc_fault[1] = 1'b0;
            #20000;
            for (int n = first; n < first + 2; n++) begin
                if (dg_sent[n])
                    fail($sformatf("port 1 sent datagram %0d held while down", n - first));
                dg_dropped[n] = 1'b1;
            end
            if (lane_confirmed[5:4] !== 2'b11)
                fail("lanes 4 and 5 unconfirmed after their datagrams were dropped");
        end

        // a core reset held past the end of the frame that port 2 sends while it holds another
        begin
            int first;
            first = dg_count;
            queue(0, 2, MAX_BYTES);
            queue(5, 2, 60);
            wait (lane_head[0] < 0 && lane_head[5] < 0);
            if (eth_tx_ctl[2] !== 1'b1)
                fail("port 2 was not sending when both datagrams had been released");
            @(negedge clk_core);
            rst_core = 1'b1;
            #15000;
            @(negedge clk_core);
            rst_core = 1'b0;
            wait_sent(first, 40000);
            wait_sent(first + 1, 40000);
            for (int n = first; n < first + 2; n++)
                if (!dg_sent[n]) begin
                    fail($sformatf("port 2 datagram %0d staged before a core reset was never sent", n - first));
                    dg_dropped[n] = 1'b1;
                end
        end

        // Port 0 disabled while it sends: it reads down, starts no frame after the one in
        // progress, answers no ARP request, and the disable is neither counted nor reported
        // as lost. The frame in progress completes, a staged datagram is dropped, and one
        // that was not staged yet goes out after the enable.
        begin
            int      first;
            int      lost;
            int      downs;
            int      replies;
            int      drops;
            realtime disabled_at;
            first = dg_count;
            for (int k = 0; k < 3; k++)
                queue(k % 2, 0, 1400);
            wait (eth_tx_ctl[0] === 1'b1);
            #2000;
            lost = lost_count[0];
            downs = down_transitions[15:0];
            replies = arp_replies[0];
            drops = arp_dropped[15:0];
            arp_expect_mac[0] = 48'h0255_6677_8899;
            arp_expect_ip[0] = 32'h0A00_0021;
            @(negedge clk_core);
            port_enable[0] = 1'b0;
            disabled_at = $realtime;
            #1000;
            if (port_down[0] !== 1'b1)
                fail("port 0 reads up while disabled");
            send_arp(0, arp_expect_mac[0], arp_expect_ip[0], expect_card_ip[0]);
            #30000;
            if (port_down[0] !== 1'b1)
                fail("port 0 reads up while disabled");
            for (int k = 0; k < tx_frames[0]; k++)
                if (tx_start[0][k] > disabled_at + 100.0)
                    fail($sformatf("port 0 started a frame %0.1f ns after it was disabled", tx_start[0][k] - disabled_at));
            if (arp_replies[0] != replies)
                fail("port 0 answered an ARP request while disabled");
            @(negedge clk_core);
            port_enable[0] = 1'b1;
            wait_sent(first + 2, 60000);
            if (!dg_sent[first] || dg_sent[first + 1] || !dg_sent[first + 2])
                fail($sformatf("port 0 sent %0d%0d%0d of its three datagrams around a disable, 101 expected",
                               dg_sent[first], dg_sent[first + 1], dg_sent[first + 2]));
            for (int n = first; n < first + 3; n++)
                if (!dg_sent[n])
                    dg_dropped[n] = 1'b1;
            #3000;
            if (port_down[0] !== 1'b0)
                fail("port 0 reads down after the enable");
            if (lost_count[0] != lost || down_transitions[15:0] !== 16'(downs))
                fail($sformatf("disabling port 0 was counted: %0d lost pulses, %0d transitions", lost_count[0] - lost,
                               down_transitions[15:0] - 16'(downs)));
            if (arp_dropped[15:0] !== 16'(drops))
                fail("port 0 counted a dropped ARP request while disabled");
        end

        // A new station MAC and card IP written while the ports are enabled are stored, and each
        // port takes them at its own next enable, in its datagrams, ARP replies and ARP compare.
        begin
            logic [47:0] old_mac;
            logic [47:0] new_mac;
            logic [31:0] old_ip;
            logic [31:0] new_ip;
            int          first;
            int          mark;
            old_mac = station_mac[48 +: 48];
            new_mac = 48'h0200_00AB_CD01;
            old_ip = card_ip;
            new_ip = 32'h0A00_0063;
            @(negedge clk_core);
            station_mac[48 +: 48] = new_mac;
            card_ip = new_ip;
            #2000;

            first = dg_count;
            queue(4, 1, 200);
            queue(6, 2, 201);
            wait_sent(first, 20000);
            wait_sent(first + 1, 20000);
            mark = arp_replies[1];
            arp_expect_mac[1] = 48'h0266_7788_9900;
            arp_expect_ip[1] = 32'h0A00_0031;
            send_arp(1, arp_expect_mac[1], arp_expect_ip[1], new_ip);
            #5000;
            if (arp_replies[1] != mark)
                fail("port 1 answered an ARP request for a card IP it has not loaded");
            send_arp(1, arp_expect_mac[1], arp_expect_ip[1], old_ip);
            #5000;
            if (arp_replies[1] != mark + 1)
                fail("port 1 did not answer an ARP request for its loaded card IP");

            @(negedge clk_core);
            port_enable[1] = 1'b0;
            #1000;
            @(negedge clk_core);
            port_enable[1] = 1'b1;
            expect_station[1] = new_mac;
            expect_card_ip[1] = new_ip;
            #1000;

            first = dg_count;
            queue(4, 1, 202);
            queue(6, 2, 203);
            wait_sent(first, 20000);
            wait_sent(first + 1, 20000);
            mark = arp_replies[1];
            send_arp(1, arp_expect_mac[1], arp_expect_ip[1], new_ip);
            #5000;
            if (arp_replies[1] != mark + 1)
                fail("port 1 did not answer an ARP request for the card IP of its last enable");
            if (station_mac[48 +: 48] != new_mac || old_mac == new_mac)
                fail("station MAC test setup");
        end

        // RXC of port 1 stopped around the end of a frame of lane 4, from inside the frame to
        // after the guard. A stop of 3 us reaches the port as a fault 2 us in, as from the clock
        // monitor, and one of 1 us ends before any fault. The lane monitor above holds the lane
        // unconfirmed meanwhile, and once RXC runs again the lane must be confirmed.
        begin
            realtime frame_ns;
            realtime since;
            realtime offsets [$];
            realtime lengths [$];
            int      n;

            n = dg_count;
            queue(4, 1, 200);
            wait_sent(n, 20000);
            frame_ns = dg_end[n] - dg_start[n];
            while (lane_confirmed[4] !== 1'b1 && $realtime < dg_end[n] + CONFIRM_NS)
                @(posedge clk_tx);
            if (lane_confirmed[4] !== 1'b1)
                fail($sformatf("lane 4 unconfirmed %0.1f ns after its frame with RXC running", CONFIRM_NS));
            else
                $display("rxc running: lane 4 confirmed %0.1f ns after the end of its frame", $realtime - dg_end[n]);
            #2000;

            offsets = '{-1080.0, -500.0, -200.0, -100.0, -40.0, -12.0, 0.0, 12.0, 40.0, 100.0, 160.0, 200.0, 232.0,
                        240.0, 248.0, 100.0, 240.0};
            lengths = '{3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0, 3000.0,
                        3000.0, 3000.0, 3000.0, 1000.0, 1000.0};
            foreach (offsets[k]) begin
                n = dg_count;
                since = $realtime;
                queue(4, 1, 200);
                while (!(frame_start[1] > since))
                    @(posedge clk_tx);
                #(frame_start[1] + frame_ns + offsets[k] - $realtime);
                rxc_stop_at[1] = rxc_edge[1];
                rxc_reported[1] = 1'b0;
                rxc_restart_at[1] = 1.0e18;
                rxc_down_at[1] = 1.0e18;
                rxc_stopped[1] = 1'b1;
                if (lengths[k] > 2000.0) begin
                    #2000;
                    rxc_fault[1] = 1'b1;
                    #(lengths[k] - 2000.0);
                end else
                    #(lengths[k]);
                rxc_restart_at[1] = $realtime;
                rxc_stopped[1] = 1'b0;
                #500;
                rxc_fault[1] = 1'b0;
                if (!dg_sent[n])
                    fail($sformatf("lane 4 datagram of the RXC stop %0.0f ns from its end was not sent", offsets[k]));
                else if (rxc_stop_at[1] - dg_end[n] - offsets[k] > 10.0 || rxc_stop_at[1] - dg_end[n] - offsets[k] < -10.0)
                    fail($sformatf("RXC of port 1 stopped %0.1f ns from the end of the frame, %0.0f ns aimed",
                                   rxc_stop_at[1] - dg_end[n], offsets[k]));
                #2500;
                $display("rxc stop %0.1f ns from the end of the frame for %0.0f ns: lane 4 %s", rxc_stop_at[1] - dg_end[n],
                         lengths[k], lane_confirmed[4] === 1'b1 ? "confirmed after it" : "still unconfirmed");
                if (lane_confirmed[4] !== 1'b1)
                    fail($sformatf("lane 4 unconfirmed 3 us after RXC of port 1 restarted, stop %0.0f ns from the frame's end",
                                   offsets[k]));
            end
            rxc_stop_at[1] = 1.0e18;
        end

        for (int n = 0; n < dg_count; n++) begin
            if (dg_port[n] != 3 && !dg_sent[n] && !dg_dropped[n])
                fail($sformatf("datagram %0d of lane %0d never sent", n, dg_lane[n]));
            if (dg_dropped[n] && dg_sent[n])
                fail($sformatf("flushed datagram %0d of lane %0d was sent", n, dg_lane[n]));
        end

        if (lane_confirmed !== '1)
            fail($sformatf("lanes %b unconfirmed at the end", ~lane_confirmed));

        if (errors == 0)
            $display("PASS udp_mac_tb: %0d %0d %0d frames on ports 0..2", received[0], received[1], received[2]);
        else
            $display("FAIL udp_mac_tb: %0d errors", errors);
        $finish;
    end

endmodule
