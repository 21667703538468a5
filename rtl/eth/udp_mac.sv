module udp_mac #(
    parameter int LANE_BITS = 3
) (
    input  logic                 clk_tx,
    input  logic                 rst_tx,

    output logic                 stage_ready,
    input  logic                 stage_we,
    input  logic [8:0]           stage_word,
    input  logic [31:0]          stage_data,
    input  logic                 stage_close,
    input  logic [47:0]          desc_mac,
    input  logic [31:0]          desc_ip,
    input  logic [31:0]          desc_ports,
    input  logic [11:0]          desc_ip_length,
    input  logic [11:0]          desc_udp_length,
    input  logic [10:0]          desc_payload_end,
    input  logic [10:0]          desc_frame_bytes,
    input  logic                 desc_no_pad,
    input  logic [16:0]          desc_ip_sum,
    input  logic [16:0]          desc_udp_sum,
    input  logic [LANE_BITS-1:0] desc_lane,
    output logic [2**LANE_BITS-1:0] held_lanes,

    input  logic [47:0]          station_mac,
    input  logic [31:0]          card_ip,
    input  logic [15:0]          card_sum,
    input  logic                 port_down,

    input  logic                 pause_valid,
    input  logic [15:0]          pause_quanta,
    input  logic                 arp_valid,
    input  logic [47:0]          arp_mac,
    input  logic [31:0]          arp_ip,
    output logic                 arp_done,

    output logic [7:0]           tx_data,
    output logic                 tx_en,

    output logic                 sent_toggle,
    output logic [10:0]          sent_bytes,
    output logic                 reply_toggle
);

    localparam int WORDS_LOG2 = 9;

    // Staging memory, two buffers of 512 words, kept as two 16-bit halves so that each half
    // fits one 1024 x 18 block RAM. The sender never reads the buffer being written, so no
    // read-during-write bypass is built and nothing follows the block RAM outputs.
    (* no_rw_check *) logic [15:0] stage_low [2**(WORDS_LOG2+1)];
    (* no_rw_check *) logic [15:0] stage_high [2**(WORDS_LOG2+1)];
    logic        stage_buf;
    logic [WORDS_LOG2:0] ram_raddr;
    logic [31:0] ram_q;
    logic [31:0] ram_out;

    // The block RAMs can be placed far from both the stager and the sender, so the write
    // port passes two registers and the read address one on the way. A write then lands two
    // cycles later, still before the datagram's close, which comes four cycles after the
    // last write from the stager. The sender needs no change, because it loads the payload
    // word in the last cycle that ram_out holds it. The write registers load only on the
    // port's own write enable, so that synthesis keeps one set per port instead of sharing
    // the stager's data among the four ports' block RAMs.
    logic                write_we;
    logic [WORDS_LOG2:0] write_address;
    logic [31:0]         write_data;
    logic                ram_we;
    logic [WORDS_LOG2:0] ram_waddr;
    logic [31:0]         ram_wdata;
    logic [WORDS_LOG2:0] read_address;

    always_ff @(posedge clk_tx) begin
        write_we     <= stage_we;
        ram_we       <= write_we;
        read_address <= ram_raddr;
        if (stage_we) begin
            write_address <= {stage_buf, stage_word};
            write_data    <= stage_data;
        end
        if (write_we) begin
            ram_waddr <= write_address;
            ram_wdata <= write_data;
        end

        if (ram_we) begin
            stage_low[ram_waddr]  <= ram_wdata[15:0];
            stage_high[ram_waddr] <= ram_wdata[31:16];
        end
        ram_q   <= {stage_high[read_address], stage_low[read_address]};
        ram_out <= ram_q;
    end

    // The record of the last closed buffer waits in record_* until the sender copies it,
    // and the port takes no new datagram before that, so one waiting record is enough.
    logic [1:0]  buf_full;
    logic        record_full;
    logic        record_take;
    logic        send_loaded;
    logic        buf_release;
    logic        buf_drop;
    logic        buf_doomed;
    logic        send_buf;

    logic [47:0] record_mac;
    logic [31:0] record_ip;
    logic [31:0] record_ports;
    logic [11:0] record_ip_length;
    logic [11:0] record_udp_length;
    logic [10:0] record_payload_end;
    logic [10:0] record_frame_bytes;
    logic        record_no_pad;
    logic [16:0] record_ip_sum;
    logic [16:0] record_udp_sum;

    always_ff @(posedge clk_tx) begin
        if (stage_close) begin
            record_mac         <= desc_mac;
            record_ip          <= desc_ip;
            record_ports       <= desc_ports;
            record_ip_length   <= desc_ip_length;
            record_udp_length  <= desc_udp_length;
            record_payload_end <= desc_payload_end;
            record_frame_bytes <= desc_frame_bytes;
            record_no_pad      <= desc_no_pad;
            record_ip_sum      <= desc_ip_sum;
            record_udp_sum     <= desc_udp_sum;
        end
    end

    // Buffers are closed and sent in turn, so the pending record always belongs to the
    // oldest full buffer whose record the sender does not hold yet. The readiness leaves
    // from a flop, because the stager that reads it sits far from the port, and the stager
    // masks a port for the cycles after its own close, which this flop does not show yet.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            stage_buf   <= 1'b0;
            buf_full    <= '0;
            record_full <= 1'b0;
            record_take <= 1'b0;
            send_loaded <= 1'b0;
            stage_ready <= 1'b0;
        end else begin
            stage_ready <= !port_down && !buf_full[stage_buf] && !record_full;
            if (stage_close) begin
                stage_buf           <= ~stage_buf;
                buf_full[stage_buf] <= 1'b1;
                record_full         <= 1'b1;
            end
            if (buf_release)
                buf_full[send_buf] <= 1'b0;
            record_take <= record_full && !send_loaded && !record_take;
            if (record_take) begin
                record_full <= 1'b0;
                send_loaded <= 1'b1;
            end
            if (buf_release)
                send_loaded <= 1'b0;
        end
    end

    // A buffer that is loaded or waits while the port is down belongs to a task that the
    // port-down aborts, because a lane is released only once its datagrams have been sent.
    // It is dropped at its turn, at once while the port is still down.
    logic [LANE_BITS-1:0] held_lane [2];
    logic [1:0]           held_down;

    always_ff @(posedge clk_tx) begin
        if (stage_close)
            held_lane[stage_buf] <= desc_lane;
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            held_down <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (stage_close && stage_buf == 1'(b))
                    held_down[b] <= port_down;
                else if (port_down && buf_full[b])
                    held_down[b] <= 1'b1;
            end
        end
    end

    // lanes with a datagram in either buffer
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            held_lanes <= '0;
        end else begin
            for (int l = 0; l < 2**LANE_BITS; l++)
                held_lanes[l] <= buf_full[0] && held_lane[0] == LANE_BITS'(l)
                              || buf_full[1] && held_lane[1] == LANE_BITS'(l);
        end
    end

`ifndef SYNTHESIS
    // checks of the stager's copy of the readiness
    always_ff @(posedge clk_tx) begin
        if (stage_we && buf_full[stage_buf])
            $fatal(1, "udp_mac %m: a word was staged into a buffer that waits to be sent");
        if (stage_close && record_full)
            $fatal(1, "udp_mac %m: a buffer was closed while the last record still waited");
    end
`endif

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
        SEND_BUILD,
        SEND_PREAMBLE,
        SEND_HEADER,
        SEND_PAYLOAD,
        SEND_PAD,
        SEND_FCS,
        SEND_GAP
    } send_state_t;

    send_state_t send_state;
    logic        raddr_start;
    logic        raddr_step;
    logic        send_arp;
    logic [7:0]  header_byte;
    logic [31:0] word;
    logic [10:0] send_count;
    logic [31:0] crc;
    logic [31:0] crc_next;
    logic [7:0]  out_byte;
    logic        out_en;
    logic        out_crc;
    logic        out_fcs;
    logic [7:0]  line_byte;
    logic        line_en;
    logic        line_crc;
    logic        line_fcs;
    logic [1:0]  line_index;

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
                out_byte = header_byte;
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

    // the record is copied once per buffer
    logic [47:0] send_mac;
    logic [31:0] send_ip;
    logic [31:0] send_ports;
    logic [11:0] send_ip_length;
    logic [11:0] send_udp_length;
    logic [10:0] send_payload_end;
    logic [10:0] send_frame_bytes;
    logic        send_no_pad;
    logic [16:0] send_ip_sum;
    logic [16:0] send_udp_sum;

    always_ff @(posedge clk_tx) begin
        if (record_take) begin
            send_mac         <= record_mac;
            send_ip          <= record_ip;
            send_ports       <= record_ports;
            send_ip_length   <= record_ip_length;
            send_udp_length  <= record_udp_length;
            send_payload_end <= record_payload_end;
            send_frame_bytes <= record_frame_bytes;
            send_no_pad      <= record_no_pad;
            send_ip_sum      <= record_ip_sum;
            send_udp_sum     <= record_udp_sum;
        end
    end

    // The station MAC, the card IP and its half sum are taken once per frame, in the last
    // preamble cycle. They change only at an enable of the port, while it is down.
    logic        header_load;
    logic        header_udp;
    logic        header_arp;
    logic [15:0] frame_card_sum;
    logic [15:0] identification;

    always_ff @(posedge clk_tx) begin
        if (header_load)
            frame_card_sum <= card_sum;
    end

    // One end-around adder finishes both checksums during the first header bytes. The IP
    // sum takes the staged part, the identification and the card IP, the UDP sum the staged
    // part and the card IP. A 17-bit staged part enters its bit 16 as the carry, which is free
    // because the sum was cleared in the step before. Two zero steps fold each sum.
    logic [11:0] check_step;
    logic        card_step;
    logic [16:0] check_sum;
    logic [15:0] check_term;
    logic        check_carry;
    logic [15:0] ip_folded;
    logic [15:0] udp_folded;
    logic        ip_insert;
    logic        udp_insert;

    always_comb begin
        check_term  = 16'h0000;
        check_carry = check_sum[16];
        if (check_step[1]) begin
            check_term  = send_ip_sum[15:0];
            check_carry = send_ip_sum[16];
        end
        if (check_step[2])
            check_term = identification;
        if (card_step)
            check_term = frame_card_sum;
        if (check_step[7]) begin
            check_term  = send_udp_sum[15:0];
            check_carry = send_udp_sum[16];
        end
    end

    always_ff @(posedge clk_tx) begin
        check_step <= {check_step[10:0], header_load};
        card_step  <= check_step[2] || check_step[7];
        if (check_step[0] || check_step[6])
            check_sum <= '0;
        else
            check_sum <= 17'(check_sum[15:0]) + 17'(check_term) + 17'(check_carry);
        if (check_step[6])
            ip_folded <= check_sum[15:0];
        // a computed UDP checksum of 0 goes out as 0xFFFF
        if (check_step[11])
            udp_folded <= &check_sum[15:0] ? 16'h0000 : check_sum[15:0];
        ip_insert  <= check_step[6] && !send_arp;
        udp_insert <= check_step[11] && !send_arp;
    end

    // The header is loaded whole in the last preamble cycle and leaves from the low byte,
    // one byte a cycle. The checksums are folded only after the load, so each is written in
    // the cycle after its fold, at the place its bytes have reached by then. IP bytes 24 and
    // 25 go into bytes 16 and 17 eight cycles after header_load, and UDP bytes 40 and 41 into
    // bytes 27 and 28 thirteen cycles after it.
    logic [335:0] arp_header;
    logic [335:0] udp_header;
    logic [335:0] header_shift;

    assign arp_header = {
        arp_ip, arp_mac,
        ip_octets(card_ip), octets(station_mac),
        16'h0200, 8'h04, 8'h06, 16'h0008, 16'h0100,
        16'h0608,
        octets(station_mac),
        arp_mac
    };

    assign udp_header = {
        16'h0000, swap(16'(send_udp_length)),
        send_ports,
        send_ip,
        ip_octets(card_ip),
        16'h0000, 8'h11, 8'h40, 16'h0040,
        swap(identification), swap(16'(send_ip_length)), 8'h00, 8'h45,
        16'h0008,
        octets(station_mac),
        send_mac
    };

    always_ff @(posedge clk_tx) begin
        if (header_udp)
            header_shift <= udp_header;
        else if (header_arp)
            header_shift <= arp_header;
        else
            header_shift <= {8'h00, header_shift[335:8]};
        if (ip_insert)
            header_shift[8*16 +: 16] <= ~swap(ip_folded);
        if (udp_insert)
            header_shift[8*27 +: 16] <= ~swap(udp_folded);
    end

    assign header_byte = header_shift[7:0];

    logic frame_done;
    logic reply_done;
    logic at_preamble_end;
    logic at_fcs_end;
    logic at_header_end;
    logic at_payload_end;
    logic at_pad_end;

    // The strobes come straight from flops, because each drives a wide fan-out.
    always_ff @(posedge clk_tx) begin
        header_load <= send_state == SEND_PREAMBLE && send_count == 11'd6;
        header_udp  <= send_state == SEND_PREAMBLE && send_count == 11'd6 && !send_arp;
        header_arp  <= send_state == SEND_PREAMBLE && send_count == 11'd6 && send_arp;
        at_preamble_end <= send_count == 11'd6;
        at_fcs_end      <= send_count == 11'd2;
        at_header_end   <= send_count == 11'd40;
        frame_done      <= send_state == SEND_GAP && send_count == 11'd10 && !send_arp;
        reply_done      <= send_state == SEND_GAP && send_count == 11'd10 && send_arp;
        at_payload_end  <= send_count == send_payload_end;
        at_pad_end      <= send_count == 11'd58;
    end

    // The read address starts a cycle after the frame is taken, in its BUILD cycle, long
    // before the header needs the first word, and steps at count 41 of the header and at
    // count 1 of every payload word. In those same cycles the payload word is loaded from
    // ram_out. The strobes are decided a cycle ahead, so that the address and word
    // registers can sit by a far block RAM, away from the state machine.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            raddr_start <= 1'b0;
            raddr_step  <= 1'b0;
            ram_raddr   <= '0;
        end else begin
            raddr_start <= send_state == SEND_IDLE && !port_down && !arp_valid && send_loaded && !buf_doomed;
            raddr_step  <= send_state == SEND_HEADER && send_count == 11'd40
                        || send_state == SEND_PAYLOAD && !at_payload_end && send_count[1:0] == 2'd0;
            if (raddr_start)
                ram_raddr <= {send_buf, 9'd0};
            else if (raddr_step)
                ram_raddr <= ram_raddr + 1'b1;
        end
    end

    // The word register loads on a phase of the send count of its own, passed on through
    // two registers, so that it can lie by a far block RAM while the count stays with the
    // state machine. The count runs on without a clear through the header and the payload,
    // so the phase falls on every load of the read address step there. Its other loads
    // come where the word is not sent. The word turns instead of shifting in zeros, which
    // keeps the load off the set/reset pins of its flip-flops.
    logic phase_ahead;
    logic word_load;

    always_ff @(posedge clk_tx) begin
        phase_ahead <= send_count[1:0] == 2'd3;
        word_load   <= phase_ahead;
        word        <= word_load ? ram_out : {word[7:0], word[31:8]};
    end

    // an ARP reply of a port that is up goes ahead of a drop
    assign buf_doomed  = held_down[send_buf];
    assign buf_drop    = send_state == SEND_IDLE && (port_down || !arp_valid) && send_loaded && buf_doomed;
    assign buf_release = frame_done || buf_drop;
    assign arp_done    = reply_done || send_state == SEND_IDLE && arp_valid && port_down;

    // The counters are kept in clk_core. Each sent frame toggles sent_toggle, and its length
    // waits in sent_bytes until the next frame is done, a minimum frame and gap later.
    // The identification is the low half of the frame count.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            identification <= '0;
            sent_toggle    <= 1'b0;
            sent_bytes     <= '0;
            reply_toggle   <= 1'b0;
        end else begin
            if (frame_done) begin
                identification <= identification + 1'b1;
                sent_toggle    <= ~sent_toggle;
                sent_bytes     <= send_frame_bytes;
            end
            if (reply_done)
                reply_toggle <= ~reply_toggle;
        end
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            send_state    <= SEND_IDLE;
            send_arp      <= 1'b0;
            send_buf      <= 1'b0;
            send_count    <= '0;
        end else begin
            send_count <= send_count + 1'b1;

            case (send_state)
                // a pending ARP reply goes ahead of the next datagram, and a down port drops it
                SEND_IDLE: begin
                    send_count <= '0;
                    if (!port_down && arp_valid) begin
                        send_arp   <= 1'b1;
                        send_state <= SEND_BUILD;
                    end else if (buf_drop) begin
                        send_buf <= ~send_buf;
                    end else if (!port_down && send_loaded) begin
                        send_arp   <= 1'b0;
                        send_state <= SEND_BUILD;
                    end
                end
                // a pause holds the frame here, before its preamble
                SEND_BUILD: begin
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
                        if (send_arp)
                            send_state <= SEND_PAD;
                        else
                            send_state <= SEND_PAYLOAD;
                    end
                SEND_PAYLOAD: begin
                    if (at_payload_end) begin
                        if (send_no_pad) begin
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
