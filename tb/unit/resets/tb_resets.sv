`timescale 1ns/1ps
module tb_resets;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            $display("ERROR %0.3f us: %s", $realtime / 1000.0, what);
        end
    endtask

    // clocks: clk_core and clk_tx from the pll model, link clock and RXC free running
    logic clk_ref = 1'b0;
    logic sclk = 1'b0;
    logic [3:0] rxc = '0;

    always #20 clk_ref = ~clk_ref;
    always #3.97 sclk = ~sclk;

    for (genvar p = 0; p < 4; p++) begin : g_rxc
        initial begin
            #(1.3 * p);
            forever #(4.0 + 0.0003 * p) rxc[p] = ~rxc[p];
        end
    end

    // reset block as in qf_card_top
    logic clk_core, clk_tx, clk_tx90, pll_lock;
    logic rst_ref, rst_core, rst_tx, rst_mgmt;
    logic [7:0] reset_request;
    logic [1:0] link_hold;
    logic core_1, core_2, tx_1;

    clk_gen #(.POR_CYCLES(16)) clocks (
        .clk_ref      (clk_ref),
        .rst_core_req (reset_request[0]),
        .rst_tx_req   (reset_request[1]),
        .clk_core     (clk_core),
        .clk_tx       (clk_tx),
        .clk_tx90     (clk_tx90),
        .pll_lock     (pll_lock),
        .rst_ref      (rst_ref),
        .rst_core     (rst_core),
        .rst_tx       (rst_tx)
    );

    reset_sync mgmt_reset (.clk(clk_core), .rst_in(~pll_lock | rst_ref), .rst_out(rst_mgmt));
    reset_fanout core_first (.clk(clk_core), .rst_in(rst_core), .rst_out(core_1));
    reset_fanout core_second (.clk(clk_core), .rst_in(core_1), .rst_out(core_2));
    reset_fanout tx_first (.clk(clk_tx), .rst_in(rst_tx), .rst_out(tx_1));

    sync_bit #(.WIDTH(2)) link_hold_sync (.clk(clk_ref), .rst(rst_ref), .d(reset_request[3:2]), .q(link_hold));

    // management with its spi port
    logic sck = 1'b0, csn = 1'b1, mosi = 1'b0;
    logic miso;
    wire  mdio_bus;
    logic mdio_o, mdio_oe;
    /* verilator lint_off UNUSEDSIGNAL */
    logic alert_n, mdc, phy_rst_n, flash_csn, flash_mosi;
    logic [31:0] card_ip;
    logic [3:0] port_enable;
    logic [191:0] station_mac;
    logic [1:0] link_select;
    logic [7:0] lane_select;
    logic [3:0] port_select;
    logic [7:0] kind_select;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mdio_bus = mdio_oe ? mdio_o : 1'b1;

    mgmt #(.PHY_RESET_CYCLES(16), .FLASH_TIMEOUT_CYCLES(1000)) management (
        .clk_core        (clk_core),
        .rst_core        (rst_mgmt),
        .rst_logic       (core_2),
        .clk_ref         (clk_ref),
        .rst_ref         (rst_ref),
        .bmc_sck         (sck),
        .bmc_csn         (csn),
        .bmc_mosi        (mosi),
        .bmc_miso        (miso),
        .bmc_alert_n     (alert_n),
        .mdc             (mdc),
        .mdio_o          (mdio_o),
        .mdio_oe         (mdio_oe),
        .mdio_i          (mdio_bus),
        .phy_rst_n       (phy_rst_n),
        .flash_csn       (flash_csn),
        .flash_mosi      (flash_mosi),
        .flash_miso      (1'b1),
        .reset_request   (reset_request),
        .card_ip         (card_ip),
        .port_enable     (port_enable),
        .station_mac     (station_mac),
        .link_up         (2'b11),
        .link_lost       (2'b00),
        .link_epoch      (16'h0101),
        .link_ack        (32'd0),
        .port_lost       (4'd0),
        .port_status     ({4{6'h3D}}),
        .lane_owned      (8'd0),
        .lane_owner_link (8'd0),
        .lane_task_ended (8'd0),
        .lane_port       (16'd0),
        .lane_owner_tag  (128'd0),
        .task_error      (8'd0),
        .task_open       (8'd0),
        .lane_release    (8'd0),
        .lane_status     (24'd0),
        .frame_discard   (2'd0),
        .link_select     (link_select),
        .lane_select     (lane_select),
        .port_select     (port_select),
        .kind_select     (kind_select),
        .link_taps       (32'h00050005),
        .lane_taps       ({8{16'h0003}}),
        .port_taps       (256'd0)
    );

    // cycles of clk_core, sampled in the middle of each cycle
    int cycle = 0;
    int write_cycle = -1;
    real write_time = -1;

    always @(posedge clk_core)
        cycle++;

    always @(negedge clk_core)
        if (management.write_reset) begin
            write_cycle = cycle;
            write_time = $realtime;
        end

    // spi master, mode 0 at 6.25 MHz
    task automatic spi(input logic [7:0] out_bytes[$], output logic [7:0] in_bytes[$]);
        in_bytes.delete();
        csn = 1'b0;
        #80;
        foreach (out_bytes[b]) begin
            logic [7:0] value;
            for (int i = 7; i >= 0; i--) begin
                mosi = out_bytes[b][i];
                #96;
                value[i] = miso;
                sck = 1'b1;
                #64;
                sck = 1'b0;
            end
            in_bytes.push_back(value);
        end
        #80;
        csn = 1'b1;
        mosi = 1'b0;
        #160;
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
        logic [7:0] in_bytes[$];
        spi('{8'h02, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]}, in_bytes);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
        logic [7:0] in_bytes[$];
        spi('{8'h0B, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, in_bytes);
        value = {in_bytes[4], in_bytes[5], in_bytes[6], in_bytes[7]};
    endtask

    // first and last cycle of each core reset of the logic behind management
    int core_from = -1;
    int core_to = -1;
    bit core_last = 1'b1;

    always @(negedge clk_core) begin
        if (core_2 && !core_last)
            core_from = cycle;
        if (!core_2 && core_last)
            core_to = cycle;
        core_last = core_2;
    end

    // RESET and the core logic behind management
    task automatic test_register();
        logic [31:0] value;
        int write_at;

        // core hold: asserted in W + 2, RESET and other registers readable meanwhile
        spi_write(16'h0006, 32'h0000_0001);
        write_at = write_cycle;
        #100;
        check(core_from == write_at + 2, $sformatf("core reset from cycle %0d, write in %0d", core_from, write_at));
        spi_read(16'h0006, value);
        check(value == 32'h1, $sformatf("RESET reads %08x while the core is held", value));
        spi_read(16'h0100, value);
        check(value == 32'h0, $sformatf("a link counter reads %08x while the core is held", value));
        spi_write(16'h0004, 32'h0A0B0C0D);
        spi_read(16'h0004, value);
        check(value == 32'h0A0B0C0D, $sformatf("CARD_IP reads %08x after a write while the core is held", value));
        check(core_2, "core logic left reset while held");

        // release in W + 7, then a pulse from W + 2 to W + 22
        spi_write(16'h0006, 32'h0000_0000);
        write_at = write_cycle;
        #100;
        check(core_to == write_at + 7, $sformatf("core reset released in cycle %0d, write in %0d", core_to, write_at));
        spi_write(16'h0006, 32'h0000_0100);
        write_at = write_cycle;
        #100;
        check(core_from == write_at + 2 && core_to == write_at + 23,
              $sformatf("core pulse from cycle %0d to %0d, write in %0d", core_from, core_to, write_at));
        spi_read(16'h0006, value);
        check(value == 32'h0, $sformatf("RESET reads %08x after the pulse", value));
        check(card_ip == 32'h0A0B0C0D, "CARD_IP lost by a core reset from RESET");
    endtask

    // link frame buffer between a link reset (SCLK) and the core logic reset
    logic        link_rst = 1'b1;
    logic        fb_en = 1'b0;
    logic [63:0] fb_data = '0;
    logic        fb_commit = 1'b0;
    logic        fb_rewind = 1'b0;
    logic        fb_overflow;
    logic        fr_valid;
    logic        fr_ready = 1'b0;
    logic [63:0] fr_data;
    logic [3:0]  fr_bytes;
    logic        fr_first;
    logic        fr_last;

    link_frame_buf frame_buf (
        .wr_clk   (sclk),
        .wr_rst   (link_rst),
        .wr_en    (fb_en),
        .wr_data  (fb_data),
        .commit   (fb_commit),
        .rewind   (fb_rewind),
        .overflow (fb_overflow),
        .rd_clk   (clk_core),
        .rd_rst   (core_2),
        .fr_valid (fr_valid),
        .fr_ready (fr_ready),
        .fr_data  (fr_data),
        .fr_bytes (fr_bytes),
        .fr_first (fr_first),
        .fr_last  (fr_last)
    );

    // beats taken by the core side: frame number in [63:56], beat number in [55:48]
    logic [63:0] taken [$];

    always @(posedge clk_core)
        if (fr_valid && fr_ready) begin
            taken.push_back(fr_data);
            if (core_2)
                check(1'b0, "frame buffer beat taken while the core logic is in reset");
        end

    // One frame of 64 payload bytes, nine beats, written from the next SCLK edge. A rewind
    // goes ahead of it, as link_rx rewinds between frames, and a frame that meets a refused
    // write is rewound.
    task automatic write_frame(input int number, output bit accepted);
        bit refused;
        refused = 1'b0;
        @(negedge sclk);
        fb_rewind = 1'b1;
        @(negedge sclk);
        fb_rewind = 1'b0;
        for (int b = 0; b < 9; b++) begin
            @(negedge sclk);
            fb_en = 1'b1;
            fb_data = b == 0 ? {8'(number), 8'd0, 30'd0, 10'd64, 8'd0} : {8'(number), 8'(b), 48'(b * 3 + number)};
            @(posedge sclk);
            #0.1;
            if (fb_overflow)
                refused = 1'b1;
        end
        @(negedge sclk);
        fb_en = 1'b0;
        fb_commit = !refused;
        fb_rewind = refused;
        @(negedge sclk);
        fb_commit = 1'b0;
        fb_rewind = 1'b0;
        accepted = !refused;
    endtask

    function automatic bit frame_whole(input int number, input int first);
        if (taken.size() < first + 9)
            return 1'b0;
        for (int b = 0; b < 9; b++)
            if (taken[first + b][63:56] != 8'(number) || (b > 0 && taken[first + b][55:48] != 8'(b)))
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic test_frame_buffer();
        bit accepted;
        int first_free;

        // two frames committed, the core side reads every fourth cycle
        link_rst = 1'b0;
        repeat (20) @(posedge sclk);
        write_frame(1, accepted);
        check(accepted, "frame 1 refused");
        write_frame(2, accepted);
        check(accepted, "frame 2 refused");
        fork
            forever begin
                @(negedge clk_core);
                fr_ready = (cycle % 4) == 0;
            end
        join_none
        wait (taken.size() == 3);

        // link reset in the middle of frame 1: the core side finishes it and drops frame 2
        @(posedge sclk);
        link_rst = 1'b1;
        repeat (40) @(posedge sclk);
        link_rst = 1'b0;

        // a write in the first SCLK cycle after the link reset is refused until the handshake closes
        @(negedge sclk);
        fb_en = 1'b1;
        fb_data = '1;
        @(posedge sclk);
        #0.1;
        check(fb_overflow, "write in the first SCLK cycle after a link reset taken before the handshake closed");
        write_frame(3, accepted);
        check(!accepted, "frame written in the first cycle after a link reset was accepted before the handshake closed");
        repeat (30) @(posedge sclk);
        write_frame(4, accepted);
        check(accepted, "frame 4 refused after the handshake closed");
        repeat (200) @(posedge clk_core);
        check(frame_whole(1, 0), "frame 1 not taken whole across the link reset");
        check(taken.size() == 18 && frame_whole(4, 9),
              $sformatf("after frame 1 the core side took %0d beats, frame 4 alone expected", taken.size() - 9));

        // core reset from RESET while frame 5 waits: it is cleared, and a frame committed in the
        // first cycle after the core logic leaves reset is taken whole
        first_free = taken.size();
        write_frame(5, accepted);
        fr_ready = 1'b0;
        disable fork;
        fr_ready = 1'b0;
        spi_write(16'h0006, 32'h0000_0100);
        wait (!core_2);
        @(negedge sclk);
        write_frame(6, accepted);
        check(accepted, "frame 6 refused after the core reset");
        fr_ready = 1'b1;
        repeat (100) @(posedge clk_core);
        check(taken.size() == first_free + 9 && frame_whole(6, first_free),
              $sformatf("after the core reset the core side took %0d beats, frame 6 alone expected",
                        taken.size() - first_free));
    endtask

    // return queue from the core logic to a link
    logic        rq_valid = 1'b0;
    logic        rq_ready;
    logic [31:0] rq_data = '0;
    logic        ret_valid;
    logic        ret_ready = 1'b1;
    logic [31:0] ret_data;
    logic [31:0] returned [$];
    int          rq_taken_cycle = -1;

    cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) return_queue (
        .wr_clk   (clk_core),
        .wr_rst   (core_2),
        .wr_valid (rq_valid),
        .wr_ready (rq_ready),
        .wr_data  (rq_data),
        .rd_clk   (sclk),
        .rd_rst   (link_rst),
        .rd_valid (ret_valid),
        .rd_ready (ret_ready),
        .rd_data  (ret_data)
    );

    always @(posedge sclk)
        if (ret_valid && ret_ready)
            returned.push_back(ret_data);

    always @(negedge clk_core)
        if (rq_valid && rq_ready && rq_taken_cycle < 0)
            rq_taken_cycle = cycle;

    task automatic put_word(input logic [31:0] word);
        @(negedge clk_core);
        rq_taken_cycle = -1;
        rq_valid = 1'b1;
        rq_data = word;
        wait (rq_taken_cycle >= 0);
        @(negedge clk_core);
        rq_valid = 1'b0;
    endtask

    // A word still queued at a core reset is dropped on both sides. A word offered from the
    // first cycle after the core logic leaves reset is taken three cycles later, once the
    // queue's own synchronizer has released its write side, and comes out once.
    task automatic test_return_queue();
        int release_cycle;
        link_rst = 1'b0;
        put_word(32'hAAAA_0001);
        repeat (20) @(posedge clk_core);
        check(returned.size() == 1 && returned[0] == 32'hAAAA_0001, "return queue lost a word before the reset");

        ret_ready = 1'b0;
        put_word(32'hAAAA_0002);
        fork
            spi_write(16'h0006, 32'h0000_0100);
        join_none
        @(negedge clk_core iff core_2);
        @(negedge clk_core iff !core_2);
        release_cycle = cycle;
        rq_taken_cycle = -1;
        rq_valid = 1'b1;
        rq_data = 32'hAAAA_0003;
        wait (rq_taken_cycle >= 0);
        @(negedge clk_core);
        rq_valid = 1'b0;
        check(rq_taken_cycle == release_cycle + 3,
              $sformatf("return queue took the word offered in the first cycle after the core reset %0d cycles later, 3 expected",
                        rq_taken_cycle - release_cycle));
        ret_ready = 1'b1;
        repeat (20) @(posedge clk_core);
        check(returned.size() == 2 && returned[1] == 32'hAAAA_0003,
              $sformatf("return queue gave %0d words after the reset, the one offered after it expected", returned.size() - 1));
        #12000;
    endtask

    // The four ports behind a port reset, fed by a result sender model on lane 0 that sends
    // one datagram of 100 row bytes for port 0 under the 16 credits of its lane queue. In
    // the stager's first clk_tx cycle after a TX reset it already presents the first word,
    // and while the stager is in reset every lane offers a junk word with last and cancel
    // set, which must be refused. With +offer_in_reset the model takes the last cycle of
    // the reset as free and starts the datagram a cycle early, which must break it.
    logic [7:0]   rs_valid;
    logic [255:0] rs_word;
    logic [7:0]   rs_last;
    logic [15:0]  rs_port;
    logic [7:0]   rs_cancel;
    logic [39:0]  rs_freed;
    logic [7:0]   rs_taken;
    logic [7:0]   rs_cleared;
    logic [7:0]   row_bytes [100];
    logic [31:0]  datagram [33];

    initial begin
        logic [127:0] header;
        logic [241:0] descriptor;
        logic [255:0] words;
        foreach (row_bytes[i])
            row_bytes[i] = 8'(7 * i + 3);
        header = '0;
        header[15:0] = 16'h1000;
        header[31:24] = 8'h01;
        header[63:32] = 32'd1;
        header[95:80] = 16'd1;
        header[127:112] = 16'd100;
        descriptor = {2'd0, 16'd4000, 16'd5000, 32'h0A01_0001, 48'h1000_0000_0002, header};

        // descriptor words in the layout of result_send, lane 0
        words = {descriptor[215:208], descriptor[223:216], descriptor[231:224], descriptor[239:232],
                 descriptor[207:176], 16'h0000, descriptor[175:128],
                 5'd0, descriptor[122:112], 8'h00, descriptor[103:96],
                 5'd0, descriptor[90:80], {5{descriptor[79]}}, descriptor[74:64],
                 descriptor[63:32],
                 6'd0, descriptor[25:24], 8'd0, descriptor[15:0]};
        for (int w = 0; w < 8; w++)
            datagram[w] = words[32*w +: 32];
        for (int w = 0; w < 25; w++)
            datagram[8 + w] = {row_bytes[4*w + 3], row_bytes[4*w + 2], row_bytes[4*w + 1], row_bytes[4*w]};
    end

    // result sender model
    bit         offering = 1'b0;
    bit         offer_early;
    bit         stager_reset;
    bit         credit;
    int         next_word = 0;
    logic [4:0] charged = '0;

    initial offer_early = $test$plusargs("offer_in_reset");

    assign stager_reset = ports.rst_stager && !(offer_early && !tx_1);
    assign credit = 5'(charged - rs_freed[4:0]) != 5'd16;

    always_comb begin
        rs_valid = '0;
        rs_word = '0;
        rs_last = '0;
        rs_port = '0;
        rs_cancel = '0;
        if (offering && stager_reset) begin
            rs_valid = '1;
            rs_word = {8{32'hDEAD_BEEF}};
            rs_last = '1;
            rs_cancel = '1;
        end else if (offering && next_word < 33 && credit) begin
            rs_valid[0] = 1'b1;
            rs_word[31:0] = datagram[next_word];
            rs_last[0] = next_word == 32;
        end
    end

    always @(posedge clk_tx) begin
        if (stager_reset) begin
            next_word <= 0;
            charged <= '0;
        end else if (rs_valid[0]) begin
            next_word <= next_word + 1;
            charged <= charged + 1'b1;
        end
    end

    // Cycles of clk_tx, sampled in the middle of each cycle. An entry register of a lane
    // queue that holds a word or a cancel in a cycle took it at the edge that began it, so
    // it must not have been in reset at that edge.
    int tx_cycle = 0;
    bit reset_at_edge = 1'b1;
    int release_cycle = -1;
    int first_offered = -1;
    int first_taken = -1;
    int first_freed = -1;
    int taken_reports = 0;
    int cleared_reports = 0;

    function automatic string after_release(input int at);
        return at < 0 ? "none" : $sformatf("%0d", at - release_cycle);
    endfunction

    always @(posedge clk_tx) begin
        tx_cycle <= tx_cycle + 1;
        reset_at_edge <= ports.rst_stager;
    end

    for (genvar l = 0; l < 8; l++) begin : g_refuse
        always @(negedge clk_tx)
            if (reset_at_edge && (ports.g_lane[l].arrived || ports.g_lane[l].arrived_cancel))
                check(1'b0, $sformatf("lane %0d queue took a transfer while the stager was in reset", l));
    end

    always @(negedge clk_tx) begin
        if (offering && !ports.rst_stager) begin
            if (release_cycle < 0)
                release_cycle = tx_cycle;
            if (first_freed < 0 && rs_freed[4:0] != 5'd0)
                first_freed = tx_cycle;
            if (first_taken < 0 && ports.g_lane[0].arrived)
                first_taken = tx_cycle;
            taken_reports += int'(rs_taken[0]);
            cleared_reports += int'(rs_cleared != '0);
        end
        if (offering && first_offered < 0 && rs_valid[0] && rs_word[31:0] == datagram[0] && !rs_cancel[0])
            first_offered = tx_cycle;
    end

    // frames sent by port 0, from its mac's byte stream
    logic [7:0] sent [$];
    int         sent_frames = 0;
    bit         sending = 1'b0;

    always @(posedge clk_tx) begin
        if (ports.g_port[0].tx_en) begin
            if (!sending)
                sent.delete();
            sent.push_back(ports.g_port[0].tx_data);
        end else if (sending)
            sent_frames++;
        sending = ports.g_port[0].tx_en;
    end

    logic [3:0]   rx_ctl;
    logic [15:0]  rxd;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   txc, tx_ctl;
    logic [15:0]  txd;
    logic [3:0]   port_down;
    logic [15:0]  inband;
    logic [63:0]  frames_sent, bytes_sent, frames_received, fcs_errors, pause_received, arp_answered, arp_dropped,
                  down_count;
    /* verilator lint_on UNUSEDSIGNAL */

    // A lane must read unconfirmed in every cycle of a TX reset, so that its result FIFO's
    // lost read side reaches it before a release can.
    logic [7:0] lane_confirmed;

    always @(posedge clk_tx)
        if (tx_1 && lane_confirmed !== 8'h00)
            check(1'b0, $sformatf("lanes %b read confirmed in a TX reset", lane_confirmed));

    udp_mac_top ports (
        .clk_tx           (clk_tx),
        .clk_tx90         (clk_tx90),
        .rst_tx           (tx_1),
        .clk_core         (clk_core),
        .rst_core         (core_1),
        .port_reset       (reset_request[7:4]),
        .rs_valid         (rs_valid),
        .rs_word          (rs_word),
        .rs_last          (rs_last),
        .rs_port          (rs_port),
        .rs_cancel        (rs_cancel),
        .rs_freed         (rs_freed),
        .rs_taken         (rs_taken),
        .rs_cleared       (rs_cleared),
        .lane_confirmed   (lane_confirmed),
        .station_mac      ({48'h0200_0000_0003, 48'h0200_0000_0002, 48'h0200_0000_0001, 48'h0200_0000_0000}),
        .card_ip          (32'h0A00_0002),
        .port_enable      (port_enable),
        .rxc_fault        (4'd0),
        .port_down        (port_down),
        .inband_status    (inband),
        .frames_sent      (frames_sent),
        .bytes_sent       (bytes_sent),
        .eth_txc          (txc),
        .eth_tx_ctl       (tx_ctl),
        .eth_txd          (txd),
        .eth_rxc          (rxc),
        .eth_rx_ctl       (rx_ctl),
        .eth_rxd          (rxd),
        .frames_received  (frames_received),
        .fcs_errors       (fcs_errors),
        .pause_received   (pause_received),
        .arp_answered     (arp_answered),
        .arp_dropped      (arp_dropped),
        .down_transitions (down_count)
    );

    // an ARP request for the card IP, preamble and FCS included
    logic [7:0] arp [72];

    function automatic logic [31:0] crc32(input logic [7:0] bytes [72], input int first, input int count);
        logic [31:0] crc;
        crc = '1;
        for (int i = first; i < first + count; i++) begin
            crc = crc ^ 32'(bytes[i]);
            for (int k = 0; k < 8; k++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    initial begin
        logic [31:0] fcs;
        logic [7:0] body [42];
        body = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h06,
                 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
                 8'h0A, 8'h00, 8'h00, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h0A, 8'h00, 8'h00, 8'h02};
        foreach (arp[i])
            arp[i] = 8'h00;
        for (int i = 0; i < 7; i++)
            arp[i] = 8'h55;
        arp[7] = 8'hD5;
        for (int i = 0; i < 42; i++)
            arp[8 + i] = body[i];
        fcs = crc32(arp, 8, 60);
        for (int k = 0; k < 4; k++)
            arp[68 + k] = fcs[8*k +: 8];
    end

    // Each port sends in-band status (up, 1,000 Mb/s, full duplex) between frames. Port 1
    // sends the request when asked, or with send_first from the first RXC edge after its
    // RXC domain leaves reset: the reset is sampled at each rising edge, and once it has
    // cleared after one, the next rising edge is that first edge.
    bit send_now = 1'b0;
    bit send_first = 1'b0;
    int first_edge_nibble = -1;

    for (genvar p = 0; p < 4; p++) begin : g_phy
        int  index = -1;
        bit  reset_seen = 1'b0;

        // the data changes 2 ns after each edge, centred between the edges that sample it
        always @(posedge rxc[p]) begin
            reset_seen = ports.g_port[p].rst_rxc;
            #2;
            rxd[4*p +: 4] = index >= 0 ? arp[index][7:4] : 4'hD;
            rx_ctl[p] = index >= 0;
        end

        always @(negedge rxc[p]) begin
            #2;
            if (index >= 0)
                index = index == 71 ? -1 : index + 1;
            if (p == 1 && index < 0 && (send_now || (send_first && reset_seen && !ports.g_port[p].rst_rxc))) begin
                index = 0;
                if (send_first)
                    first_edge_nibble = 0;
                send_now = 1'b0;
                send_first = 1'b0;
            end
            rxd[4*p +: 4] = index >= 0 ? arp[index][3:0] : 4'hD;
            rx_ctl[p] = index >= 0;
        end
    end

    task automatic test_port_reset();
        int good_before, answered_before, down_before;
        repeat (3000) @(posedge clk_core);
        check(port_down == 4'd0, $sformatf("ports down before the port reset: %b", port_down));

        // the request in the first RXC cycle after a pulse on port 1 is received, and dropped
        // without a reply because the port still counts as down
        good_before = frames_received[31:16];
        answered_before = arp_answered[31:16];
        down_before = down_count[31:16];
        send_first = 1'b1;
        spi_write(16'h0006, 32'h0000_2000);
        repeat (1500) @(posedge clk_core);
        check(first_edge_nibble == 0, "port 1 request not started in the first RXC cycle after its reset");
        check(frames_received[31:16] == good_before + 1,
              $sformatf("port 1 received %0d good frames across its reset, 1 expected", frames_received[31:16] - good_before));
        check(arp_answered[31:16] == answered_before, "port 1 answered the request that met its reset");
        check(down_count[31:16] == down_before + 1, "port 1 reset not counted as one transition to down");
        check(port_down == 4'd0, $sformatf("ports down after the port reset: %b", port_down));
        check(frames_received[15:0] == 0 && frames_received[63:32] == 0 && down_count[15:0] == 0
              && down_count[63:32] == 0, "another port saw the reset of port 1");

        // once up again the port answers
        send_now = 1'b1;
        repeat (1500) @(posedge clk_core);
        check(arp_answered[31:16] == answered_before + 1, "port 1 did not answer a request once up again");
    endtask

    // A TX reset pulse while every lane offers, then lane 0's datagram from the stager's
    // first cycle after it, sent whole once port 0 is up again. Cycles count from that
    // first cycle (0). The first cycle means what it meant at the result FIFO read ports:
    // the reset restores all 16 credits (rs_freed reads 0), so word 0 is presented in
    // cycle 0 and is in the entry register in cycle 1. Words 0 to 15 go in cycles 0 to 15,
    // the MAC sees port 0 up from cycle 12, the stager pulls from cycle 16 and word 16
    // waits for the first freed entry, in cycle 18.
    task automatic test_tx_reset();
        int frames_before;
        bit whole;
        frames_before = sent_frames;
        fork
            spi_write(16'h0006, 32'h0000_0200);
        join_none
        wait (ports.rst_stager);
        offering = 1'b1;
        wait (!ports.rst_stager);
        check(port_down[0], "port 0 up right after the TX reset");
        #20000;
        $display("tx reset: datagram presented in cycle %s, in the entry register in %s, first credit back in %s",
                 after_release(first_offered), after_release(first_taken), after_release(first_freed));
        check(first_offered == release_cycle && first_taken == release_cycle + 1,
              $sformatf("first datagram word presented in cycle %0d and taken into the lane queue in %0d, 0 and 1 expected",
                        first_offered - release_cycle, first_taken - release_cycle));
        check(next_word == 33 && taken_reports == 1,
              $sformatf("%0d of 33 words sent and %0d taken reports after the TX reset, 33 and 1 expected",
                        next_word, taken_reports));
        check(cleared_reports == 0, $sformatf("%0d cleared reports after the TX reset", cleared_reports));
        check(sent_frames == frames_before + 1, $sformatf("port 0 sent %0d frames after the TX reset, 1 expected",
                                                          sent_frames - frames_before));
        whole = sent.size() == 8 + 14 + 20 + 8 + 16 + 100 + 4;
        if (whole)
            for (int i = 0; i < 100; i++)
                if (sent[8 + 14 + 20 + 8 + 16 + i] != row_bytes[i])
                    whole = 1'b0;
        check(whole && {sent[13], sent[12], sent[11], sent[10], sent[9], sent[8]} == 48'h1000_0000_0002
              && {sent[20], sent[21]} == 16'h0800,
              $sformatf("port 0 frame after the TX reset: %0d bytes, not the datagram offered", sent.size()));
        offering = 1'b0;
    endtask

    // a lane input buffer behind the distributor
    logic        lane_in_valid = 1'b0;
    logic [63:0] lane_in_data = '0;
    logic        lane_out_valid;
    logic        lane_out_ready = 1'b0;
    logic [31:0] lane_out_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]  lane_out_bytes;
    logic        lane_out_eot, lane_cr_valid, lane_cr_link;
    logic [3:0]  lane_cr_units;
    logic [7:0]  lane_cr_epoch;
    logic        lane_cfg_we, lane_open, lane_abort, lane_eot_done;
    logic [5:0]  lane_cfg_addr;
    logic [63:0] lane_cfg_data;
    logic [15:0] lane_tag;
    logic [7:0]  lane_code;
    /* verilator lint_on UNUSEDSIGNAL */
    int          lane_taken_cycle = -1;

    lane_fifo #(.DEPTH_LOG2(6)) lane_input (
        .clk           (clk_core),
        .rst           (core_2),
        .in_valid      (lane_in_valid),
        .in_cfg        (1'b0),
        .in_eot        (1'b0),
        .in_data       (lane_in_data),
        .in_bytes      (4'd8),
        .in_addr       (6'd0),
        .in_link       (1'b0),
        .in_units      (4'd1),
        .in_frame_last (1'b1),
        .in_epoch      (8'd1),
        .in_open       (1'b0),
        .in_tag        (16'd0),
        .in_abort      (1'b0),
        .in_code       (8'd0),
        .cfg_we        (lane_cfg_we),
        .cfg_addr      (lane_cfg_addr),
        .cfg_data      (lane_cfg_data),
        .task_open     (lane_open),
        .task_tag      (lane_tag),
        .task_abort    (lane_abort),
        .abort_code    (lane_code),
        .lf_valid      (lane_out_valid),
        .lf_ready      (lane_out_ready),
        .lf_data       (lane_out_data),
        .lf_bytes      (lane_out_bytes),
        .lf_eot        (lane_out_eot),
        .lf_flush      (1'b0),
        .cr_valid      (lane_cr_valid),
        .cr_link       (lane_cr_link),
        .cr_units      (lane_cr_units),
        .cr_epoch      (lane_cr_epoch),
        .eot_done      (lane_eot_done)
    );

    // the distributor's beats are never refused, so a beat is taken in the cycle it is offered
    always @(negedge clk_core)
        if (lane_in_valid && lane_taken_cycle < 0)
            lane_taken_cycle = cycle;

    // A word offered in the first cycle after a core reset is taken in that cycle and read
    // out, and the words held before the reset are gone.
    task automatic test_lane_input();
        int release_cycle;
        @(negedge clk_core);
        lane_in_valid = 1'b1;
        lane_in_data = 64'h5555_0001_5555_0000;
        @(negedge clk_core);
        lane_in_valid = 1'b0;
        fork
            spi_write(16'h0006, 32'h0000_0100);
        join_none
        @(negedge clk_core iff core_2);
        @(negedge clk_core iff !core_2);
        release_cycle = cycle;
        lane_taken_cycle = -1;
        lane_in_valid = 1'b1;
        lane_in_data = 64'h6666_0001_6666_0000;
        wait (lane_taken_cycle >= 0);
        @(negedge clk_core);
        lane_in_valid = 1'b0;
        check(lane_taken_cycle == release_cycle,
              $sformatf("lane input word offered %0d cycles after the first cycle after the core reset, 0 expected",
                        lane_taken_cycle - release_cycle));
        repeat (4) @(negedge clk_core);
        check(lane_out_valid && lane_out_data == 32'h6666_0000,
              $sformatf("lane input offers %08x after the core reset, 66660000 expected", lane_out_data));
        #12000;
    endtask

    // A lane's result FIFO between the core logic and clk_tx. The lane writes only while
    // flush_ready is set, as pred_check does.
    logic [3:0]  rf_wr_en = '0;
    logic [43:0] rf_wr_addr = '0;
    logic [31:0] rf_wr_byte = '0;
    logic        rf_close = 1'b0;
    logic [42:0] rf_close_desc = '0;
    logic [10:0] rf_vis = '0;
    logic        rf_ready;
    logic        rf_desc_valid;
    logic [42:0] rf_desc;
    logic [31:0] rf_data;
    logic        rf_desc_pop = 1'b0;
    logic        rf_data_pop = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] rf_rd_word;
    logic [3:0]  rf_used;
    logic        rf_done, rf_lost;
    logic [31:0] rf_seq;
    /* verilator lint_on UNUSEDSIGNAL */

    result_fifo results (
        .clk_core       (clk_core),
        .rst_core       (core_2),
        .clk_tx         (clk_tx),
        .rst_tx         (tx_1),
        .wr_en          (rf_wr_en),
        .wr_addr        (rf_wr_addr),
        .wr_byte        (rf_wr_byte),
        .close_en       (rf_close),
        .close_desc     (rf_close_desc),
        .vis_word       (rf_vis),
        .rd_word        (rf_rd_word),
        .desc_used      (rf_used),
        .flush_start    (1'b0),
        .flush_ready    (rf_ready),
        .flush_done     (rf_done),
        .tx_lost        (rf_lost),
        .rd_desc_valid  (rf_desc_valid),
        .rd_desc_fields (rf_desc),
        .rd_seq         (rf_seq),
        .rd_desc_pop    (rf_desc_pop),
        .rd_data        (rf_data),
        .rd_data_pop    (rf_data_pop)
    );

    // four words from word 0, then their descriptor
    task automatic put_datagram(input logic [31:0] base, input logic [42:0] fields);
        for (int w = 0; w < 4; w++) begin
            rf_wr_en = 4'hF;
            rf_wr_addr = {4{11'(w)}};
            rf_wr_byte = base + 32'(w);
            @(negedge clk_core);
        end
        rf_wr_en = '0;
        rf_vis = 11'd4;
        @(negedge clk_core);
        rf_close = 1'b1;
        rf_close_desc = fields;
        @(negedge clk_core);
        rf_close = 1'b0;
    endtask

    // The read side takes the descriptor and its words. A datagram closed before a core
    // reset never comes out, and one written from the first cycle after it in which
    // flush_ready is set comes out whole.
    task automatic test_result_fifo();
        int release_cycle;
        int ready_cycle;
        logic [31:0] words [4];
        wait (rf_ready);
        @(negedge clk_core);
        put_datagram(32'h1111_0000, 43'h1_1111);
        repeat (40) @(posedge clk_tx);
        check(rf_desc_valid && rf_desc == 43'h1_1111, "result FIFO datagram before the reset not offered");

        fork
            spi_write(16'h0006, 32'h0000_0100);
        join_none
        @(negedge clk_core iff core_2);
        rf_vis = '0;
        @(negedge clk_core iff !core_2);
        release_cycle = cycle;
        check(!rf_ready, "result FIFO ready in the first cycle after the core reset, before its flush");
        while (!rf_ready)
            @(negedge clk_core);
        ready_cycle = cycle;
        put_datagram(32'h2222_0000, 43'h2_2222);
        repeat (40) @(posedge clk_tx);
        check(rf_desc_valid && rf_desc == 43'h2_2222,
              $sformatf("result FIFO offers descriptor %011h after the core reset, %011h expected", rf_desc, 43'h2_2222));
        for (int w = 0; w < 4; w++) begin
            @(negedge clk_tx);
            words[w] = rf_data;
            rf_data_pop = 1'b1;
            @(negedge clk_tx);
            rf_data_pop = 1'b0;
        end
        rf_desc_pop = 1'b1;
        @(negedge clk_tx);
        rf_desc_pop = 1'b0;
        check(words[0] == 32'h2222_0000 && words[3] == 32'h2222_0003,
              $sformatf("result FIFO words %08x to %08x after the core reset", words[0], words[3]));
        repeat (10) @(posedge clk_tx);
        check(!rf_desc_valid, "result FIFO offers a datagram from before the core reset");
        $display("result FIFO ready %0d cycles after the core logic left reset", ready_cycle - release_cycle);
        #12000;
    endtask

    // Link 0's input cells behind a link reset. The pairs carry constant levels, so that a
    // capture shows whether it took the pins: data pair k at bit k of A5, the frame pair at 1.
    logic        link_clk = 1'b0;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        link_eclk;
    logic [8:0]  link_cflag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        link_sclk;
    logic        link_sclk_rst;
    logic [35:0] link_capture;
    logic        link_ret;
    logic        link_ready;

    always #2 link_clk = ~link_clk;

    link_io link0_io (
        .clk_ref      (clk_ref),
        .rst_ref      (rst_ref),
        .clk_p        (link_clk),
        .data_p       (8'hA5),
        .frame_p      (1'b1),
        .ret_p        (link_ret),
        .eclk         (link_eclk),
        .sclk         (link_sclk),
        .sclk_rst     (link_sclk_rst),
        .rx_data_q    (link_capture),
        .delay_move   (9'd0),
        .delay_dir    (9'd0),
        .delay_load_n (9'h1FF),
        .delay_cflag  (link_cflag),
        .ret_bits     (2'b11),
        .relock       (1'b0),
        .hold         (link_hold[0]),
        .ready_ref    (link_ready)
    );

    function automatic logic [35:0] pins_word();
        logic [35:0] word;
        logic [7:0]  levels;
        levels = 8'hA5;
        for (int k = 0; k < 8; k++)
            word[4*k +: 4] = {4{levels[k]}};
        word[35:32] = 4'hF;
        return word;
    endfunction

    // the return pair while the link is in reset, and the first capture after it
    bit        ret_in_reset = 1'b0;
    bit        capture_seen = 1'b0;
    bit        sclk_reset_last = 1'b1;
    real       link_reset_from = -1;
    real       link_reset_to = -1;
    logic [35:0] first_capture;

    always @(posedge link_sclk_rst)
        link_reset_from = $realtime;

    always @(negedge link_sclk_rst)
        link_reset_to = $realtime;

    always @(link_ret)
        if (link_sclk_rst && link_ret && $realtime > 1000)
            ret_in_reset = 1'b1;

    always @(posedge link_sclk) begin
        if (sclk_reset_last && !link_sclk_rst) begin
            #0.5;
            first_capture = link_capture;
            capture_seen = 1'b1;
        end
        sclk_reset_last = link_sclk_rst;
    end

    // A held link reset: asserted two to three clk_ref cycles after W + 2, return pair at 0
    // meanwhile, released 16 clk_ref cycles and three SCLK edges after the request has
    // passed its two clk_ref flops, and the first capture after it is the pins' word.
    task automatic test_link_reset();
        real written, cleared;
        wait (link_ready);
        #2000;
        spi_write(16'h0006, 32'h0000_0004);
        written = write_time + 15;
        #2000;
        check(link_sclk_rst, "link 0 not in reset while RESET holds it");
        check(!ret_in_reset, "link 0 return pair not held at 0 in reset");
        capture_seen = 1'b0;
        spi_write(16'h0006, 32'h0000_0000);
        cleared = write_time + 15;
        wait (capture_seen);
        $display("link 0 reset from %0.0f ns after W + 2 of the first write to %0.0f ns after W + 2 of the second",
                 link_reset_from - written, link_reset_to - cleared);
        check(link_reset_from - written > 40 && link_reset_from - written <= 3 * 40 + 1,
              $sformatf("link 0 reset %0.0f ns after W + 2", link_reset_from - written));
        // the first clk_ref flop can sample the request just after W + 2, so the release
        // can come as early as 17 clk_ref periods and the SCLK edges after it
        check(link_reset_to - cleared > 17 * 40 && link_reset_to - cleared <= 19 * 40 + 3 * 8 + 1,
              $sformatf("link 0 released %0.0f ns after W + 2 of the write of 0", link_reset_to - cleared));
        check(first_capture == pins_word(), $sformatf("first capture after the link reset %09h, pins %09h",
                                                      first_capture, pins_word()));
    endtask

    initial begin
        #2.0e6;
        $display("FAIL tb_resets: time-out");
        $finish;
    end

    initial begin
        wait (!rst_mgmt);
        #2000;
        test_register();
        test_frame_buffer();
        test_return_queue();
        test_result_fifo();
        test_lane_input();
        test_port_reset();
        test_tx_reset();
        test_link_reset();
        if (errors == 0)
            $display("PASS tb_resets (%0d checks)", checks);
        else
            $display("FAIL tb_resets (%0d errors in %0d checks)", errors, checks);
        $finish;
    end

endmodule
