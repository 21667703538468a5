module result_send #(
    parameter int LANE       = 0,
    parameter int DESC_WIDTH = 242,
    parameter int CREDITS    = 16
) (
    input  logic                  clk_tx,
    input  logic                  rst_tx,

    // read port of the lane's result FIFO
    input  logic                  rd_desc_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [DESC_WIDTH-1:0] rd_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  rd_desc_pop,
    input  logic [31:0]           rd_data,
    output logic                  rd_data_pop,

    // words to the stager's queue of this lane
    output logic                  out_valid,
    output logic [31:0]           out_word,
    output logic                  out_last,
    output logic [1:0]            out_port,
    output logic                  out_cancel,

    // from the stager: entries freed (a count modulo 32), datagram taken, queue cleared
    input  logic [4:0]            freed,
    input  logic                  taken,
    input  logic                  cleared
);

    localparam int COUNT_BITS = $clog2(CREDITS) + 1;

    typedef enum logic [1:0] {
        SEND_IDLE,
        SEND_WORDS,
        SEND_WAIT,
        SEND_DRAIN
    } send_state_t;

    // returns, registered on entry, the freed count in the room register below
    logic                  taken_in;
    logic                  cleared_in;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            taken_in   <= 1'b0;
            cleared_in <= 1'b0;
        end else begin
            taken_in   <= taken;
            cleared_in <= cleared;
        end
    end

    // The descriptor goes out as eight 32-bit words, laid out so that the stager's payload
    // sum adds the destination IP and both ports in network order, so the ports go in
    // byte-swapped. Header bits fixed by the datagram format are not sent: the lane number
    // is the lane's own, byte 13 and the unused flag bits are zero, the counts and byte
    // totals fit 11 bits, and an offset above 11 bits can only be 0xFFFF.
    logic [255:0] desc_words;
    logic [10:0]  desc_bytes;

    assign desc_words = {rd_desc[215:208], rd_desc[223:216], rd_desc[231:224], rd_desc[239:232],
                         rd_desc[207:176], 16'h0000, rd_desc[175:128],
                         5'd0, rd_desc[122:112], 8'h00, rd_desc[103:96],
                         5'd0, rd_desc[90:80], {5{rd_desc[79]}}, rd_desc[74:64],
                         rd_desc[63:32],
                         6'd0, rd_desc[25:24], 8'(LANE), rd_desc[15:0]};
    assign desc_bytes = rd_desc[122:112];

    send_state_t           state;
    logic [3:0]            index;
    logic [8:0]            left;
    logic [COUNT_BITS-1:0] sent;
    logic                  room;
    logic                  send;
    logic                  last;
    logic [31:0]           word;

    // Every word is charged against the queue, freed as the stager reads it. The room is
    // registered from the counts of the next cycle, so the pops start at flops, and a word
    // sent in this cycle only selects between the two compares.
    logic [COUNT_BITS-1:0] outstanding;

    assign outstanding = COUNT_BITS'(sent - COUNT_BITS'(freed));

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            room <= 1'b1;
        else if (send)
            room <= outstanding != COUNT_BITS'(CREDITS - 1);
        else
            room <= outstanding != COUNT_BITS'(CREDITS);
    end

    assign send = state == SEND_WORDS && room;
    assign word = index[3] ? rd_data : desc_words[32*index[2:0] +: 32];
    assign last = index[3] ? left == 9'd1 : index == 4'd7 && left == 9'd0;

    // rd_data shows the head word of the FIFO, and a pop brings the next one a cycle later.
    // In SEND_WORDS and SEND_WAIT the head descriptor stays valid until the sender pops it
    // or a flush starts, and the FIFO ignores both pops while it follows a flush, so the
    // sender sends and pops without rd_desc_valid, which keeps the flush handshake away
    // from its registers and the FIFO's read address. In the first cycle of a flush one
    // more word can go out, in the same beat as the cancel, which clears it from the queue.
    assign rd_data_pop = send & index[3];
    assign rd_desc_pop = state == SEND_WAIT && taken_in;

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            state      <= SEND_IDLE;
            index      <= '0;
            left       <= '0;
            sent       <= '0;
            out_valid  <= 1'b0;
            out_cancel <= 1'b0;
        end else begin
            out_valid  <= send;
            out_cancel <= 1'b0;
            if (send)
                sent <= sent + 1'b1;

            case (state)
                SEND_IDLE: begin
                    if (rd_desc_valid) begin
                        state <= SEND_WORDS;
                        index <= '0;
                        left  <= 9'((desc_bytes + 11'd3) >> 2);
                    end
                end
                SEND_WORDS: begin
                    if (!rd_desc_valid) begin
                        state      <= SEND_DRAIN;
                        out_cancel <= 1'b1;
                    end else if (send) begin
                        if (!index[3])
                            index <= index + 1'b1;
                        else
                            left <= left - 1'b1;
                        if (last)
                            state <= SEND_WAIT;
                    end
                end
                // the descriptor is popped only once the stager has taken the whole datagram
                SEND_WAIT: begin
                    if (!rd_desc_valid) begin
                        state      <= SEND_DRAIN;
                        out_cancel <= 1'b1;
                    end else if (taken_in) begin
                        state <= SEND_IDLE;
                    end
                end
                // A flush or a reset of the read side dropped the datagram. A report of it
                // taken may still be on its way back, so nothing is sent until the stager
                // confirms that the queue is clear.
                default: begin
                    if (cleared_in)
                        state <= SEND_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_tx) begin
        out_word <= word;
        out_last <= last;
        out_port <= rd_desc[241:240];
    end

endmodule
