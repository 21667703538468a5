module udp_stage #(
    parameter int LANES = 8,
    parameter int PORTS = 4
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

    input  logic [PORTS-1:0]     port_ready,
    output logic [PORTS-1:0]     stage_we,
    output logic [8:0]           stage_word,
    output logic [31:0]          stage_data,
    output logic [PORTS-1:0]     stage_close,

    output logic [47:0]          desc_mac,
    output logic [31:0]          desc_ip,
    output logic [31:0]          desc_ports,
    output logic [11:0]          desc_ip_length,
    output logic [11:0]          desc_udp_length,
    output logic [10:0]          desc_payload_end,
    output logic [10:0]          desc_frame_bytes,
    output logic                 desc_no_pad,
    output logic [16:0]          desc_ip_sum,
    output logic [16:0]          desc_udp_sum
);

    localparam int LANE_BITS  = $clog2(LANES);
    localparam int WORDS_LOG2 = 9;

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
    // The choice takes two more stages, covered by STAGE_SETTLE and STAGE_SETTLE2. A port
    // that has just been given a buffer can still look ready in them, so the readiness of
    // the chosen lane's port is checked again, from lane_ready, when the lane is opened.
    logic [LANES-1:0] lane_ready;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            eligible     <= '0;
            lane_ready   <= '0;
            above        <= '0;
            waiting      <= '0;
            choice       <= '0;
            choice_valid <= 1'b0;
            lane_valid   <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_ready[l] <= port_ready[lane_port[2*l +: 2]];
                eligible[l]   <= rd_desc_valid[l] && port_ready[lane_port[2*l +: 2]] && !rd_desc_pop[l];
                above[l]      <= eligible[l] && LANE_BITS'(l) > last_lane;
            end
            waiting      <= eligible;
            choice       <= above != '0 ? first_set(above) : first_set(waiting);
            choice_valid <= waiting != '0;
            lane_valid   <= |(lane_own & rd_desc_valid);
        end
    end

    // staging: descriptor words 0..7 and then the row data come in on the lane stream
    logic [1:0]            stage_port;
    logic [1:0]            choice_port;
    logic                  ram_we;
    logic [31:0]           ram_wdata;
    logic [3:0]            beat;
    logic [WORDS_LOG2-1:0] write_word;
    logic [8:0]            pops_left;
    logic                  pop_more;
    logic [1:0]            tail_bytes;
    logic                  pop;
    logic                  pop_last;
    logic [1:0]            take;
    logic [1:0]            take_last;
    logic                  sum_take;
    logic                  sum_valid;
    logic [31:0]           sum_word;
    logic [25:0]           stage_sum;
    logic [10:0]           desc_bytes;
    logic [31:0]           stream_or;
    logic [31:0]           stream_word;
    logic [1:0]            drain;
    logic                  header_take;

    assign choice_port = lane_port[2*choice +: 2];
    assign header_take = stage_state == STAGE_READ && beat >= 4'd3 && beat <= 4'd6;

    assign stage_data  = ram_wdata;
    assign stage_close = stage_state == STAGE_CLOSE && lane_valid ? PORTS'(1) << stage_port : '0;

    // A lane that is not owned streams zeros. The last owner's words are gone from its stream
    // register two cycles after lane_own drops, before the settling states end.
    always_comb begin
        stream_or = '0;
        for (int l = 0; l < LANES; l++)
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
    // Words 6 and 7 (destination IP and the byte-swapped ports) are summed at beats 9 and
    // 10 without being written, in the two cycles before the first data word.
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
                desc_mac[47:32] <= stream_word[15:0];
            if (beat == 4'd9)
                desc_ip <= stream_word;
            if (beat == 4'd10)
                desc_ports <= stream_word;
        end
    end

    // Lengths and checksum parts, computed once here for every port. They follow
    // desc_bytes, desc_ip and stage_sum a few cycles late and settle before STAGE_CLOSE,
    // also for a datagram without row data, whose stage_sum is final 13 cycles after the
    // lane is opened and which closes three cycles later.
    logic [10:0] payload_bytes;
    logic [15:0] ip_base;
    logic [16:0] address_sum;
    logic [15:0] address_fold;
    logic [26:0] udp_total;

    always_ff @(posedge clk_tx) begin
        payload_bytes    <= desc_bytes + 11'd16;
        desc_no_pad      <= payload_bytes >= 11'd18;
        desc_payload_end <= payload_bytes + 11'd40;
        desc_frame_bytes <= payload_bytes < 11'd18 ? 11'd64 : payload_bytes + 11'd46;
        desc_ip_length   <= 12'(desc_bytes) + 12'd44;
        desc_udp_length  <= 12'(desc_bytes) + 12'd24;

        // IP header without the identification and the card IP: 0x4500 + 0x4000 + 0x4011
        // and the total length
        ip_base      <= 16'(desc_bytes) + 16'hC53D;
        address_sum  <= 17'({desc_ip[7:0], desc_ip[15:8]}) + 17'({desc_ip[23:16], desc_ip[31:24]});
        address_fold <= address_sum[15:0] + 16'(address_sum[16]);
        desc_ip_sum  <= 17'(ip_base) + 17'(address_fold);

        // UDP: stage_sum holds the payload, the protocol, the destination IP and the ports,
        // so the pseudo-header and header lengths are what remains
        udp_total    <= 27'(stage_sum) + 27'({desc_udp_length, 1'b0});
        desc_udp_sum <= 17'(udp_total[15:0]) + 17'(udp_total[26:16]);
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            stage_state <= STAGE_PICK;
            stage_port  <= '0;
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
            stage_we    <= '0;
            stage_word  <= '0;
            sum_take    <= 1'b0;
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
            stage_we    <= header_take || take[1] ? PORTS'(1) << stage_port : '0;
            stage_word  <= write_word;
            if (header_take || take[1])
                write_word <= write_word + 1'b1;
            sum_take    <= header_take || take[1] || stage_state == STAGE_READ && (beat == 4'd9 || beat == 4'd10);
            sum_valid   <= sum_take;
            if (sum_valid)
                stage_sum <= stage_sum + 26'({sum_word[7:0], sum_word[15:8]})
                                       + 26'({sum_word[23:16], sum_word[31:24]});

            case (stage_state)
                STAGE_PICK: begin
                    beat       <= '0;
                    pop_more   <= 1'b0;
                    write_word <= '0;
                    // after an abandoned lane the write and sum pipeline drains first
                    if (lane_ready[choice] && choice_valid && !pop && take == 2'b00 && !ram_we && !sum_valid) begin
                        // the sum starts at the pseudo-header protocol number, 17
                        stage_sum   <= 26'd17;
                        lane_own    <= LANES'(1) << choice;
                        lane_index  <= '0;
                        last_lane   <= choice;
                        stage_port  <= choice_port;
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
                end
                STAGE_SETTLE:
                    stage_state <= STAGE_SETTLE2;
                default:
                    stage_state <= STAGE_PICK;
            endcase
        end
    end

endmodule
