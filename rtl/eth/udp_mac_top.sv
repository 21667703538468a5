module udp_mac_top #(
    parameter int LANES = 8,
    parameter int PORTS = 4
) (
    input  logic                        clk_tx,
    input  logic                        clk_tx90,
    input  logic                        rst_tx,
    input  logic                        clk_core,
    input  logic                        rst_core,
    input  logic [PORTS-1:0]            port_reset,

    // datagram words from the lanes, under credits, and what goes back
    input  logic [LANES-1:0]            rs_valid,
    input  logic [LANES*32-1:0]         rs_word,
    input  logic [LANES-1:0]            rs_last,
    input  logic [LANES*2-1:0]          rs_port,
    input  logic [LANES-1:0]            rs_cancel,
    output logic [LANES*5-1:0]          rs_freed,
    output logic [LANES-1:0]            rs_taken,
    output logic [LANES-1:0]            rs_cleared,
    output logic [LANES-1:0]            lane_confirmed,

    // settings from management, loaded by each port at its enable
    input  logic [PORTS*48-1:0]         station_mac,
    input  logic [31:0]                 card_ip,
    input  logic [PORTS-1:0]            port_enable,
    input  logic [PORTS-1:0]            rxc_fault,
    output logic [PORTS-1:0]            port_down,
    output logic [PORTS-1:0]            port_lost,
    output logic [PORTS*4-1:0]          inband_status,
    output logic [PORTS*16-1:0]         frames_sent,
    output logic [PORTS*16-1:0]         bytes_sent,

    output logic [PORTS-1:0]            eth_txc,
    output logic [PORTS-1:0]            eth_tx_ctl,
    output logic [PORTS*4-1:0]          eth_txd,
    input  logic [PORTS-1:0]            eth_rxc,
    input  logic [PORTS-1:0]            eth_rx_ctl,
    input  logic [PORTS*4-1:0]          eth_rxd,

    // port counters, 16 bits each, which the management block extends to 64 bits
    output logic [PORTS*16-1:0]         frames_received,
    output logic [PORTS*16-1:0]         fcs_errors,
    output logic [PORTS*16-1:0]         pause_received,
    output logic [PORTS*16-1:0]         arp_answered,
    output logic [PORTS*16-1:0]         arp_dropped,
    output logic [PORTS*16-1:0]         down_transitions,
    output logic                        counts_reset
);

    logic [LANES-1:0]    lane_read;
    logic [LANES-1:0]    queue_valid;
    logic [LANES*2-1:0]  queue_port;
    logic [LANES-1:0]    queue_cancel;
    logic                pulled;
    logic                pulled_last;
    logic [31:0]         pulled_word;
    logic [LANES-1:0]    lane_taken;
    logic [PORTS-1:0]    stage_ready;
    logic [PORTS-1:0]    stage_we;
    logic [8:0]          stage_word;
    logic [31:0]         stage_data;
    logic [PORTS-1:0]    stage_close;
    logic [47:0]         desc_mac;
    logic [31:0]         desc_ip;
    logic [31:0]         desc_ports;
    logic [11:0]         desc_ip_length;
    logic [11:0]         desc_udp_length;
    logic [10:0]         desc_payload_end;
    logic [10:0]         desc_frame_bytes;
    logic                desc_no_pad;
    logic [16:0]         desc_ip_sum;
    logic [16:0]         desc_udp_sum;
    logic [$clog2(LANES)-1:0] desc_lane;
    logic [LANES-1:0]    lane_staging;

    // Second level of the domain resets (reset_fanout): the stager, each lane queue and the
    // confirmation of the lanes take a copy of the TX reset, and each port makes two of its
    // own below. The core-side registers of the ports share one copy of the core reset,
    // because Verilator takes slices of one vector written under different asynchronous
    // resets as driven from blocks of different clocking. For the same reason each lane
    // queue writes its returns into registers of its own.
    logic             rst_stager;
    logic [LANES-1:0] rst_queues;
    logic             rst_confirm;
    logic             rst_core_ports;

    reset_fanout #(.COPIES(LANES + 2)) tx_resets (
        .clk     (clk_tx),
        .rst_in  (rst_tx),
        .rst_out ({rst_confirm, rst_queues, rst_stager})
    );

    reset_fanout core_reset (
        .clk     (clk_core),
        .rst_in  (rst_core),
        .rst_out (rst_core_ports)
    );

    // One stager fills the buffers of every port. It moves a 32-bit word per cycle, which
    // covers four ports that each send a byte per cycle, but only just, so its per-datagram
    // overhead must not grow.
    udp_stage #(
        .LANES (LANES),
        .PORTS (PORTS)
    ) stager (
        .clk_tx           (clk_tx),
        .rst_tx           (rst_stager),
        .queue_valid      (queue_valid),
        .queue_port       (queue_port),
        .queue_cancel     (queue_cancel),
        .lane_read        (lane_read),
        .pulled           (pulled),
        .pulled_last      (pulled_last),
        .pulled_word      (pulled_word),
        .lane_taken       (lane_taken),
        .lane_staging     (lane_staging),
        .port_ready       (stage_ready),
        .stage_we         (stage_we),
        .stage_word       (stage_word),
        .stage_data       (stage_data),
        .stage_close      (stage_close),
        .desc_mac         (desc_mac),
        .desc_ip          (desc_ip),
        .desc_ports       (desc_ports),
        .desc_ip_length   (desc_ip_length),
        .desc_udp_length  (desc_udp_length),
        .desc_payload_end (desc_payload_end),
        .desc_frame_bytes (desc_frame_bytes),
        .desc_no_pad      (desc_no_pad),
        .desc_ip_sum      (desc_ip_sum),
        .desc_udp_sum     (desc_udp_sum),
        .desc_lane        (desc_lane)
    );

    // Lane queues. Each lane's words are registered on entry and wait here, beside the
    // stager, in 16 entries whose reads go back to the lane as a running count. A cancel
    // clears the queue, and words sent before it are already in it because they take
    // the same stages. The owned lane's queue decides its own pops while the stager is
    // reading, and stops after the datagram's last word. A queue holds one datagram at a
    // time and every word carries the datagram's port, so the port is kept in a register
    // from the last word written and not in the queue. Each queue registers the word it
    // hands on beside itself, and the stager's entry register takes the OR of the eight, so
    // the route from a far queue starts at a flop.
    logic [LANES-1:0]    queue_pop;
    logic [LANES*32-1:0] lane_word;
    logic [LANES-1:0]    lane_pulled;
    logic [LANES-1:0]    lane_last;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic        arrived;
        logic        arrived_cancel;
        logic        cancel_seen;
        logic [32:0] arrived_entry;
        logic [1:0]  arrived_port;
        logic [32:0] queue [16];
        logic [4:0]  wr_ptr;
        logic [4:0]  rd_ptr;
        logic [32:0] head;
        logic [1:0]  held_port;
        logic        filled;
        logic        more;
        logic        done;
        logic        rst_queue;
        logic        pulled_out;
        logic        last_out;
        logic [31:0] word_out;
        logic [4:0]  freed_out;
        logic        taken_out;
        logic        cleared_out;

        assign rst_queue = rst_queues[l];

        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue) begin
                arrived        <= 1'b0;
                arrived_cancel <= 1'b0;
            end else begin
                arrived        <= rs_valid[l];
                arrived_cancel <= rs_cancel[l];
            end
        end

        // The cancel takes effect a cycle after its entry register, which is left to the long
        // route from the lane. Every word of its datagram is still in the queue by then.
        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue)
                cancel_seen <= 1'b0;
            else
                cancel_seen <= arrived_cancel;
        end

        always_ff @(posedge clk_tx) begin
            arrived_entry <= {rs_last[l], rs_word[32*l +: 32]};
            arrived_port  <= rs_port[2*l +: 2];
        end

        always_ff @(posedge clk_tx) begin
            if (arrived)
                queue[wr_ptr[3:0]] <= arrived_entry;
        end

        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue) begin
                wr_ptr    <= '0;
                rd_ptr    <= '0;
                held_port <= '0;
            end else begin
                if (arrived) begin
                    wr_ptr    <= wr_ptr + 1'b1;
                    held_port <= arrived_port;
                end
                if (cancel_seen)
                    rd_ptr <= wr_ptr;
                else if (queue_pop[l])
                    rd_ptr <= rd_ptr + 1'b1;
            end
        end

        // The queue's fill is kept in a register, so that a pop is one gate from flops
        // wherever the placer puts it. After a pop the queue stays filled only if it held
        // more than one word, and a cancel leaves only the word arriving with it.
        assign more = (wr_ptr - rd_ptr) > 5'd1;

        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue)
                filled <= 1'b0;
            else if (cancel_seen)
                filled <= arrived;
            else
                filled <= arrived || (queue_pop[l] ? more : filled);
        end

        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue)
                done <= 1'b0;
            else if (!lane_read[l])
                done <= 1'b0;
            else if (queue_pop[l] && head[32])
                done <= 1'b1;
        end

        assign head                   = queue[rd_ptr[3:0]];
        assign queue_valid[l]         = filled;
        assign queue_pop[l]           = lane_read[l] & queue_valid[l] & ~done & ~cancel_seen;
        assign queue_port[2*l +: 2]   = held_port;
        assign queue_cancel[l]        = cancel_seen;

        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue) begin
                pulled_out <= 1'b0;
                last_out   <= 1'b0;
            end else begin
                pulled_out <= queue_pop[l];
                last_out   <= queue_pop[l] & head[32];
            end
        end

        always_ff @(posedge clk_tx)
            word_out <= head[31:0] & {32{queue_pop[l]}};

        assign lane_pulled[l]        = pulled_out;
        assign lane_last[l]          = last_out;
        assign lane_word[32*l +: 32] = word_out;

        // returns to the lane, registered where they leave
        always_ff @(posedge clk_tx or posedge rst_queue) begin
            if (rst_queue) begin
                freed_out   <= '0;
                taken_out   <= 1'b0;
                cleared_out <= 1'b0;
            end else begin
                freed_out   <= rd_ptr;
                taken_out   <= lane_taken[l];
                cleared_out <= cancel_seen;
            end
        end

        assign rs_freed[5*l +: 5] = freed_out;
        assign rs_taken[l]        = taken_out;
        assign rs_cleared[l]      = cleared_out;

