`timescale 1ns/1ps

module tb_task_mgr;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // stage counts differ from the card's, so that neither side depends on them
    localparam int LINK_STAGES = 2;
    localparam int LANE_STAGES = 3;

    logic [1:0]   fr_valid;
    logic [1:0]   fr_ready;
    logic [127:0] fr_data;
    logic [7:0]   fr_bytes;
    logic [1:0]   fr_first;
    logic [1:0]   fr_last;
    logic [1:0]   link_lost;
    logic [15:0]  link_epoch;
    logic         epoch_bump;
    logic [1:0]   rq_valid;
    logic [1:0]   rq_ready;
    logic [1:0]   rq_kind;
    logic [5:0]   rq_lane;
    logic [7:0]   rq_units;
    logic [31:0]  rq_tag;
    logic [5:0]   rq_state;
    logic [9:0]   rq_cause;
    logic [15:0]  rq_epoch;
    logic [3:0]   port_down;
    logic [7:0]   loader_we;
    logic [47:0]  loader_addr;
    logic [127:0] cfg_head;
    logic [7:0]   cfg_link;
    logic [7:0]   opened;
    logic [7:0]   lane_ended;
    logic [7:0]   lane_release;
    logic [1:0]   frame_discard;
    logic [23:0]  lane_status;
    logic [63:0]  lane_code;
    logic [7:0]   eot_done;
    logic [7:0]   cr_valid;
    logic [7:0]   cr_link;
    logic [31:0]  cr_units;
    logic [63:0]  cr_epoch;
    logic [7:0]   lane_owned;
    logic [7:0]   lane_owner_link;
    logic [7:0]   lane_task_ended;
    logic [15:0]  lane_port;
    logic [127:0] lane_owner_tag;
    logic [7:0]   task_error;

    // link ports: credit senders and stages, as on the card
    logic [1:0]   frame_valid;
    logic [127:0] frame_data;
    logic [7:0]   frame_bytes;
    logic [1:0]   frame_first;
    logic [1:0]   frame_last;
    logic [1:0]   frame_credit;

    for (genvar k = 0; k < 2; k++) begin : g_port
        logic        sent_valid;
        logic [69:0] sent;
        logic        credit;

        credit_send #(.WIDTH(70), .CREDITS(16)) sender (
            .clk       (clk),
            .rst       (rst),
            .in_valid  (fr_valid[k]),
            .in_ready  (fr_ready[k]),
            .in_data   ({fr_data[64*k +: 64], fr_bytes[4*k +: 4], fr_first[k], fr_last[k]}),
            .out_valid (sent_valid),
            .out_data  (sent),
            .credit    (credit)
        );

        route_stages #(.WIDTH(71), .STAGES(LINK_STAGES)) forward (
            .clk (clk),
            .rst (rst),
            .d   ({sent_valid, sent}),
            .q   ({frame_valid[k], frame_data[64*k +: 64], frame_bytes[4*k +: 4], frame_first[k],
                   frame_last[k]})
        );

        route_stages #(.WIDTH(1), .STAGES(LINK_STAGES)) back (
            .clk (clk),
            .rst (rst),
            .d   (frame_credit[k]),
            .q   (credit)
        );
    end

    // lane beats out of the task manager
    logic [7:0]   ln_valid;
    logic [7:0]   ln_cfg;
    logic [7:0]   ln_eot;
    logic [511:0] ln_data;
    logic [31:0]  ln_bytes;
    logic [47:0]  ln_addr;
    logic [7:0]   ln_link;
    logic [31:0]  ln_units;
    logic [7:0]   ln_frame_last;
    logic [63:0]  ln_epoch;
    logic [7:0]   ln_open;
    logic [127:0] ln_tag;
    logic [7:0]   ln_abort;
    logic [63:0]  ln_code;

    // lane reports after their stages
    logic [7:0]   staged_ended;
    logic [7:0]   staged_release;
    logic [23:0]  staged_status;
    logic [63:0]  staged_code;
    logic [7:0]   staged_eot_done;
    logic [7:0]   staged_cr_valid;
    logic [7:0]   staged_cr_link;
    logic [31:0]  staged_cr_units;
    logic [63:0]  staged_cr_epoch;

    task_mgr dut (
        .clk           (clk),
        .rst           (rst),
        .fr_valid      (frame_valid),
        .fr_data       (frame_data),
        .fr_bytes      (frame_bytes),
        .fr_first      (frame_first),
        .fr_last       (frame_last),
        .fr_credit     (frame_credit),
        .link_lost     (link_lost),
        .link_epoch    (link_epoch),
        .epoch_bump    (epoch_bump),
        .rq_valid      (rq_valid),
        .rq_ready      (rq_ready),
        .rq_kind       (rq_kind),
        .rq_lane       (rq_lane),
        .rq_units      (rq_units),
        .rq_tag        (rq_tag),
        .rq_state      (rq_state),
        .rq_cause      (rq_cause),
        .rq_epoch      (rq_epoch),
        .port_down     (port_down),
        .cfg_we        (loader_we),
        .cfg_addr      (loader_addr),
        .cfg_head      (cfg_head),
        .cfg_link      (cfg_link),
        .task_open     (opened),
        .ln_valid      (ln_valid),
        .ln_cfg        (ln_cfg),
        .ln_eot        (ln_eot),
        .ln_data       (ln_data),
        .ln_bytes      (ln_bytes),
        .ln_addr       (ln_addr),
        .ln_link       (ln_link),
        .ln_units      (ln_units),
        .ln_frame_last (ln_frame_last),
        .ln_epoch      (ln_epoch),
        .ln_open       (ln_open),
        .ln_tag        (ln_tag),
        .ln_abort      (ln_abort),
        .ln_code       (ln_code),
        .lane_ended    (staged_ended),
        .lane_release  (staged_release),
        .lane_status   (staged_status),
        .lane_code     (staged_code),
        .lane_eot_done (staged_eot_done),
        .cr_valid      (staged_cr_valid),
        .cr_link       (staged_cr_link),
        .cr_units      (staged_cr_units),
        .cr_epoch      (staged_cr_epoch),
        .frame_discard (frame_discard),
        .lane_owned      (lane_owned),
        .lane_owner_link (lane_owner_link),
        .lane_task_ended (lane_task_ended),
        .lane_port       (lane_port),
        .lane_owner_tag  (lane_owner_tag),
        .task_error      (task_error)
    );

    // lane input buffers at full size behind their stages, and what they hand the lane
    logic [7:0]   cfg_we;
    logic [47:0]  cfg_addr;
    logic [511:0] cfg_data;
    logic [7:0]   task_open;
    logic [127:0] task_tag;
    logic [7:0]   task_abort;
    logic [63:0]  abort_code;
    logic [7:0]   lf_valid;
    logic [7:0]   lf_ready;
    logic [255:0] lf_data;
    logic [23:0]  lf_bytes;
    logic [7:0]   lf_eot;
    logic [7:0]   lf_flush;

    for (genvar l = 0; l < 8; l++) begin : g_fifo
        logic        in_valid;
        logic        in_cfg;
        logic        in_eot;
        logic [63:0] in_data;
        logic [3:0]  in_bytes;
        logic [5:0]  in_addr;
        logic        in_link;
        logic [3:0]  in_units;
        logic        in_frame_last;
        logic [7:0]  in_epoch;
        logic        in_open;
        logic [15:0] in_tag;
        logic        in_abort;
        logic [7:0]  in_code;

        route_stages #(.WIDTH(117), .STAGES(LANE_STAGES)) forward (
            .clk (clk),
            .rst (rst),
            .d   ({ln_valid[l], ln_cfg[l], ln_eot[l], ln_data[64*l +: 64], ln_bytes[4*l +: 4],
                   ln_addr[6*l +: 6], ln_link[l], ln_units[4*l +: 4], ln_frame_last[l],
                   ln_epoch[8*l +: 8], ln_open[l], ln_tag[16*l +: 16], ln_abort[l], ln_code[8*l +: 8]}),
            .q   ({in_valid, in_cfg, in_eot, in_data, in_bytes, in_addr, in_link, in_units,
                   in_frame_last, in_epoch, in_open, in_tag, in_abort, in_code})
        );

        route_stages #(.WIDTH(28), .STAGES(LANE_STAGES)) back (
            .clk (clk),
            .rst (rst),
            .d   ({lane_ended[l], lane_release[l], lane_status[3*l +: 3], lane_code[8*l +: 8],
                   eot_done[l], cr_valid[l], cr_link[l], cr_units[4*l +: 4], cr_epoch[8*l +: 8]}),
            .q   ({staged_ended[l], staged_release[l], staged_status[3*l +: 3], staged_code[8*l +: 8],
                   staged_eot_done[l], staged_cr_valid[l], staged_cr_link[l], staged_cr_units[4*l +: 4],
                   staged_cr_epoch[8*l +: 8]})
        );

        lane_fifo fifo (
            .clk           (clk),
            .rst           (rst),
            .in_valid      (in_valid),
            .in_cfg        (in_cfg),
            .in_eot        (in_eot),
            .in_data       (in_data),
            .in_bytes      (in_bytes),
            .in_addr       (in_addr),
            .in_link       (in_link),
            .in_units      (in_units),
            .in_frame_last (in_frame_last),
            .in_epoch      (in_epoch),
            .in_open       (in_open),
            .in_tag        (in_tag),
            .in_abort      (in_abort),
            .in_code       (in_code),
            .cfg_we        (cfg_we[l]),
            .cfg_addr      (cfg_addr[6*l +: 6]),
            .cfg_data      (cfg_data[64*l +: 64]),
            .task_open     (task_open[l]),
            .task_tag      (task_tag[16*l +: 16]),
            .task_abort    (task_abort[l]),
            .abort_code    (abort_code[8*l +: 8]),
            .lf_valid      (lf_valid[l]),
            .lf_ready      (lf_ready[l]),
            .lf_data       (lf_data[32*l +: 32]),
            .lf_bytes      (lf_bytes[3*l +: 3]),
            .lf_eot        (lf_eot[l]),
            .lf_flush      (lf_flush[l]),
            .cr_valid      (cr_valid[l]),
            .cr_link       (cr_link[l]),
            .cr_units      (cr_units[4*l +: 4]),
            .cr_epoch      (cr_epoch[8*l +: 8]),
            .eot_done      (eot_done[l])
        );
    end

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t: %s", $time, text);
        errors++;
    endtask

    // lane models: read the stream, record the bytes, end and release
    byte unsigned lane_bytes [8][$];
    int           lane_opens [8];
    int           lane_aborts [8];
    logic [7:0]   lane_last_abort [8];
    int           lane_releases [8] = '{default: 0};
    int           abort_cycles [8][$];
    logic [63:0]  lane_cfg [8][56];
    logic [15:0]  lane_tag [8];
    int           lane_stall = 30;
    int           release_delay = 20;
    bit           hold_release = 0;
    int           error_at [8] = '{default: -1};
    int           error_ends [8] = '{default: 0};

    // end markers at the lane buffer's input and at its eot_done report
    int           markers_in [8];
    int           markers_out [8];

    initial begin
        for (int l = 0; l < 8; l++) begin
            lane_opens[l]  = 0;
            lane_aborts[l] = 0;
            markers_in[l]  = 0;
            markers_out[l] = 0;
        end
    end

    for (genvar l = 0; l < 8; l++) begin : g_marker
        always @(posedge clk) begin
            if (!rst && g_fifo[l].in_valid && g_fifo[l].in_eot)
                markers_in[l] <= markers_in[l] + 1;
            if (!rst && eot_done[l])
                markers_out[l] <= markers_out[l] + 1;
        end
    end

    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // A lane whose task has ended DONE or ERROR ignores a link-loss abort, as its final
    // datagram is closed, and a lane that is aborted already keeps its first cause.
    for (genvar l = 0; l < 8; l++) begin : g_lane
        logic       aborted;
        logic       errored;
        logic       finished;
        int         task_read;
        int         release_count;
        logic [2:0] status_r = '0;
        logic [7:0] code_r = '0;

        assign lane_status[3*l +: 3] = status_r;
        assign lane_code[8*l +: 8]   = code_r;

        always @(posedge clk) begin
            lane_ended[l]   <= 1'b0;
            lane_release[l] <= 1'b0;
            lf_flush[l]     <= 1'b0;
            lf_ready[l]     <= ($urandom_range(99) >= lane_stall) && !errored;
            if (rst) begin
                aborted       <= 1'b0;
                errored       <= 1'b0;
                finished      <= 1'b0;
                task_read     <= 0;
                release_count <= 0;
            end else begin
                if (cfg_we[l])
                    lane_cfg[l][cfg_addr[6*l +: 6]] <= cfg_data[64*l +: 64];
                if (task_open[l]) begin
                    lane_opens[l] <= lane_opens[l] + 1;
                    lane_tag[l]   <= task_tag[16*l +: 16];
                    aborted       <= 1'b0;
                    errored       <= 1'b0;
                    finished      <= 1'b0;
                    task_read     <= 0;
                end
                if (task_abort[l]) begin
                    lane_aborts[l]     <= lane_aborts[l] + 1;
                    lane_last_abort[l] <= abort_code[8*l +: 8];
                    abort_cycles[l].push_back(cycle);
                end
                if (task_abort[l] && !aborted && !(finished && abort_code[8*l +: 8] == 8'd16)) begin
                    lf_flush[l]   <= 1'b1;
                    aborted       <= 1'b1;
                    lane_ended[l] <= !finished;
                    status_r      <= 3'd4;
                    code_r        <= abort_code[8*l +: 8];
                    release_count <= release_delay;
                end
                // malformed input: end the task at byte error_at and flush the rest
                if (lf_valid[l] && lf_ready[l] && !lf_eot[l] && error_at[l] >= 0 && !errored
                    && task_read + int'(lf_bytes[3*l +: 3]) > error_at[l]) begin
                    lf_flush[l]   <= 1'b1;
                    lf_ready[l]   <= 1'b0;
                    errored       <= 1'b1;
                    finished      <= 1'b1;
                    lane_ended[l] <= 1'b1;
                    status_r      <= 3'd3;
                    code_r        <= 8'd6;
                    error_ends[l] <= error_ends[l] + 1;
                    release_count <= release_delay;
                end else if (lf_valid[l] && lf_ready[l]) begin
                    task_read <= task_read + int'(lf_bytes[3*l +: 3]);
                    for (int b = 0; b < int'(lf_bytes[3*l +: 3]); b++)
                        lane_bytes[l].push_back(lf_data[32*l + 8*b +: 8]);
                    if (lf_eot[l]) begin
                        finished      <= 1'b1;
                        lane_ended[l] <= 1'b1;
                        status_r      <= 3'd2;
                        code_r        <= 8'd0;
                        release_count <= release_delay;
                    end
                end
                // hold_release lets every waiting lane release in one cycle
                if (release_count > 1) begin
                    release_count <= release_count - 1;
                end else if (release_count == 1 && !hold_release) begin
                    release_count    <= 0;
                    lane_release[l]  <= 1'b1;
                    lane_releases[l] <= lane_releases[l] + 1;
                end
            end
        end
    end

    // return queue monitor: what each link would report
    int          ret_units [2][8];
    int          sent_units [2][8];
    logic [15:0] ret_tag   [2][8];
    logic [2:0]  ret_state [2][8];
    logic [4:0]  ret_cause [2][8];
    int          ret_msgs  [2];
    int          rq_stall = 0;

    for (genvar k = 0; k < 2; k++) begin : g_ret
        always @(posedge clk) begin
            rq_ready[k] <= ($urandom_range(99) >= rq_stall);
            if (!rst && rq_valid[k] && rq_ready[k]) begin
                int l;
                l = int'(rq_lane[3*k +: 3]);
                ret_msgs[k] <= ret_msgs[k] + 1;
                if (rq_epoch[8*k +: 8] == link_epoch[8*k +: 8]) begin
                    if (rq_kind[k] == 1'b0) begin
                        if (rq_units[4*k +: 4] == 0 || rq_units[4*k +: 4] > 8)
                            fail($sformatf("link %0d credit message with %0d units", k,
                                           rq_units[4*k +: 4]));
                        ret_units[k][l] <= ret_units[k][l] + int'(rq_units[4*k +: 4]);
                    end else begin
                        // a release needs its task's end marker written and out of the buffer
                        if (rq_state[3*k +: 3] inside {3'd2, 3'd3, 3'd4} && rq_tag[16*k +: 16] == lane_tag[l]
                            && (markers_in[l] != lane_opens[l] || markers_out[l] != lane_opens[l]))
                            fail($sformatf("link %0d lane %0d released %h after %0d opens, %0d end markers in, %0d out",
                                           k, l, lane_tag[l], lane_opens[l], markers_in[l], markers_out[l]));
                        ret_tag[k][l]   <= rq_tag[16*k +: 16];
                        ret_state[k][l] <= rq_state[3*k +: 3];
                        ret_cause[k][l] <= rq_cause[5*k +: 5];
                    end
                end
            end
        end
    end

    task automatic clear_returns(input int k);
        for (int l = 0; l < 8; l++) begin
            ret_units[k][l] = 0;
            sent_units[k][l] = 0;
            ret_tag[k][l]   = '0;
            ret_state[k][l] = '0;
            ret_cause[k][l] = '0;
        end
    endtask

    // frame sources, one queue of beats per link
    typedef struct {
        logic [63:0] data;
        logic [3:0]  bytes;
        logic        first;
        logic        last;
    } beat_t;

    beat_t src [2][$];
    int    src_stall = 20;
    bit    src_hold [2] = '{0, 0};
    int    charged [2][8];
    bit    overrun = 0;

    // A DATA frame of the link's current epoch leaves only within the 64-unit window of
    // its link and lane, as the controller sends it. With +overrun the window is ignored.
    function automatic bit window_open(input int k, input beat_t b);
        int lane;
        int len;
        int units;
        if (!b.first || b.data[3:0] != 4'd1 || b.data[31:24] != link_epoch[8*k +: 8])
            return 1'b1;
        lane  = int'(b.data[6:4]);
        len   = int'(b.data[17:8]);
        units = (len == 0) ? 1 : (len + 63) / 64;
        return overrun || sent_units[k][lane] - ret_units[k][lane] + units <= 64;
    endfunction

    function automatic void count_sent(input int k, input beat_t b);
        int len;
        if (b.first && b.data[3:0] == 4'd1 && b.data[31:24] == link_epoch[8*k +: 8]) begin
            len = int'(b.data[17:8]);
            sent_units[k][int'(b.data[6:4])] += (len == 0) ? 1 : (len + 63) / 64;
        end
    endfunction

    for (genvar k = 0; k < 2; k++) begin : g_src
        always @(posedge clk) begin
            if (rst) begin
                fr_valid[k] <= 1'b0;
            end else if (!fr_valid[k] || fr_ready[k]) begin
                if (src[k].size() > 0 && !src_hold[k] && $urandom_range(99) >= src_stall
                    && window_open(k, src[k][0])) begin
                    beat_t b;
                    b = src[k].pop_front();
                    count_sent(k, b);
                    fr_valid[k]         <= 1'b1;
                    fr_data[64*k +: 64] <= b.data;
                    fr_bytes[4*k +: 4]  <= b.bytes;
                    fr_first[k]         <= b.first;
                    fr_last[k]          <= b.last;
                end else begin
                    fr_valid[k] <= 1'b0;
                end
            end
        end
    end

    task automatic send_frame(input int k, input int ftype, input int lane, input logic [15:0] tag,
                              input byte unsigned payload[$], input logic [7:0] epoch);
        beat_t b;
        int    len;
        len = payload.size();
        b.data  = {tag, 16'h0000, epoch, 6'd0, 10'(len), 1'b0, 3'(lane), 4'(ftype)};
        b.bytes = 4'd8;
        b.first = 1'b1;
        b.last  = (len == 0);
        src[k].push_back(b);
        for (int i = 0; i < len; i += 8) begin
            b.data  = '0;
            for (int j = 0; j < 8 && i + j < len; j++)
                b.data[8*j +: 8] = payload[i + j];
            b.bytes = 4'((len - i) > 8 ? 8 : len - i);
            b.first = 1'b0;
            b.last  = (i + 8 >= len);
            src[k].push_back(b);
        end
    endtask

    function automatic void make_desc(output byte unsigned d[$], input int port, input int fmt,
                                      input int bad_slot_op);
        d = {};
        for (int i = 0; i < 448; i++)
            d.push_back(8'h00);
        d[0] = 8'(fmt);
        d[1] = 8'(port);
        d[2] = 8'h2C;
        d[3] = 8'h0A;
        d[4] = 8'h22;
        d[5] = 8'h01;
        for (int s = 0; s < 8; s++) begin
            d[64 + 48*s + 0] = 8'(s);
            d[64 + 48*s + 1] = 8'd1;
            d[64 + 48*s + 2] = 8'd1;
            d[64 + 48*s + 3] = 8'd2;
        end
        if (bad_slot_op >= 0)
            d[64 + 48*bad_slot_op + 1] = 8'd7;
    endfunction

    // expected byte streams per lane
    byte unsigned expect_bytes [8][$];

    task automatic send_data(input int k, input int lane, input logic [15:0] tag, input int len,
                             input logic [7:0] epoch, input bit owned);
        byte unsigned p[$];
        int           units;
        p = {};
        for (int i = 0; i < len; i++)
            p.push_back(8'($urandom));
        send_frame(k, 1, lane, tag, p, epoch);
        units = (len == 0) ? 1 : (len + 63) / 64;
        charged[k][lane] += units;
        if (owned)
            foreach (p[i])
                expect_bytes[lane].push_back(p[i]);
    endtask

    task automatic wait_idle(input int cycles);
        int quiet;
        quiet = 0;
        while (quiet < cycles) begin
            @(posedge clk);
            if (src[0].size() == 0 && src[1].size() == 0 && rq_valid == 2'b00 && fr_valid == 2'b00)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    task automatic wait_state(input int k, input int lane, input logic [15:0] tag, input logic [2:0] state,
                              input int cycles);
        for (int i = 0; i < cycles && !(ret_tag[k][lane] == tag && ret_state[k][lane] == state); i++)
            @(posedge clk);
    endtask

    task automatic check_lane_bytes(input int lane);
        if (lane_bytes[lane].size() != expect_bytes[lane].size()) begin
            fail($sformatf("lane %0d got %0d bytes, expected %0d", lane, lane_bytes[lane].size(),
                           expect_bytes[lane].size()));
        end else begin
            foreach (expect_bytes[lane][i])
                if (lane_bytes[lane][i] != expect_bytes[lane][i]) begin
                    fail($sformatf("lane %0d byte %0d differs", lane, i));
                    break;
                end
        end
        lane_bytes[lane]   = {};
        expect_bytes[lane] = {};
    endtask

    task automatic check_credits(input string where);
        for (int k = 0; k < 2; k++)
            for (int l = 0; l < 8; l++)
                if (ret_units[k][l] != charged[k][l])
                    fail($sformatf("%s: link %0d lane %0d returned %0d units, charged %0d", where,
                                   k, l, ret_units[k][l], charged[k][l]));
    endtask

    task automatic check_state(input int k, input int lane, input logic [15:0] tag,
                               input logic [2:0] state, input logic [4:0] cause, input string where);
        if (ret_tag[k][lane] != tag || ret_state[k][lane] != state || ret_cause[k][lane] != cause)
            fail($sformatf("%s: link %0d lane %0d reports tag %h state %0d cause %0d, expected %h %0d %0d",
                           where, k, lane, ret_tag[k][lane], ret_state[k][lane], ret_cause[k][lane],
                           tag, state, cause));
    endtask

    // lane status for management: an owned lane carries the tag and link that the lane was
    // given and the port of its descriptor, and keeps them after its release
    int task_errors [8] = '{default: 0};

    for (genvar l = 0; l < 8; l++) begin : g_status
        logic owned_before = 1'b0;

        // the owned bit rises with the open pulse that carries the tag to the lane
        always @(negedge clk) begin
            owned_before <= lane_owned[l];
            if (!rst) begin
                if (lane_owned[l] && !owned_before && !ln_open[l])
                    fail($sformatf("LANE_STATUS %0d reads owned before the lane's open", l));
                if (!lane_owned[l]) begin
                    if (lane_task_ended[l])
                        fail($sformatf("LANE_STATUS %0d reads ended while the lane is not owned", l));
                end else if (lane_owner_tag[16*l +: 16] != ln_tag[16*l +: 16] || lane_owner_link[l] != ln_link[l]
                             || lane_port[2*l +: 2] != lane_cfg[l][0][9:8]) begin
                    fail($sformatf("LANE_STATUS %0d owned with tag %h link %0d port %0d, the lane has %h %0d %0d",
                                   l, lane_owner_tag[16*l +: 16], lane_owner_link[l], lane_port[2*l +: 2],
                                   ln_tag[16*l +: 16], ln_link[l], lane_cfg[l][0][9:8]));
                end
                if (task_error[l])
                    task_errors[l]++;
            end
        end
    end

    task automatic check_lane_status(input int lane, input bit owned, input int link, input bit ended,
                                     input int port, input logic [15:0] tag, input string where);
        logic [20:0] want;
        logic [20:0] have;
        want = {tag, 2'(port), ended, 1'(link), owned};
        have = {lane_owner_tag[16*lane +: 16], lane_port[2*lane +: 2], lane_task_ended[lane],
                lane_owner_link[lane], lane_owned[lane]};
        if (have != want)
            fail($sformatf("%s: LANE_STATUS %0d reads tag %h port %0d ended %0d link %0d owned %0d, expected %h %0d %0d %0d %0d",
                           where, lane, have[20:5], have[4:3], have[2], have[1], have[0],
                           want[20:5], want[4:3], want[2], want[1], want[0]));
    endtask

    task automatic check_task_errors(input string where);
        for (int l = 0; l < 8; l++)
            if (task_errors[l] != error_ends[l])
                fail($sformatf("%s: lane %0d task_error pulsed %0d times for %0d tasks ended with ERROR",
                               where, l, task_errors[l], error_ends[l]));
    endtask

    byte unsigned desc[$];
    byte unsigned none[$];
    int           lane_list[5] = '{0, 2, 3, 4, 5};
    int           lane_list2[3] = '{2, 4, 6};
    logic [7:0]   epoch0;
    logic [7:0]   epoch1;
    int           bumps;

    always @(posedge clk)
        if (!rst && epoch_bump)
            bumps++;

    initial begin
        fr_valid     = '0;
        fr_data      = '0;
        fr_bytes     = '0;
        fr_first     = '0;
        fr_last      = '0;
        link_lost    = '0;
        epoch0       = 8'd3;
        epoch1       = 8'd7;
        link_epoch   = {epoch1, epoch0};
        port_down    = '0;
        bumps        = 0;
        ret_msgs     = '{0, 0};
        none         = {};
        for (int k = 0; k < 2; k++) begin
            clear_returns(k);
            for (int l = 0; l < 8; l++)
                charged[k][l] = 0;
        end

        repeat (5) @(posedge clk);
        rst = 1'b0;
        repeat (5) @(posedge clk);
        if (bumps != 1)
            fail($sformatf("epoch_bump pulsed %0d times after reset", bumps));

        // with +overrun the link ignores its credits and overfills a stalled lane, which the
        // lane buffer's check must stop
        if ($test$plusargs("overrun")) begin
            epoch0     = epoch0 + 8'd1;
            epoch1     = epoch1 + 8'd1;
            link_epoch = {epoch1, epoch0};
            repeat (3) @(posedge clk);
            overrun    = 1;
            lane_stall = 100;
            make_desc(desc, 2, 0, -1);
            send_frame(0, 2, 1, 16'h0101, desc, epoch0);
            for (int i = 0; i < 9; i++)
                send_data(0, 1, 16'h0101, 512, epoch0, 1);
            wait_idle(200);
            $display("FAIL tb_task_mgr: 72 units of lane 1 taken without a fault");
            $finish;
        end

        // an OPEN of the epoch before the bump must be dropped
        make_desc(desc, 2, 0, -1);
        send_frame(0, 2, 1, 16'h0999, desc, epoch0);
        repeat (80) @(posedge clk);
        if (lane_opens[1] != 0)
            fail("OPEN taken before the links answered the epoch bump");

        // the links answer the bump with a new epoch
        epoch0     = epoch0 + 8'd1;
        epoch1     = epoch1 + 8'd1;
        link_epoch = {epoch1, epoch0};
        repeat (3) @(posedge clk);


        // open, data, end on both links, lanes 1 and 2
        make_desc(desc, 2, 0, -1);
        send_frame(0, 2, 1, 16'h0101, desc, epoch0);
        make_desc(desc, 3, 0, -1);
        send_frame(1, 2, 2, 16'h0202, desc, epoch1);
        for (int i = 0; i < 20; i++) begin
            send_data(0, 1, 16'h0101, $urandom_range(512), epoch0, 1);
            send_data(1, 2, 16'h0202, $urandom_range(512), epoch1, 1);
        end
        send_data(0, 1, 16'h0101, 0, epoch0, 1);
        send_data(0, 1, 16'h0101, 1, epoch0, 1);
        send_data(0, 1, 16'h0101, 65, epoch0, 1);
        send_frame(0, 3, 1, 16'h0101, none, epoch0);
        send_frame(1, 3, 2, 16'h0202, none, epoch1);
        wait_idle(200);
        check_lane_bytes(1);
        check_lane_bytes(2);
        check_credits("basic");
        check_state(0, 1, 16'h0101, 3'd2, 5'd0, "basic");
        check_state(1, 2, 16'h0202, 3'd2, 5'd0, "basic");
        if (lane_opens[1] != 1 || lane_opens[2] != 1)
            fail("task_open count after basic");
        if (lane_cfg[1][0][15:8] != 8'd2 || lane_cfg[2][8][7:0] != 8'd0 || lane_cfg[2][14][7:0] != 8'd1)
            fail("descriptor words not written");

        // ownership: link 1 data and open for a lane that link 0 owns
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 3, 16'h0303, desc, epoch0);
        wait_idle(20);
        send_frame(1, 2, 3, 16'h0404, desc, epoch1);
        for (int i = 0; i < 6; i++) begin
            send_data(0, 3, 16'h0303, $urandom_range(512), epoch0, 1);
            send_data(1, 3, 16'h0404, $urandom_range(512), epoch1, 0);
            send_data(0, 3, 16'h0999, $urandom_range(512), epoch0, 0);
        end
        wait_idle(100);
        check_state(1, 3, 16'h0404, 3'd5, 5'd0, "refused owned");
        check_state(0, 3, 16'h0303, 3'd1, 5'd0, "owner open");
        check_lane_status(3, 1, 0, 0, 0, 16'h0303, "owner open");
        send_frame(0, 3, 3, 16'h0303, none, epoch0);
        wait_idle(200);
        check_lane_bytes(3);
        check_credits("ownership");
        check_state(0, 3, 16'h0303, 3'd2, 5'd0, "owner done");
        check_lane_status(3, 0, 0, 0, 0, 16'h0303, "owner done");

        // invalid descriptors
        make_desc(desc, 0, 0, 5);
        send_frame(0, 2, 4, 16'h0505, desc, epoch0);
        make_desc(desc, 4, 0, -1);
        send_frame(1, 2, 5, 16'h0606, desc, epoch1);
        make_desc(desc, 0, 0, -1);
        desc[2] = 8'h0A;
        send_frame(1, 2, 6, 16'h0707, desc, epoch1);
        wait_idle(100);
        check_state(0, 4, 16'h0505, 3'd5, 5'd17, "bad op");
        check_state(1, 5, 16'h0606, 3'd5, 5'd17, "bad port");
        check_state(1, 6, 16'h0707, 3'd5, 5'd17, "separator equals terminator");
        if (lane_opens[4] != 0 || lane_opens[5] != 0 || lane_opens[6] != 0)
            fail("refused descriptor opened a task");

        // both links open lane 7 in the same cycle: link 0 wins
        src_stall = 0;
        make_desc(desc, 1, 0, -1);
        send_frame(0, 2, 7, 16'h0808, desc, epoch0);
        send_frame(1, 2, 7, 16'h0909, desc, epoch1);
        wait_idle(100);
        src_stall = 20;
        check_state(0, 7, 16'h0808, 3'd1, 5'd0, "race link 0");
        check_state(1, 7, 16'h0909, 3'd5, 5'd0, "race link 1");
        check_lane_status(7, 1, 0, 0, 1, 16'h0808, "race");

        // port down aborts the lane 7 task mid-stream, credits come back through the flush
        lane_stall = 95;
        for (int i = 0; i < 8; i++)
            send_data(0, 7, 16'h0808, 512, epoch0, 0);
        repeat (150) @(posedge clk);
        port_down[1] = 1'b1;
        repeat (20) @(posedge clk);
        port_down[1] = 1'b0;
        lane_stall = 30;
        wait_idle(200);
        if (lane_aborts[7] != 1 || lane_last_abort[7] != 8'd18)
            fail("port down abort");
        check_state(0, 7, 16'h0808, 3'd4, 5'd18, "port down");
        lane_bytes[7]   = {};
        expect_bytes[7] = {};
        check_credits("port down");

        // link 1 lost: its task on lane 2 aborts, link 0 task on lane 1 continues
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 1, 16'h0a0a, desc, epoch0);
        send_frame(1, 2, 2, 16'h0b0b, desc, epoch1);
        lane_stall = 95;
        for (int i = 0; i < 6; i++) begin
            send_data(0, 1, 16'h0a0a, 300, epoch0, 1);
            send_data(1, 2, 16'h0b0b, 300, epoch1, 0);
        end
        repeat (100) @(posedge clk);
        link_lost[1] = 1'b1;
        lane_stall = 30;
        wait_idle(200);
        if (lane_aborts[2] != 1 || lane_last_abort[2] != 8'd16)
            fail("link lost abort");
        if (lane_aborts[1] != 0)
            fail("link 0 task aborted by link 1 loss");
        check_state(1, 2, 16'h0b0b, 3'd4, 5'd16, "link lost");
        check_credits("link lost");
        lane_bytes[2]   = {};
        expect_bytes[2] = {};

        // link 1 comes back in a new epoch: nothing from the old one is reported
        epoch1 = epoch1 + 1;
        link_epoch[15:8] = epoch1;
        link_lost[1] = 1'b0;
        clear_returns(1);
        for (int l = 0; l < 8; l++)
            charged[1][l] = 0;
        repeat (10) @(posedge clk);
        send_frame(1, 1, 4, 16'h0c0c, desc, epoch1 - 8'd1);
        send_frame(1, 1, 4, 16'h0c0c, desc, epoch1);
        send_frame(1, 2, 4, 16'h0c0c, desc, epoch1 - 8'd1);
        charged[1][4] += 7;
        send_frame(0, 3, 1, 16'h0a0a, none, epoch0);
        wait_idle(200);
        if (lane_opens[4] != 0)
            fail("stale open accepted");
        check_lane_bytes(1);
        check_credits("new epoch");
        check_state(0, 1, 16'h0a0a, 3'd2, 5'd0, "link 0 after link 1 loss");

        // epoch change on link 0 with a task open aborts it
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 0, 16'h0d0d, desc, epoch0);
        send_data(0, 0, 16'h0d0d, 100, epoch0, 0);
        wait_idle(50);
        epoch0 = epoch0 + 1;
        link_epoch[7:0] = epoch0;
        clear_returns(0);
        for (int l = 0; l < 8; l++)
            charged[0][l] = 0;
        wait_idle(200);
        if (lane_aborts[0] != 1 || lane_last_abort[0] != 8'd16)
            fail("epoch change abort");
        check_credits("epoch change");
        // the lane report outlives the epoch: the aborted task is seen released
        check_state(0, 0, 16'h0d0d, 3'd4, 5'd16, "epoch change");
        lane_bytes[0]   = {};
        expect_bytes[0] = {};

        // return queue stalls: credits accumulate and still add up
        rq_stall = 90;
        make_desc(desc, 0, 0, -1);
        send_frame(1, 2, 6, 16'h0e0e, desc, epoch1);
        for (int i = 0; i < 40; i++)
            send_data(1, 6, 16'h0e0e, $urandom_range(1, 100), epoch1, 1);
        send_frame(1, 3, 6, 16'h0e0e, none, epoch1);
        wait_idle(300);
        rq_stall = 0;
        wait_idle(100);
        check_lane_bytes(6);
        check_credits("return stall");
        check_state(1, 6, 16'h0e0e, 3'd2, 5'd0, "return stall");

        // both links finish an OPEN in the same cycle, each lane gets its own tag
        src_stall = 0;
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 3, 16'h1313, desc, epoch0);
        send_frame(1, 2, 5, 16'h1515, desc, epoch1);
        wait_idle(100);
        src_stall = 20;
        if (lane_opens[3] != 2 || lane_opens[5] != 1)
            fail("task_open count after opens in one cycle");
        if (lane_tag[3] != 16'h1313 || lane_tag[5] != 16'h1515)
            fail($sformatf("task_tag at open: lane 3 %h, lane 5 %h", lane_tag[3], lane_tag[5]));
        check_state(0, 3, 16'h1313, 3'd1, 5'd0, "open together link 0");
        check_state(1, 5, 16'h1515, 3'd1, 5'd0, "open together link 1");
        check_lane_status(3, 1, 0, 0, 0, 16'h1313, "open together link 0");
        check_lane_status(5, 1, 1, 0, 0, 16'h1515, "open together link 1");

        // five releases in one cycle while both links report refusals every other cycle
        hold_release = 1;
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 0, 16'h1010, desc, epoch0);
        send_frame(0, 2, 2, 16'h1212, desc, epoch0);
        send_frame(1, 2, 4, 16'h1414, desc, epoch1);
        for (int i = 0; i < 3; i++) begin
            send_data(0, 0, 16'h1010, $urandom_range(1, 200), epoch0, 1);
            send_data(0, 2, 16'h1212, $urandom_range(1, 200), epoch0, 1);
            send_data(0, 3, 16'h1313, $urandom_range(1, 200), epoch0, 1);
            send_data(1, 4, 16'h1414, $urandom_range(1, 200), epoch1, 1);
            send_data(1, 5, 16'h1515, $urandom_range(1, 200), epoch1, 1);
        end
        foreach (lane_list[i])
            send_frame(lane_list[i] >= 4, 3, lane_list[i], 16'h1010 + 16'h0101 * 16'(lane_list[i]),
                       none, lane_list[i] >= 4 ? epoch1 : epoch0);
        wait_idle(200);
        src_stall = 0;
        for (int i = 0; i < 40; i++) begin
            send_frame(0, 2, 4, 16'h2424, none, epoch0);
            send_frame(1, 2, 0, 16'h2020, none, epoch1);
        end
        repeat (30) @(posedge clk);
        foreach (lane_list[i])
            check_lane_status(lane_list[i], 1, lane_list[i] >= 4, 1, 0,
                              16'h1010 + 16'h0101 * 16'(lane_list[i]), "ended, release held");
        hold_release = 0;
        wait_idle(200);
        src_stall = 20;
        foreach (lane_list[i])
            check_lane_status(lane_list[i], 0, lane_list[i] >= 4, 0, 0,
                              16'h1010 + 16'h0101 * 16'(lane_list[i]), "released together");
        foreach (lane_list[i])
            check_lane_bytes(lane_list[i]);
        check_credits("releases in one cycle");
        check_state(0, 0, 16'h1010, 3'd2, 5'd0, "release together lane 0");
        check_state(0, 2, 16'h1212, 3'd2, 5'd0, "release together lane 2");
        check_state(0, 3, 16'h1313, 3'd2, 5'd0, "release together lane 3");
        check_state(1, 4, 16'h1414, 3'd2, 5'd0, "release together lane 4");
        check_state(1, 5, 16'h1515, 3'd2, 5'd0, "release together lane 5");
        // the lane was owned, then free with a bad length, so the cause is 0 or 17
        if (ret_tag[0][4] != 16'h2424 || ret_state[0][4] != 3'd5 || ret_tag[1][0] != 16'h2020
            || ret_state[1][0] != 3'd5)
            fail("refusals during the releases");

        // dropped frames of a lane whose flush returns units in every cycle
        make_desc(desc, 0, 0, -1);
        send_frame(1, 2, 6, 16'h1616, desc, epoch1);
        lane_stall = 100;
        for (int i = 0; i < 40; i++)
            send_data(1, 6, 16'h1616, $urandom_range(1, 8), epoch1, 0);
        wait_idle(50);
        src_stall = 0;
        for (int i = 0; i < 60; i++)
            send_data(1, 6, 16'h6666, 0, epoch1, 0);
        repeat (20) @(posedge clk);
        port_down[0] = 1'b1;
        repeat (5) @(posedge clk);
        port_down[0] = 1'b0;
        lane_stall = 30;
        wait_idle(200);
        src_stall = 20;
        check_credits("drops during a flush");
        check_state(1, 6, 16'h1616, 3'd4, 5'd18, "drops during a flush");
        lane_bytes[6]   = {};
        expect_bytes[6] = {};

        // A lane aborted with its buffer full and reopened from the other link as soon as
        // the abort is reported. The new task's front end does not read yet, so its whole
        // window lands in the buffer, which must hold nothing of the old task by then.
        lane_stall    = 100;
        release_delay = 2;
        lane_bytes[2]   = {};
        expect_bytes[2] = {};
        make_desc(desc, 3, 0, -1);
        send_frame(0, 2, 2, 16'h4040, desc, epoch0);
        for (int i = 0; i < 8; i++)
            send_data(0, 2, 16'h4040, 512, epoch0, 0);
        wait_idle(50);
        port_down[3] = 1'b1;
        while (ret_state[0][2] != 3'd4 || ret_tag[0][2] != 16'h4040)
            @(posedge clk);
        port_down[3] = 1'b0;
        make_desc(desc, 0, 0, -1);
        send_frame(1, 2, 2, 16'h4141, desc, epoch1);
        for (int i = 0; i < 8; i++)
            send_data(1, 2, 16'h4141, 512, epoch1, 1);
        wait_idle(100);
        lane_stall = 30;
        send_frame(1, 3, 2, 16'h4141, none, epoch1);
        // the lane reads the whole window after the END, which takes longer than a quiet wait
        wait_state(1, 2, 16'h4141, 3'd2, 5000);
        wait_idle(200);
        release_delay = 20;
        check_lane_bytes(2);
        check_credits("reopen after a full flush");
        check_state(0, 2, 16'h4040, 3'd4, 5'd18, "aborted with a full buffer");
        check_state(1, 2, 16'h4141, 3'd2, 5'd0, "reopened at once from link 1");

        // malformed input near the end of the data, so the lane may end in the cycle in
        // which the EOT of the END frame is written
        lane_stall    = 0;
        release_delay = 3;
        for (int i = 0; i < 60; i++) begin
            int len;
            len = $urandom_range(1, 40);
            make_desc(desc, 0, 0, -1);
            send_frame(0, 2, 1, 16'h3000 + 16'(i), desc, epoch0);
            send_data(0, 1, 16'h3000 + 16'(i), len, epoch0, 0);
            send_frame(0, 3, 1, 16'h3000 + 16'(i), none, epoch0);
            error_at[1] = $urandom_range(0, len - 1);
            wait_idle(40);
            check_state(0, 1, 16'h3000 + 16'(i), 3'd3, 5'd6, "malformed input");
        end
        check_task_errors("malformed input");
        if (task_errors[1] != 60)
            fail($sformatf("task_error pulsed %0d times for 60 tasks ended with ERROR on lane 1",
                           task_errors[1]));
        error_at[1] = -1;
        lane_bytes[1] = {};
        make_desc(desc, 0, 0, -1);
        send_frame(0, 2, 1, 16'h3100, desc, epoch0);
        for (int i = 0; i < 4; i++)
            send_data(0, 1, 16'h3100, $urandom_range(1, 300), epoch0, 1);
        send_frame(0, 3, 1, 16'h3100, none, epoch0);
        wait_idle(200);
        lane_stall    = 30;
        release_delay = 20;
        check_lane_bytes(1);
        check_credits("malformed input");
        check_state(0, 1, 16'h3100, 3'd2, 5'd0, "after malformed input");

        // Port-down abort of a lane holding about 480 words, whose last DATA frame is held at
        // the link source halfway through. The frame's tail and the end marker behind it must
        // pass the lane buffer before the release, so an OPEN from link 1 is refused until then.
        lane_stall    = 100;
        release_delay = 2;
        lane_bytes[5]   = {};
        expect_bytes[5] = {};
        make_desc(desc, 2, 0, -1);
        send_frame(0, 2, 5, 16'h5050, desc, epoch0);
        for (int i = 0; i < 8; i++)
            send_data(0, 5, 16'h5050, 512, epoch0, 0);
        while (src[0].size() > 30)
            @(posedge clk);
        src_hold[0] = 1'b1;
        repeat (100) @(posedge clk);
        port_down[2] = 1'b1;
        repeat (20) @(posedge clk);
        port_down[2] = 1'b0;

        make_desc(desc, 0, 0, -1);
        send_frame(1, 2, 5, 16'h5151, desc, epoch1);
        repeat (150) @(posedge clk);
        check_state(0, 5, 16'h5050, 3'd1, 5'd0, "release behind a held frame");
        check_state(1, 5, 16'h5151, 3'd5, 5'd0, "open behind a held frame");

        src_hold[0] = 1'b0;
        wait_state(0, 5, 16'h5050, 3'd4, 2000);
        make_desc(desc, 0, 0, -1);
        send_frame(1, 2, 5, 16'h5252, desc, epoch1);
        for (int i = 0; i < 4; i++)
            send_data(1, 5, 16'h5252, $urandom_range(1, 300), epoch1, 1);
        send_frame(1, 3, 5, 16'h5252, none, epoch1);
        lane_stall = 30;
        wait_state(1, 5, 16'h5252, 3'd2, 5000);
        wait_idle(200);
        release_delay = 20;
        check_lane_bytes(5);
        check_credits("release behind a held frame");
        check_state(0, 5, 16'h5050, 3'd4, 5'd18, "aborted behind a held frame");
        check_state(1, 5, 16'h5252, 3'd2, 5'd0, "reopened after the held frame");

        // Port down after a link loss. Link 1 is lost while lane 2 runs (port 1), lane 4 has
        // ended DONE with its release held (port 2), and lane 6 runs on port 3, which goes
        // down in the same cycle as the loss. Each lane takes the link-loss pulse first, and
        // its port's down must still reach it with a second pulse of 18.
        hold_release  = 1;
        release_delay = 20;
        make_desc(desc, 2, 0, -1);
        send_frame(1, 2, 4, 16'h6464, desc, epoch1);
        send_data(1, 4, 16'h6464, 200, epoch1, 1);
        send_frame(1, 3, 4, 16'h6464, none, epoch1);
        wait_idle(100);
        make_desc(desc, 1, 0, -1);
        send_frame(1, 2, 2, 16'h6262, desc, epoch1);
        make_desc(desc, 3, 0, -1);
        send_frame(1, 2, 6, 16'h6666, desc, epoch1);
        for (int i = 0; i < 3; i++) begin
            send_data(1, 2, 16'h6262, 300, epoch1, 0);
            send_data(1, 6, 16'h6666, 300, epoch1, 0);
        end
        wait_idle(100);
        check_lane_status(4, 1, 1, 1, 2, 16'h6464, "ended before the loss");
        foreach (abort_cycles[l])
            abort_cycles[l].delete();
        @(negedge clk);
        begin
            int loss_cycle, down_cycle;
            loss_cycle = cycle;
            link_lost[1] = 1'b1;
            port_down[3] = 1'b1;
            repeat (60) @(negedge clk);
            down_cycle = cycle;
            port_down[1] = 1'b1;
            port_down[2] = 1'b1;
            repeat (60) @(negedge clk);
            for (int n = 0; n < 3; n++) begin
                int l;
                l = n == 0 ? 2 : (n == 1 ? 4 : 6);
                if (lane_aborts[l] < 2 || abort_cycles[l].size() != 2)
                    fail($sformatf("loss then port down: lane %0d took %0d abort pulses, a pulse of 16 and one of 18 expected",
                                   l, abort_cycles[l].size()));
                else if (lane_last_abort[l] != 8'd18)
                    fail($sformatf("loss then port down: lane %0d took its second pulse with code %0d, 18 expected", l,
                                   lane_last_abort[l]));
                else if (abort_cycles[l][1] - (l == 6 ? loss_cycle : down_cycle) > 12)
                    fail($sformatf("loss then port down: lane %0d took its pulse of 18 %0d cycles after the port down", l,
                                   abort_cycles[l][1] - (l == 6 ? loss_cycle : down_cycle)));
            end
        end
        // faults held on: no further pulse
        repeat (100) @(negedge clk);
        foreach (lane_list2[i])
            if (abort_cycles[lane_list2[i]].size() > 2)
                fail($sformatf("loss then port down: lane %0d took %0d abort pulses while the faults held", lane_list2[i],
                               abort_cycles[lane_list2[i]].size()));
        hold_release = 0;
        wait_idle(200);
        check_state(1, 2, 16'h6262, 3'd4, 5'd16, "port down after the loss of a running lane");
        check_state(1, 4, 16'h6464, 3'd4, 5'd18, "port down after the loss of an ended lane");
        check_state(1, 6, 16'h6666, 3'd4, 5'd16, "port down in the cycle of the loss");
        check_credits("port down after a link loss");
        lane_bytes[2]   = {};
        expect_bytes[2] = {};
        lane_bytes[6]   = {};
        expect_bytes[6] = {};
        check_lane_bytes(4);
        port_down = '0;
        epoch1 = epoch1 + 1;
        link_epoch[15:8] = epoch1;
        link_lost[1] = 1'b0;
        clear_returns(1);
        for (int l = 0; l < 8; l++)
            charged[1][l] = 0;
        repeat (10) @(negedge clk);

        // A lane whose release report is in takes no abort. Lane 5 ends in error while its
        // last DATA frame is held at the link source, so its end marker, and with it the
        // release grant, waits while the port goes down.
        begin
            int releases, aborts;
            releases = lane_releases[5];
            aborts = lane_aborts[5];
            error_at[5] = 30;
            lane_stall = 100;
            make_desc(desc, 0, 0, -1);
            send_frame(0, 2, 5, 16'h6565, desc, epoch0);
            send_data(0, 5, 16'h6565, 200, epoch0, 0);
            send_data(0, 5, 16'h6565, 400, epoch0, 0);
            while (src[0].size() > 20)
                @(posedge clk);
            src_hold[0] = 1'b1;
            lane_stall = 30;
            while (lane_releases[5] == releases)
                @(negedge clk);
            repeat (8) @(negedge clk);
            check_lane_status(5, 1, 0, 1, 0, 16'h6565, "release report waits for the end marker");
            port_down[0] = 1'b1;
            repeat (40) @(negedge clk);
            if (lane_aborts[5] != aborts)
                fail($sformatf("port down after the release report: lane 5 took %0d abort pulses", lane_aborts[5] - aborts));
            src_hold[0] = 1'b0;
            wait_idle(200);
            port_down[0] = 1'b0;
            if (lane_aborts[5] != aborts)
                fail($sformatf("port down after the release report: lane 5 took %0d abort pulses", lane_aborts[5] - aborts));
        end
        error_at[5] = -1;
        check_state(0, 5, 16'h6565, 3'd3, 5'd6, "port down after the release report");
        check_credits("port down after the release report");
        lane_bytes[5]   = {};
        expect_bytes[5] = {};
        check_task_errors("end");

        if (errors == 0)
            $display("PASS tb_task_mgr");
        else
            $display("FAIL tb_task_mgr: %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL tb_task_mgr: time-out");
        $finish;
    end

endmodule
