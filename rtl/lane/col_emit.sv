module col_emit (
    input  logic            clk,
    input  logic            rst,
    input  logic            init,

    // group records
    input  logic            rec_valid,
    input  logic            rec_term,
    input  logic [7:0]      rec_code,
    input  logic            rec_bank,
    input  logic [9:0]      rec_rows,
    input  logic [10:0]     rec_words,
    input  logic            job_valid,
    input  logic            job_bank,
    input  logic [9:0]      job_rows,

    // task shape
    input  logic [6:0]      ncols,
    input  logic [6:0]      proj_count,
    input  logic [5:0]      proj_first,
    input  logic [1:0]      proj_first_cls,
    output logic [5:0]      list_raddr,
    input  logic [7:0]      list_rdata,
    input  logic [7:0]      slot_on,

    // column cursors of the bank being read
    output logic            table_bank,
    output logic            table_own,
    output logic [4:0]      table_eaddr,
    output logic [4:0]      table_oaddr,
    input  logic [10:0]     table_edata,
    input  logic [10:0]     table_odata,
    output logic            table_we_even,
    output logic            table_we_odd,
    output logic [4:0]      table_waddr,
    output logic [10:0]     table_wdata,

    // row group buffer and slot results, read side
    output logic            ring_re,
    output logic [10:0]     ring_raddr,
    input  logic [31:0]     ring_rdata,
    output logic            res_re,
    output logic [8:0]      res_raddr,
    input  logic [35:0]     res_rdata,

    output logic [1:0]      ring_release,
    output logic [1:0]      result_release,

    output logic            tf_valid,
    input  logic            tf_ready,
    output logic [31:0]     tf_data,
    output logic [3:0]      tf_keep,
    output logic [3:0][5:0] tf_field,
    output logic [3:0]      tf_sep,
    output logic [3:0]      tf_term,
    output logic [3:0][7:0] tf_pred,
    output logic            tf_eot,
    output logic            tf_error,
    output logic [7:0]      tf_error_code,
    output logic [1:0]      tf_error_lane,

    output logic            task_done
);

    localparam logic [1:0] CLS_I32 = 2'd0;
    localparam logic [1:0] CLS_I64 = 2'd1;
    localparam logic [1:0] CLS_STR = 2'd2;

    // record queue
    logic [3:0]       rq_term;
    logic [3:0][7:0]  rq_code;
    logic [3:0]       rq_bank;
    logic [3:0][9:0]  rq_rows;
    logic [3:0][10:0] rq_words;
    logic [1:0]       rq_wr;
    logic [1:0]       rq_rd;
    logic [2:0]       rq_count;
    logic             rq_pop;

    always_ff @(posedge clk) begin
        if (rec_valid) begin
            rq_term[rq_wr]  <= rec_term;
            rq_code[rq_wr]  <= rec_code;
            rq_bank[rq_wr]  <= rec_bank;
            rq_rows[rq_wr]  <= rec_rows;
            rq_words[rq_wr] <= rec_words;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rq_wr    <= '0;
            rq_rd    <= '0;
            rq_count <= '0;
        end else if (init) begin
            rq_wr    <= '0;
            rq_rd    <= '0;
            rq_count <= '0;
        end else begin
            if (rec_valid)
                rq_wr <= rq_wr + 2'd1;
            if (rq_pop)
                rq_rd <= rq_rd + 2'd1;
            rq_count <= rq_count + 3'(rec_valid) - 3'(rq_pop);
        end
    end

    // issue stage
    typedef enum logic [2:0] {
        I_IDLE,
        I_SEQ,
        I_ROW,
        I_WAIT,
        I_ZERO,
        I_DONE
    } issue_t;

    issue_t      issue;
    logic        cur_bank;
    logic [9:0]  cur_rows;
    logic [9:0]  cur_row;
    logic [5:0]  idx;
    logic [7:0]  entry;
    logic [15:0] val_rest;
    logic [10:0] seq_addr;
    logic [10:0] seq_stop;
    logic        seq_odd;

    logic        t1_valid;
    logic        t1_rd;
    logic [10:0] t1_addr;
    logic        t1_end;
    logic        t1_parse;
    logic        t1_head;
    logic        t1_eis;
    logic        t1_term;
    logic [7:0]  t1_code;

    logic        t2_valid;
    logic        t2_rd;
    logic        t2_end;
    logic        t2_parse;
    logic        t2_head;
    logic        t2_eis;
    logic        t2_term;
    logic [7:0]  t2_code;

    logic        d_valid;
    logic        d_rd;
    logic [31:0] d_data;
    logic        d_end;
    logic        d_parse;
    logic        d_head;
    logic        d_eis;
    logic        d_term;
    logic [7:0]  d_code;

    logic [3:0]  item_count;
    logic        room;
    logic        head_seen;
    logic [15:0] head_words;
    logic        group_end;

    assign room = 4'(item_count) + 4'(t1_valid) + 4'(t2_valid) + 4'(d_valid) < 4'd8;

    // the list entry of the next index is read ahead into a register
    logic [5:0] idx_next;
    logic       idx_wrap;
    logic       last_col;

    assign idx_wrap   = {1'b0, idx} + 7'd1 == proj_count;
    assign idx_next   = idx_wrap ? 6'd0 : idx + 6'd1;
    assign list_raddr = issue == I_IDLE ? 6'd0 : idx_next;
    assign last_col   = idx_wrap;

    logic [5:0]  entry_col;
    logic [1:0]  entry_cls;
    logic [10:0] cursor;

    assign entry_col = entry[5:0];
    assign entry_cls = entry[7:6];

    // a lone projected column is looked up while its record is taken
    assign table_bank  = issue == I_IDLE ? rq_bank[rq_rd] : cur_bank;
    assign table_own   = issue == I_ROW;
    assign table_eaddr = issue == I_IDLE ? 5'((proj_first + 6'd1) >> 1) : entry_col[5:1];
    assign table_oaddr = issue == I_IDLE ? proj_first[5:1] : entry_col[5:1];
    assign cursor      = entry_col[0] ? table_odata : table_edata;
    assign table_waddr = entry_col[5:1];
    assign table_wdata = cursor + 11'd1;

    logic fire;
    logic take_rec;
    logic value_end;
    logic row_advance;

    always_comb begin
        fire          = 1'b0;
        take_rec      = 1'b0;
        table_we_even = 1'b0;
        table_we_odd  = 1'b0;
        value_end     = 1'b0;
        case (issue)
            I_IDLE: take_rec = rq_count != 3'd0 && room;
            I_SEQ, I_ZERO: fire = room;
            I_ROW: begin
                fire          = room;
                table_we_even = room && !entry_col[0];
                table_we_odd  = room && entry_col[0];
                if (val_rest != 16'd0)
                    value_end = val_rest == 16'd1;
                else
                    value_end = entry_cls == CLS_I32;
            end
            default: ;
        endcase
        row_advance = fire && issue == I_ROW && value_end;

        // the bank is free for the writer once its last read is issued
        group_end = 1'b0;
        case (issue)
            I_SEQ:  group_end = fire && seq_addr + 11'd1 == seq_stop;
            I_ZERO: group_end = fire && cur_row + 10'd1 == cur_rows;
            I_ROW:  group_end = row_advance && idx_wrap && cur_row + 10'd1 == cur_rows;
            I_WAIT: group_end = head_seen && head_words == 16'd1 && idx_wrap
                                && cur_row + 10'd1 == cur_rows;
            default: ;
        endcase
    end

    always_comb begin
        ring_release = '0;
        ring_release[cur_bank] = group_end;
    end

    assign rq_pop = take_rec;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            issue      <= I_IDLE;
            cur_bank   <= 1'b0;
            cur_rows   <= '0;
            cur_row    <= '0;
            idx        <= '0;
            entry      <= '0;
            val_rest   <= '0;
            seq_addr   <= '0;
            seq_stop   <= '0;
            seq_odd    <= 1'b0;
            t1_valid   <= 1'b0;
            t1_rd      <= 1'b0;
            t1_addr    <= '0;
            t1_end     <= 1'b0;
            t1_parse   <= 1'b0;
            t1_head    <= 1'b0;
            t1_eis     <= 1'b0;
            t1_term    <= 1'b0;
            t1_code    <= '0;
        end else if (init) begin
            issue      <= I_IDLE;
            t1_valid   <= 1'b0;
        end else begin
            t1_valid   <= 1'b0;
            t1_rd      <= 1'b0;
            t1_end     <= 1'b0;
            t1_parse   <= 1'b0;
            t1_head    <= 1'b0;
            t1_eis     <= 1'b0;
            t1_term    <= 1'b0;

            case (issue)
                I_IDLE: if (take_rec) begin
                    if (rq_term[rq_rd]) begin
                        t1_valid <= 1'b1;
                        t1_term  <= 1'b1;
                        t1_code  <= rq_code[rq_rd];
                        issue    <= I_DONE;
                    end else begin
                        cur_bank  <= rq_bank[rq_rd];
                        cur_rows  <= rq_rows[rq_rd];
                        cur_row   <= '0;
                        idx       <= '0;
                        entry     <= list_rdata;
                        val_rest  <= '0;
                        seq_addr  <= proj_first[0] ? table_odata : table_edata;
                        seq_stop  <= {1'b0, proj_first} + 7'd1 == ncols ? rq_words[rq_rd]
                                   : (proj_first[0] ? table_edata : table_odata);
                        seq_odd   <= 1'b0;
                        if (proj_count == 7'd0)
                            issue <= I_ZERO;
                        else if (proj_count == 7'd1)
                            issue <= I_SEQ;
                        else
                            issue <= I_ROW;
                    end
                end

                I_SEQ: if (fire) begin
                    t1_valid <= 1'b1;
                    t1_rd    <= 1'b1;
                    t1_addr  <= {cur_bank, seq_addr[9:0]};
                    t1_end   <= proj_first_cls == CLS_I32 || (proj_first_cls == CLS_I64 && seq_odd);
                    t1_parse <= proj_first_cls == CLS_STR;
                    seq_odd  <= !seq_odd;
                    seq_addr <= seq_addr + 11'd1;
                    if (seq_addr + 11'd1 == seq_stop) begin
                        issue                <= I_IDLE;
                    end
                end

                I_ZERO: if (fire) begin
                    t1_valid <= 1'b1;
                    t1_end   <= 1'b1;
                    cur_row  <= cur_row + 10'd1;
                    if (cur_row + 10'd1 == cur_rows) begin
                        issue                <= I_IDLE;
                    end
                end

                I_ROW: if (fire) begin
                    t1_valid <= 1'b1;
                    t1_rd    <= 1'b1;
                    t1_addr  <= {cur_bank, cursor[9:0]};
                    t1_end   <= last_col && value_end;
                    if (val_rest != 16'd0) begin
                        val_rest <= val_rest - 16'd1;
                    end else if (entry_cls == CLS_I64) begin
                        val_rest <= 16'd1;
                    end else if (entry_cls == CLS_STR) begin
                        t1_head <= 1'b1;
                        t1_eis  <= last_col;
                        issue   <= I_WAIT;
                    end
                end

                I_WAIT: if (head_seen) begin
                    if (head_words == 16'd1) begin
                        val_rest <= '0;
                        issue    <= I_ROW;
                    end else begin
                        val_rest <= head_words - 16'd1;
                        issue    <= I_ROW;
                    end
                end

                default: ;
            endcase

            // next column, next row
            if (row_advance || (issue == I_WAIT && head_seen && head_words == 16'd1)) begin
                idx   <= idx_next;
                entry <= list_rdata;
                if (idx_wrap) begin
                    cur_row <= cur_row + 10'd1;
                    if (cur_row + 10'd1 == cur_rows) begin
                        issue                <= I_IDLE;
                    end
                end
            end
        end
    end

    assign ring_re    = t1_valid && t1_rd;
    assign ring_raddr = t1_addr;

    // read pipeline
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            t2_valid <= 1'b0;
            d_valid  <= 1'b0;
        end else if (init) begin
            t2_valid <= 1'b0;
            d_valid  <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
            d_valid  <= t2_valid;
        end
    end

    always_ff @(posedge clk) begin
        t2_rd    <= t1_rd;
        t2_end   <= t1_end;
        t2_parse <= t1_parse;
        t2_head  <= t1_head;
        t2_eis   <= t1_eis;
        t2_term  <= t1_term;
        t2_code  <= t1_code;
        d_rd     <= t2_rd;
        d_data   <= ring_rdata;
        d_end    <= t2_end;
        d_parse  <= t2_parse;
        d_head   <= t2_head;
        d_eis    <= t2_eis;
        d_term   <= t2_term;
        d_code   <= t2_code;
    end

    // data stage: string values of a lone projected column are split here
    logic [15:0] seq_rest;
    logic        item_push;
    logic        item_end;

    assign head_words = 16'((17'(d_data[15:0]) + 17'd5) >> 2);
    assign head_seen  = d_valid && d_head;

    always_comb begin
        item_end = d_end;
        if (d_parse) begin
            if (seq_rest == 16'd0)
                item_end = head_words == 16'd1;
            else
                item_end = seq_rest == 16'd1;
        end
        if (d_head && d_eis && head_words == 16'd1)
            item_end = 1'b1;
        item_push = d_valid && (d_rd || d_end || d_term);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            seq_rest <= '0;
        else if (init)
            seq_rest <= '0;
        else if (d_valid && d_parse)
            seq_rest <= seq_rest == 16'd0 ? head_words - 16'd1 : seq_rest - 16'd1;
    end

    // item queue
    logic [7:0]       iq_term;
    logic [7:0]       iq_word;
    logic [7:0]       iq_end;
    logic [7:0][31:0] iq_data;
    logic [2:0]       iq_wr;
    logic [2:0]       iq_rd;
    logic             iq_pop;

    always_ff @(posedge clk) begin
        if (item_push) begin
            iq_term[iq_wr] <= d_term;
            iq_word[iq_wr] <= d_rd;
            iq_end[iq_wr]  <= item_end && !d_term;
            iq_data[iq_wr] <= d_term ? {24'b0, d_code} : d_data;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            iq_wr      <= '0;
            iq_rd      <= '0;
            item_count <= '0;
        end else if (init) begin
            iq_wr      <= '0;
            iq_rd      <= '0;
            item_count <= '0;
        end else begin
            if (item_push)
                iq_wr <= iq_wr + 3'd1;
            if (iq_pop)
                iq_rd <= iq_rd + 3'd1;
            item_count <= item_count + 4'(item_push) - 4'(iq_pop);
        end
    end

    // slot result reader: two reads per chunk of nine rows
    logic [1:0]      jq_bank;
    logic [1:0][9:0] jq_rows;
    logic            jq_wr;
    logic            jq_rd;
    logic [1:0]      jq_count;

    always_ff @(posedge clk) begin
        if (job_valid) begin
            jq_bank[jq_wr] <= job_bank;
            jq_rows[jq_wr] <= job_rows;
        end
    end

    logic        rd_active;
    logic        rd_bank;
    logic [9:0]  rd_left;
    logic [6:0]  rd_chunk;
    logic        rd_half;
    logic        rd_h0;
    logic        rd_h1;
    logic        rd_h1_last;
    logic        rd_h1_bank;
    logic [3:0]  rd_h1_count;
    logic [35:0] low_half;
    logic [1:0]  cq_count;
    logic [1:0]  cq_flight;
    logic        cq_push;
    logic        cq_pop;
    logic        rd_go;

    // a queued job starts with its first read, without an idle cycle
    logic        cur_active;
    logic        cur_bank_r;
    logic [9:0]  cur_left;
    logic [6:0]  cur_chunk;
    logic        cur_half;

    always_comb begin
        cur_active = rd_active || jq_count != 2'd0;
        cur_bank_r = rd_active ? rd_bank : jq_bank[jq_rd];
        cur_left   = rd_active ? rd_left : jq_rows[jq_rd];
        cur_chunk  = rd_active ? rd_chunk : 7'd0;
        cur_half   = rd_active && rd_half;
        rd_go      = cur_active && (cur_half || 3'(cq_count) + 3'(cq_flight) < 3'd2);
    end

    assign res_re    = rd_go;
    assign res_raddr = {cur_bank_r, cur_chunk, cur_half};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            jq_wr       <= 1'b0;
            jq_rd       <= 1'b0;
            jq_count    <= '0;
            rd_active   <= 1'b0;
            rd_bank     <= 1'b0;
            rd_left     <= '0;
            rd_chunk    <= '0;
            rd_half     <= 1'b0;
            rd_h0       <= 1'b0;
            rd_h1       <= 1'b0;
            rd_h1_last  <= 1'b0;
            rd_h1_bank  <= 1'b0;
            rd_h1_count <= '0;
            cq_flight   <= '0;
        end else if (init) begin
            jq_wr       <= 1'b0;
            jq_rd       <= 1'b0;
            jq_count    <= '0;
            rd_active   <= 1'b0;
            rd_half     <= 1'b0;
            rd_h0       <= 1'b0;
            rd_h1       <= 1'b0;
            cq_flight   <= '0;
        end else begin
            if (job_valid)
                jq_wr <= !jq_wr;
            if (rd_go && !rd_active) begin
                jq_rd <= !jq_rd;
            end
            jq_count <= jq_count + 2'(job_valid) - 2'(rd_go && !rd_active);

            rd_h0 <= rd_go && !cur_half;
            rd_h1 <= rd_go && cur_half;
            if (rd_go) begin
                if (!cur_half) begin
                    rd_active <= 1'b1;
                    rd_bank   <= cur_bank_r;
                    rd_left   <= cur_left;
                    rd_chunk  <= cur_chunk;
                    rd_half   <= 1'b1;
                end else begin
                    rd_half     <= 1'b0;
                    rd_chunk    <= cur_chunk + 7'd1;
                    rd_left     <= cur_left > 10'd9 ? cur_left - 10'd9 : 10'd0;
                    rd_h1_last  <= cur_left <= 10'd9;
                    rd_h1_bank  <= cur_bank_r;
                    rd_h1_count <= cur_left > 10'd9 ? 4'd9 : cur_left[3:0];
                    if (cur_left <= 10'd9)
                        rd_active <= 1'b0;
                end
            end

            cq_flight <= cq_flight + 2'(rd_go && !cur_half) - 2'(cq_push);
        end
    end

    always_comb begin
        result_release = '0;
        result_release[rd_h1_bank] = cq_push && rd_h1_last;
    end

    always_ff @(posedge clk) begin
        if (rd_h0)
            low_half <= res_rdata;
    end

    assign cq_push = rd_h1;

    // chunk queue and vector queue
    logic [1:0][71:0] cq_bits;
    logic [1:0][3:0]  cq_size;
    logic             cq_wr;
    logic             cq_rd;
    logic [3:0]       cq_next;

    always_ff @(posedge clk) begin
        if (cq_push) begin
            cq_bits[cq_wr] <= {res_rdata, low_half};
            cq_size[cq_wr] <= rd_h1_count;
        end
    end

    logic [7:0][7:0] vq_data;
    logic [2:0]      vq_wr;
    logic [2:0]      vq_rd;
    logic [3:0]      vq_count;
    logic            vq_push;
    logic            vq_pop;
    logic [7:0]      vector;

    always_comb begin
        for (int s = 0; s < 8; s++)
            vector[s] = cq_bits[cq_rd][36 * (s / 4) + 9 * (s % 4) + int'(cq_next)] && slot_on[s];
    end

    assign vq_push = cq_count != 2'd0 && vq_count < 4'd8;
    assign cq_pop  = vq_push && cq_next + 4'd1 == cq_size[cq_rd];

    always_ff @(posedge clk) begin
        if (vq_push)
            vq_data[vq_wr] <= vector;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cq_wr    <= 1'b0;
            cq_rd    <= 1'b0;
            cq_count <= '0;
            cq_next  <= '0;
            vq_wr    <= '0;
            vq_rd    <= '0;
            vq_count <= '0;
        end else if (init) begin
            cq_wr    <= 1'b0;
            cq_rd    <= 1'b0;
            cq_count <= '0;
            cq_next  <= '0;
            vq_wr    <= '0;
            vq_rd    <= '0;
            vq_count <= '0;
        end else begin
            if (cq_push)
                cq_wr <= !cq_wr;
            if (cq_pop) begin
                cq_rd   <= !cq_rd;
                cq_next <= '0;
            end else if (vq_push) begin
                cq_next <= cq_next + 4'd1;
            end
            cq_count <= cq_count + 2'(cq_push) - 2'(cq_pop);
            if (vq_push)
                vq_wr <= vq_wr + 3'd1;
            if (vq_pop)
                vq_rd <= vq_rd + 3'd1;
            vq_count <= vq_count + 4'(vq_push) - 4'(vq_pop);
        end
    end

    // packer: data bytes and row ends, four symbols a beat
    logic [7:0][8:0] sym;
    logic [3:0]      sym_count;
    logic            out_free;
    logic            full_beat;
    logic            final_beat;
    logic [3:0]      base_count;
    logic            it_valid;
    logic            it_take;
    logic [4:0][8:0] fresh;
    logic [2:0]      fresh_count;
    logic [7:0][8:0] sym_next;
    logic            finished;

    assign out_free   = !tf_valid || tf_ready;
    assign it_valid   = item_count != 4'd0 && !finished;
    assign full_beat  = sym_count >= 4'd4 && out_free;
    assign base_count = full_beat ? sym_count - 4'd4 : sym_count;
    assign final_beat = it_valid && iq_term[iq_rd] && sym_count < 4'd4 && out_free;
    assign it_take    = it_valid && !iq_term[iq_rd] && base_count < 4'd4
                        && (!iq_end[iq_rd] || vq_count != 4'd0);
    assign iq_pop     = it_take || final_beat;
    assign vq_pop     = it_take && iq_end[iq_rd];

    always_comb begin
        fresh       = '0;
        fresh_count = '0;
        if (iq_word[iq_rd]) begin
            for (int b = 0; b < 4; b++)
                fresh[b] = {1'b0, iq_data[iq_rd][8 * b +: 8]};
            fresh_count = 3'd4;
        end
        if (iq_end[iq_rd]) begin
            fresh[fresh_count] = {1'b1, vq_data[vq_rd]};
            fresh_count        = fresh_count + 3'd1;
        end

        for (int p = 0; p < 8; p++) begin
            if (4'(p) < base_count)
                sym_next[p] = full_beat ? sym[(p + 4) % 8] : sym[p];
            else if (it_take && 4'(p) - base_count < 4'(fresh_count))
                sym_next[p] = fresh[3'(4'(p) - base_count)];
            else
                sym_next[p] = '0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sym       <= '0;
            sym_count <= '0;
            finished  <= 1'b0;
        end else if (init) begin
            sym       <= '0;
            sym_count <= '0;
            finished  <= 1'b0;
        end else begin
            sym       <= sym_next;
            sym_count <= base_count + (it_take ? 4'(fresh_count) : 4'd0);
            if (final_beat)
                finished <= 1'b1;
        end
    end

    assign task_done = final_beat;

    // output register
    logic [31:0]     beat_data;
    logic [3:0]      beat_keep;
    logic [3:0]      beat_term;
    logic [3:0][7:0] beat_pred;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            beat_keep[l]          = 4'(l) < sym_count && !sym[l][8];
            beat_term[l]          = 4'(l) < sym_count && sym[l][8];
            beat_data[8 * l +: 8] = beat_keep[l] ? sym[l][7:0] : 8'h00;
            beat_pred[l]          = beat_term[l] ? sym[l][7:0] : 8'h00;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tf_valid      <= 1'b0;
            tf_data       <= '0;
            tf_keep       <= '0;
            tf_term       <= '0;
            tf_pred       <= '0;
            tf_eot        <= 1'b0;
            tf_error      <= 1'b0;
            tf_error_code <= '0;
            tf_error_lane <= '0;
        end else if (init) begin
            tf_valid <= 1'b0;
        end else if (out_free) begin
            tf_valid      <= full_beat || final_beat;
            tf_data       <= beat_data;
            tf_keep       <= beat_keep;
            tf_term       <= beat_term;
            tf_pred       <= beat_pred;
            tf_eot        <= final_beat;
            tf_error      <= final_beat && iq_data[iq_rd][7:0] != 8'd0;
            tf_error_code <= final_beat ? iq_data[iq_rd][7:0] : 8'd0;
            tf_error_lane <= final_beat && iq_data[iq_rd][7:0] != 8'd0 ? sym_count[1:0] : 2'd0;
        end
    end

    assign tf_field = '0;
    assign tf_sep   = '0;

endmodule