`ifndef SYNTHESIS
        always_ff @(posedge clk_tx) begin
            if (arrived && (wr_ptr - rd_ptr) == 5'd16)
                $fatal(1, "udp_mac_top %m: lane %0d wrote into its full queue", l);
            if (filled != (wr_ptr != rd_ptr))
                $fatal(1, "udp_mac_top %m: lane %0d fill register disagrees with its pointers", l);
        end
`endif
    end

    always_comb begin
        pulled_word = '0;
        for (int l = 0; l < LANES; l++)
            pulled_word = pulled_word | lane_word[32*l +: 32];
    end

    assign pulled      = |lane_pulled;
    assign pulled_last = |lane_last;

    // A lane is confirmed when none of its datagrams is being staged, waits in a port buffer
    // or left a port less than the guard time ago. The staging mask is delayed twice, so
    // that it overlaps the port's mask of its buffers at the close and the lane never reads
    // confirmed in between. The level leaves from a flop for the synchronizer in clk_core,
    // and a TX reset holds it low, so the lane sees the lost read side before it can
    // release.
    logic [LANES-1:0]       staging_last;
    logic [LANES-1:0]       staging_late;
    logic [PORTS*LANES-1:0] port_unconfirmed;

    always_ff @(posedge clk_tx or posedge rst_confirm) begin
        if (rst_confirm) begin
            staging_last   <= '0;
            staging_late   <= '0;
            lane_confirmed <= '0;
        end else begin
            logic [LANES-1:0] unconfirmed;
            unconfirmed = staging_last | staging_late;
            for (int p = 0; p < PORTS; p++)
                unconfirmed = unconfirmed | port_unconfirmed[LANES*p +: LANES];
            staging_last   <= lane_staging;
            staging_late   <= staging_last;
            lane_confirmed <= ~unconfirmed;
        end
    end

    // The port counters are kept in clk_core and cleared by the TX reset, which also clears
    // the receive side, so a core reset or a port reset alone leaves them counting. The
    // management block takes the same reset to restart their extensions.
    logic rst_count;

    reset_sync count_reset (.clk(clk_core), .rst_in(rst_stager), .rst_out(rst_count));

    assign counts_reset = rst_count;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic [7:0]  tx_data;
        logic        tx_en;
        logic        down_tx;
        logic        rst_rxc;
        logic [7:0]  rx_data;
        logic        rx_dv;
        logic        rx_er;
        logic        status_valid;
        logic [3:0]  status_nibble;
        logic [3:0]  status_rxc;
        logic        good_rxc;
        logic        good_core;
        logic        rst_request;
        logic [1:0]  rst_port;
        logic        down_synced;
        logic        fault_core;
        logic        rst_events;

        // A port reset from management takes the port's share of clk_tx, its RXC domain and
        // both ends of its event toggles. The port's copies are the second level of the TX
        // reset, one for the MAC and one for the rest of the port, each placed among its own
        // loads. They take the TX reset on their set input and the port reset, which is
        // already in clk_tx, on their data input, so no gate sits in front of the set.
        reset_sync request_reset (.clk(clk_tx), .rst_in(port_reset[p]), .rst_out(rst_request));

        for (genvar c = 0; c < 2; c++) begin : g_copy
            logic rst_copy;

            always_ff @(posedge clk_tx or posedge rst_tx) begin
                if (rst_tx)
                    rst_copy <= 1'b1;
                else
                    rst_copy <= rst_request;
            end

            assign rst_port[c] = rst_copy;
        end

        reset_sync rxc_reset (.clk(eth_rxc[p]), .rst_in(rst_port[1]), .rst_out(rst_rxc));
        reset_sync events_reset (.clk(clk_core), .rst_in(rst_port[1]), .rst_out(rst_events));

        // Enable, station MAC and card IP in clk_tx. The port takes management values only
        // here and in its RXC copies, in the cycle after the synchronized enable rises. A
        // register write comes at least one SPI transaction away from a change of the
        // enable, so the values are stable when they are loaded. The copies are kept, so
        // they keep their names in the netlist for the crossing table.
        logic        enable_tx;
        logic        enable_tx_last;
        (* keep *) logic [47:0] mac_tx;
        (* keep *) logic [31:0] ip_tx;
        logic [16:0] ip_halves;
        logic [15:0] ip_sum;

        sync_bit enable_tx_sync (.clk(clk_tx), .rst(rst_port[1]), .d(port_enable[p]), .q(enable_tx));

        always_ff @(posedge clk_tx or posedge rst_port[1]) begin
            if (rst_port[1]) begin
                enable_tx_last <= 1'b0;
                mac_tx         <= '0;
                ip_tx          <= '0;
            end else begin
                enable_tx_last <= enable_tx;
                if (enable_tx && !enable_tx_last) begin
                    mac_tx <= station_mac[48*p +: 48];
                    ip_tx  <= card_ip;
                end
            end
        end

        // the sum follows ip_tx two cycles late, and a header loads eight cycles after the port is up
        always_ff @(posedge clk_tx) begin
            ip_halves <= 17'(ip_tx[31:16]) + 17'(ip_tx[15:0]);
            ip_sum    <= ip_halves[15:0] + 16'(ip_halves[16]);
        end

        // The port is up from the cycle after the load, which also gives the down synchronizer,
        // cleared to up by a port reset, time to fill.
        sync_bit down_sync (.clk(clk_tx), .rst(rst_port[1]), .d(fault_core), .q(down_synced));

        assign down_tx = down_synced | ~enable_tx_last;

        // receive: PAUSE and ARP requests, then each crosses in its own held handshake
        logic        rx_good;
        logic        rx_bad;
        logic        pause_rxc;
        logic [15:0] quanta_rxc;
        logic        pause_tx;
        logic [15:0] quanta_tx;
        logic        arp_rxc;
        logic        arp_free;
        logic [47:0] arp_mac_rxc;
        logic [31:0] arp_ip_rxc;
        logic        arp_tx;
        logic        arp_done;
        logic [47:0] arp_mac_tx;
        logic [31:0] arp_ip_tx;

        // enable, station MAC and card IP in RXC, for the receiver's compares
        logic        enable_rxc;
        logic        enable_rxc_last;
        (* keep *) logic [47:0] mac_rxc;
        (* keep *) logic [31:0] ip_rxc;

        sync_bit enable_rxc_sync (.clk(eth_rxc[p]), .rst(rst_rxc), .d(port_enable[p]), .q(enable_rxc));

        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc) begin
                enable_rxc_last <= 1'b0;
                mac_rxc         <= '0;
                ip_rxc          <= '0;
            end else begin
                enable_rxc_last <= enable_rxc;
                if (enable_rxc && !enable_rxc_last) begin
                    mac_rxc <= station_mac[48*p +: 48];
                    ip_rxc  <= card_ip;
                end
            end
        end

        eth_rx receiver (
            .clk           (eth_rxc[p]),
            .rst           (rst_rxc),
            .rx_data       (rx_data),
            .rx_dv         (rx_dv),
            .rx_er         (rx_er),
            .status_valid  (status_valid),
            .status_nibble (status_nibble),
            .station_mac   (mac_rxc),
            .card_ip       (ip_rxc),
            .frame_good    (rx_good),
            .frame_bad     (rx_bad),
            .pause_valid   (pause_rxc),
            .pause_quanta  (quanta_rxc),
            .arp_valid     (arp_rxc),
            .arp_mac       (arp_mac_rxc),
            .arp_ip        (arp_ip_rxc)
        );

        // The handshake turns round in a few cycles, far less than a minimum frame, so a
        // PAUSE is never refused in practice and needs no retry.
        /* verilator lint_off PINCONNECTEMPTY */
        hold_cross #(.WIDTH(16)) pause_cross (
            .src_clk   (eth_rxc[p]),
            .src_rst   (rst_rxc),
            .src_valid (pause_rxc),
            .src_ready (),
            .src_data  (quanta_rxc),
            .dst_clk   (clk_tx),
            .dst_rst   (rst_port[1]),
            .dst_valid (pause_tx),
            .dst_ready (1'b1),
            .dst_data  (quanta_tx)
        );
        /* verilator lint_on PINCONNECTEMPTY */

        // the ARP handshake is acknowledged only once the reply has gone out
        // A request in a frame that started before the port's first good in-band status is not
        // passed on. The status in the gap after that frame is taken before the receiver has
        // checked the frame, and left to the MAC the drop depended on whether the port-up
        // state, which crosses through clk_core, reached clk_tx before the request did. A frame
        // that started while the port was disabled, or before its RXC copies were loaded, is
        // not answered either.
        logic arp_taken;
        logic frame_on;
        logic good_at_start;

        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc) begin
                frame_on      <= 1'b0;
                good_at_start <= 1'b0;
            end else begin
                frame_on <= rx_dv;
                if (rx_dv && !frame_on)
                    good_at_start <= good_rxc && enable_rxc_last;
            end
        end

        assign arp_taken = arp_rxc && good_at_start;

        hold_cross #(.WIDTH(80)) arp_cross (
            .src_clk   (eth_rxc[p]),
            .src_rst   (rst_rxc),
            .src_valid (arp_taken),
            .src_ready (arp_free),
            .src_data  ({arp_ip_rxc, arp_mac_rxc}),
            .dst_clk   (clk_tx),
            .dst_rst   (rst_port[1]),
            .dst_valid (arp_tx),
            .dst_ready (arp_done),
            .dst_data  ({arp_ip_tx, arp_mac_tx})
        );

        logic        sent_toggle;
        logic [10:0] sent_bytes;
        logic        reply_toggle;
        logic [LANES-1:0] held_lanes;

        udp_mac #(.LANE_BITS($clog2(LANES))) mac (
            .clk_tx           (clk_tx),
            .rst_tx           (rst_port[0]),
            .stage_ready      (stage_ready[p]),
            .stage_we         (stage_we[p]),
            .stage_word       (stage_word),
            .stage_data       (stage_data),
            .stage_close      (stage_close[p]),
            .desc_mac         (desc_mac),
            .desc_ip          (desc_ip),
            .desc_ports       (desc_ports),
            .desc_ip_length   (desc_ip_length),
            .desc_udp_length  (desc_udp_length),
            .desc_payload_end (desc_payload_end),
            .desc_frame_bytes (desc_frame_bytes),
            .desc_no_pad      (desc_no_pad),
            .desc_ip_sum      (desc_ip_sum),
            .desc_udp_sum     (desc_udp_sum),
            .desc_lane        (desc_lane),
            .held_lanes       (held_lanes),
            .station_mac      (mac_tx),
            .card_ip          (ip_tx),
            .card_sum         (ip_sum),
            .port_down        (down_tx),
            .pause_valid      (pause_tx),
            .pause_quanta     (quanta_tx),
            .arp_valid        (arp_tx),
            .arp_mac          (arp_mac_tx),
            .arp_ip           (arp_ip_tx),
            .arp_done         (arp_done),
            .tx_data          (tx_data),
            .tx_en            (tx_en),
            .sent_toggle      (sent_toggle),
            .sent_bytes       (sent_bytes),
            .reply_toggle     (reply_toggle)
        );

        // RXC beat, a toggle every 4 RXC cycles, for the guard below
        logic [2:0] beat_count;
        logic       beat_tx;

        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc)
                beat_count <= '0;
            else
                beat_count <= beat_count + 1'b1;
        end

        sync_bit beat_sync (.clk(clk_tx), .rst(rst_confirm), .d(beat_count[2]), .q(beat_tx));

        // A lane stays unconfirmed for the guard after its datagram leaves the buffers, sent,
        // dropped or cut by a port reset, and again after the port goes down. The guard covers
        // the in-band detection of a link-down at the frame's end. It also waits for nine
        // RXC beats after the leave, so an RXC that stops at the frame's end holds the lane
        // until the port goes down, 2 us later, instead of letting it release on a link
        // that the card can no longer watch. A port that is down ends the wait. Guard and
        // beats must end within the 88 byte times of a minimum frame and its gap, so that a
        // busy port clears them between frames. These registers take the TX reset only, so
        // a port reset counts as a leave.
        localparam int GUARD_CYCLES = 32;
        localparam int GUARD_BEATS  = 9;

        logic [LANES-1:0] held_last;
        logic [LANES-1:0] left_lanes;
        logic             restart;
        logic [LANES-1:0] guard_lanes;
        logic [5:0]       guard_count;
        logic [3:0]       beats;
        logic             beat_last;
        logic             down_last;

        assign left_lanes = held_last & ~held_lanes;
        assign restart    = left_lanes != '0 || (down_tx && !down_last);

        always_ff @(posedge clk_tx or posedge rst_confirm) begin
            if (rst_confirm) begin
                held_last   <= '0;
                guard_lanes <= '0;
                guard_count <= '0;
                beats       <= '0;
                beat_last   <= 1'b0;
                down_last   <= 1'b0;
            end else begin
                held_last <= held_lanes;
                down_last <= down_tx;
                beat_last <= beat_tx;
                if (restart) begin
                    guard_count <= 6'(GUARD_CYCLES);
                    beats       <= '0;
                end else begin
                    if (guard_count != '0)
                        guard_count <= guard_count - 1'b1;
                    if (beat_tx != beat_last && beats != 4'(GUARD_BEATS))
                        beats <= beats + 1'b1;
                end
                if (left_lanes != '0)
                    guard_lanes <= guard_lanes | left_lanes;
                else if (!restart && guard_count == '0 && (beats == 4'(GUARD_BEATS) || down_tx))
                    guard_lanes <= '0;
            end
        end

        assign port_unconfirmed[LANES*p +: LANES] = held_lanes | held_last | guard_lanes;

        rgmii_io io (
            .clk_tx   (clk_tx),
            .clk_tx90 (clk_tx90),
            .rst_tx   (rst_port[1]),
            .tx_data  (tx_data),
            .tx_en    (tx_en),
            .tx_er    (1'b0),
            .txc      (eth_txc[p]),
            .tx_ctl   (eth_tx_ctl[p]),
            .txd      (eth_txd[4*p +: 4]),
            .rxc      (eth_rxc[p]),
            .rst_rxc  (rst_rxc),
            .rx_ctl   (eth_rx_ctl[p]),
            .rxd      (eth_rxd[4*p +: 4]),
            .rx_data  (rx_data),
            .rx_dv    (rx_dv),
            .rx_er    (rx_er)
        );

        // In-band status between frames: link, speed (2 is 1000 Mb/s), full duplex. It is
        // taken behind the receiver's input stage. Taken a cycle earlier, it raises the port
        // soon enough for an ARP request that met a port reset to be answered.
        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc) begin
                status_rxc <= '0;
                good_rxc   <= 1'b0;
            end else if (status_valid) begin
                status_rxc <= status_nibble;
                good_rxc   <= status_nibble[0] && status_nibble[2:1] == 2'b10 && status_nibble[3];
            end
        end

        sync_bit good_sync (.clk(clk_core), .rst(rst_events), .d(good_rxc), .q(good_core));
        sync_bit #(.WIDTH(4)) status_sync (.clk(clk_core), .rst(rst_core_ports), .d(status_rxc), .q(inband_status[4*p +: 4]));

        // The fault is registered, so the clk_tx synchronizer behind it never sees a glitch.
        // It and the in-band good bit take the port's reset and not the core reset, so a
        // core reset neither stops the MAC nor costs it what it has staged. port_down adds
        // the enable for the tasks and the status registers.
        logic fault_next;

        assign fault_next = ~good_core | rxc_fault[p];

        always_ff @(posedge clk_core or posedge rst_events) begin
            if (rst_events)
                fault_core <= 1'b1;
            else
                fault_core <= fault_next;
        end

        always_ff @(posedge clk_core or posedge rst_core_ports) begin
            if (rst_core_ports)
                port_down[p] <= 1'b1;
            else
                port_down[p] <= fault_next | ~port_enable[p];
        end

        // receive events, where a request that finds a reply still pending is dropped
        logic good_toggle;
        logic bad_toggle;
        logic pause_toggle;
        logic drop_toggle;

        always_ff @(posedge eth_rxc[p] or posedge rst_rxc) begin
            if (rst_rxc) begin
                good_toggle  <= 1'b0;
                bad_toggle   <= 1'b0;
                pause_toggle <= 1'b0;
                drop_toggle  <= 1'b0;
            end else begin
                good_toggle  <= good_toggle ^ rx_good;
                bad_toggle   <= bad_toggle ^ rx_bad;
                pause_toggle <= pause_toggle ^ pause_rxc;
                drop_toggle  <= drop_toggle ^ (arp_taken && !arp_free);
            end
        end

        // Every event crosses to clk_core as a toggle. Events of one kind are at least four
        // cycles of their own clock apart (a frame end), about three cycles of clk_core, so
        // the synchronizer sees every level.
        logic [5:0] toggles_core;
        logic [5:0] toggles_seen;
        logic [5:0] events;

        sync_bit sent_sync (.clk(clk_core), .rst(rst_events), .d(sent_toggle), .q(toggles_core[0]));
        sync_bit reply_sync (.clk(clk_core), .rst(rst_events), .d(reply_toggle), .q(toggles_core[1]));
        sync_bit received_sync (.clk(clk_core), .rst(rst_events), .d(good_toggle), .q(toggles_core[2]));
        sync_bit fcs_sync (.clk(clk_core), .rst(rst_events), .d(bad_toggle), .q(toggles_core[3]));
        sync_bit pause_sync (.clk(clk_core), .rst(rst_events), .d(pause_toggle), .q(toggles_core[4]));
        sync_bit drop_sync (.clk(clk_core), .rst(rst_events), .d(drop_toggle), .q(toggles_core[5]));

        assign events = toggles_core ^ toggles_seen;

        // The frame length is added three cycles after its toggle has passed the synchronizer.
        // It changes only at the next frame, a minimum frame and gap later, so it is stable then.
        logic        down_event;
        logic [2:0]  sent_wait;
        logic [10:0] add_amount;

        // a disable takes the port down without a count or an alert
        assign down_event = fault_next && !port_down[p] && port_enable[p];

        always_ff @(posedge clk_core or posedge rst_core_ports) begin
            if (rst_core_ports)
                port_lost[p] <= 1'b0;
            else
                port_lost[p] <= down_event;
        end

        always_ff @(posedge clk_core or posedge rst_events) begin
            if (rst_events)
                toggles_seen <= '0;
            else
                toggles_seen <= toggles_core;
        end

        always_ff @(posedge clk_core or posedge rst_count) begin
            if (rst_count) begin
                sent_wait                    <= '0;
                add_amount                   <= '0;
                frames_sent[16*p +: 16]      <= '0;
                bytes_sent[16*p +: 16]       <= '0;
                arp_answered[16*p +: 16]     <= '0;
                frames_received[16*p +: 16]  <= '0;
                fcs_errors[16*p +: 16]       <= '0;
                pause_received[16*p +: 16]   <= '0;
                arp_dropped[16*p +: 16]      <= '0;
                down_transitions[16*p +: 16] <= '0;
            end else begin
                sent_wait    <= {sent_wait[1:0], events[0]};
                add_amount   <= sent_wait[2] ? sent_bytes : 11'd0;

                frames_sent[16*p +: 16]      <= frames_sent[16*p +: 16] + 16'(events[0]);
                bytes_sent[16*p +: 16]       <= bytes_sent[16*p +: 16] + 16'(add_amount);
                arp_answered[16*p +: 16]     <= arp_answered[16*p +: 16] + 16'(events[1]);
                frames_received[16*p +: 16]  <= frames_received[16*p +: 16] + 16'(events[2]);
                fcs_errors[16*p +: 16]       <= fcs_errors[16*p +: 16] + 16'(events[3]);
                pause_received[16*p +: 16]   <= pause_received[16*p +: 16] + 16'(events[4]);
                arp_dropped[16*p +: 16]      <= arp_dropped[16*p +: 16] + 16'(events[5]);
                down_transitions[16*p +: 16] <= down_transitions[16*p +: 16] + 16'(down_event);
            end
        end
    end

endmodule
