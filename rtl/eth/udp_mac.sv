module udp_mac #(
    parameter int LANES      = 8,
    parameter int PORT_ID    = 0,
    parameter int DESC_WIDTH = 242
) (
    input  logic                        clk_tx,
    input  logic                        rst_tx,

    input  logic [LANES-1:0]            rd_desc_valid,
    input  logic [LANES*DESC_WIDTH-1:0] rd_desc,
    output logic [LANES-1:0]            rd_desc_pop,
    input  logic [LANES*32-1:0]         rd_data,
    output logic [LANES-1:0]            rd_data_pop,

    input  logic [47:0]                 station_mac,
    input  logic [31:0]                 card_ip,
    input  logic                        port_down,

    output logic [7:0]                  tx_data,
    output logic                        tx_en,

    output logic [31:0]                 frames_sent,
    output logic [47:0]                 bytes_sent
);

    localparam int LANE_BITS = $clog2(LANES);
    localparam int WORDS_LOG2 = 9;

    // staging memory, two buffers of 512 words
    logic [31:0] stage_ram [2**(WORDS_LOG2+1)];
    logic        ram_we;
    logic [WORDS_LOG2:0] ram_waddr;
    logic [31:0] ram_wdata;
    logic [WORDS_LOG2:0] ram_raddr;
    logic [31:0] ram_q;
    logic [31:0] ram_out;

    always_ff @(posedge clk_tx) begin
        if (ram_we)
            stage_ram[ram_waddr] <= ram_wdata;
        ram_q   <= stage_ram[ram_raddr];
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

    // lane choice, round robin per datagram among lanes bound to this port
    logic [LANES-1:0] eligible;

    for (genvar l = 0; l < LANES; l++) begin : g_eligible
        assign eligible[l] = rd_desc_valid[l] && rd_desc[l*DESC_WIDTH + 240 +: 2] == 2'(PORT_ID);
    end

    logic [LANE_BITS-1:0] last_lane;
    logic [LANE_BITS-1:0] next_lane;
    logic                 any_eligible;

    always_comb begin
        next_lane    = last_lane;
        any_eligible = 1'b0;
        for (int step = LANES; step >= 1; step--) begin
            logic [LANE_BITS-1:0] candidate;
            candidate = last_lane + LANE_BITS'(step);
            if (eligible[candidate]) begin
                next_lane    = candidate;
                any_eligible = 1'b1;
            end
        end
    end

    // staging: result header from the descriptor, then the row data words
    typedef enum logic [2:0] {
        STAGE_PICK,
        STAGE_DESC,
        STAGE_HEADER,
        STAGE_DATA,
        STAGE_SUM,
        STAGE_CLOSE
    } stage_state_t;

    stage_state_t            stage_state;
    logic                    stage_buf;
    logic [LANE_BITS-1:0]    lane;
    logic [DESC_WIDTH-1:0]   desc;
    logic [1:0]              header_word;
    logic [WORDS_LOG2-1:0]   write_word;
    logic [8:0]              words_left;
    logic [1:0]              tail_bytes;
    logic [25:0]             stage_sum;
    logic                    sum_valid;
    logic [31:0]             sum_word;
    logic                    data_take;
    logic                    more_words;
    logic [10:0]             desc_bytes;
    logic                    port_ready;

    assign desc_bytes = desc[122:112];
    assign port_ready = !port_down && !buf_full[stage_buf];
    assign data_take  = stage_state == STAGE_DATA && more_words;

    always_comb begin
        rd_data_pop = '0;
        rd_desc_pop = '0;
        rd_data_pop[lane] = data_take;
        rd_desc_pop[lane] = stage_state == STAGE_CLOSE;
    end

    // bytes past the end of the last word are zeroed, so the checksum and padding see zeros
    function automatic logic [31:0] keep_bytes(input logic [31:0] word, input logic [1:0] count);
        case (count)
            2'd1:    return {24'b0, word[7:0]};
            2'd2:    return {16'b0, word[15:0]};
            2'd3:    return {8'b0, word[23:0]};
            default: return word;
        endcase
    endfunction

    // The lane's head descriptor only changes when it is popped, so the descriptor and the
    // data word of the chosen lane are taken every cycle without an enable. The memory write
    // and the checksum follow one and two cycles later.
    typedef enum logic [1:0] {
        WRITE_NONE,
        WRITE_HEADER,
        WRITE_DATA,
        WRITE_LAST
    } write_kind_t;

    write_kind_t         write_kind;
    logic [31:0]         lane_word;
    logic [31:0]         header_data;
    logic [WORDS_LOG2:0] write_addr;
    logic [1:0]          drain;

    always_ff @(posedge clk_tx) begin
        desc        <= rd_desc[lane*DESC_WIDTH +: DESC_WIDTH];
        lane_word   <= rd_data[lane*32 +: 32];
        header_data <= desc[32*header_word +: 32];
        ram_wdata   <= write_kind == WRITE_HEADER ? header_data
                     : write_kind == WRITE_LAST   ? keep_bytes(lane_word, tail_bytes)
                     : lane_word;
        sum_word    <= ram_wdata;
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            stage_state <= STAGE_PICK;
            stage_buf   <= 1'b0;
            lane        <= '0;
            last_lane   <= LANE_BITS'(LANES - 1);
            header_word <= '0;
            write_word  <= '0;
            words_left  <= '0;
            more_words  <= 1'b0;
            tail_bytes  <= '0;
            write_kind  <= WRITE_NONE;
            write_addr  <= '0;
            ram_we      <= 1'b0;
            ram_waddr   <= '0;
            sum_valid   <= 1'b0;
            stage_sum   <= '0;
            drain       <= '0;
        end else begin
            write_kind <= WRITE_NONE;
            ram_we     <= write_kind != WRITE_NONE;
            ram_waddr  <= write_addr;
            sum_valid  <= ram_we;
            if (sum_valid)
                stage_sum <= stage_sum + 26'({sum_word[7:0], sum_word[15:8]})
                                       + 26'({sum_word[23:16], sum_word[31:24]});

            case (stage_state)
                STAGE_PICK:
                    if (port_ready && any_eligible) begin
                        lane        <= next_lane;
                        last_lane   <= next_lane;
                        stage_state <= STAGE_DESC;
                    end
                STAGE_DESC: begin
                    header_word <= '0;
                    write_word  <= '0;
                    stage_sum   <= '0;
                    stage_state <= STAGE_HEADER;
                end
                STAGE_HEADER: begin
                    write_kind  <= WRITE_HEADER;
                    write_addr  <= {stage_buf, write_word};
                    write_word  <= write_word + 1'b1;
                    header_word <= header_word + 1'b1;
                    if (header_word == 2'd3) begin
                        words_left  <= 9'((desc_bytes + 11'd3) >> 2);
                        more_words  <= desc_bytes != 0;
                        tail_bytes  <= desc_bytes[1:0];
                        stage_state <= STAGE_DATA;
                    end
                end
                STAGE_DATA:
                    if (!more_words) begin
                        drain       <= '0;
                        stage_state <= STAGE_SUM;
                    end else begin
                        write_kind <= words_left == 1 ? WRITE_LAST : WRITE_DATA;
                        write_addr <= {stage_buf, write_word};
                        write_word <= write_word + 1'b1;
                        words_left <= words_left - 1'b1;
                        more_words <= words_left != 1;
                    end
                STAGE_SUM: begin
                    drain <= drain + 1'b1;
                    if (drain == 2'd3)
                        stage_state <= STAGE_CLOSE;
                end
                default: begin
                    stage_buf   <= ~stage_buf;
                    stage_state <= STAGE_PICK;
                end
            endcase
        end
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            buf_full <= '0;
        end else begin
            if (stage_state == STAGE_CLOSE)
                buf_full[stage_buf] <= 1'b1;
            if (buf_release)
                buf_full[send_buf] <= 1'b0;
        end
    end

    always_ff @(posedge clk_tx) begin
        if (stage_state == STAGE_CLOSE) begin
            rec_bytes[stage_buf]    <= desc_bytes;
            rec_sum[stage_buf]      <= stage_sum;
            rec_mac[stage_buf]      <= desc[175:128];
            rec_ip[stage_buf]       <= desc[207:176];
            rec_dst_port[stage_buf] <= desc[223:208];
            rec_src_port[stage_buf] <= desc[239:224];
        end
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
    logic [15:0]  ident;
    logic [10:0]  payload_bytes;
    logic [15:0]  ip_length;
    logic [15:0]  udp_length;
    logic [17:0]  ip_base;
    logic [27:0]  udp_base;
    logic [17:0]  ip_part [3];
    logic [27:0]  udp_part [2];
    logic [19:0]  ip_sum;
    logic [27:0]  udp_sum;
    logic [16:0]  ip_once;
    logic [16:0]  udp_once;
    logic [15:0]  ip_check;
    logic [15:0]  udp_check;
    logic [10:0]  payload_last;
    logic [10:0]  frame_last;
    logic [335:0] header;
    logic [31:0]  word;
    logic [10:0]  count;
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

    always_comb begin
        out_byte = 8'h00;
        out_en   = 1'b0;
        out_crc  = 1'b0;
        out_fcs  = 1'b0;
        case (send_state)
            SEND_PREAMBLE: begin
                out_byte = count == 11'd7 ? 8'hD5 : 8'h55;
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
            line_index <= count[1:0];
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

    assign buf_release = send_state == SEND_GAP && count == 11'd11
                      || send_state == SEND_IDLE && buf_full[send_buf] && port_down;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            send_state    <= SEND_IDLE;
            send_buf      <= 1'b0;
            ident         <= '0;
            payload_bytes <= '0;
            ip_length     <= '0;
            udp_length    <= '0;
            ip_base       <= '0;
            udp_base      <= '0;
            ip_part[0]    <= '0;
            ip_part[1]    <= '0;
            ip_part[2]    <= '0;
            udp_part[0]   <= '0;
            udp_part[1]   <= '0;
            ip_sum        <= '0;
            udp_sum       <= '0;
            ip_once       <= '0;
            udp_once      <= '0;
            payload_last  <= '0;
            frame_last    <= '0;
            ip_check      <= '0;
            udp_check     <= '0;
            header        <= '0;
            word          <= '0;
            count         <= '0;
            frame_bytes   <= '0;
            ram_raddr     <= '0;
            frames_sent   <= '0;
            bytes_sent    <= '0;
        end else begin
            count <= count + 1'b1;

            case (send_state)
                SEND_IDLE: begin
                    count <= '0;
                    if (buf_full[send_buf] && port_down) begin
                        send_buf <= ~send_buf;
                    end else if (buf_full[send_buf]) begin
                        payload_bytes <= rec_bytes[send_buf] + 11'd16;
                        ip_length     <= 16'(rec_bytes[send_buf]) + 16'd44;
                        udp_length    <= 16'(rec_bytes[send_buf]) + 16'd24;
                        ip_base       <= 18'(rec_bytes[send_buf]) + 18'h0C53D;
                        udp_base      <= 28'({rec_bytes[send_buf], 1'b0}) + 28'd65;
                        ram_raddr     <= {send_buf, 9'd0};
                        send_state    <= SEND_SUM;
                    end
                end
                // checksums in short adder stages, the ip and pseudo-header address words are shared
                SEND_SUM: begin
                    ip_part[0]  <= ip_base + 18'(ident);
                    ip_part[1]  <= 18'(card_ip[31:16]) + 18'(card_ip[15:0]);
                    ip_part[2]  <= 18'(swap(rec_ip[send_buf][15:0])) + 18'(swap(rec_ip[send_buf][31:16]));
                    udp_part[0] <= 28'(rec_sum[send_buf]) + udp_base;
                    udp_part[1] <= 28'(rec_src_port[send_buf]) + 28'(rec_dst_port[send_buf]);
                    send_state  <= SEND_SUM2;
                end
                SEND_SUM2: begin
                    ip_sum      <= 20'(ip_part[0]) + 20'(ip_part[1]);
                    udp_sum     <= udp_part[0] + udp_part[1];
                    ip_part[0]  <= ip_part[1] + ip_part[2];
                    send_state  <= SEND_SUM3;
                end
                SEND_SUM3: begin
                    ip_sum     <= ip_sum + 20'(ip_part[2]);
                    udp_sum    <= udp_sum + 28'(ip_part[0]);
                    send_state <= SEND_FOLD;
                end
                SEND_FOLD: begin
                    ip_once    <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
                    udp_once   <= 17'(udp_sum[15:0]) + 17'(udp_sum[27:16]);
                    send_state <= SEND_FOLD2;
                end
                SEND_FOLD2: begin
                    ip_check   <= ~(ip_once[15:0] + 16'(ip_once[16]));
                    udp_check  <= ~(udp_once[15:0] + 16'(udp_once[16]));
                    send_state <= SEND_BUILD;
                end
                SEND_BUILD: begin
                    header <= {
                        udp_check == 16'h0000 ? 16'hFFFF : swap(udp_check), swap(udp_length),
                        swap(rec_dst_port[send_buf]), swap(rec_src_port[send_buf]),
                        rec_ip[send_buf],
                        card_ip[7:0], card_ip[15:8], card_ip[23:16], card_ip[31:24],
                        swap(ip_check), 8'h11, 8'h40, 16'h0040,
                        swap(ident), swap(ip_length), 8'h00, 8'h45,
                        16'h0008,
                        station_mac[7:0], station_mac[15:8], station_mac[23:16],
                        station_mac[31:24], station_mac[39:32], station_mac[47:40],
                        rec_mac[send_buf]
                    };
                    frame_bytes  <= payload_bytes < 11'd18 ? 11'd60 : payload_bytes + 11'd42;
                    frame_last   <= payload_bytes < 11'd18 ? 11'd59 : payload_bytes + 11'd41;
                    payload_last <= payload_bytes + 11'd41;
                    count       <= '0;
                    send_state  <= SEND_PREAMBLE;
                end
                SEND_PREAMBLE:
                    if (count == 11'd7) begin
                        count      <= '0;
                        send_state <= SEND_HEADER;
                    end
                SEND_HEADER: begin
                    header <= header >> 8;
                    if (count == 11'd41) begin
                        word       <= ram_out;
                        ram_raddr  <= ram_raddr + 1'b1;
                        send_state <= SEND_PAYLOAD;
                    end
                end
                SEND_PAYLOAD: begin
                    word <= word >> 8;
                    if (count[1:0] == 2'd1) begin
                        word      <= ram_out;
                        ram_raddr <= ram_raddr + 1'b1;
                    end
                    if (count == payload_last) begin
                        if (frame_last == payload_last) begin
                            count      <= '0;
                            send_state <= SEND_FCS;
                        end else begin
                            send_state <= SEND_PAD;
                        end
                    end
                end
                SEND_PAD:
                    if (count == frame_last) begin
                        count      <= '0;
                        send_state <= SEND_FCS;
                    end
                SEND_FCS: begin
                    if (count == 11'd3) begin
                        count      <= '0;
                        send_state <= SEND_GAP;
                    end
                end
                default:
                    if (count == 11'd11) begin
                        frames_sent <= frames_sent + 1'b1;
                        bytes_sent  <= bytes_sent + 48'(frame_bytes) + 48'd4;
                        ident       <= ident + 1'b1;
                        send_buf    <= ~send_buf;
                        send_state  <= SEND_IDLE;
                    end
            endcase
        end
    end

endmodule
