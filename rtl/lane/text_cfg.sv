module text_cfg (
    input  logic            clk,
    input  logic            rst,

    input  logic            cfg_we,
    input  logic [5:0]      cfg_addr,
    input  logic [63:0]     cfg_data,
    input  logic            idle,
    input  logic            load_start,
    input  logic            load_stop,
    output logic            load_busy,

    output logic [7:0]      sep_char,
    output logic [7:0]      term_char,
    output logic [7:0]      quote_char,
    output logic            quoting,

    output logic [7:0][5:0] slot_col,
    output logic [7:0][1:0] slot_kind,
    output logic [7:0][3:0] slot_scale,
    output logic [7:0][3:0] slot_maxint,
    output logic [7:0]      slot_res_lt,
    output logic [7:0]      slot_res_gt,
    output logic [7:0]      slot_res_same,

    output logic            tab_set,
    output logic [8:0]      tab_addr_a,
    output logic [8:0]      tab_addr_b,
    output logic [7:0]      tab_we,
    output logic [12:0]     tab_data_a,
    output logic [12:0]     tab_data_b
);

    localparam logic [1:0] KIND_OFF  = 2'd0;
    localparam logic [1:0] KIND_STR  = 2'd1;
    localparam logic [1:0] KIND_DEC  = 2'd2;
    localparam logic [1:0] KIND_DATE = 2'd3;

    localparam logic [1:0] CMP_EQ = 2'b00;
    localparam logic [1:0] CMP_LT = 2'b01;
    localparam logic [1:0] CMP_GT = 2'b10;

    // descriptor word decode
    logic       is_slot_word;
    logic [2:0] word_slot;
    logic [2:0] word_part;

    always_comb begin
        is_slot_word = 1'b0;
        word_slot    = '0;
        word_part    = '0;
        for (int s = 0; s < 8; s++) begin
            for (int k = 0; k < 6; k++) begin
                if (cfg_addr == 6'(8 + 6 * s + k)) begin
                    is_slot_word = 1'b1;
                    word_slot    = 3'(s);
                    word_part    = 3'(k);
                end
            end
        end
    end

    logic cfg_take;
    assign cfg_take = cfg_we && idle;

    // global text parameters
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sep_char   <= 8'h2c;
            term_char  <= 8'h0a;
            quote_char <= 8'h22;
            quoting    <= 1'b0;
        end else if (cfg_take && cfg_addr == 6'd0) begin
            sep_char   <= cfg_data[23:16];
            term_char  <= cfg_data[31:24];
            quote_char <= cfg_data[39:32];
            quoting    <= cfg_data[40];
        end
    end

    // slot parameter word
    logic [7:0] p_op;
    logic [7:0] p_type;
    logic [7:0] p_sl;
    logic [1:0] p_kind;
    logic [2:0] p_mask;

    assign p_op   = cfg_data[15:8];
    assign p_type = cfg_data[23:16];
    assign p_sl   = cfg_data[31:24];

    always_comb begin
        if (p_op == 8'd0 || p_op > 8'd6)
            p_kind = KIND_OFF;
        else if (p_type == 8'd0)
            p_kind = KIND_STR;
        else if (p_type == 8'd1)
            p_kind = KIND_DEC;
        else if (p_type == 8'd2)
            p_kind = KIND_DATE;
        else
            p_kind = KIND_OFF;

        // mask bits are the results for lt, eq, gt
        case (p_op)
            8'd1:    p_mask = 3'b010;
            8'd2:    p_mask = 3'b101;
            8'd3:    p_mask = 3'b001;
            8'd4:    p_mask = 3'b100;
            8'd5:    p_mask = 3'b011;
            8'd6:    p_mask = 3'b110;
            default: p_mask = 3'b000;
        endcase
    end

    logic [7:0][2:0] slot_opmask;
    logic [7:0][5:0] slot_len;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_col    <= '0;
            slot_kind   <= '0;
            slot_opmask <= '0;
            slot_len    <= '0;
            slot_scale  <= '0;
            slot_maxint <= '0;
        end else if (cfg_take && is_slot_word && word_part == 3'd0) begin
            slot_col[word_slot]    <= cfg_data[5:0];
            slot_kind[word_slot]   <= p_kind;
            slot_opmask[word_slot] <= p_mask;
            if (p_kind == KIND_DATE)
                slot_len[word_slot] <= 6'd10;
            else if (p_sl > 8'd32)
                slot_len[word_slot] <= 6'd32;
            else
                slot_len[word_slot] <= p_sl[5:0];
            slot_scale[word_slot]  <= p_sl[3:0];
            slot_maxint[word_slot] <= 4'd15 - p_sl[3:0];
        end
    end

    // staging store for key and string words
    // String slots keep their four string words, decimal and date slots their key word.
    logic [63:0] stage_mem [32];
    logic        stage_we;
    logic [4:0]  stage_waddr;

    always_comb begin
        stage_we    = 1'b0;
        stage_waddr = {word_slot, 2'b00};
        if (cfg_take && is_slot_word) begin
            if (slot_kind[word_slot] == KIND_STR && word_part >= 3'd2) begin
                stage_we    = 1'b1;
                stage_waddr = {word_slot, 2'(word_part - 3'd2)};
            end else if ((slot_kind[word_slot] == KIND_DEC || slot_kind[word_slot] == KIND_DATE)
                         && word_part == 3'd1) begin
                stage_we = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_we)
            stage_mem[stage_waddr] <= cfg_data;
    end

    // loader sequence
    // Steps per slot: 0 reads the key and the slot parameters, 1 classifies the key digits,
    // 2 and 3 find the first significant digit, 4 stores the slot results, 5..20 write the
    // table, two entries a step. A decimal slot stays in step 21 to write its field-end
    // entries, one row of fraction digit counts per significant integer digit count, then the
    // entries of an empty field. The null entries go last, because the spare entry past the
    // last fraction digit count of a row can wrap onto them.
    logic [2:0]  ld_slot;
    logic [4:0]  ld_step;
    logic [1:0]  ld_kind;
    logic [3:0]  ld_pair;
    logic        ld_write;
    logic [1:0]  kind_r;
    logic [2:0]  mask_r;
    logic [5:0]  len_r;
    logic [3:0]  scale_r;
    logic [3:0]  end_row;
    logic [2:0]  end_pair;
    logic        end_null;
    logic [4:0]  stage_raddr;
    logic [63:0] stage_rdata;
    logic [63:0] word_r;
    logic [63:0] key;
    logic [4:0]  int_digits;

    assign ld_kind  = slot_kind[ld_slot];
    assign ld_pair  = 4'(ld_step - 5'd5);
    assign ld_write = load_busy && !load_stop && ld_step >= 5'd5 && kind_r != KIND_OFF;

    // string words are read from the staging store a step ahead of their write
    assign stage_raddr = {ld_slot, (ld_step >= 5'd4) ? 2'((ld_step - 5'd4) >> 2) : 2'b00};
    assign stage_rdata = stage_mem[stage_raddr];

    always_ff @(posedge clk)
        word_r <= stage_rdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load_busy <= 1'b0;
            ld_slot   <= '0;
            ld_step   <= '0;
        end else if (load_stop) begin
            load_busy <= 1'b0;
        end else if (load_start) begin
            load_busy <= 1'b1;
            ld_slot   <= '0;
            ld_step   <= '0;
        end else if (load_busy) begin
            if ((ld_step == 5'd20 && kind_r != KIND_DEC) || (ld_step == 5'd21 && end_null)
                || (ld_step == 5'd0 && ld_kind == KIND_OFF)) begin
                ld_step <= '0;
                ld_slot <= ld_slot + 3'd1;
                if (ld_slot == 3'd7)
                    load_busy <= 1'b0;
            end else if (ld_step != 5'd21) begin
                ld_step <= ld_step + 5'd1;
            end
        end
    end

    // field-end rows, two fraction digit counts a step
    always_ff @(posedge clk) begin
        if (ld_step != 5'd21) begin
            end_row  <= '0;
            end_pair <= '0;
            end_null <= 1'b0;
        end else if ({end_pair, 1'b1} >= scale_r) begin
            end_pair <= '0;
            end_row  <= end_row + 4'd1;
            if (end_row == int_digits[3:0])
                end_null <= 1'b1;
        end else begin
            end_pair <= end_pair + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_busy && ld_step == 5'd0) begin
            kind_r     <= ld_kind;
            mask_r     <= slot_opmask[ld_slot];
            len_r      <= slot_len[ld_slot];
            scale_r    <= slot_scale[ld_slot];
            key        <= stage_rdata;
            int_digits <= {1'b0, 4'd15 - slot_scale[ld_slot]};
        end
    end

    function automatic logic op_result(input logic [2:0] mask, input logic [1:0] c);
        case (c)
            CMP_LT:  return mask[0];
            CMP_GT:  return mask[2];
            default: return mask[1];
        endcase
    endfunction

    // key digits in magnitude order
    // Digit p (1..15, most significant first) of a negative constant is compared as 9 - C,
    // and a non-BCD digit there as -1, so a field digit always compares above it.
    logic [3:0]  key_top;
    logic        key_neg;
    logic [15:1] mag_nonzero;
    logic [15:1] mag_below;

    assign key_top = key[63:60];
    assign key_neg = key_top == 4'h7;

    always_comb begin
        for (int p = 1; p < 16; p++) begin
            logic [3:0] c;
            c = key[63 - 4 * p -: 4];
            if (key_neg) begin
                mag_nonzero[p] = c != 4'd9;
                mag_below[p]   = c > 4'd9;
            end else begin
                mag_nonzero[p] = c != 4'd0;
                mag_below[p]   = 1'b0;
            end
        end
    end

    logic [15:1] nonzero_r;
    logic [15:1] below_r;

    always_ff @(posedge clk) begin
        if (load_busy && ld_step == 5'd1) begin
            nonzero_r <= mag_nonzero;
            below_r   <= mag_below;
        end
    end

    // first significant constant digit of the integer part
    logic [15:1] cand_r;
    logic [4:0]  jstar;
    logic [1:0]  lead;
    logic [4:0]  jstar_r;
    logic [1:0]  lead_r;

    always_comb begin
        jstar = int_digits + 5'd1;
        lead  = CMP_LT;
        for (int p = 15; p >= 1; p--) begin
            if (cand_r[p]) begin
                jstar = 5'(p);
                lead  = below_r[p] ? CMP_GT : CMP_LT;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_busy && ld_step == 5'd2) begin
            for (int p = 1; p < 16; p++)
                cand_r[p] <= nonzero_r[p] && 5'(p) <= int_digits;
        end
        if (load_busy && ld_step == 5'd3) begin
            jstar_r <= jstar;
            lead_r  <= lead;
        end
    end

    logic [1:0] c7;
    logic [1:0] c8;
    logic [2:0] dec_mask;

    always_comb begin
        c7 = (key_top > 4'h7) ? CMP_LT : (key_top < 4'h7) ? CMP_GT : CMP_EQ;
        c8 = (key_top > 4'h8) ? CMP_LT : (key_top < 4'h8) ? CMP_GT : CMP_EQ;

        // a negative decimal constant compares magnitudes the other way round
        dec_mask = key_neg ? {mask_r[0], mask_r[1], mask_r[2]} : mask_r;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_res_lt   <= '0;
            slot_res_gt   <= '0;
            slot_res_same <= '0;
        end else if (load_busy && ld_step == 5'd4) begin
            slot_res_lt[ld_slot]   <= (kind_r == KIND_DEC) ? dec_mask[0] : mask_r[0];
            slot_res_gt[ld_slot]   <= (kind_r == KIND_DEC) ? dec_mask[2] : mask_r[2];
            slot_res_same[ld_slot] <= mask_r[1];
        end
    end

    // results of the slot being loaded
    logic [3:0] lc;
    logic       is7;
    logic       is8;
    logic       hinz;
    logic       res_neg;
    logic       res_pos;
    logic       res_sig;
    logic       res_gt;

    always_ff @(posedge clk) begin
        if (load_busy && ld_step == 5'd4) begin
            lc      <= 4'(int_digits + 5'd1 - jstar_r);
            is7     <= key_neg;
            is8     <= key_top == 4'h8;
            hinz    <= key[63:32] != 32'h0;
            res_neg <= op_result(mask_r, c7);
            res_pos <= op_result(mask_r, c8);
            res_sig <= op_result(dec_mask, lead_r);
            res_gt  <= dec_mask[2];
        end
    end

    // decimal table, entry e holds constant position jstar + e
    // The positions are walked downward, so the digits leave a shift register one nibble per
    // step and the compare of the remaining digits (tail) accumulates.
    logic [59:0] digits;
    logic [4:0]  dec_pos;
    logic [3:0]  dec_nibble;
    logic [7:0]  dec_char;
    logic [1:0]  dec_tail;
    logic [1:0]  tail;

    assign dec_nibble = digits[3:0];

    always_comb begin
        dec_char = 8'h30;
        dec_tail = (ld_pair == 4'd0) ? CMP_EQ : tail;
        if (dec_pos <= 5'd15) begin
            if (key_neg)
                dec_char = (dec_nibble > 4'd9) ? 8'h2f : 8'h39 - {4'h0, dec_nibble};
            else
                dec_char = 8'h30 + {4'h0, dec_nibble};
            if (dec_char != 8'h30)
                dec_tail = (dec_char == 8'h2f) ? CMP_GT : CMP_LT;
        end
    end

    // slot results of a field that ends at each significant digit index
    logic [15:0] tail_res;

    always_ff @(posedge clk) begin
        if (ld_write && ld_step <= 5'd20)
            tail_res[4'd15 - ld_pair] <= op_result(dec_mask, dec_tail);
    end

    always_ff @(posedge clk) begin
        if (load_busy && ld_step == 5'd4) begin
            digits  <= key[59:0];
            dec_pos <= jstar_r + 5'd15;
        end else if (load_busy && ld_step >= 5'd5) begin
            tail    <= dec_tail;
            dec_pos <= dec_pos - 5'd1;
            if (dec_pos <= 5'd15)
                digits <= {4'h0, digits[59:4]};
        end
    end

    // string and date bytes, two positions a step
    // The date table holds the constant as the text YYYY-MM-DD.
    function automatic logic [7:0] digit_char(input logic [3:0] d);
        return 8'h30 + {4'h0, d};
    endfunction

    logic [15:0] date_pair;
    logic [15:0] text_pair;
    logic [4:0]  pos_a;
    logic [4:0]  pos_b;
    logic        past_a;
    logic        past_b;

    always_comb begin
        case (ld_pair[2:0])
            3'd0:    date_pair = {digit_char(key[27:24]), digit_char(key[31:28])};
            3'd1:    date_pair = {digit_char(key[19:16]), digit_char(key[23:20])};
            3'd2:    date_pair = {digit_char(key[15:12]), 8'h2d};
            3'd3:    date_pair = {8'h2d, digit_char(key[11:8])};
            default: date_pair = {digit_char(key[3:0]), digit_char(key[7:4])};
        endcase
        text_pair = (kind_r == KIND_DATE) ? date_pair : word_r[16 * ld_pair[1:0] +: 16];
        pos_a     = {ld_pair, 1'b0};
        pos_b     = {ld_pair, 1'b1};
        past_a    = {1'b0, pos_a} >= len_r;
        past_b    = {1'b0, pos_b} >= len_r;
    end

    // field-end entries
    // A field whose sign differs from the constant, or whose significant integer digit count
    // differs, has a fixed result. Otherwise the result is that of its last digit index.
    logic [3:0] frac_a;
    logic [3:0] frac_b;
    logic [1:0] mag_a;
    logic [1:0] mag_b;
    logic [3:0] end_a;
    logic [3:0] end_b;

    function automatic logic [1:0] magnitude(input logic [3:0] row, input logic [3:0] digits_int,
                                             input logic [3:0] frac, input logic [15:0] tails,
                                             input logic sig, input logic gt);
        if (row < digits_int)
            return {1'b1, sig};
        else if (row > digits_int)
            return {1'b1, gt};
        else
            return {1'b0, tails[4'(digits_int + frac)]};
    endfunction

    assign frac_a = {end_pair, 1'b0};
    assign frac_b = {end_pair, 1'b1};

    always_comb begin
        mag_a = magnitude(end_row, lc, frac_a, tail_res, res_sig, res_gt);
        mag_b = magnitude(end_row, lc, frac_b, tail_res, res_sig, res_gt);
        // bits: negative fixed, negative result, positive fixed, positive result
        end_a = {is7 ? mag_a : {1'b1, res_neg}, is8 ? mag_a : {1'b1, res_pos}};
        end_b = {is7 ? mag_b : {1'b1, res_neg}, is8 ? mag_b : {1'b1, res_pos}};
        if (end_null) begin
            end_a = 4'b1010;
            end_b = 4'b1010;
        end
    end

    // table write port, registered
    // The addresses go out a cycle early, so the lane positions can carry them to the tables.
    always_comb begin
        tab_set = ld_write;
        if (ld_step == 5'd21) begin
            tab_addr_a = end_null ? 9'h10f : {1'b1, end_row + frac_a, frac_a};
            tab_addr_b = end_null ? 9'h10e : {1'b1, end_row + frac_b, frac_b};
        end else if (kind_r == KIND_DEC) begin
            tab_addr_a = {5'b00000, 4'd15 - ld_pair};
            tab_addr_b = {5'b00001, 4'd15 - ld_pair};
        end else begin
            tab_addr_a = {4'b0000, pos_a};
            tab_addr_b = {4'b0000, pos_b};
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tab_we <= '0;
        end else begin
            tab_we <= '0;
            if (ld_write)
                tab_we[ld_slot] <= 1'b1;
        end
    end

    // An empty date reads the entry of position 0, so its result there is null. A date key
    // with bits above the date sorts above every date, so its bytes are written as 0xff.
    logic       text_res_a;
    logic       text_res_b;
    logic [7:0] text_a;
    logic [7:0] text_b;

    always_comb begin
        text_res_a = past_a ? mask_r[1] : mask_r[0];
        text_res_b = past_b ? mask_r[1] : mask_r[0];
        text_a     = text_pair[7:0];
        text_b     = text_pair[15:8];
        if (kind_r == KIND_DATE) begin
            if (pos_a == 5'd0)
                text_res_a = 1'b0;
            if (hinz) begin
                text_a = 8'hff;
                text_b = 8'hff;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (ld_step == 5'd21) begin
            tab_data_a <= {end_a, 9'h000};
            tab_data_b <= {end_b, 9'h000};
        end else if (kind_r == KIND_DEC) begin
            tab_data_a <= {5'b00000, dec_char};
            tab_data_b <= {5'b00000, dec_char};
        end else begin
            tab_data_a <= {1'b0, text_res_a, 1'b0, text_res_a, past_a, text_a};
            tab_data_b <= {1'b0, text_res_b, 1'b0, text_res_b, past_b, text_b};
        end
    end

endmodule
