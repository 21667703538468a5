module result_fifo #(
    parameter int DESC_WIDTH = 43
) (
    input  logic                  clk_core,
    input  logic                  rst_core,
    input  logic                  clk_tx,
    input  logic                  rst_tx,

    // core side, one byte lane each
    input  logic [3:0]            wr_en,
    input  logic [43:0]           wr_addr,
    input  logic [31:0]           wr_byte,
    input  logic                  close_en,
    input  logic [DESC_WIDTH-1:0] close_desc,
    input  logic [10:0]           vis_word,
    output logic [10:0]           rd_word,
    output logic [3:0]            desc_used,
    input  logic                  flush_start,
    output logic                  flush_ready,
    output logic                  flush_done,
    output logic                  tx_lost,

    // clk_tx side
    output logic                  rd_desc_valid,
    output logic [DESC_WIDTH-1:0] rd_desc_fields,
    output logic [31:0]           rd_seq,
    input  logic                  rd_desc_pop,
    output logic [31:0]           rd_data,
    input  logic                  rd_data_pop
);

    function automatic logic [10:0] gray11(input logic [10:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [11:0] gray12(input logic [11:0] b);
        return b ^ (b >> 1);
    endfunction

    // The Gray decode is split over two stages. The first takes the parity of each bit
    // with those above it in its group of four, and the second adds the parities of the
    // groups above, so every bit of either stage depends on at most four inputs. Decoded
    // in one cycle, in any form, the card's mapper turned it into a ripple of one LUT per bit.
    function automatic logic [11:0] group_parity12(input logic [11:0] g);
        logic [11:0] p;
        for (int i = 0; i < 12; i++)
            p[i] = ^(g[4*(i/4) +: 4] >> (i % 4));
        return p;
    endfunction

    function automatic logic [11:0] parity_bin12(input logic [11:0] p);
        logic [11:0] b;
        for (int i = 0; i < 12; i++) begin
            b[i] = p[i];
            for (int j = i / 4 + 1; j < 3; j++)
                b[i] = b[i] ^ p[4*j];
        end
        return b;
    endfunction

    function automatic logic [3:0] gray4(input logic [3:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [3:0] bin4(input logic [3:0] g);
        return {g[3], g[3] ^ g[2], g[3] ^ g[2] ^ g[1], g[3] ^ g[2] ^ g[1] ^ g[0]};
    endfunction

    // a short increment as plain logic, because a carry chain costs more cells here
    function automatic logic [5:0] count_up(input logic [5:0] value);
        logic [5:0] result;
        logic       carry;
        carry = 1'b1;
        for (int i = 0; i < 6; i++) begin
            result[i] = value[i] ^ carry;
            carry     = carry && value[i];
        end
        return result;
    endfunction

    // storage, a ring of 2,048 words in four byte lanes with their own addresses
    logic [DESC_WIDTH-1:0] desc_mem [8];
    logic [11:0]           read_count_next;

    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic [7:0] lane_mem [2048];

        always_ff @(posedge clk_core) begin
            if (wr_en[k])
                lane_mem[wr_addr[11*k +: 11]] <= wr_byte[8*k +: 8];
        end

        always_ff @(posedge clk_tx) begin
            rd_data[8*k +: 8] <= lane_mem[read_count_next[10:0]];
        end
    end

    logic [3:0] desc_wp;

    always_ff @(posedge clk_core) begin
        if (close_en)
            desc_mem[desc_wp[2:0]] <= close_desc;
    end

    // core pointers
    logic [3:0]  desc_wp_gray;
    logic [10:0] vis_gray;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            desc_wp      <= '0;
            desc_wp_gray <= '0;
            vis_gray     <= '0;
        end else begin
            if (close_en) begin
                desc_wp      <= 4'(count_up(6'(desc_wp)));
                desc_wp_gray <= gray4(4'(count_up(6'(desc_wp))));
            end
            vis_gray <= gray11(vis_word);
        end
    end

    // clk_tx pointers back to core
    logic [3:0]  desc_rd_gray;
    logic [11:0] data_rd_gray;
    logic [3:0]  desc_rd_gray_core;
    logic [11:0] data_rd_gray_core;
    logic        flush_ack;
    logic        ack_meta_core;
    logic        ack_core;

    sync_bit #(.WIDTH(16)) sync_rd_ptrs (
        .clk (clk_core),
        .rst (rst_core),
        .d   ({desc_rd_gray, data_rd_gray}),
        .q   ({desc_rd_gray_core, data_rd_gray_core})
    );

    // The handshake flags take one stage more than the descriptor pointer, so a pointer
    // that changed with the flag has always arrived when the flag is seen. The read count
    // arrives a cycle after the flag, which the flush compare allows because the count
    // only moves towards the visible pointer outside a read-side reset.
    sync_bit sync_ack (
        .clk (clk_core),
        .rst (rst_core),
        .d   (flush_ack),
        .q   (ack_meta_core)
    );

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            ack_core <= 1'b0;
        else
            ack_core <= ack_meta_core;
    end

    logic [3:0]  desc_rd_core;
    logic [11:0] read_parity;

    // the read count runs over twice the ring, so its Gray code changes one bit also
    // where the ring wraps
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            read_parity <= '0;
            rd_word     <= '0;
        end else begin
            read_parity <= group_parity12(data_rd_gray_core);
            rd_word     <= 11'(parity_bin12(read_parity));
        end
    end

    assign desc_rd_core = bin4(desc_rd_gray_core);
    assign desc_used    = desc_wp - desc_rd_core;

    // flush handshake, core side
    typedef enum logic [1:0] {
        FL_RUN,
        FL_LOST,
        FL_REQ,
        FL_WAIT
    } flush_state_t;

    flush_state_t flush_state;
    logic         flush_req;
    logic [4:0]   wait_count;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            flush_state <= FL_REQ;
            flush_req   <= 1'b1;
            wait_count  <= '0;
            flush_done  <= 1'b0;
            tx_lost     <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            tx_lost    <= 1'b0;
            case (flush_state)
                FL_RUN: begin
                    if (ack_core) begin
                        flush_state <= FL_LOST;
                        tx_lost     <= 1'b1;
                        wait_count  <= '0;
                    end else if (flush_start) begin
                        flush_state <= FL_REQ;
                        flush_req   <= 1'b1;
                    end
                end
                // the lane can still close a datagram for a cycle, and its descriptor
                // is written a cycle later, so the request waits four cycles
                FL_LOST: begin
                    wait_count <= 5'(count_up(6'(wait_count)));
                    if (wait_count == 5'd3) begin
                        flush_state <= FL_REQ;
                        flush_req   <= 1'b1;
                    end
                end
                FL_REQ: begin
                    if (ack_core && rd_word == vis_word && desc_rd_core == desc_wp) begin
                        flush_state <= FL_WAIT;
                        flush_req   <= 1'b0;
                        wait_count  <= '0;
                    end
                end
                FL_WAIT: begin
                    wait_count <= 5'(count_up(6'(wait_count)));
                    if (!ack_core) begin
                        flush_state <= FL_RUN;
                        flush_done  <= 1'b1;
                    end else if (wait_count == 5'd31) begin
                        // the read side was reset during the handshake
                        flush_state <= FL_REQ;
                        flush_req   <= 1'b1;
                    end
                end
                default: flush_state <= FL_REQ;
            endcase
        end
    end

    assign flush_ready = (flush_state == FL_RUN) && !ack_core;

    // core pointers into clk_tx
    logic [3:0]  desc_wp_gray_tx;
    logic [10:0] vis_gray_tx;
    logic        req_meta_tx;
    logic        req_tx;

    sync_bit #(.WIDTH(15)) sync_wr_ptrs (
        .clk (clk_tx),
        .rst (rst_tx),
        .d   ({desc_wp_gray, vis_gray}),
        .q   ({desc_wp_gray_tx, vis_gray_tx})
    );

    sync_bit sync_req (
        .clk (clk_tx),
        .rst (rst_tx),
        .d   (flush_req),
        .q   (req_meta_tx)
    );

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            req_tx <= 1'b0;
        else
            req_tx <= req_meta_tx;
    end

    logic [3:0]  desc_wp_tx;
    logic [10:0] vis_tx;

    assign desc_wp_tx = bin4(desc_wp_gray_tx);

    // The visible pointer is only followed during a flush, which waits for the read count
    // to come back equal to it, so two more cycles are free. The Gray decode is split over
    // them, because in one cycle its chain of eleven gates ran over the clk_tx period.
    logic [10:0] vis_half;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            vis_half <= '0;
            vis_tx   <= '0;
        end else begin
            for (int i = 0; i < 11; i++)
                vis_half[i] <= i >= 5 ? ^(vis_gray_tx >> i) : vis_gray_tx[i];
            for (int i = 0; i < 11; i++)
                vis_tx[i] <= i >= 5 ? vis_half[i] : vis_half[5] ^ (^(vis_half[4:0] >> i));
        end
    end

    // read side
    logic [3:0]  desc_rd;
    logic [11:0] read_count;
    logic [11:0] read_count_plus;
    logic        flush_seen;
    logic        following;
    logic        rd_desc_last;

    // ack comes out of reset high, so the core sees every read-side reset
    assign following = flush_ack || req_tx;

    // the increment is kept ready, so no adder sits in front of the ram address
    always_comb begin
        if (following)
            read_count_next = {1'b0, vis_tx};
        else if (rd_data_pop)
            read_count_next = read_count_plus;
        else
            read_count_next = read_count;
    end

    // The head compare is taken on the Gray codes, which are equal exactly when the counts
    // are, so no decode sits in front of it.
    assign rd_desc_valid = !following && (desc_rd_gray != desc_wp_gray_tx);

    // The descriptor is read a cycle ahead at the next read pointer, so that its fields
    // come from flip-flops. The register loads in every cycle, so a slot written while it
    // is the head is seen in the same cycle that its write pointer is. The pointer's
    // increment is kept ready, to keep the pop short in front of the memory address.
    logic [3:0] desc_rd_next;
    logic [3:0] desc_rd_gray_next;
    logic [3:0] desc_rd_plus;
    logic [3:0] desc_rd_gray_plus;
    logic       desc_pop;

    assign desc_pop = rd_desc_pop && rd_desc_valid;

    // a pop is never valid while following, so it can take the last select
    always_comb begin
        if (desc_pop) begin
            desc_rd_next      = desc_rd_plus;
            desc_rd_gray_next = desc_rd_gray_plus;
        end else if (following) begin
            desc_rd_next      = desc_wp_tx;
            desc_rd_gray_next = desc_wp_gray_tx;
        end else begin
            desc_rd_next      = desc_rd;
            desc_rd_gray_next = desc_rd_gray;
        end
    end

    always_ff @(posedge clk_tx)
        rd_desc_fields <= desc_mem[desc_rd_next[2:0]];

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            flush_ack         <= 1'b1;
            flush_seen        <= 1'b0;
            desc_rd           <= '0;
            desc_rd_plus      <= 4'd1;
            desc_rd_gray_plus <= 4'd1;
            read_count        <= '0;
            read_count_plus   <= 12'd1;
            desc_rd_gray      <= '0;
            data_rd_gray      <= '0;
        end else begin
            if (req_tx) begin
                flush_ack  <= 1'b1;
                flush_seen <= 1'b1;
            end else if (flush_seen) begin
                flush_ack  <= 1'b0;
                flush_seen <= 1'b0;
            end

            // the increments are taken of registers and only selected by the pop
            if (following)
                read_count_plus <= {1'b0, vis_tx} + 12'd1;
            else if (rd_data_pop)
                read_count_plus <= read_count_plus + 12'd1;
            read_count   <= read_count_next;
            data_rd_gray <= gray12(read_count_next);

            desc_rd           <= desc_rd_next;
            desc_rd_gray      <= desc_rd_gray_next;
            desc_rd_plus      <= 4'(count_up(6'(desc_rd_next)));
            desc_rd_gray_plus <= gray4(4'(count_up(6'(desc_rd_next))));
        end
    end

    // the sequence number has a synchronous clear and no reset, so the clear needs no
    // logic in front of the counter. A reset raises the flush acknowledge, which
    // clears it before any descriptor is valid.
    always_ff @(posedge clk_tx) begin
        if (following || (desc_pop && rd_desc_last))
            rd_seq <= '0;
        else if (desc_pop)
            rd_seq <= rd_seq + 32'd1;
    end

    // the top descriptor bit marks the last datagram of a task
    assign rd_desc_last = rd_desc_fields[DESC_WIDTH-1];

endmodule
