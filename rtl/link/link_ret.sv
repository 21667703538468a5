module link_ret (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  epoch,
    input  logic [15:0] ack,
    input  logic        nak,
    input  logic        up,
    input  logic        clear,

    input  logic        rq_valid,
    output logic        rq_ready,
    input  logic [39:0] rq_data,

    output logic [1:0]  ret_bits
);

    localparam int LANES = 8;

    // rq_data fields
    logic        rq_kind;
    logic [2:0]  rq_lane;
    logic [3:0]  rq_units;
    logic [15:0] rq_tag;
    logic [2:0]  rq_state;
    logic [4:0]  rq_cause;
    logic [7:0]  rq_epoch;

    assign {rq_kind, rq_lane, rq_units, rq_tag, rq_state, rq_cause, rq_epoch} = rq_data;
    assign rq_ready = 1'b1;

    // lane tables as seen by this link, cleared with every new epoch
    logic [15:0] units [LANES];
    logic [15:0] tag   [LANES];
    logic [2:0]  state [LANES];
    logic [4:0]  cause [LANES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int l = 0; l < LANES; l++) begin
                units[l] <= '0;
                tag[l]   <= '0;
                state[l] <= '0;
                cause[l] <= '0;
            end
        end else if (clear) begin
            for (int l = 0; l < LANES; l++) begin
                units[l] <= '0;
                tag[l]   <= '0;
                state[l] <= '0;
                cause[l] <= '0;
            end
        end else if (rq_valid && rq_epoch == epoch) begin
            if (rq_kind == 1'b0) begin
                units[rq_lane] <= units[rq_lane] + 16'(rq_units);
            end else begin
                tag[rq_lane]   <= rq_tag;
                state[rq_lane] <= rq_state;
                cause[rq_lane] <= rq_cause;
            end
        end
    end

    // 96-bit messages, two bits per clock, lanes in rotation
    logic [5:0]  slot;
    logic [2:0]  lane;
    logic [71:0] body;
    logic [95:0] shift;

    function automatic logic [7:0] crc8(input logic [71:0] bits);
        logic [7:0] crc;
        crc = '0;
        for (int b = 0; b < 9; b++) begin
            crc = crc ^ bits[8*b +: 8];
            for (int i = 0; i < 8; i++)
                crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
        end
        return crc;
    endfunction

    // The crc is linear in the body, so each crc bit is the parity of a fixed set of
    // body bits. Written that way it maps to a balanced xor tree instead of a chain.
    function automatic logic [71:0] crc8_mask(input logic [2:0] j);
        logic [71:0] mask;
        for (int i = 0; i < 72; i++) begin
            logic [7:0] column;
            column  = crc8(72'd1 << i);
            mask[i] = column[j];
        end
        return mask;
    endfunction

    logic [7:0] body_crc;

    for (genvar j = 0; j < 8; j++) begin : g_crc
        localparam logic [71:0] MASK = crc8_mask(3'(j));
        assign body_crc[j] = ^(body & MASK);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot  <= '0;
            lane  <= '0;
            body  <= '0;
            shift <= '0;
        end else begin
            slot  <= (slot == 6'd47) ? 6'd0 : slot + 6'd1;
            shift <= {2'b00, shift[95:2]};

            // snapshot one cycle ahead so the crc has a cycle of its own
            if (slot == 6'd46) begin
                if (up)
                    body <= {cause[lane], state[lane], tag[lane], units[lane], 1'b0, lane,
                             1'b0, 2'd1, nak, ack, epoch};
                else
                    body <= {64'd0, epoch};
            end
            if (slot == 6'd47) begin
                shift <= {body_crc, body, 16'h5AC3};
                lane  <= lane + 3'd1;
            end
        end
    end

    assign ret_bits = shift[1:0];

endmodule
