module col_slot #(
    parameter int SLOT = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        init,

    input  logic        cfg_take,
    input  logic [5:0]  cfg_addr,
    input  logic [63:0] cfg_data,

    output logic        slot_on,
    output logic [5:0]  slot_col,
    output logic [2:0]  slot_type,

    input  logic        ev_valid,
    input  logic [31:0] ev_data,
    input  logic [5:0]  ev_col,
    input  logic [1:0]  ev_cls,
    input  logic [3:0]  ev_k,
    input  logic        ev_hi,
    input  logic        ev_last,
    input  logic [5:0]  ev_nsat,
    input  logic [3:0]  ev_q,
    input  logic [6:0]  ev_chunk,
    input  logic        ev_flush,
    input  logic [2:0]  ev_eaddr,
    input  logic [2:0]  ev_oaddr,
    input  logic        ev_sel,
    input  logic        ev_bank,

    output logic        pend_valid,
    output logic [8:0]  pend_bits,
    output logic [6:0]  pend_chunk,
    output logic        pend_bank,
    input  logic        pend_clear
);

    localparam logic [1:0] CLS_I64 = 2'd1;
    localparam logic [1:0] CLS_STR = 2'd2;

    localparam logic [5:0] BASE = 6'(8 + 6 * SLOT);

    // slot parameters
    logic [2:0] opmask;
    logic [5:0] const_len;
    logic [1:0] rel_pos;
    logic [1:0] rel_neg;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_on   <= 1'b0;
            slot_col  <= '0;
            slot_type <= '0;
            opmask    <= '0;
            const_len <= '0;
            rel_pos   <= '0;
            rel_neg   <= '0;
        end else if (cfg_take && cfg_addr == BASE) begin
            slot_on   <= cfg_data[15:8] >= 8'd1 && cfg_data[15:8] <= 8'd6;
            slot_col  <= cfg_data[5:0];
            slot_type <= cfg_data[23:16] > 8'd6 ? 3'd7 : cfg_data[18:16];
            const_len <= cfg_data[31:24] > 8'd32 ? 6'd32 : cfg_data[29:24];
            // mask bits are the results for lt, eq, gt
            case (cfg_data[15:8])
                8'd1:    opmask <= 3'b010;
                8'd2:    opmask <= 3'b101;
                8'd3:    opmask <= 3'b001;
                8'd4:    opmask <= 3'b100;
                8'd5:    opmask <= 3'b011;
                8'd6:    opmask <= 3'b110;
                default: opmask <= 3'b000;
            endcase
        end else if (cfg_take && cfg_addr == BASE + 6'd1) begin
            // upper key word of an int32 value is one of two constants, so its relation
            // to the constant is settled here
            rel_pos <= {32'h8000_0000 < cfg_data[63:32], cfg_data[63:32] == 32'h8000_0000};
            rel_neg <= {32'h7fff_ffff < cfg_data[63:32], cfg_data[63:32] == 32'h7fff_ffff};
        end
    end

    // constant tables
    // Entries 0 to 3 hold the string constant in 32-bit chunks (even chunks in the
    // first table, odd in the second). Entry 4 holds the key with its halves arranged
    // so that the same lane select serves strings and keys.
    logic [31:0] even_table [0:7];
    logic [31:0] odd_table [0:7];

    always_ff @(posedge clk) begin
        if (cfg_take && cfg_addr >= BASE + 6'd2 && cfg_addr <= BASE + 6'd5) begin
            even_table[3'(cfg_addr - BASE - 6'd2)] <= cfg_data[31:0];
            odd_table[3'(cfg_addr - BASE - 6'd2)]  <= cfg_data[63:32];
        end else if (cfg_take && cfg_addr == BASE + 6'd1) begin
            even_table[4] <= {cfg_data[47:32], cfg_data[31:16]};
            odd_table[4]  <= {cfg_data[15:0], cfg_data[63:48]};
        end
    end

    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] key;
    logic [31:0] value;

    assign even_word = even_table[ev_eaddr];
    assign odd_word  = odd_table[ev_oaddr];
    assign key       = ev_sel ? {odd_word[15:0], even_word[31:16]} : {even_word[15:0], odd_word[31:16]};
    assign value     = {ev_data[31] ^ ev_hi, ev_data[30:0]};

    // byte compares
    logic [3:0] lane_lt;
    logic [3:0] lane_eq;
    logic [3:0] lane_use;
    logic [5:0] limit;

    always_comb begin
        limit = ev_nsat < const_len ? ev_nsat : const_len;
        for (int l = 0; l < 4; l++) begin
            lane_lt[l]  = value[8 * l +: 8] < key[8 * l +: 8];
            lane_eq[l]  = value[8 * l +: 8] == key[8 * l +: 8];
            lane_use[l] = (ev_k != 4'd0 || l >= 2)
                          && {1'b0, ev_k, 2'b00} + 7'(l) < {1'b0, limit} + 7'd2;
        end
    end

    // word relation: strings rank lane 0 first, keys rank lane 3 first
    logic str_dec;
    logic str_lt;
    logic word_lt;
    logic word_eq;

    always_comb begin
        str_dec = 1'b0;
        str_lt  = 1'b0;
        for (int l = 3; l >= 0; l--) begin
            if (lane_use[l] && !lane_eq[l]) begin
                str_dec = 1'b1;
                str_lt  = lane_lt[l];
            end
        end

        word_lt = 1'b0;
        word_eq = 1'b1;
        for (int l = 0; l < 4; l++) begin
            if (!lane_eq[l]) begin
                word_lt = lane_lt[l];
                word_eq = 1'b0;
            end
        end
    end

    // value state
    logic match;
    logic held_dec;
    logic held_lt;
    logic held_eq;
    logic final_lt;
    logic final_eq;
    logic result;
    logic next_dec;
    logic next_lt;

    assign match = ev_valid && slot_on && ev_col == slot_col;

    always_comb begin
        next_dec = 1'b0;
        next_lt  = 1'b0;
        final_lt = 1'b0;
        final_eq = 1'b0;
        case (ev_cls)
            CLS_STR: begin
                if (ev_k != 4'd0 && held_dec) begin
                    next_dec = 1'b1;
                    next_lt  = held_lt;
                end else begin
                    next_dec = str_dec;
                    next_lt  = str_lt;
                end
                if (next_dec) begin
                    final_lt = next_lt;
                    final_eq = 1'b0;
                end else begin
                    final_lt = ev_nsat < const_len;
                    final_eq = ev_nsat == const_len;
                end
            end
            CLS_I64: begin
                if (word_eq) begin
                    final_lt = held_lt;
                    final_eq = held_eq;
                end else begin
                    final_lt = word_lt;
                    final_eq = 1'b0;
                end
            end
            default: begin
                if (ev_data[31] ? rel_neg[0] : rel_pos[0]) begin
                    final_lt = word_lt;
                    final_eq = word_eq;
                end else begin
                    final_lt = ev_data[31] ? rel_neg[1] : rel_pos[1];
                    final_eq = 1'b0;
                end
            end
        endcase

        if (final_lt)
            result = opmask[0];
        else if (final_eq)
            result = opmask[1];
        else
            result = opmask[2];
    end

    always_ff @(posedge clk) begin
        if (match) begin
            if (ev_cls == CLS_STR) begin
                held_dec <= next_dec;
                held_lt  <= next_lt;
            end else begin
                held_lt <= word_lt;
                held_eq <= word_eq;
            end
        end
    end

    // result bits, nine rows to a chunk
    logic [8:0] gather;
    logic [8:0] gather_next;

    always_comb begin
        gather_next = gather;
        gather_next[ev_q] = result;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            gather     <= '0;
            pend_valid <= 1'b0;
            pend_bits  <= '0;
            pend_chunk <= '0;
            pend_bank  <= 1'b0;
        end else if (init) begin
            gather     <= '0;
            pend_valid <= 1'b0;
        end else begin
            if (pend_clear)
                pend_valid <= 1'b0;
            if (match && ev_last) begin
                if (ev_q == 4'd8 || ev_flush) begin
                    gather     <= '0;
                    pend_valid <= 1'b1;
                    pend_bits  <= gather_next;
                    pend_chunk <= ev_chunk;
                    pend_bank  <= ev_bank;
                end else begin
                    gather <= gather_next;
                end
            end
        end
    end

endmodule
