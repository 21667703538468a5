module col_parse (
    input  logic            clk,
    input  logic            rst,
    input  logic            init,

    input  logic            cfg_take,
    input  logic [5:0]      cfg_addr,
    input  logic [63:0]     cfg_data,
    input  logic [63:0]     proj_mask,

    input  logic            w_valid,
    output logic            w_ready,
    input  logic [31:0]     w_data,
    input  logic            w_end,
    input  logic            w_part,

    // row group buffer, write side
    output logic            ring_we,
    output logic [10:0]     ring_addr,
    output logic [31:0]     ring_data,

    // column start table of the bank being written
    input  logic [1:0]      ring_free,
    input  logic [1:0]      result_free,
    output logic            bank_take,
    output logic            table_bank,
    output logic            table_own,
    output logic            table_we,
    output logic [4:0]      table_waddr,
    output logic [10:0]     table_even_data,
    output logic [10:0]     table_odd_data,
    output logic            table_rodd,
    output logic [4:0]      table_raddr,
    input  logic [10:0]     table_rdata,

    // slot results
    output logic [3:0]      res_we,
    output logic [8:0]      res_addr,
    output logic [35:0]     res_data,

    // group records
    output logic            rec_valid,
    output logic            rec_term,
    output logic [7:0]      rec_code,
    output logic            rec_bank,
    output logic [9:0]      rec_rows,
    output logic [10:0]     rec_words,
    output logic            job_valid,
    output logic            job_bank,
    output logic [9:0]      job_rows,

    // task shape for the reader
    output logic [6:0]      ncols,
    output logic [6:0]      proj_count,
    output logic [5:0]      proj_first,
    output logic [1:0]      proj_first_cls,
    input  logic [5:0]      list_raddr,
    output logic [7:0]      list_rdata,
    output logic [7:0]      slot_on,

    output logic            error_stop
);

    localparam logic [1:0] CLS_I32 = 2'd0;
    localparam logic [1:0] CLS_I64 = 2'd1;
    localparam logic [1:0] CLS_STR = 2'd2;

    localparam logic [7:0] ERR_HEADER  = 8'd9;
    localparam logic [7:0] ERR_GROUP   = 8'd10;
    localparam logic [7:0] ERR_LENGTHS = 8'd11;
    localparam logic [7:0] ERR_STRING  = 8'd12;
    localparam logic [7:0] ERR_TYPE    = 8'd13;
    localparam logic [7:0] ERR_ABSENT  = 8'd14;

    function automatic logic [1:0] type_class(input logic [2:0] column_type);
        case (column_type)
            3'd1, 3'd3: return CLS_I64;
            3'd4:       return CLS_STR;
            default:    return CLS_I32;
        endcase
    endfunction

    function automatic logic [2:0] slot_type_of(input logic [2:0] column_type);
        case (column_type)
            3'd0:    return 3'd3;
            3'd1:    return 3'd4;
            3'd2:    return 3'd6;
            3'd3:    return 3'd5;
            default: return 3'd0;
        endcase
    endfunction

    // slots
    logic [7:0][5:0] slot_col;
    logic [7:0][2:0] slot_type;
    logic [7:0]      pend_valid;
    logic [7:0][8:0] pend_bits;
    logic [7:0][6:0] pend_chunk;
    logic [7:0]      pend_bank;
    logic [7:0]      pend_clear;

    logic        ev_valid;
    logic [31:0] ev_data;
    logic [5:0]  ev_col;
    logic [1:0]  ev_cls;
    logic [3:0]  ev_k;
    logic        ev_hi;
    logic        ev_last;
    logic [5:0]  ev_nsat;
    logic [3:0]  ev_q;
    logic [6:0]  ev_chunk;
    logic        ev_flush;
    logic [2:0]  ev_eaddr;
    logic [2:0]  ev_oaddr;
    logic        ev_sel;
    logic        ev_bank;

    for (genvar s = 0; s < 8; s++) begin : g_slot
        col_slot #(.SLOT(s)) slot (
            .clk        (clk),
            .rst        (rst),
            .init       (init),
            .cfg_take   (cfg_take),
            .cfg_addr   (cfg_addr),
            .cfg_data   (cfg_data),
            .slot_on    (slot_on[s]),
            .slot_col   (slot_col[s]),
            .slot_type  (slot_type[s]),
            .ev_valid   (ev_valid),
            .ev_data    (ev_data),
            .ev_col     (ev_col),
            .ev_cls     (ev_cls),
            .ev_k       (ev_k),
            .ev_hi      (ev_hi),
            .ev_last    (ev_last),
            .ev_nsat    (ev_nsat),
            .ev_q       (ev_q),
            .ev_chunk   (ev_chunk),
            .ev_flush   (ev_flush),
            .ev_eaddr   (ev_eaddr),
            .ev_oaddr   (ev_oaddr),
            .ev_sel     (ev_sel),
            .ev_bank    (ev_bank),
            .pend_valid (pend_valid[s]),
            .pend_bits  (pend_bits[s]),
            .pend_chunk (pend_chunk[s]),
            .pend_bank  (pend_bank[s]),
            .pend_clear (pend_clear[s])
        );
    end

    // result writes: the lowest pending slot picks the half, and every slot of that
    // half with the same chunk goes along
    logic       chunk_done;
    logic       result_stall;

    always_comb begin
        logic [2:0] pick;
        logic       found;
        pick  = '0;
        found = 1'b0;
        for (int s = 7; s >= 0; s--) begin
            if (pend_valid[s]) begin
                pick  = 3'(s);
                found = 1'b1;
            end
        end

        pend_clear = '0;
        res_we     = '0;
        res_data   = '0;
        for (int l = 0; l < 4; l++) begin
            res_data[9 * l +: 9] = pend_bits[{pick[2], 2'(l)}];
            if (found && pend_valid[{pick[2], 2'(l)}]
                && pend_chunk[{pick[2], 2'(l)}] == pend_chunk[pick]
                && pend_bank[{pick[2], 2'(l)}] == pend_bank[pick]) begin
                res_we[l]                   = 1'b1;
                pend_clear[{pick[2], 2'(l)}] = 1'b1;
            end
        end
        res_addr = {pend_bank[pick], pend_chunk[pick], pick[2]};

    end

    // A word waits while a slot of its column completes a chunk or still has one
    // pending, so a slot never completes a chunk while its previous one waits. Only
    // registers feed this, to keep the arbiter out of the input handshake.
    logic [7:0] col_slots;
    logic [7:0] ev_slots;
    logic [7:0] next_slots;
    logic       col_has_slot;

    assign col_has_slot = col_slots != '0;
    assign result_stall = (col_slots & (pend_valid | (chunk_done ? ev_slots : 8'h00))) != '0;

    // column types
    logic [2:0] types [0:63];
    logic [5:0] type_raddr;
    logic [2:0] type_rdata;
    logic [2:0] type_even;
    logic [2:0] type_odd;
    logic [4:0] meta_index;

    assign type_rdata = types[type_raddr];
    assign type_even  = types[{meta_index, 1'b0}];
    assign type_odd   = types[{meta_index, 1'b1}];

    // projected column list
    logic [7:0] list [0:63];
    logic       list_we;
    logic [5:0] list_waddr;
    logic [7:0] list_wdata;

    always_ff @(posedge clk) begin
        if (list_we)
            list[list_waddr] <= list_wdata;
    end

    assign list_rdata = list[list_raddr];

    // parser
    typedef enum logic [3:0] {
        S_IDLE,
        S_MAGIC,
        S_SHAPE,
        S_TYPES,
        S_SLOTS,
        S_LIST,
        S_GROUP,
        S_META,
        S_CHECK,
        S_DATA,
        S_STOP
    } state_t;

    state_t      state;
    logic [4:0]  type_words;
    logic [4:0]  word_index;
    logic [2:0]  slot_index;
    logic [5:0]  scan_col;
    logic        proj_bad;
    logic [5:0]  meta_words;
    logic        bank;
    logic [15:0] group_rows;
    logic [10:0] group_words;
    logic [9:0]  offset;
    logic [10:0] prefix;
    logic [21:0] length_sum;
    logic [15:0] length_want;
    logic        length_bad;
    logic        check_pending;
    logic        check_bad;
    logic        empty_col;
    logic [10:0] first_end;
    logic        at_last;

    logic [5:0]  col;
    logic [1:0]  col_cls;
    logic [10:0] col_end;
    logic        col_dead;
    logic [15:0] col_values;
    logic [15:0] value_rest;
    logic [3:0]  value_k;
    logic        value_hi;
    logic [5:0]  value_nsat;
    logic [3:0]  row_q;
    logic [6:0]  row_chunk;
    logic        string_bad;

    logic        term_pending;
    logic [7:0]  term_code;
    logic        hand_pending;
    logic        hand_armed;
    logic        hand_bank;
    logic [9:0]  hand_rows;

    logic        take;
    logic        fail;
    logic [7:0]  fail_code;
    logic        finish;

    assign meta_index = word_index;

    // type read port
    always_comb begin
        case (state)
            S_SLOTS: type_raddr = slot_col[slot_index];
            S_LIST:  type_raddr = scan_col;
            default: type_raddr = col + 6'd1;
        endcase
    end

    // table ports
    assign table_bank      = bank;
    assign table_own       = state == S_META || state == S_DATA;
    assign table_rodd      = col[0];
    assign table_raddr     = 5'(col[5:1] + 5'd1);

    // next column end
    logic [10:0] next_end;
    assign next_end = {1'b0, col} + 7'd2 >= {1'b0, ncols} ? group_words : table_rdata;

    always_comb begin
        case (state)
            S_GROUP: w_ready = ring_free[bank];
            S_MAGIC, S_SHAPE, S_TYPES, S_META: w_ready = 1'b1;
            // the previous group's results must be read out before this group writes its
            // own, and its reader job must be queued before this group completes
            S_DATA:  w_ready = !result_stall && result_free[bank] && !(hand_pending && at_last);
            default: w_ready = 1'b0;
        endcase
    end

    assign take = w_valid && w_ready;

    // metadata word
    logic [15:0] len_low;
    logic [15:0] len_high;
    logic        high_used;
    logic        bad_low;
    logic        bad_high;
    logic [10:0] start_low;
    logic [10:0] start_high;
    logic [21:0] sum_next;
    logic        meta_last;

    always_comb begin
        len_low   = w_data[15:0];
        len_high  = w_data[31:16];
        high_used = {1'b0, meta_index, 1'b1} < ncols;

        if (type_class(type_even) == CLS_STR)
            bad_low = len_low[1:0] != 2'b00;
        else if (type_class(type_even) == CLS_I64)
            bad_low = {3'b000, len_low} != {group_rows, 3'b000};
        else
            bad_low = {3'b000, len_low} != {1'b0, group_rows, 2'b00};

        if (!high_used)
            bad_high = 1'b0;
        else if (type_class(type_odd) == CLS_STR)
            bad_high = len_high[1:0] != 2'b00;
        else if (type_class(type_odd) == CLS_I64)
            bad_high = {3'b000, len_high} != {group_rows, 3'b000};
        else
            bad_high = {3'b000, len_high} != {1'b0, group_rows, 2'b00};

        start_low  = prefix;
        start_high = prefix + 11'(len_low[15:2]);
        sum_next   = length_sum + 22'(len_low) + (high_used ? 22'(len_high) : 22'd0);
        meta_last  = {1'b0, word_index} == meta_words - 6'd1;
    end

    assign table_we        = state == S_META && take && !w_end;
    assign table_waddr     = word_index;
    assign table_even_data = start_low;
    assign table_odd_data  = start_high;

    // data word
    logic [15:0] head_len;
    logic [15:0] head_words;
    logic [10:0] words_left;
    logic        at_head;
    logic        word_last;
    logic        col_last;
    logic        group_last;
    logic [3:0]  k_now;
    logic [15:0] rest_next;
    logic [15:0] values_next;
    logic        head_bad;

    always_comb begin
        head_len    = w_data[15:0];
        head_words  = 16'((17'(head_len) + 17'd5) >> 2);
        words_left  = col_end - {1'b0, offset};
        at_head     = col_cls == CLS_STR && value_rest == 16'd0;
        col_last    = {1'b0, offset} + 11'd1 == col_end;
        group_last  = {1'b0, offset} + 11'd1 == group_words;
        values_next = col_values;
        head_bad    = 1'b0;
        rest_next   = '0;
        k_now       = '0;
        case (col_cls)
            CLS_STR: begin
                if (at_head) begin
                    head_bad    = col_values == group_rows || head_words > 16'(words_left);
                    values_next = col_values + 16'd1;
                    rest_next   = head_words - 16'd1;
                    word_last   = head_words == 16'd1;
                    k_now       = 4'd0;
                end else begin
                    rest_next = value_rest - 16'd1;
                    word_last = value_rest == 16'd1;
                    k_now     = value_k == 4'd9 ? 4'd9 : value_k + 4'd1;
                end
            end
            CLS_I64: word_last = value_hi;
            default: word_last = 1'b1;
        endcase
    end

    // failure and end of task
    always_comb begin
        fail      = 1'b0;
        fail_code = '0;
        finish    = 1'b0;
        case (state)
            S_MAGIC: if (take && (w_end || w_data != 32'h4643_5152)) begin
                fail      = 1'b1;
                fail_code = ERR_HEADER;
            end
            S_SHAPE: if (take && (w_end || w_data[7:0] != 8'd1 || w_data[15:8] == 8'd0
                                  || w_data[15:8] > 8'd64)) begin
                fail      = 1'b1;
                fail_code = ERR_HEADER;
            end
            S_TYPES: if (take) begin
                if (w_end) begin
                    fail = 1'b1;
                end else begin
                    for (int b = 0; b < 4; b++)
                        if ({word_index, 2'(b)} < 7'(ncols) && w_data[8 * b +: 8] > 8'd4)
                            fail = 1'b1;
                end
                fail_code = ERR_HEADER;
            end
            S_SLOTS: if (slot_on[slot_index]) begin
                if ({1'b0, slot_col[slot_index]} >= ncols) begin
                    fail      = 1'b1;
                    fail_code = ERR_ABSENT;
                end else if (slot_type[slot_index] != slot_type_of(type_rdata)) begin
                    fail      = 1'b1;
                    fail_code = ERR_TYPE;
                end
            end
            S_LIST: if (scan_col == 6'd63 && (proj_bad || proj_mask[63] && ncols != 7'd64)) begin
                fail      = 1'b1;
                fail_code = ERR_ABSENT;
            end
            S_GROUP: if (take) begin
                if (w_end) begin
                    fail      = w_part;
                    fail_code = ERR_GROUP;
                    finish    = !w_part;
                end else if (w_data[1:0] != 2'b00 || w_data[15:0] > 16'd4096
                             || w_data[15:0] < {8'b0, meta_words, 2'b00} + 16'd4
                             || w_data[31:16] == 16'd0) begin
                    fail      = 1'b1;
                    fail_code = ERR_GROUP;
                end
            end
            S_META: if (take && w_end) begin
                fail      = 1'b1;
                fail_code = ERR_GROUP;
            end
            // a group without data words holds only empty string columns
            S_CHECK: begin
                fail      = 1'b1;
                fail_code = check_bad ? ERR_LENGTHS : ERR_STRING;
            end
            S_DATA: if (check_pending && check_bad) begin
                fail      = 1'b1;
                fail_code = ERR_LENGTHS;
            end else if (take) begin
                if (w_end) begin
                    fail      = 1'b1;
                    fail_code = ERR_GROUP;
                end else if (group_last && (string_bad || head_bad || empty_col
                             || (col_cls == CLS_STR && (values_next != group_rows
                                                         || rest_next != 16'd0)))) begin
                    fail      = 1'b1;
                    fail_code = ERR_STRING;
                end
            end
            default: ;
        endcase
    end

    assign error_stop = fail;
    assign check_bad  = length_bad || length_sum != 22'(length_want);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_IDLE;
            ncols        <= '0;
            type_words   <= '0;
            word_index   <= '0;
            slot_index   <= '0;
            scan_col     <= '0;
            proj_bad     <= 1'b0;
            proj_count   <= '0;
            proj_first   <= '0;
            proj_first_cls <= '0;
            meta_words   <= '0;
            bank         <= 1'b0;
            group_rows   <= '0;
            group_words  <= '0;
            offset       <= '0;
            prefix       <= '0;
            length_sum   <= '0;
            length_want  <= '0;
            length_bad   <= 1'b0;
            check_pending <= 1'b0;
            empty_col    <= 1'b0;
            first_end    <= '0;
            col          <= '0;
            col_cls      <= '0;
            col_end      <= '0;
            col_dead     <= 1'b0;
            col_values   <= '0;
            value_rest   <= '0;
            value_k      <= '0;
            value_hi     <= 1'b0;
            value_nsat   <= '0;
            row_q        <= '0;
            row_chunk    <= '0;
            string_bad   <= 1'b0;
            term_pending <= 1'b0;
            term_code    <= '0;
        end else if (init) begin
            state        <= S_MAGIC;
            bank         <= 1'b0;
            proj_bad     <= 1'b0;
            proj_count   <= '0;
            term_pending <= 1'b0;
        end else begin
            if (fail || finish) begin
                state        <= S_STOP;
                term_pending <= 1'b1;
                term_code    <= fail ? fail_code : 8'd0;
            end else begin
                case (state)
                    S_MAGIC: if (take)
                        state <= S_SHAPE;

                    S_SHAPE: if (take) begin
                        ncols      <= w_data[14:8];
                        type_words <= 5'((w_data[14:8] + 7'd3) >> 2);
                        meta_words <= 6'((w_data[14:8] + 7'd1) >> 1);
                        word_index <= '0;
                        state      <= S_TYPES;
                    end

                    S_TYPES: if (take) begin
                        word_index <= word_index + 5'd1;
                        if (word_index == type_words - 5'd1) begin
                            slot_index <= '0;
                            state      <= S_SLOTS;
                        end
                    end

                    S_SLOTS: begin
                        slot_index <= slot_index + 3'd1;
                        if (slot_index == 3'd7) begin
                            scan_col <= '0;
                            state    <= S_LIST;
                        end
                    end

                    S_LIST: begin
                        scan_col <= scan_col + 6'd1;
                        if (proj_mask[scan_col]) begin
                            if ({1'b0, scan_col} >= ncols) begin
                                proj_bad <= 1'b1;
                            end else begin
                                proj_count <= proj_count + 7'd1;
                                if (proj_count == 7'd0) begin
                                    proj_first     <= scan_col;
                                    proj_first_cls <= type_class(type_rdata);
                                end
                            end
                        end
                        if (scan_col == 6'd63)
                            state <= S_GROUP;
                    end

                    S_GROUP: if (take) begin
                        group_rows  <= w_data[31:16];
                        group_words <= 11'(w_data[15:2]);
                        offset      <= 10'd1;
                        word_index  <= '0;
                        prefix      <= 11'(meta_words) + 11'd1;
                        length_sum  <= '0;
                        length_want <= w_data[15:0] - {8'b0, meta_words, 2'b00} - 16'd4;
                        length_bad  <= 1'b0;
                        empty_col   <= 1'b0;
                        state       <= S_META;
                    end

                    S_META: if (take) begin
                        offset     <= offset + 10'd1;
                        word_index <= word_index + 5'd1;
                        prefix     <= start_high + (high_used ? 11'(len_high[15:2]) : 11'd0);
                        length_sum <= sum_next;
                        length_bad <= length_bad || bad_low || bad_high;
                        if (len_low == 16'd0 || (high_used && len_high == 16'd0))
                            empty_col <= 1'b1;
                        if (word_index == 5'd0)
                            first_end <= start_high;
                        if (meta_last) begin
                            check_pending <= 1'b1;
                            col        <= '0;
                            col_cls    <= type_class(types[0]);
                            col_end    <= ncols == 7'd1 ? group_words
                                        : (word_index == 5'd0 ? start_high : first_end);
                            col_dead   <= 1'b0;
                            col_values <= '0;
                            value_rest <= '0;
                            value_hi   <= 1'b0;
                            row_q      <= '0;
                            row_chunk  <= '0;
                            string_bad <= 1'b0;
                            state      <= {1'b0, offset} + 11'd1 == group_words ? S_CHECK : S_DATA;
                        end
                    end

                    S_DATA: begin
                        check_pending <= 1'b0;
                    end

                    default: ;
                endcase

                if (state == S_DATA && take) begin
                    offset <= offset + 10'd1;
                    if (col_cls == CLS_STR) begin
                        value_rest <= rest_next;
                        value_k    <= k_now;
                        col_values <= values_next;
                        if (at_head) begin
                            value_nsat <= head_len > 16'd63 ? 6'd63 : head_len[5:0];
                            if (head_bad) begin
                                string_bad <= 1'b1;
                                col_dead   <= 1'b1;
                            end
                        end
                    end
                    if (col_cls == CLS_I64)
                        value_hi <= !value_hi;
                    if (word_last) begin
                        row_q <= row_q == 4'd8 ? 4'd0 : row_q + 4'd1;
                        if (row_q == 4'd8)
                            row_chunk <= row_chunk + 7'd1;
                    end

                    if (col_last) begin
                        if (col_cls == CLS_STR && (values_next != group_rows || rest_next != 16'd0))
                            string_bad <= 1'b1;
                        col        <= col + 6'd1;
                        col_cls    <= type_class(type_rdata);
                        col_end    <= next_end;
                        col_dead   <= 1'b0;
                        col_values <= '0;
                        value_rest <= '0;
                        value_hi   <= 1'b0;
                        row_q      <= '0;
                        row_chunk  <= '0;
                    end

                    if (group_last) begin
                        bank  <= !bank;
                        state <= S_GROUP;
                    end
                end
            end

            if (term_pending && rec_valid && rec_term)
                term_pending <= 1'b0;
        end
    end

    // slots of the column being written, and the last word of the group
    always_comb begin
        for (int s = 0; s < 8; s++)
            next_slots[s] = slot_on[s] && slot_col[s] == (state == S_META ? 6'd0 : col + 6'd1);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            col_slots <= '0;
            ev_slots  <= '0;
            at_last   <= 1'b0;
        end else begin
            if ((state == S_META && take && meta_last) || (state == S_DATA && take && col_last))
                col_slots <= next_slots;
            if (state == S_DATA && take)
                ev_slots <= col_slots;
            if ((state == S_META || state == S_DATA) && take)
                at_last <= {1'b0, offset} + 11'd2 == group_words;
        end
    end

    // header type bytes
    always_ff @(posedge clk) begin
        if (state == S_TYPES && take && !w_end)
            for (int b = 0; b < 4; b++)
                types[{word_index[3:0], 2'(b)}] <= w_data[8 * b + 2 -: 3];
    end

    // projected column list
    assign list_we    = state == S_LIST && proj_mask[scan_col] && {1'b0, scan_col} < ncols;
    assign list_waddr = proj_count[5:0];
    assign list_wdata = {type_class(type_rdata), scan_col};

    // ring writes
    assign ring_we   = take && !w_end && (state == S_GROUP || state == S_META || state == S_DATA);
    assign ring_addr = {bank, state == S_GROUP ? 10'd0 : offset};
    assign ring_data = w_data;
    assign bank_take = state == S_GROUP && take && !w_end && !fail;

    // evaluation stage
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ev_valid   <= 1'b0;
            chunk_done <= 1'b0;
        end else if (init) begin
            ev_valid   <= 1'b0;
            chunk_done <= 1'b0;
        end else begin
            ev_valid   <= state == S_DATA && take && !w_end && !col_dead && !head_bad;
            chunk_done <= state == S_DATA && take && !w_end && !col_dead && !head_bad
                          && col_has_slot && word_last && (row_q == 4'd8 || col_last);
        end
    end

    always_ff @(posedge clk) begin
        if (state == S_DATA && take) begin
            ev_data  <= w_data;
            ev_col   <= col;
            ev_cls   <= col_cls;
            ev_k     <= col_cls == CLS_STR ? k_now : 4'd0;
            ev_hi    <= col_cls == CLS_I64 && value_hi;
            ev_last  <= word_last;
            ev_nsat  <= at_head ? (head_len > 16'd63 ? 6'd63 : head_len[5:0]) : value_nsat;
            ev_q     <= row_q;
            ev_chunk <= row_chunk;
            ev_flush <= col_last;
            ev_bank  <= bank;
            case (col_cls)
                CLS_STR: begin
                    ev_eaddr <= 3'(k_now >> 1);
                    ev_oaddr <= k_now == 4'd0 ? 3'd0 : 3'((k_now - 4'd1) >> 1);
                    ev_sel   <= k_now[0];
                end
                CLS_I64: begin
                    ev_eaddr <= 3'd4;
                    ev_oaddr <= 3'd4;
                    ev_sel   <= value_hi;
                end
                default: begin
                    ev_eaddr <= 3'd4;
                    ev_oaddr <= 3'd4;
                    ev_sel   <= 1'b0;
                end
            endcase
        end
    end

    // the reader gets its record as soon as the group is complete, and the result
    // job once the group's slot results are written
    logic group_done;

    assign group_done = state == S_DATA && take && group_last && !fail;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hand_pending <= 1'b0;
            hand_armed   <= 1'b0;
            hand_bank    <= 1'b0;
            hand_rows    <= '0;
        end else if (init) begin
            hand_pending <= 1'b0;
            hand_armed   <= 1'b0;
        end else begin
            hand_armed <= hand_pending;
            if (group_done) begin
                hand_pending <= 1'b1;
                hand_armed   <= 1'b0;
                hand_bank    <= bank;
                hand_rows    <= group_rows[9:0];
            end else if (job_valid) begin
                hand_pending <= 1'b0;
                hand_armed   <= 1'b0;
            end
        end
    end

    assign job_valid = hand_pending && hand_armed && pend_valid == '0;
    assign job_bank  = hand_bank;
    assign job_rows  = hand_rows;

    logic done_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            done_q    <= 1'b0;
            rec_bank  <= 1'b0;
            rec_rows  <= '0;
            rec_words <= '0;
        end else if (init) begin
            done_q <= 1'b0;
        end else begin
            done_q <= group_done;
            if (group_done) begin
                rec_bank  <= bank;
                rec_rows  <= group_rows[9:0];
                rec_words <= group_words;
            end
        end
    end

    assign rec_valid = done_q || term_pending;
    assign rec_term  = !done_q;
    assign rec_code  = term_code;

endmodule
