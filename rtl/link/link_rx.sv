module link_rx #(
    parameter int GUARD_CYCLES  = 2048,
    parameter int SAMPLE_CYCLES = 64,
    parameter int MIN_WINDOW    = 12
) (
    // link clock side
    input  logic        sclk,
    input  logic        sclk_rst,
    input  logic        rst_por,
    input  logic [35:0] rx_data_q,
    output logic [8:0]  delay_move,
    output logic [8:0]  delay_dir,
    output logic [8:0]  delay_load_n,
    output logic [1:0]  ret_bits,
    output logic        relock,
    output logic        sclk_div,
    input  logic        clock_bad,

    // core side
    input  logic        clk_core,
    input  logic        rst_core,

    output logic        fr_valid,
    input  logic        fr_ready,
    output logic [63:0] fr_data,
    output logic [3:0]  fr_bytes,
    output logic        fr_first,
    output logic        fr_last,

    input  logic        rq_valid,
    output logic        rq_ready,
    input  logic        rq_kind,
    input  logic [2:0]  rq_lane,
    input  logic [3:0]  rq_units,
    input  logic [15:0] rq_tag,
    input  logic [2:0]  rq_state,
    input  logic [4:0]  rq_cause,
    input  logic [7:0]  rq_epoch,

    input  logic        epoch_bump,

    output logic        link_up,
    output logic [7:0]  link_epoch,
    output logic [15:0] link_ack,
    output logic        link_lost,
    output logic [15:0] crc_errors,
    output logic [15:0] nak_frames,
    output logic [15:0] frames_accepted,
    output logic [15:0] payload_bytes,
    output logic [15:0] retrains
);

    localparam logic [3:0] TYPE_DATA = 4'd1;
    localparam logic [3:0] TYPE_CTRL = 4'd4;

    localparam logic [3:0] FRAME_IDLE = 4'b0011;
    localparam logic [3:0] FRAME_SOF  = 4'b0111;

    // resets: the epoch and the counters survive a relock, the rest does not
    logic rst_link;
    logic rst_keep;

    reset_sync link_reset (.clk(sclk), .rst_in(sclk_rst | rst_por), .rst_out(rst_link));
    reset_sync keep_reset (.clk(sclk), .rst_in(rst_por), .rst_out(rst_keep));

    // divided clock for the clock monitor
    logic [4:0] div_count;

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link)
            div_count <= '0;
        else
            div_count <= div_count + 5'd1;
    end

    assign sclk_div = div_count[4];

    // Epoch bump from the core. Both ends of the toggle are reset by power-on only,
    // because a core or link reset that cleared one end would make a bump of its own.
    logic rst_por_core;
    logic bump_toggle;
    logic bump_toggle_sclk;
    logic bump_seen;
    logic bump_sclk;

    reset_sync por_core_reset (.clk(clk_core), .rst_in(rst_por), .rst_out(rst_por_core));

    always_ff @(posedge clk_core or posedge rst_por_core) begin
        if (rst_por_core)
            bump_toggle <= 1'b0;
        else if (epoch_bump)
            bump_toggle <= ~bump_toggle;
    end

    sync_bit bump_sync (.clk(sclk), .rst(rst_keep), .d(bump_toggle), .q(bump_toggle_sclk));

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep)
            bump_seen <= 1'b0;
        else
            bump_seen <= bump_toggle_sclk;
    end

    assign bump_sclk = bump_toggle_sclk ^ bump_seen;

    // clock monitor into sclk
    logic clock_bad_sclk;

    sync_bit clock_bad_sync (.clk(sclk), .rst(rst_link), .d(clock_bad), .q(clock_bad_sclk));

    // training and alignment
    logic        train_start;
    logic        train_done;
    logic [31:0] word;
    logic [3:0]  frame;
    logic [31:0] word_d;
    logic [3:0]  frame_d;

    link_train #(
        .GUARD_CYCLES  (GUARD_CYCLES),
        .SAMPLE_CYCLES (SAMPLE_CYCLES),
        .MIN_WINDOW    (MIN_WINDOW)
    ) train (
        .clk          (sclk),
        .rst          (rst_link),
        .start        (train_start),
        .done         (train_done),
        .rx_data_q    (rx_data_q),
        .delay_move   (delay_move),
        .delay_dir    (delay_dir),
        .delay_load_n (delay_load_n),
        .word         (word),
        .frame        (frame)
    );

    // link state
    logic        up;
    logic        lost;
    logic        started;
    logic        start_pending;
    logic        epoch_used;
    logic        clock_was_bad;
    logic [7:0]  epoch;
    logic [15:0] ack;
    logic        nak;
    logic [1:0]  align_bad;
    logic [3:0]  crc_bad;
    logic        retrain;
    logic        new_epoch;
    logic        ctrl_retrain;

    logic bad_event;
    logic retrain_now;

    // the retrain decision is registered to keep the epoch fan-out off the frame path
    assign retrain_now = up & ~retrain & ((align_bad == 2'd3 & frame_d != FRAME_IDLE & frame_d != FRAME_SOF)
                                          | (crc_bad == 4'd15 & bad_event) | ctrl_retrain);
    assign train_start = start_pending | retrain | (clock_was_bad & ~clock_bad_sclk);

    // A training that restarts before the link came up keeps its epoch, so a link loss
    // moves the epoch by exactly one however often the clock recovery restarts it.
    assign new_epoch = (train_start & epoch_used) | bump_sclk;

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep) begin
            epoch      <= '0;
            epoch_used <= 1'b0;
        end else if (new_epoch) begin
            epoch      <= epoch + 8'd1;
            epoch_used <= 1'b0;
        end else if (up) begin
            epoch_used <= 1'b1;
        end
    end

    // the start pulse follows the release of the link reset, never during it
    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            started       <= 1'b0;
            start_pending <= 1'b0;
        end else begin
            started       <= 1'b1;
            start_pending <= ~started;
        end
    end

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            retrain       <= 1'b0;
            clock_was_bad <= 1'b0;
            up            <= 1'b0;
            lost          <= 1'b1;
            relock        <= 1'b0;
            align_bad     <= '0;
        end else begin
            retrain       <= retrain_now;
            clock_was_bad <= clock_bad_sclk;
            relock        <= clock_was_bad & ~clock_bad_sclk;

            if (clock_bad_sclk) begin
                up   <= 1'b0;
                lost <= 1'b1;
            end else if (train_start) begin
                up <= 1'b0;
            end else if (train_done && !up && !clock_was_bad) begin
                up   <= 1'b1;
                lost <= 1'b0;
            end

            if (!up || frame_d == FRAME_IDLE || frame_d == FRAME_SOF)
                align_bad <= '0;
            else if (align_bad != 2'd3)
                align_bad <= align_bad + 2'd1;
        end
    end

    // framing and crc
    typedef enum logic [1:0] {
        F_IDLE,
        F_HDR1,
        F_PAY,
        F_CRC
    } fstate_t;

    fstate_t     fstate;
    logic [3:0]  hdr_type;
    logic [9:0]  hdr_length;
    logic [7:0]  hdr_epoch;
    logic        hdr_reserved;
    logic [15:0] seq;
    logic        byte0_one;
    logic        pay_first;
    logic [7:0]  words_left;
    logic        half_pending;
    logic [31:0] half_word;
    logic        wr_en;
    logic [31:0] wr_high;
    logic        sof;
    logic        abort_frame;
    logic        frame_end;
    logic        crc_ok;

    // The register holds the crc of the frame up to the word in word_d, xor that word.
    // With 32-bit words the crc step of a word is the plain step of the state xor the
    // word, so one matrix serves, and the register is all ones at the crc word of a
    // good frame. A start of frame loads the inverted header word, because the initial
    // value is all ones.
    logic        frame_sof;
    logic [31:0] crc_sum;
    logic [31:0] crc_sum_next;

    function automatic logic [31:0] crc_step(input logic [31:0] value);
        logic [31:0] state;
        state = value;
        for (int i = 0; i < 32; i++)
            state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
        return state;
    endfunction

    // bits of crc_sum that feed bit j, in groups of four
    function automatic logic [31:0] crc_group(input logic [4:0] j, input int g);
        logic [31:0] column;
        logic [31:0] mask;
        int          count;
        mask  = '0;
        count = 0;
        for (int i = 0; i < 32; i++) begin
            column = crc_step(32'd1 << i);
            if (column[j]) begin
                if (count / 4 == g)
                    mask[i] = 1'b1;
                count++;
            end
        end
        return mask;
    endfunction

    // The step is built as explicit trees of at most four inputs per LUT, kept apart,
    // because the mapper otherwise shares terms between bits and lengthens the loop.
    for (genvar j = 0; j < 32; j++) begin : g_crc
        (* keep *) logic [4:0] partial;

        for (genvar g = 0; g < 5; g++) begin : g_partial
            localparam logic [31:0] MASK = crc_group(5'(j), g);
            assign partial[g] = ^(crc_sum & MASK);
        end

        assign crc_sum_next[j] = (frame == FRAME_SOF) ? ~word[j] : ^partial ^ word[j];
    end

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            word_d      <= '0;
            frame_d     <= '0;
            frame_sof   <= 1'b0;
            crc_sum     <= '0;
        end else begin
            word_d      <= word;
            frame_d     <= frame;
            frame_sof   <= frame == FRAME_SOF;
            crc_sum     <= crc_sum_next;
        end
    end

    assign sof = up & frame_sof;

    // The decision is taken two clocks after the crc word, once the last half beat
    // has been written and the buffer's overflow flag covers it.
    logic        end_seen;
    logic        dec_valid;
    logic        abort_seen;
    logic        dec_crc_ok;
    logic        dec_header_ok;
    logic        dec_ctrl;
    logic [9:0]  dec_length;
    logic        dec_retrain;

    always_comb begin
        crc_ok      = &crc_sum;
        abort_frame = up & sof & ((fstate != F_IDLE) | (word_d[17:8] > 10'd512));
        frame_end   = up & ~sof & (fstate == F_CRC);
    end

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            fstate        <= F_IDLE;
            hdr_type      <= '0;
            hdr_length    <= '0;
            hdr_epoch     <= '0;
            hdr_reserved  <= 1'b0;
            seq           <= '0;
            byte0_one     <= 1'b0;
            pay_first     <= 1'b0;
            words_left    <= '0;
            half_pending  <= 1'b0;
            half_word     <= '0;
            wr_en         <= 1'b0;
            wr_high       <= '0;
            end_seen      <= 1'b0;
            dec_valid     <= 1'b0;
            abort_seen    <= 1'b0;
            dec_crc_ok    <= 1'b0;
            dec_header_ok <= 1'b0;
            dec_ctrl      <= 1'b0;
            dec_length    <= '0;
            dec_retrain   <= 1'b0;
        end else begin
            wr_en      <= 1'b0;
            wr_high    <= (fstate == F_CRC) ? 32'd0 : word_d;
            end_seen   <= frame_end;
            dec_valid  <= end_seen;
            abort_seen <= abort_frame;

            if (!up) begin
                fstate <= F_IDLE;
            end else if (sof) begin
                hdr_type     <= word_d[3:0];
                hdr_length   <= word_d[17:8];
                hdr_epoch    <= word_d[31:24];
                hdr_reserved <= word_d[7] | (|word_d[23:18]);
                half_word    <= word_d;
                if (word_d[17:8] > 10'd512)
                    fstate <= F_IDLE;
                else
                    fstate <= F_HDR1;
            end else begin
                case (fstate)
                    F_IDLE: ;

                    F_HDR1: begin
                        seq          <= word_d[15:0];
                        wr_en        <= 1'b1;
                        half_pending <= 1'b0;
                        pay_first    <= 1'b1;
                        words_left   <= 8'((hdr_length + 10'd3) >> 2);
                        if (hdr_length == 10'd0)
                            fstate <= F_CRC;
                        else
                            fstate <= F_PAY;
                    end

                    F_PAY: begin
                        if (!half_pending)
                            half_word <= word_d;
                        else
                            wr_en <= 1'b1;
                        half_pending <= ~half_pending;
                        pay_first <= 1'b0;
                        if (pay_first)
                            byte0_one <= word_d[7:0] == 8'd1;
                        words_left <= words_left - 8'd1;
                        if (words_left == 8'd1)
                            fstate <= F_CRC;
                    end

                    F_CRC: begin
                        if (half_pending)
                            wr_en <= 1'b1;
                        dec_crc_ok    <= crc_ok;
                        dec_header_ok <= hdr_type >= TYPE_DATA && hdr_type <= TYPE_CTRL && !hdr_reserved;
                        dec_ctrl      <= hdr_type == TYPE_CTRL;
                        dec_length    <= hdr_length;
                        dec_retrain   <= hdr_length != 10'd0 && byte0_one;
                        fstate        <= F_IDLE;
                    end

                    default: fstate <= F_IDLE;
                endcase
            end
        end
    end

    // acceptance, go-back-N

    // The compares are registered a cycle ahead of the decision. They use the header
    // fields and seq, which a following frame replaces at the end of the clock after
    // the crc word at the earliest. The ack of the frame before is final two cycles
    // ahead, and a new epoch that clears it also fails the epoch compare, which is
    // taken against the epoch of the decision cycle.
    logic [7:0] epoch_next;
    logic       dec_current;
    logic       dec_in_order;
    logic       dec_accept;

    assign epoch_next = new_epoch ? epoch + 8'd1 : epoch;

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            dec_current  <= 1'b0;
            dec_in_order <= 1'b0;
            dec_accept   <= 1'b0;
        end else begin
            dec_current  <= dec_crc_ok & (hdr_epoch == epoch_next);
            dec_in_order <= dec_header_ok & (seq == ack);
            dec_accept   <= end_seen & dec_crc_ok & (hdr_epoch == epoch_next) & dec_header_ok & (seq == ack);
        end
    end

    logic fb_overflow;
    logic commit;
    logic rewind;
    logic accept;
    logic seq_error;

    assign bad_event = abort_seen | (dec_valid & ~dec_crc_ok);
    assign accept    = dec_accept & ~fb_overflow;
    assign seq_error = dec_valid & dec_current & ~(dec_in_order & ~fb_overflow);

    // The overflow flag is left out of the commit and the rewind. The frame buffer refuses
    // a commit while its flag is set and rewinds instead, because the flag sits there and
    // the loop through it crossed the link logic twice.
    assign ctrl_retrain = accept & dec_ctrl & dec_retrain;
    assign commit = dec_accept & ~dec_ctrl;
    assign rewind = (dec_valid & ~commit) | abort_seen | ~up;

    always_ff @(posedge sclk or posedge rst_link) begin
        if (rst_link) begin
            ack     <= '0;
            nak     <= 1'b0;
            crc_bad <= '0;
        end else if (train_start | new_epoch) begin
            ack     <= '0;
            nak     <= 1'b0;
            crc_bad <= '0;
        end else begin
            if (accept) begin
                ack <= ack + 16'd1;
                nak <= 1'b0;
            end else if (seq_error || bad_event) begin
                nak <= 1'b1;
            end

            if (bad_event && crc_bad != 4'd15)
                crc_bad <= crc_bad + 4'd1;
            else if (dec_valid && dec_crc_ok)
                crc_bad <= '0;
        end
    end

    // frame buffer
    link_frame_buf frame_buf (
        .wr_clk   (sclk),
        .wr_rst   (rst_link),
        .wr_en    (wr_en),
        .wr_data  ({wr_high, half_word}),
        .commit   (commit),
        .rewind   (rewind),
        .overflow (fb_overflow),
        .rd_clk   (clk_core),
        .rd_rst   (rst_core),
        .fr_valid (fr_valid),
        .fr_ready (fr_ready),
        .fr_data  (fr_data),
        .fr_bytes (fr_bytes),
        .fr_first (fr_first),
        .fr_last  (fr_last)
    );

    // return queue and return pair
    logic        ret_valid;
    logic        ret_ready;
    logic [39:0] ret_data;

    cdc_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) return_queue (
        .wr_clk   (clk_core),
        .wr_rst   (rst_core),
        .wr_valid (rq_valid),
        .wr_ready (rq_ready),
        .wr_data  ({rq_kind, rq_lane, rq_units, rq_tag, rq_state, rq_cause, rq_epoch}),
        .rd_clk   (sclk),
        .rd_rst   (rst_link),
        .rd_valid (ret_valid),
        .rd_ready (ret_ready),
        .rd_data  (ret_data)
    );

    link_ret ret (
        .clk      (sclk),
        .rst      (rst_link),
        .epoch    (epoch),
        .epoch_next (epoch_next),
        .ack      (ack),
        .nak      (nak),
        .up       (up),
        .clear    (new_epoch),
        .rst_state   (rst_keep),
        .clear_state (bump_sclk),
        .rq_valid (ret_valid),
        .rq_ready (ret_ready),
        .rq_data  (ret_data),
        .ret_bits (ret_bits)
    );

    // counters, gray coded for the crossing
    logic [15:0] count [4];
    logic [15:0] count_gray [4];
    logic [3:0]  count_inc;

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep)
            count_inc <= '0;
        else
            count_inc <= {train_start, accept, seq_error | bad_event, bad_event};
    end

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep) begin
            for (int i = 0; i < 4; i++) begin
                count[i]      <= '0;
                count_gray[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                count[i]      <= count[i] + 16'(count_inc[i]);
                count_gray[i] <= count[i] ^ (count[i] >> 1);
            end
        end
    end

    // Payload bytes of accepted frames. A frame adds up to 512 at once, which a Gray code
    // cannot carry, so the count crosses as a snapshot in a held handshake instead.
    logic        byte_accept;
    logic [9:0]  byte_length;
    logic [9:0]  byte_step;
    logic [15:0] byte_count;
    logic [15:0] bytes_held;
    logic        bytes_request;
    logic        bytes_request_core;
    logic        bytes_acknowledge;
    logic        bytes_acknowledge_sclk;

    // The counter keeps its own copies of accept and of the length, so that its step
    // does not load the acceptance path.
    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep) begin
            byte_accept <= 1'b0;
            byte_length <= '0;
            byte_count  <= '0;
        end else begin
            byte_accept <= accept;
            byte_length <= dec_length;
            byte_count  <= byte_count + 16'(byte_step);
        end
    end

    assign byte_step = byte_accept ? byte_length : '0;

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep) begin
            bytes_request <= 1'b0;
            bytes_held    <= '0;
        end else if (bytes_request == bytes_acknowledge_sclk) begin
            bytes_request <= ~bytes_request;
            bytes_held    <= byte_count;
        end
    end

    sync_bit bytes_request_sync (.clk(clk_core), .rst(rst_core), .d(bytes_request), .q(bytes_request_core));
    sync_bit bytes_acknowledge_sync (.clk(sclk), .rst(rst_keep), .d(bytes_acknowledge), .q(bytes_acknowledge_sclk));

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            bytes_acknowledge <= 1'b0;
            payload_bytes     <= '0;
        end else if (bytes_request_core != bytes_acknowledge) begin
            bytes_acknowledge <= ~bytes_acknowledge;
            payload_bytes     <= bytes_held;
        end
    end

    // status into clk_core
    logic [7:0]  epoch_gray;
    logic [7:0]  epoch_gray_core;
    logic [63:0] count_gray_core;
    logic        up_core;
    logic        lost_core;
    logic        clock_bad_core;

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep)
            epoch_gray <= '0;
        else
            epoch_gray <= epoch ^ (epoch >> 1);
    end

    sync_bit #(.WIDTH(8)) epoch_sync (.clk(clk_core), .rst(rst_core), .d(epoch_gray), .q(epoch_gray_core));

    // ack for the status register only: it steps by one, except when a training start
    // clears it, where a read in that moment may see a value in between
    logic [15:0] ack_gray;
    logic [15:0] ack_gray_core;

    always_ff @(posedge sclk or posedge rst_keep) begin
        if (rst_keep)
            ack_gray <= '0;
        else
            ack_gray <= ack ^ (ack >> 1);
    end

    sync_bit #(.WIDTH(16)) ack_sync (.clk(clk_core), .rst(rst_core), .d(ack_gray), .q(ack_gray_core));
    sync_bit #(.WIDTH(64)) count_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   ({count_gray[3], count_gray[2], count_gray[1], count_gray[0]}),
        .q   (count_gray_core)
    );
    sync_bit #(.WIDTH(3)) state_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   ({up, lost, clock_bad}),
        .q   ({up_core, lost_core, clock_bad_core})
    );

    // The Gray decode is split over two stages. The first takes the parity of each bit
    // with those above it in its group of four, and the second adds the parities of the
    // groups above, so every bit of either stage depends on at most four inputs. Decoded
    // in one cycle, in any form, the card's mapper turned it into a ripple of one LUT per bit.
    function automatic logic [15:0] group_parity(input logic [15:0] gray);
        logic [15:0] parity;
        for (int i = 0; i < 16; i++)
            parity[i] = ^(gray[4*(i/4) +: 4] >> (i % 4));
        return parity;
    endfunction

    function automatic logic [15:0] parity_to_bin(input logic [15:0] parity);
        logic [15:0] bin;
        for (int i = 0; i < 16; i++) begin
            bin[i] = parity[i];
            for (int j = i / 4 + 1; j < 4; j++)
                bin[i] = bin[i] ^ parity[4*j];
        end
        return bin;
    endfunction

    for (genvar i = 0; i < 8; i++) begin : g_epoch
        assign link_epoch[i] = ^epoch_gray_core[7:i];
    end

    assign link_up   = up_core;
    assign link_lost = lost_core | clock_bad_core;

    // decoded counts leave from registers
    logic [15:0] ack_parity;
    logic [63:0] count_parity;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            ack_parity      <= '0;
            count_parity    <= '0;
            link_ack        <= '0;
            crc_errors      <= '0;
            nak_frames      <= '0;
            frames_accepted <= '0;
            retrains        <= '0;
        end else begin
            ack_parity <= group_parity(ack_gray_core);
            for (int i = 0; i < 4; i++)
                count_parity[16*i +: 16] <= group_parity(count_gray_core[16*i +: 16]);
            link_ack        <= parity_to_bin(ack_parity);
            crc_errors      <= parity_to_bin(count_parity[15:0]);
            nak_frames      <= parity_to_bin(count_parity[31:16]);
            frames_accepted <= parity_to_bin(count_parity[47:32]);
            retrains        <= parity_to_bin(count_parity[63:48]);
        end
    end

endmodule
