module udp_mac #(
    parameter int LANES   = 8,
    parameter int PORT_ID = 0
) (
    input  logic                 clk_tx,
    input  logic                 rst_tx,

    input  logic [LANES-1:0]     rd_desc_valid,
    input  logic [LANES*2-1:0]   lane_port,
    output logic [LANES-1:0]     rd_desc_pop,
    output logic [LANES-1:0]     rd_data_pop,
    output logic [LANES-1:0]     lane_own,
    output logic [3:0]           lane_index,
    input  logic [LANES*32-1:0]  lane_stream,

    input  logic [47:0]          station_mac,
    input  logic [31:0]          card_ip,
    input  logic                 port_down,

    input  logic                 pause_valid,
    input  logic [15:0]          pause_quanta,
    input  logic                 arp_valid,
    input  logic [47:0]          arp_mac,
    input  logic [31:0]          arp_ip,
    output logic                 arp_done,

    output logic [7:0]           tx_data,
    output logic                 tx_en,

    output logic [31:0]          frames_sent,
    output logic [47:0]          bytes_sent,
    output logic [31:0]          arp_sent
);

    localparam int LANE_BITS  = $clog2(LANES);
    localparam int WORDS_LOG2 = 9;

    // Staging memory, two buffers of 512 words, kept as two 16-bit halves so that each half
    // fits one 1024 x 18 block RAM. The sender never reads the buffer being written, so no
    // read-during-write bypass is built and nothing follows the block RAM outputs.
    (* no_rw_check *) logic [15:0] stage_low [2**(WORDS_LOG2+1)];
    (* no_rw_check *) logic [15:0] stage_high [2**(WORDS_LOG2+1)];
    logic        ram_we;
    logic [WORDS_LOG2:0] ram_waddr;
    logic [31:0] ram_wdata;
    logic [WORDS_LOG2:0] ram_raddr;
    logic [31:0] ram_q;
    logic [31:0] ram_out;

    always_ff @(posedge clk_tx) begin
        if (ram_we) begin
            stage_low[ram_waddr]  <= ram_wdata[15:0];
            stage_high[ram_waddr] <= ram_wdata[31:16];
        end
        ram_q   <= {stage_high[ram_raddr], stage_low[ram_raddr]};
        ram_out <= ram_q;
    end

    // per-buffer frame records
    logic [1:0]  buf_full;
    logic [10:0] rec_bytes [2];
    logic [25:0] rec_sum [2];
    logic [47:0] rec_mac [2];
    logic [31:0] rec_ip [2];
    logic [15:0] rec_dst_port [2];
    logic [15:0] rec_src_port [2];
    logic        buf_release;
    logic        send_buf;

    typedef enum logic [2:0] {
        STAGE_PICK,
        STAGE_READ,
        STAGE_SUM,
        STAGE_CLOSE,
        STAGE_SETTLE,
        STAGE_SETTLE2
    } stage_state_t;

    // eligible lanes and the round-robin choice, both registered
    stage_state_t         stage_state;
    logic [LANES-1:0]     eligible;
    logic [LANE_BITS-1:0] last_lane;
    logic [LANES-1:0]     above;
    logic [LANES-1:0]     waiting;
    logic [LANE_BITS-1:0] choice;
    logic                 choice_valid;
    logic                 lane_valid;

    function automatic logic [LANE_BITS-1:0] first_set(input logic [LANES-1:0] mask);
        first_set = '0;
        for (int l = LANES - 1; l >= 0; l--)
            if (mask[l])
                first_set = LANE_BITS'(l);
    endfunction

    // A lane popped here still looks eligible for one cycle, so it is masked in that cycle.
    // The choice takes two more stages, covered by STAGE_SETTLE and STAGE_SETTLE2.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            eligible     <= '0;
            above        <= '0;
            waiting      <= '0;
            choice       <= '0;
            choice_valid <= 1'b0;
            lane_valid   <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                eligible[l] <= rd_desc_valid[l] && lane_port[2*l +: 2] == 2'(PORT_ID) && !rd_desc_pop[l];
                above[l]    <= eligible[l] && LANE_BITS'(l) > last_lane;
            end
            waiting      <= eligible;
            choice       <= above != '0 ? first_set(above) : first_set(waiting);
            choice_valid <= waiting != '0;
            lane_valid   <= |(lane_own & rd_desc_valid);
        end
    end

    // staging: descriptor words 0..7 and then the row data come in on the lane stream
    logic                  stage_buf;
    logic [3:0]            beat;
    logic [WORDS_LOG2-1:0] write_word;
    logic [8:0]            pops_left;
    logic                  pop_more;
    logic [1:0]            tail_bytes;
    logic                  pop;
    logic                  pop_last;
    logic [1:0]            take;
    logic [1:0]            take_last;
    logic [25:0]           stage_sum;
    logic                  sum_valid;
    logic [31:0]           sum_word;
    logic [31:0]           stream_or;
    logic [31:0]           stream_word;
    logic [10:0]           desc_bytes;
    logic [47:0]           desc_mac;
    logic [31:0]           desc_ip;
    logic [15:0]           desc_dst_port;
    logic [15:0]           desc_src_port;
    logic [1:0]            drain;
    logic                  port_ready;
    logic                  header_take;

    assign port_ready  = !port_down && !buf_full[stage_buf];
    assign header_take = stage_state == STAGE_READ && beat >= 4'd3 && beat <= 4'd6;

    always_comb begin
        stream_or = '0;
        for (int l = 0; l < LANES; l++)
            if (lane_own[l])
                stream_or = stream_or | lane_stream[32*l +: 32];
    end

    assign rd_desc_pop = stage_state == STAGE_CLOSE ? lane_own : '0;

    // bytes past the end of the last word are zeroed, so the checksum and padding see zeros
    function automatic logic [31:0] keep_bytes(input logic [31:0] word, input logic [1:0] bytes);
        case (bytes)
            2'd1:    return {24'b0, word[7:0]};
            2'd2:    return {16'b0, word[15:0]};
            2'd3:    return {8'b0, word[23:0]};
            default: return word;
        endcase
    endfunction

    // Descriptor word k reaches stream_word three cycles after lane_index is set to k, at
    // beat k + 3. Data pops start at beat 9 and each popped word follows two cycles later.
    always_ff @(posedge clk_tx) begin
        stream_word <= stream_or;
        ram_wdata   <= take_last[1] ? keep_bytes(stream_word, tail_bytes) : stream_word;
        sum_word    <= ram_wdata;
        if (stage_state == STAGE_READ) begin
            if (beat == 4'd6)
                desc_bytes <= stream_word[26:16];
            if (beat == 4'd7)
                desc_mac[31:0] <= stream_word;
            if (beat == 4'd8)
                {desc_ip[15:0], desc_mac[47:32]} <= stream_word;
            if (beat == 4'd9)
                {desc_dst_port, desc_ip[31:16]} <= stream_word;
            if (beat == 4'd10)
                desc_src_port <= stream_word[15:0];
        end
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            stage_state <= STAGE_PICK;
            stage_buf   <= 1'b0;
            lane_own    <= '0;
            lane_index  <= '0;
            last_lane   <= LANE_BITS'(LANES - 1);
            beat        <= '0;
            write_word  <= '0;
            pops_left   <= '0;
            pop_more    <= 1'b0;
            tail_bytes  <= '0;
            pop         <= 1'b0;
            pop_last    <= 1'b0;
            rd_data_pop <= '0;
            take        <= '0;
            take_last   <= '0;
            ram_we      <= 1'b0;
            ram_waddr   <= '0;
            sum_valid   <= 1'b0;
            stage_sum   <= '0;
            drain       <= '0;
        end else begin
            pop         <= 1'b0;
            pop_last    <= 1'b0;
            rd_data_pop <= '0;
            take        <= {take[0], pop};
            take_last   <= {take_last[0], pop_last};
            ram_we      <= header_take || take[1];
            ram_waddr   <= {stage_buf, write_word};
            if (header_take || take[1])
                write_word <= write_word + 1'b1;
            sum_valid   <= ram_we;
            if (sum_valid)
                stage_sum <= stage_sum + 26'({sum_word[7:0], sum_word[15:8]})
                                       + 26'({sum_word[23:16], sum_word[31:24]});

            case (stage_state)
                STAGE_PICK: begin
                    beat       <= '0;
                    pop_more   <= 1'b0;
                    write_word <= '0;
                    stage_sum  <= '0;
                    // after an abandoned lane the write and sum pipeline drains first
                    if (port_ready && choice_valid && !pop && take == 2'b00 && !ram_we && !sum_valid) begin
                        lane_own    <= LANES'(1) << choice;
                        lane_index  <= '0;
                        last_lane   <= choice;
                        stage_state <= STAGE_READ;
                    end
                end
                STAGE_READ: begin
                    if (beat != 4'd15)
                        beat <= beat + 1'b1;
                    if (lane_index != 4'd8)
                        lane_index <= lane_index + 1'b1;
                    if (beat == 4'd6) begin
                        pops_left  <= 9'((stream_word[26:16] + 11'd3) >> 2);
                        pop_more   <= stream_word[26:16] != 11'd0;
                        tail_bytes <= stream_word[17:16];
                    end
                    if (beat >= 4'd8 && pop_more) begin
                        pop         <= 1'b1;
                        rd_data_pop <= lane_own;
                        pops_left   <= pops_left - 1'b1;
                        pop_more    <= pops_left != 9'd1;
                        pop_last    <= pops_left == 9'd1;
                    end
                    if (beat >= 4'd1 && !lane_valid) begin
                        lane_own    <= '0;
                        pop_more    <= 1'b0;
                        stage_state <= STAGE_SETTLE;
                    end else if (beat >= 4'd11 && !pop_more && !pop && take == 2'b00) begin
                        drain       <= '0;
                        stage_state <= STAGE_SUM;
                    end
                end
                STAGE_SUM: begin
                    drain <= drain + 1'b1;
                    if (drain == 2'd3)
                        stage_state <= STAGE_CLOSE;
                end
                STAGE_CLOSE: begin
                    lane_own    <= '0;
                    stage_state <= STAGE_SETTLE;
                    if (lane_valid)
                        stage_buf <= ~stage_buf;
                end
                STAGE_SETTLE:
                    stage_state <= STAGE_SETTLE2;
                default:
                    stage_state <= STAGE_PICK;
            endcase
        end
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            buf_full <= '0;
        end else begin
            if (stage_state == STAGE_CLOSE && lane_valid)
                buf_full[stage_buf] <= 1'b1;
            if (buf_release)
                buf_full[send_buf] <= 1'b0;
        end
    end

    // the record strobe is decoded a cycle early, so the wide record enables come from flops
    logic [1:0] record_write;

    always_ff @(posedge clk_tx) begin
        record_write[0] <= stage_state == STAGE_SUM && drain == 2'd3 && !stage_buf;
        record_write[1] <= stage_state == STAGE_SUM && drain == 2'd3 && stage_buf;
    end

    for (genvar b = 0; b < 2; b++) begin : g_record
        always_ff @(posedge clk_tx) begin
            if (record_write[b]) begin
                rec_bytes[b]    <= desc_bytes;
                rec_sum[b]      <= stage_sum;
                rec_mac[b]      <= desc_mac;
                rec_ip[b]       <= desc_ip;
                rec_dst_port[b] <= desc_dst_port;
                rec_src_port[b] <= desc_src_port;
            end
        end
    end

    // pause timer in quanta of 512 bit times (64 cycles of clk_tx), cleared while the port is down
    logic [15:0] pause_count;
    logic [5:0]  pause_slot;
    logic        paused;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            pause_count <= '0;
            pause_slot  <= '0;
        end else if (port_down) begin
            pause_count <= '0;
            pause_slot  <= '0;
        end else if (pause_valid) begin
            pause_count <= pause_quanta;
            pause_slot  <= '0;
        end else if (pause_count != 0) begin
            pause_slot <= pause_slot + 1'b1;
            if (pause_slot == 6'd63)
                pause_count <= pause_count - 1'b1;
        end
    end

    // paused follows the timer one cycle late, which only lengthens a pause by 8 ns
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            paused <= 1'b0;
        else
            paused <= pause_count != 0;
    end

    // sending: preamble, headers, staged payload, padding, fcs, gap
    typedef enum logic [3:0] {
        SEND_IDLE,
        SEND_SUM,
        SEND_SUM2,
        SEND_SUM3,
        SEND_FOLD,
        SEND_FOLD2,
        SEND_BUILD,
        SEND_PREAMBLE,
        SEND_HEADER,
        SEND_PAYLOAD,
        SEND_PAD,
        SEND_FCS,
        SEND_GAP
    } send_state_t;

    send_state_t  send_state;
    logic         send_arp;
    logic [15:0]  ident;
    logic [10:0]  payload_bytes;
    logic [15:0]  ip_length;
    logic [15:0]  udp_length;
    logic [17:0]  ip_base;
    logic [27:0]  udp_base;
    logic [17:0]  ip_part [3];
    logic [17:0]  address_part;
    logic [27:0]  udp_part [2];
    logic [19:0]  ip_sum;
    logic [27:0]  udp_sum;
    logic [17:0]  ip_last;
    logic [19:0]  ip_total;
    logic [27:0]  udp_total;
    logic [16:0]  ip_once;
    logic [16:0]  udp_once;
    logic [15:0]  ip_check;
    logic [15:0]  udp_check;
    logic [335:0] header;
    logic [31:0]  word;
    logic [10:0]  send_count;
    logic [10:0]  frame_bytes;
    logic [31:0]  crc;
    logic [31:0]  crc_next;
    logic [7:0]   out_byte;
    logic         out_en;
    logic         out_crc;
    logic         out_fcs;
    logic [7:0]   line_byte;
    logic         line_en;
    logic         line_crc;
    logic         line_fcs;
    logic [1:0]   line_index;

    function automatic logic [15:0] swap(input logic [15:0] value);
        return {value[7:0], value[15:8]};
    endfunction

    function automatic logic [47:0] octets(input logic [47:0] address);
        return {address[7:0], address[15:8], address[23:16], address[31:24], address[39:32], address[47:40]};
    endfunction

    function automatic logic [31:0] ip_octets(input logic [31:0] ip);
        return {ip[7:0], ip[15:8], ip[23:16], ip[31:24]};
    endfunction

    always_comb begin
        out_byte = 8'h00;
        out_en   = 1'b0;
        out_crc  = 1'b0;
        out_fcs  = 1'b0;
        case (send_state)
            SEND_PREAMBLE: begin
                out_byte = send_count == 11'd7 ? 8'hD5 : 8'h55;
                out_en   = 1'b1;
            end
            SEND_HEADER: begin
                out_byte = header[7:0];
                out_en   = 1'b1;
                out_crc  = 1'b1;
            end
            SEND_PAYLOAD: begin
                out_byte = word[7:0];
                out_en   = 1'b1;
                out_crc  = 1'b1;
            end
            SEND_PAD: begin
                out_en  = 1'b1;
                out_crc = 1'b1;
            end
            SEND_FCS: begin
                out_en  = 1'b1;
                out_fcs = 1'b1;
            end
            default: ;
        endcase
    end

    // one register stage before the crc, and the fcs bytes are put in after it
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            line_byte  <= '0;
            line_en    <= 1'b0;
            line_crc   <= 1'b0;
            line_fcs   <= 1'b0;
            line_index <= '0;
            crc        <= '1;
            tx_data    <= '0;
            tx_en      <= 1'b0;
        end else begin
            line_byte  <= out_byte;
            line_en    <= out_en;
            line_crc   <= out_crc;
            line_fcs   <= out_fcs;
            line_index <= send_count[1:0];
            if (send_state == SEND_BUILD)
                crc <= '1;
            else if (line_crc)
                crc <= crc_next;
            tx_data <= line_fcs ? ~crc[8*line_index +: 8] : line_byte;
            tx_en   <= line_en;
        end
    end

    crc32_step #(.BYTES(1)) fcs_step (
        .crc_in      (crc),
        .data        (line_byte),
        .valid_bytes (1'b1),
        .crc_out     (crc_next)
    );

    // Checksums in short adder stages. The staged record of send_buf and the identification
    // hold still from SEND_IDLE to the end of the frame, so the stages run without enables.
    logic [10:0] send_bytes;
    logic [25:0] send_sum;
    logic [47:0] send_mac;
    logic [31:0] send_ip;
    logic [15:0] send_dst_port;
    logic [15:0] send_src_port;

    always_ff @(posedge clk_tx) begin
        send_bytes    <= rec_bytes[send_buf];
        send_sum      <= rec_sum[send_buf];
        send_mac      <= rec_mac[send_buf];
        send_ip       <= rec_ip[send_buf];
        send_dst_port <= rec_dst_port[send_buf];
        send_src_port <= rec_src_port[send_buf];

        payload_bytes <= send_bytes + 11'd16;
        ip_length     <= 16'(send_bytes) + 16'd44;
        udp_length    <= 16'(send_bytes) + 16'd24;
        ip_base       <= 18'(send_bytes) + 18'h0C53D;
        udp_base      <= 28'({send_bytes, 1'b0}) + 28'd65;

        ip_part[0]    <= ip_base + 18'(ident);
        ip_part[1]    <= 18'(card_ip[31:16]) + 18'(card_ip[15:0]);
        ip_part[2]    <= 18'(swap(send_ip[15:0])) + 18'(swap(send_ip[31:16]));
        udp_part[0]   <= 28'(send_sum) + udp_base;
        udp_part[1]   <= 28'(send_src_port) + 28'(send_dst_port);

        ip_sum        <= 20'(ip_part[0]) + 20'(ip_part[1]);
        udp_sum       <= udp_part[0] + udp_part[1];
        address_part  <= ip_part[1] + ip_part[2];
        ip_last       <= ip_part[2];

        ip_total      <= ip_sum + 20'(ip_last);
        udp_total     <= udp_sum + 28'(address_part);

        ip_once       <= 17'(ip_total[15:0]) + 17'(ip_total[19:16]);
        udp_once      <= 17'(udp_total[15:0]) + 17'(udp_total[27:16]);

        ip_check      <= ~(ip_once[15:0] + 16'(ip_once[16]));
        udp_check     <= ~(udp_once[15:0] + 16'(udp_once[16]));
    end

    logic [335:0] arp_header;
    logic [335:0] udp_header;
    logic [10:0]  payload_end;
    logic [10:0]  pad_end;
    logic         no_pad;
    logic         at_header_end;
    logic         at_payload_end;
    logic         at_pad_end;
    logic         frame_done;
    logic         reply_done;
    logic         at_preamble_end;
    logic         at_fcs_end;

    assign arp_header = {
        arp_ip, arp_mac,
        ip_octets(card_ip), octets(station_mac),
        16'h0200, 8'h04, 8'h06, 16'h0008, 16'h0100,
        16'h0608,
        octets(station_mac),
        arp_mac
    };

    assign udp_header = {
        udp_check == 16'h0000 ? 16'hFFFF : swap(udp_check), swap(udp_length),
        swap(send_dst_port), swap(send_src_port),
        send_ip,
        ip_octets(card_ip),
        swap(ip_check), 8'h11, 8'h40, 16'h0040,
        swap(ident), swap(ip_length), 8'h00, 8'h45,
        16'h0008,
        octets(station_mac),
        send_mac
    };

    // The header is loaded in the last preamble cycle and the payload word in the cycle
    // after its read. Both strobes come straight from flops, because each drives a wide
    // register, and both registers shift in every other cycle.
    logic header_load;
    logic word_load;

    always_ff @(posedge clk_tx) begin
        header_load <= send_state == SEND_PREAMBLE && send_count == 11'd6;
        word_load   <= send_state == SEND_HEADER && send_count == 11'd40
                    || send_state == SEND_PAYLOAD && send_count[1:0] == 2'd0;
        header      <= header_load ? (send_arp ? arp_header : udp_header) : header >> 8;
        word        <= word_load ? ram_out : word >> 8;
        at_preamble_end <= send_count == 11'd6;
        at_fcs_end      <= send_count == 11'd2;
        at_header_end   <= send_count == 11'd40;
        frame_done      <= send_state == SEND_GAP && send_count == 11'd10 && !send_arp;
        reply_done      <= send_state == SEND_GAP && send_count == 11'd10 && send_arp;
        at_payload_end  <= send_count == payload_end;
        at_pad_end      <= send_count == pad_end;
    end

    assign buf_release = frame_done || send_state == SEND_IDLE && buf_full[send_buf] && port_down;
    assign arp_done    = reply_done || send_state == SEND_IDLE && arp_valid && port_down;

    // counters and the identification step on their own registered strobes
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            ident       <= '0;
            frames_sent <= '0;
            bytes_sent  <= '0;
            arp_sent    <= '0;
        end else begin
            if (frame_done) begin
                frames_sent <= frames_sent + 1'b1;
                bytes_sent  <= bytes_sent + 48'(frame_bytes);
                ident       <= ident + 1'b1;
            end
            if (reply_done)
                arp_sent <= arp_sent + 1'b1;
        end
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            send_state    <= SEND_IDLE;
            send_arp      <= 1'b0;
            send_buf      <= 1'b0;
            send_count    <= '0;
            frame_bytes   <= '0;
            payload_end   <= '0;
            pad_end       <= '0;
            no_pad        <= 1'b0;
            ram_raddr     <= '0;
        end else begin
            send_count <= send_count + 1'b1;

            case (send_state)
                // a pending ARP reply goes ahead of the next datagram, and a down port drops it
                SEND_IDLE: begin
                    send_count <= '0;
                    if (port_down) begin
                        if (buf_full[send_buf])
                            send_buf <= ~send_buf;
                    end else if (arp_valid) begin
                        send_arp   <= 1'b1;
                        send_state <= SEND_BUILD;
                    end else if (buf_full[send_buf]) begin
                        send_arp   <= 1'b0;
                        ram_raddr  <= {send_buf, 9'd0};
                        send_state <= SEND_SUM;
                    end
                end
                // the checksum pipeline below settles while these states pass
                SEND_SUM:   send_state <= SEND_SUM2;
                SEND_SUM2:  send_state <= SEND_SUM3;
                SEND_SUM3:  send_state <= SEND_FOLD;
                SEND_FOLD:  send_state <= SEND_FOLD2;
                SEND_FOLD2: send_state <= SEND_BUILD;
                // the header is loaded again every cycle while a pause holds the frame back
                SEND_BUILD: begin
                    if (send_arp) begin
                        frame_bytes <= 11'd64;
                        payload_end <= 11'd40;
                        pad_end     <= 11'd58;
                        no_pad      <= 1'b0;
                    end else begin
                        frame_bytes <= payload_bytes < 11'd18 ? 11'd64 : payload_bytes + 11'd46;
                        payload_end <= payload_bytes + 11'd40;
                        pad_end     <= 11'd58;
                        no_pad      <= payload_bytes >= 11'd18;
                    end
                    send_count <= '0;
                    if (port_down)
                        send_state <= SEND_IDLE;
                    else if (!paused)
                        send_state <= SEND_PREAMBLE;
                end
                SEND_PREAMBLE:
                    if (at_preamble_end) begin
                        send_count <= '0;
                        send_state <= SEND_HEADER;
                    end
                SEND_HEADER:
                    if (at_header_end) begin
                        ram_raddr <= ram_raddr + 1'b1;
                        if (send_arp)
                            send_state <= SEND_PAD;
                        else
                            send_state <= SEND_PAYLOAD;
                    end
                SEND_PAYLOAD: begin
                    if (send_count[1:0] == 2'd1)
                        ram_raddr <= ram_raddr + 1'b1;
                    if (at_payload_end) begin
                        if (no_pad) begin
                            send_count <= '0;
                            send_state <= SEND_FCS;
                        end else begin
                            send_state <= SEND_PAD;
                        end
                    end
                end
                SEND_PAD:
                    if (at_pad_end) begin
                        send_count <= '0;
                        send_state <= SEND_FCS;
                    end
                SEND_FCS: begin
                    if (at_fcs_end) begin
                        send_count <= '0;
                        send_state <= SEND_GAP;
                    end
                end
                default:
                    if (frame_done || reply_done) begin
                        if (frame_done)
                            send_buf <= ~send_buf;
                        send_arp   <= 1'b0;
                        send_state <= SEND_IDLE;
                    end
            endcase
        end
    end

endmodule
