module link_ret (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  epoch,
    input  logic [7:0]  epoch_next,
    input  logic [15:0] ack,
    input  logic        nak,
    input  logic        up,
    input  logic        clear,
    input  logic        rst_state,
    input  logic        clear_state,

    input  logic        rq_valid,
    output logic        rq_ready,
    input  logic [39:0] rq_data,

    output logic [1:0]  ret_bits
);

    localparam int LANES = 8;

    // held request fields
    logic        req_valid;
    logic [39:0] req;
    logic        rq_kind;
    logic [2:0]  rq_lane;
    logic [3:0]  rq_units;
    logic [15:0] rq_tag;
    logic [2:0]  rq_state;
    logic [4:0]  rq_cause;
    logic [7:0]  rq_epoch;
    logic [5:0]  slot;
    logic [2:0]  lane;

    assign {rq_kind, rq_lane, rq_units, rq_tag, rq_state, rq_cause, rq_epoch} = req;

    // Lane tables as seen by this link, {cause, state, tag, units} per lane in LUT RAM.
    // A new epoch clears the units, and a core reset also clears the lane states. Lane
    // states survive a link loss, so the controller still sees its aborted task released.
    localparam int ENTRY = 40;

    logic [ENTRY-1:0] lane_table [LANES];
    logic [LANES-1:0] live;
    logic [LANES-1:0] live_state;
    logic             state_live;
    logic [2:0]       read_lane;
    logic [ENTRY-1:0] entry;
    logic [ENTRY-1:0] held_entry;
    logic [ENTRY-1:0] entry_next;
    logic             write_phase;
    logic             snapshot;
    logic             epoch_match;
    logic             apply;

    // A request is read in one cycle and written in the next, so the queue is served
    // every other cycle. The table has one read port, and a read waits while the
    // message is snapshot.
    assign rq_ready  = ~req_valid | write_phase;
    assign state_live = live_state[read_lane];
    assign entry      = {state_live ? lane_table[read_lane][39:16] : 24'd0,
                         live[read_lane] ? lane_table[read_lane][15:0] : 16'd0};

    // Only credit returns of an older epoch are stale. The epoch compare is taken in
    // the read cycle against the epoch that the write cycle will have. A state write
    // in the clock of a new epoch still lands, and only a core reset drops it.
    assign apply      = write_phase & (rq_kind ? ~clear_state : ~clear & epoch_match);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid   <= 1'b0;
            req         <= '0;
            read_lane   <= '0;
            write_phase <= 1'b0;
            epoch_match <= 1'b0;
            held_entry  <= '0;
        end else begin
            if (rq_ready) begin
                req_valid <= rq_valid;
                req       <= rq_data;
            end

            // the read address is registered with the request it belongs to
            if (slot == 6'd45)
                read_lane <= lane;
            else if (rq_ready)
                read_lane <= rq_data[38:36];
            else
                read_lane <= rq_lane;
            write_phase <= req_valid & ~write_phase & ~snapshot;
            epoch_match <= rq_epoch == epoch_next;
            if (!write_phase)
                held_entry <= entry;
        end
    end

    always_comb begin
        entry_next = held_entry;
        if (rq_kind == 1'b0)
            entry_next[15:0] = held_entry[15:0] + 16'(rq_units);
        else
            entry_next[39:16] = {rq_cause, rq_state, rq_tag};
    end

    always_ff @(posedge clk) begin
        if (apply)
            lane_table[rq_lane] <= entry_next;
    end

    // Only a credit return makes the units live. A state write copies the units it read
    // a clock before, and a new epoch in that clock has made them stale.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            live <= '0;
        else if (clear)
            live <= '0;
        else if (apply && !rq_kind)
            live[rq_lane] <= 1'b1;
    end

    // the state bits are reset by power-on only, because a link loss resets the link domain
    always_ff @(posedge clk or posedge rst_state) begin
        if (rst_state)
            live_state <= '0;
        else if (clear_state)
            live_state <= '0;
        else if (apply)
            live_state[rq_lane] <= 1'b1;
    end

    // 96-bit messages, two bits per clock, lanes in rotation
    logic [95:0] shift;
    logic [7:0]  body_crc;
    logic [1:0]  crc_bits;
    logic [7:0]  crc_next;

    // The crc-8 is taken serially from the message while it leaves, two bits a clock
    // and each byte most significant bit first. Those two bits of byte m sit at the
    // same place in every clock of its four, 23 - 4r and 22 - 4r for clock 4m + r.
    // It starts from all ones, so that a message cut in its sync word or epoch and
    // held at 0 fails it.
    always_comb begin
        crc_bits = {shift[23 - 4 * slot[1:0]], shift[22 - 4 * slot[1:0]]};
        crc_next = body_crc;
        for (int i = 1; i >= 0; i--)
            crc_next = (crc_next[7] ^ crc_bits[i]) ? ((crc_next << 1) ^ 8'h07) : (crc_next << 1);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot     <= '0;
            snapshot <= 1'b0;
            lane     <= '0;
            shift    <= '0;
            body_crc <= '0;
        end else begin
            slot     <= (slot == 6'd47) ? 6'd0 : slot + 6'd1;
            snapshot <= slot == 6'd45;
            shift    <= {2'b00, shift[95:2]};
            body_crc <= (slot == 6'd47) ? 8'hFF : crc_next;

            // The body is loaded two bit places above where it starts, a clock before
            // the sync word, while the last crc bits of the message before still leave.
            if (snapshot) begin
                if (up)
                    shift[89:18] <= {entry, 1'b0, lane, 1'b0, 2'd1, nak, ack, epoch};
                else
                    shift[89:18] <= {64'd0, epoch};
            end

            // all 72 body bits have passed the crc by clock 35
            if (slot == 6'd36)
                shift[21:14] <= body_crc;

            if (slot == 6'd47) begin
                shift[15:0] <= 16'hA53C;
                lane        <= lane + 3'd1;
            end
        end
    end

    assign ret_bits = shift[1:0];

endmodule
