module udp_stage #(
    parameter int LANES = 8,
    parameter int PORTS = 4
) (
    input  logic                 clk_tx,
    input  logic                 rst_tx,

    // heads of the lane queues
    input  logic [LANES-1:0]     queue_valid,
    input  logic [LANES*2-1:0]   queue_port,
    input  logic [LANES-1:0]     queue_cancel,
    output logic [LANES-1:0]     lane_read,
    input  logic                 pulled,
    input  logic                 pulled_last,
    input  logic [31:0]          pulled_word,
    output logic [LANES-1:0]     lane_taken,
    output logic [LANES-1:0]     lane_staging,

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
    output logic [16:0]          desc_udp_sum,
    output logic [$clog2(LANES)-1:0] desc_lane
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
    logic [LANES-1:0]     lane_own;
    logic [LANES-1:0]     eligible;
    logic [LANE_BITS-1:0] last_lane;
    logic [LANES-1:0]     above;
    logic [LANES-1:0]     waiting;
    logic [LANE_BITS-1:0] choice;
    logic                 choice_valid;

    function automatic logic [LANE_BITS-1:0] first_set(input logic [LANES-1:0] mask);
        first_set = '0;
        for (int l = LANES - 1; l >= 0; l--)
            if (mask[l])
                first_set = LANE_BITS'(l);
    endfunction

    // Port readiness is registered on entry, because the ports sit at the top edge and the
    // stager in the middle. It then lags the port's own state by two cycles, so a port is
    // held closed for the two cycles after the stager's own close to it, which the port has
    // not shown yet. A port that goes down can still look ready for those cycles, and a
    // datagram staged into it is dropped by the port, like every datagram that a down port
    // holds.
    logic [PORTS-1:0] port_open;
    logic [PORTS-1:0] closed;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            port_open <= '0;
            closed    <= '0;
        end else begin
            port_open <= port_ready & ~stage_close & ~closed;
            closed    <= stage_close;
        end
    end

    // A lane whose queue holds the start of a datagram is eligible when its port can take
    // one. The choice takes two more stages, covered by STAGE_SETTLE and STAGE_SETTLE2, so
    // the readiness of the chosen lane's port is checked again, from lane_ready, when the
    // lane is opened.
    logic [LANES-1:0] lane_ready;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            eligible     <= '0;
            lane_ready   <= '0;
            above        <= '0;
            waiting      <= '0;
            choice       <= '0;
            choice_valid <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_ready[l] <= port_open[queue_port[2*l +: 2]];
                eligible[l]   <= queue_valid[l] && port_open[queue_port[2*l +: 2]] && !lane_own[l]
                                 && !queue_cancel[l];
                above[l]      <= eligible[l] && LANE_BITS'(l) > last_lane;
            end
            waiting      <= eligible;
            choice       <= above != '0 ? first_set(above) : first_set(waiting);
            choice_valid <= waiting != '0;
        end
    end

    // Staging: descriptor words 0 to 7 and then the row data. While lane_read marks the
    // owned lane, its queue hands a word on whenever it holds one, up to the datagram's last
    // word, and the word comes back registered beside the queue. lane_read repeats lane_own
    // while the lane is read, in registers of its own that are placed beside the queues.
    logic [1:0]            stage_port;
    logic [1:0]            choice_port;
    logic                  stream_valid;
    logic                  stream_last;
    logic [31:0]           stream_word;
    logic [3:0]            index;
    logic [31:0]           ram_wdata;
    logic [WORDS_LOG2-1:0] write_word;
    logic [1:0]            tail_bytes;
    logic                  sum_take;
    logic                  sum_first;
    logic                  sum_valid;
    logic                  sum_restart;
    logic [31:0]           sum_word;
    logic [25:0]           stage_sum;
    logic [10:0]           desc_bytes;
    logic [1:0]            drain;
    logic                  abandoned;
    logic                  write_now;
    logic                  ending;
    logic                  drained;

    assign choice_port  = queue_port[2*choice +: 2];
    assign desc_lane    = last_lane;
    assign lane_staging = lane_own;

    // The abandon is registered, because the cancels come from the eight queues. The owned
    // queue has stopped its pops by itself in the cycle of its cancel.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            abandoned <= 1'b0;
        else
            abandoned <= |(lane_own & queue_cancel);
    end

    // header words 0 to 3 and the row data go into the port buffer; words 6 and 7
    // (destination IP and the byte-swapped ports) are summed without being written
    assign write_now = stream_valid && (index <= 4'd3 || index[3]);

    assign stage_data = ram_wdata;

    // bytes past the end of the last word are zeroed, so the checksum and padding see zeros
    function automatic logic [31:0] keep_bytes(input logic [31:0] word, input logic [1:0] bytes);
        case (bytes)
            2'd1:    return {24'b0, word[7:0]};
            2'd2:    return {16'b0, word[15:0]};
            2'd3:    return {8'b0, word[23:0]};
            default: return word;
        endcase
    endfunction

    // a pulled word is registered beside its queue and reaches stream_word a cycle later
    always_ff @(posedge clk_tx) begin
        stream_word <= pulled_word;
        ram_wdata   <= stream_valid && stream_last && index[3] ? keep_bytes(stream_word, tail_bytes)
                                                               : stream_word;
        sum_word    <= ram_wdata;
        if (stream_valid) begin
            if (index == 4'd3) begin
                desc_bytes <= stream_word[26:16];
                tail_bytes <= stream_word[17:16];
            end
            if (index == 4'd4)
                desc_mac[31:0] <= stream_word;
            if (index == 4'd5)
                desc_mac[47:32] <= stream_word[15:0];
            if (index == 4'd6)
                desc_ip <= stream_word;
            if (index == 4'd7)
                desc_ports <= stream_word;
        end
    end

    // Lengths and checksum parts, computed once here for every port. They follow
    // desc_bytes, desc_ip and stage_sum a few cycles late and settle before STAGE_CLOSE,
    // which comes five cycles after the last word of a datagram.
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
            stage_state  <= STAGE_PICK;
            stage_port   <= '0;
            lane_own     <= '0;
            last_lane    <= LANE_BITS'(LANES - 1);
            lane_read    <= '0;
            stream_valid <= 1'b0;
            stream_last  <= 1'b0;
            ending       <= 1'b0;
            drained      <= 1'b1;
            index        <= '0;
            stage_we     <= '0;
            stage_word   <= '0;
            write_word   <= '0;
            sum_take     <= 1'b0;
            sum_first    <= 1'b0;
            sum_valid    <= 1'b0;
            sum_restart  <= 1'b0;
            stage_sum    <= '0;
            drain        <= '0;
            stage_close  <= '0;
            lane_taken   <= '0;
        end else begin
            stage_close  <= '0;
            lane_taken   <= '0;
            stream_valid <= pulled;
            stream_last  <= pulled_last;

            // The state machine takes the datagram's end and the drained pipeline from
            // registers of its own, which equal stream_valid && stream_last and the three
            // pipeline valids of the next cycle, because the stream registers sit beside
            // the port buffers.
            ending  <= pulled_last && stage_state == STAGE_READ;
            drained <= !pulled && !write_now && !sum_take;
            if (stream_valid && !index[3])
                index <= index + 1'b1;

            stage_we   <= write_now ? PORTS'(1) << stage_port : '0;
            stage_word <= write_word;
            if (write_now)
                write_word <= write_word + 1'b1;
            sum_take    <= stream_valid && index != 4'd4 && index != 4'd5;
            sum_first   <= stream_valid && index == 4'd0;
            sum_valid   <= sum_take;
            sum_restart <= sum_first;

            // The sum restarts at the pseudo-header protocol number, 17, with the first word of
            // a datagram, and not at the pick, so that no control from the middle of the stager
            // reaches these registers beside the port buffers.
            if (sum_valid)
                stage_sum <= (sum_restart ? 26'd17 : stage_sum) + 26'({sum_word[7:0], sum_word[15:8]})
                                                                + 26'({sum_word[23:16], sum_word[31:24]});

            case (stage_state)
                STAGE_PICK: begin
                    index      <= '0;
                    write_word <= '0;
                    // After an abandoned lane the write and sum pipeline drains first. Its last
                    // pull is at least three cycles old here, so pulled is not checked.
                    if (lane_ready[choice] && choice_valid && drained) begin
                        lane_own    <= LANES'(1) << choice;
                        last_lane   <= choice;
                        stage_port  <= choice_port;
                        lane_read   <= LANES'(1) << choice;
                        stage_state <= STAGE_READ;
                    end
                end
                STAGE_READ: begin
                    if (abandoned) begin
                        lane_own    <= '0;
                        lane_read   <= '0;
                        stage_state <= STAGE_SETTLE;
                    end else if (ending) begin
                        drain       <= '0;
                        lane_read   <= '0;
                        stage_state <= STAGE_SUM;
                    end
                end
                STAGE_SUM: begin
                    drain <= drain + 1'b1;
                    if (abandoned) begin
                        lane_own    <= '0;
                        stage_state <= STAGE_SETTLE;
                    end else if (drain == 2'd3) begin
                        // the close reaches every port from a register
                        stage_close <= PORTS'(1) << stage_port;
                        lane_taken  <= lane_own;
                        stage_state <= STAGE_CLOSE;
                    end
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
