module pred_check #(
    parameter int LANE = 0
) (
    input  logic         clk_core,
    input  logic         rst_core,
    input  logic         clk_tx,
    input  logic         rst_tx,

    // descriptor and task control
    input  logic         cfg_we,
    input  logic [5:0]   cfg_addr,
    input  logic [63:0]  cfg_data,
    input  logic         task_open,
    input  logic [15:0]  task_tag,
    input  logic         task_abort,
    input  logic [7:0]   abort_code,

    // text front end
    input  logic         tf_valid,
    output logic         tf_ready,
    input  logic [31:0]  tf_data,
    input  logic [3:0]   tf_keep,
    /* verilator lint_off UNUSEDSIGNAL */
    // field indices are rebuilt from tf_sep and tf_term, which is all projection needs
    input  logic [23:0]  tf_field,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]   tf_sep,
    input  logic [3:0]   tf_term,
    input  logic [31:0]  tf_pred,
    input  logic         tf_eot,
    input  logic         tf_error,
    input  logic [7:0]   tf_error_code,
    input  logic [1:0]   tf_error_lane,

    // task status
    output logic         lane_ended,
    output logic         lane_release,
    output logic [2:0]   lane_status,
    output logic [7:0]   lane_code,

    // statistics
    output logic [15:0]  cnt_rows,
    output logic [15:0]  cnt_matched,
    output logic [15:0]  cnt_bytes,
    output logic [15:0]  cnt_datagrams,
    output logic [15:0]  cnt_errors,

    // egress, clk_tx
    output logic         rd_desc_valid,
    output logic [247:0] rd_desc,
    input  logic         rd_desc_pop,
    output logic [31:0]  rd_data,
    input  logic         rd_data_pop,
    input  logic         tx_confirmed
);

    localparam logic [12:0] DG_BYTES  = 13'd1456;
    localparam logic [10:0] DG_WORDS  = 11'd364;
    localparam logic [10:0] DG_LAST   = 11'd363;
    localparam logic [7:0]  CODE_PORT_DOWN = 8'd18;

    localparam logic [2:0] STATUS_DONE    = 3'd2;
    localparam logic [2:0] STATUS_ERROR   = 3'd3;
    localparam logic [2:0] STATUS_ABORTED = 3'd4;

    // short increments and decrements as plain logic, because a carry chain costs
    // more cells here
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

    function automatic logic [9:0] back_four(input logic [9:0] value);
        logic [9:0] result;
        logic       borrow;
        result[1:0] = value[1:0];
        borrow      = 1'b1;
        for (int i = 2; i < 10; i++) begin
            result[i] = value[i] ^ borrow;
            borrow    = borrow && !value[i];
        end
        return result;
    endfunction

    // compare with a constant as plain logic, because synthesis would spend a carry
    // chain on it
    function automatic logic at_least(input logic [12:0] value, input logic [12:0] limit);
        logic result;
        result = 1'b1;
        for (int i = 0; i < 13; i++)
            result = limit[i] ? value[i] && result : value[i] || result;
        return result;
    endfunction

    function automatic logic empty_row_result(input logic [31:0] slot);
        logic [7:0] column;
        logic [7:0] op;
        logic [7:0] kind;
        logic [7:0] length;
        {length, kind, op, column} = slot;
        if (column != 8'd0 || kind != 8'd0)
            return 1'b0;
        case (op)
            8'd1:    return length == 8'd0;
            8'd2:    return length != 8'd0;
            8'd3:    return length != 8'd0;
            8'd5:    return 1'b1;
            8'd6:    return length == 8'd0;
            default: return 1'b0;
        endcase
    endfunction

    // descriptor words
    logic [7:0]   cfg_sep;
    logic [7:0]   cfg_term;
    logic [1:0]   cfg_port;
    logic [47:0]  cfg_mac;
    logic [31:0]  cfg_ip;
    logic [15:0]  cfg_dport;
    logic [15:0]  cfg_sport;
    logic [4:0]   mask_head;
    logic [7:0]   cfg_empty_vec;
    logic [15:0]  cfg_tag;
    logic         cfg_columnar;

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_RUN,
        ST_DISCARD,
        ST_DRAIN,
        ST_FLUSH
    } task_state_t;

    task_state_t state;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            cfg_sep       <= '0;
            cfg_term      <= '0;
            cfg_port      <= '0;
            cfg_mac       <= '0;
            cfg_ip        <= '0;
            cfg_dport     <= '0;
            cfg_sport     <= '0;
            mask_head     <= '0;
            cfg_empty_vec <= '0;
            cfg_tag       <= '0;
            cfg_columnar  <= 1'b0;
        end else begin
            if (cfg_we) begin
                case (cfg_addr)
                    6'd0: begin
                        cfg_columnar <= cfg_data[7:0] == 8'd1;
                        cfg_port <= cfg_data[9:8];
                        cfg_sep  <= cfg_data[23:16];
                        cfg_term <= cfg_data[31:24];
                    end
                    6'd1: cfg_mac <= cfg_data[47:0];
                    6'd2: {cfg_sport, cfg_dport, cfg_ip} <= cfg_data;
                    6'd7: mask_head <= cfg_data[4:0];
                    default: ;
                endcase
                for (int s = 0; s < 8; s++)
                    if (cfg_addr == 6'(8 + 6 * s))
                        cfg_empty_vec[s] <= empty_row_result(cfg_data[31:0]);
            end
            if (task_open && state == ST_IDLE)
                cfg_tag <= task_tag;
        end
    end

    // per-task constants, settled before the load sequence ends
    logic [6:0] mask_total;
    logic [6:0] rem_start;
    logic       col_bytes;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            rem_start <= '0;
            col_bytes <= 1'b0;
        end else begin
            rem_start <= mask_total + 7'(!mask_head[0]);
            col_bytes <= mask_total != 7'd0;
        end
    end

    // task control
    logic        fifo_ready;
    logic        fifo_flush_done;
    logic        fifo_tx_lost;
    logic        flush_start;
    logic [3:0]  desc_used;
    logic [10:0] rd_word;
    logic [1:0]  warm;
    logic        final_pending;
    logic        p5_go;
    logic        final_go;
    logic        abort_now;
    logic        abort_flush;
    logic        drain_abort;
    logic [4:0]  queue_used;
    logic        truth_loaded;

    wire running = (state == ST_RUN);

    assign abort_now   = task_abort && (state == ST_RUN || state == ST_DISCARD);
    assign abort_flush = abort_now && (abort_code == CODE_PORT_DOWN || state == ST_DISCARD);
    assign drain_abort = state == ST_DRAIN && ((task_abort && abort_code == CODE_PORT_DOWN) || fifo_tx_lost);

    // input handshake. Ready is a register, so the queue in front of the output stages
    // keeps room for every beat that can be in flight behind it. Eight cycles pass from
    // the count that lets a beat in to the count that includes it, so a limit of six
    // uses at most 14 entries.
    logic        ready_q;
    logic        taken;
    logic        split_now;
    logic [3:0]  split_first;

    assign tf_ready = ready_q;
    assign taken    = tf_valid && ready_q;

    // a columnar beat with more than two row ends is taken in two parts, so no part
    // needs more than the two truth-table reads
    always_comb begin
        logic [2:0] ends;
        ends = '0;
        for (int b = 0; b < 4; b++) begin
            split_first[b] = ends < 3'd2;
            ends = ends + 3'(tf_term[b]);
        end
        split_now = cfg_columnar && ends > 3'd2;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            ready_q <= 1'b0;
        else if (running)
            ready_q <= fifo_ready && !abort_now && warm == 2'd0 && truth_loaded
                       && queue_used[4:3] == 2'd0 && queue_used[2:0] != 3'd7
                       && !(taken && split_now);
        else
            ready_q <= fifo_ready && !task_open;
    end

    logic       eot_taken;
    logic [7:0] error_code;

    // the error code is kept here, because only the last beat of a task carries one
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            error_code <= '0;
        else if (taken && tf_error)
            error_code <= tf_error_code;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            eot_taken <= 1'b0;
        else if (!running && state != ST_DISCARD)
            eot_taken <= 1'b0;
        else if (taken && tf_eot)
            eot_taken <= 1'b1;
    end

    // input register
    // The byte classes are sorted and the lanes from an error on cleared as a beat is
    // taken, so the row ranking starts from plain masks.
    logic        r1_valid;
    logic [31:0] r1_data;
    logic [3:0]  r1_term;
    logic [3:0]  r1_sep;
    logic [3:0]  r1_byte;
    logic [31:0] r1_pred;
    logic        r1_eot;
    logic        r1_error;
    logic [3:0]  r1_lanes;
    logic [3:0]  r1_rest;
    logic        r1_last;
    logic [3:0]  in_ok;
    logic [3:0]  in_kept;

    always_comb begin
        for (int b = 0; b < 4; b++)
            in_ok[b] = !(tf_error && 2'(b) >= tf_error_lane);
        in_kept = tf_keep & ~tf_term & in_ok;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r1_valid <= 1'b0;
            r1_data  <= '0;
            r1_term  <= '0;
            r1_sep   <= '0;
            r1_byte  <= '0;
            r1_pred  <= '0;
            r1_eot   <= 1'b0;
            r1_error <= 1'b0;
            r1_lanes <= '0;
            r1_rest  <= '0;
        end else if (!running) begin
            r1_valid <= 1'b0;
            r1_rest  <= '0;
        end else if (taken) begin
            r1_valid <= 1'b1;
            r1_data  <= tf_data;
            r1_term  <= tf_term & in_ok;
            r1_sep   <= cfg_columnar ? 4'b0000 : in_kept & tf_sep;
            r1_byte  <= cfg_columnar ? in_kept : in_kept & ~tf_sep;
            r1_pred  <= tf_pred;
            r1_eot   <= tf_eot;
            r1_error <= tf_error;
            r1_lanes <= split_now ? split_first : 4'b1111;
            r1_rest  <= split_now ? ~split_first : 4'b0000;
        end else if (r1_rest != 4'd0) begin
            r1_valid <= 1'b1;
            r1_lanes <= r1_rest;
            r1_rest  <= '0;
        end else begin
            r1_valid <= 1'b0;
        end
    end

    assign r1_last = r1_rest == 4'd0;

    // lane classes within the beat
    logic [3:0]  c_term;
    logic [3:0]  c_sep;
    logic [3:0]  c_data;
    logic [3:0]  c_new;
    logic [3:0]  c_open;
    logic [3:0][1:0] c_seps;
    logic [2:0]  c_seps_end;
    logic        c_new_end;
    logic        c_open_end;
    logic [3:0]  c_filled;
    logic [3:0]  c_rank;
    logic [1:0][7:0] c_vector;

    always_comb begin
        logic [2:0] seps;
        logic       new_row;
        logic       open;

        seps    = '0;
        new_row = 1'b0;
        open    = 1'b0;
        for (int b = 0; b < 4; b++) begin
            c_term[b] = r1_term[b] && r1_lanes[b];
            c_sep[b]  = r1_sep[b] && r1_lanes[b];
            c_data[b] = r1_byte[b] && r1_lanes[b];
            c_seps[b] = 2'(seps);
            c_new[b]  = new_row;
            c_open[b] = open;
            if (c_term[b]) begin
                new_row = 1'b1;
                seps    = '0;
                open    = 1'b0;
            end else if (c_sep[b]) begin
                seps = seps + 3'd1;
                open = 1'b1;
            end else if (c_data[b]) begin
                open = 1'b1;
            end
        end
        c_seps_end = seps;
        c_new_end  = new_row;
        c_open_end = open;
    end

    logic        s_valid;
    logic [3:0]  s_term;
    logic [3:0]  s_sep;
    logic [3:0]  s_data;
    logic [3:0]  s_new;
    logic [3:0][1:0] s_seps;
    logic [2:0]  s_seps_end;
    logic        s_new_end;
    logic        s_open_end;
    logic [3:0]  s_filled;
    logic [3:0]  s_rank;
    logic [1:0][7:0] s_vector;
    logic        s_eot;
    logic        s_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            s_valid    <= 1'b0;
            s_term     <= '0;
            s_sep      <= '0;
            s_data     <= '0;
            s_new      <= '0;
            for (int i = 0; i < 4; i++)
                s_seps[i] <= '0;
            s_seps_end <= '0;
            s_new_end  <= 1'b0;
            s_open_end <= 1'b0;
            s_filled   <= '0;
            s_rank     <= '0;
            for (int i = 0; i < 2; i++)
                s_vector[i] <= '0;
            s_eot      <= 1'b0;
            s_error    <= 1'b0;
        end else begin
            s_valid    <= r1_valid && running;
            s_term     <= c_term;
            s_sep      <= c_sep;
            s_data     <= c_data;
            s_new      <= c_new;
            s_seps     <= c_seps;
            s_seps_end <= c_seps_end;
            s_new_end  <= c_new_end;
            s_open_end <= c_open_end;
            s_filled   <= c_filled;
            s_rank     <= c_rank;
            s_vector   <= c_vector;
            s_eot      <= r1_eot && r1_last;
            s_error    <= r1_error && r1_last;
        end
    end

    // projection state carried between beats. mask_window holds the mask from the
    // current field on, rem_now counts the projected fields after it plus one for the
    // terminator, and row_seen is set once a projected field is present in the row.
    logic [6:0]  field_now;
    logic [6:0]  field_next;
    logic [4:0]  mask_window;
    logic [4:0]  mask_next;
    logic [6:0]  rem_now;
    logic        row_seen;
    logic        row_fresh;
    logic        row_open;
    logic [6:0]  unseen_length;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            unseen_length <= 7'd1;
        else
            unseen_length <= (mask_total == 7'd0) ? 7'd1 : mask_total;
    end

    // a short decrement as plain logic, because a carry chain costs more cells here
    function automatic logic [6:0] less_small(input logic [6:0] value, input logic [2:0] amount);
        logic [6:0] result;
        logic       borrow;
        borrow = 1'b0;
        for (int i = 0; i < 7; i++) begin
            logic take;
            take      = i < 3 && amount[i];
            result[i] = value[i] ^ take ^ borrow;
            borrow    = (!value[i] && (take || borrow)) || (take && borrow);
        end
        return result;
    endfunction

    function automatic logic [2:0] skipped_count(input logic [4:1] mask, input logic [2:0] seps);
        return 3'(mask[1] && seps >= 3'd1) + 3'(mask[2] && seps >= 3'd2)
             + 3'(mask[3] && seps >= 3'd3) + 3'(mask[4] && seps >= 3'd4);
    endfunction

    logic [3:0]  p1_term;
    logic [3:0]  p1_emit;
    logic [3:0]  p1_filled;
    logic [3:0]  p1_rank;
    logic [3:0][6:0] p1_extra;

    always_comb begin
        logic       new_row;
        logic [4:0] mask_local;
        logic [6:0] rem_local;
        logic       seen;
        logic [2:0] seps;

        for (int b = 0; b < 4; b++) begin
            new_row    = s_new[b] || row_fresh;
            seps       = 3'(s_seps[b]);
            mask_local = new_row ? mask_head : mask_window;
            rem_local  = less_small(new_row ? rem_start : rem_now, skipped_count(mask_local[4:1], seps));
            seen       = (new_row ? mask_head[0] : row_seen)
                         || (mask_local[1] && seps >= 3'd1) || (mask_local[2] && seps >= 3'd2)
                         || (mask_local[3] && seps >= 3'd3);

            p1_term[b]   = s_term[b];
            p1_filled[b] = s_filled[b];
            if (cfg_columnar)
                p1_emit[b] = s_data[b];
            else if (s_data[b])
                p1_emit[b] = mask_local[seps];
            else if (s_sep[b])
                p1_emit[b] = mask_local[seps + 3'd1] && seen;
            else
                p1_emit[b] = 1'b0;

            // bytes out at a terminator, and a row with no projected field yet has one
            // separator fewer
            p1_extra[b] = seen ? rem_local : unseen_length;
            p1_rank[b]   = s_rank[b];
        end
    end

    // bit 6 of the field index stays set once the row is past field 63, where the
    // mask reads zero
    always_comb begin
        logic [6:0] field_sum;
        field_sum = {1'b0, field_now[5:0]} + 7'(s_seps_end);
        if (s_new_end || row_fresh)
            field_next = 7'(s_seps_end);
        else
            field_next = {field_now[6] || field_sum[6], field_sum[5:0]};
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        logic [4:1] mask_base;
        logic       new_row;
        if (rst_core) begin
            field_now   <= '0;
            mask_window <= '0;
            rem_now     <= '0;
            row_seen    <= 1'b0;
            row_fresh   <= 1'b1;
            row_open    <= 1'b0;
        end else if (!running) begin
            row_fresh <= 1'b1;
            row_open  <= 1'b0;
        end else if (s_valid) begin
            new_row     = s_new_end || row_fresh;
            mask_base   = new_row ? mask_head[4:1] : mask_window[4:1];
            field_now   <= field_next;
            mask_window <= mask_next;
            rem_now     <= less_small(new_row ? rem_start : rem_now,
                                        skipped_count(mask_base, s_seps_end));
            row_seen    <= (new_row ? mask_head[0] : row_seen)
                           || skipped_count(mask_base, s_seps_end) != 3'd0;
            row_fresh   <= 1'b0;
            row_open    <= s_open_end || (!s_new_end && row_open);
        end
    end

    // The rows that end in the beat are ranked and their predicate results picked a
    // stage early, from the row state that p1 will see, so the truth table is
    // addressed from a register. Columnar rows are all read, text rows without data
    // take the constant. The ranking is made for both values of the row state carried
    // from s, which arrives late and only selects.
    function automatic logic [23:0] rank_rows(input logic [3:0] open, input logic [3:0] new_row,
                                              input logic [3:0] term, input logic columnar,
                                              input logic [31:0] pred, input logic carried);
        logic [3:0]      filled;
        logic [3:0]      ranks;
        logic [1:0][7:0] vector;
        logic            rank;
        rank   = 1'b0;
        vector = '0;
        for (int b = 0; b < 4; b++) begin
            filled[b] = open[b] || (!new_row[b] && carried);
            ranks[b]  = rank;
            if (term[b] && (filled[b] || columnar)) begin
                vector[rank] = pred[8*b +: 8];
                rank = 1'b1;
            end
        end
        return {filled, ranks, vector};
    endfunction

    logic [23:0] ranked_closed;
    logic [23:0] ranked_open;

    assign ranked_closed = rank_rows(c_open, c_new, c_term, cfg_columnar, r1_pred, 1'b0);
    assign ranked_open   = rank_rows(c_open, c_new, c_term, cfg_columnar, r1_pred, 1'b1);

    always_comb begin
        logic row_open_next;

        if (!running)
            row_open_next = 1'b0;
        else if (s_valid)
            row_open_next = s_open_end || (!s_new_end && row_open);
        else
            row_open_next = row_open;

        {c_filled, c_rank, c_vector} = row_open_next ? ranked_open : ranked_closed;
    end

    logic        r2_valid;
    logic [3:0]  r2_term;
    logic [3:0]  r2_emit;
    logic [3:0]  r2_filled;
    logic [3:0]  r2_rank;
    logic [3:0][6:0] r2_extra;
    logic [1:0][3:0] r2_low;
    logic        r2_eot;
    logic        r2_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r2_valid  <= 1'b0;
            r2_term   <= '0;
            r2_emit   <= '0;
            r2_filled <= '0;
            r2_rank   <= '0;
            for (int i = 0; i < 4; i++)
                r2_extra[i] <= '0;
            for (int i = 0; i < 2; i++)
                r2_low[i] <= '0;
            r2_eot    <= 1'b0;
            r2_error  <= 1'b0;
        end else begin
            r2_valid  <= s_valid && running;
            r2_term   <= p1_term;
            r2_emit   <= p1_emit;
            r2_filled <= p1_filled;
            r2_rank   <= p1_rank;
            r2_extra  <= p1_extra;
            r2_low    <= {s_vector[1][3:0], s_vector[0][3:0]};
            r2_eot    <= s_eot;
            r2_error  <= s_error;
        end
    end

    // truth table in block ram, addressed from p1 as the beat enters r2. The ram
    // output is slow, so it is registered once more in u.
    logic [1:0][15:0] truth_bits;
    logic             empty_keep;

    pred_tables tables (
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .load        (task_open && state == ST_IDLE),
        .empty_vec   (cfg_empty_vec),
        .loaded      (truth_loaded),
        .empty_keep  (empty_keep),
        .mask_total  (mask_total),
        .read_high   ({s_vector[1][7:4], s_vector[0][7:4]}),
        .read_bits   (truth_bits),
        .mask_field  (field_next),
        .mask_window (mask_next)
    );

    logic        u_valid;
    logic [3:0]  u_term;
    logic [3:0]  u_emit;
    logic [3:0]  u_filled;
    logic [3:0]  u_rank;
    logic [3:0][6:0] u_extra;
    logic [1:0][15:0] u_truth;
    logic [1:0][3:0] u_low;
    logic        u_eot;
    logic        u_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            u_valid  <= 1'b0;
            u_term   <= '0;
            u_emit   <= '0;
            u_filled <= '0;
            u_rank   <= '0;
            for (int i = 0; i < 4; i++)
                u_extra[i] <= '0;
            for (int i = 0; i < 2; i++)
                u_truth[i] <= '0;
            for (int i = 0; i < 2; i++)
                u_low[i] <= '0;
            u_eot    <= 1'b0;
            u_error  <= 1'b0;
        end else begin
            u_valid  <= r2_valid && running;
            u_term   <= r2_term;
            u_emit   <= r2_emit;
            u_filled <= r2_filled;
            u_rank   <= r2_rank;
            u_extra  <= r2_extra;
            u_truth  <= truth_bits;
            u_low    <= r2_low;
            u_eot    <= r2_eot;
            u_error  <= r2_error;
        end
    end

    logic [3:0] p2_keep;

    always_comb begin
        logic keep_first;
        logic keep_second;
        keep_first  = u_truth[0][u_low[0]];
        keep_second = u_truth[1][u_low[1]];
        for (int b = 0; b < 4; b++) begin
            if (!u_filled[b] && !cfg_columnar)
                p2_keep[b] = empty_keep;
            else
                p2_keep[b] = u_rank[b] ? keep_second : keep_first;
        end
    end

    logic        r3_valid;
    logic [3:0]  r3_term;
    logic [3:0]  r3_emit;
    logic [3:0]  r3_keep;
    logic [3:0][6:0] r3_extra;
    logic        r3_eot;
    logic        r3_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r3_valid <= 1'b0;
            r3_term  <= '0;
            r3_emit  <= '0;
            r3_keep  <= '0;
            for (int i = 0; i < 4; i++)
                r3_extra[i] <= '0;
            r3_eot   <= 1'b0;
            r3_error <= 1'b0;
        end else begin
            r3_valid <= u_valid && running;
            r3_term  <= u_term;
            r3_emit  <= u_emit;
            r3_keep  <= p2_keep;
            r3_extra <= u_extra;
            r3_eot   <= u_eot;
            r3_error <= u_error;
        end
    end

    // kept output lengths. A columnar row end takes no byte, and it marks a commit
    // point only when the rows have bytes at all.
    logic [3:0] p3_live_term;
    logic [3:0] p3_end;
    logic [3:0][6:0] p3_length;
    logic       p3_drop_first;
    logic       p3_small;
    logic [2:0] p3_rows;
    logic [2:0] p3_matched;

    always_comb begin
        logic segment_keep;
        logic seen_term;
        logic [3:0] live;

        segment_keep = 1'b1;
        for (int b = 3; b >= 0; b--) begin
            if (r3_term[b])
                segment_keep = r3_keep[b];
            live[b] = segment_keep;
        end

        p3_drop_first = 1'b0;
        seen_term     = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (r3_term[b] && !seen_term)
                p3_drop_first = !r3_keep[b];
            seen_term = seen_term || r3_term[b];
        end

        for (int b = 0; b < 4; b++) begin
            p3_live_term[b] = r3_term[b] && live[b];
            p3_end[b]       = p3_live_term[b] && (!cfg_columnar || col_bytes);
            if (!live[b])
                p3_length[b] = '0;
            else if (r3_term[b])
                p3_length[b] = cfg_columnar ? 7'd0 : r3_extra[b];
            else
                p3_length[b] = 7'(r3_emit[b]);
        end
        p3_small = 1'b1;
        for (int b = 0; b < 4; b++)
            if (p3_live_term[b] && r3_extra[b] != 7'd1 && !cfg_columnar)
                p3_small = 1'b0;
        p3_rows    = 3'($countones(r3_term));
        p3_matched = 3'($countones(p3_live_term));
    end

    logic        q_valid;
    logic [3:0]  q_term;
    logic [3:0][6:0] q_length;
    logic        q_drop_first;
    logic        q_small;
    logic        q_eot;
    logic        q_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            q_valid      <= 1'b0;
            q_term       <= '0;
            for (int i = 0; i < 4; i++)
                q_length[i] <= '0;
            q_drop_first <= 1'b0;
            q_small      <= 1'b0;
            q_eot        <= 1'b0;
            q_error      <= 1'b0;
        end else begin
            q_valid      <= r3_valid && running;
            q_term       <= p3_end;
            q_length     <= p3_length;
            q_drop_first <= p3_drop_first;
            q_small      <= p3_small;
            q_eot        <= r3_eot;
            q_error      <= r3_error;
        end
    end

    // output positions per lane, as the end of each lane in the beat's output
    logic [3:0][8:0] q_edge;

    always_comb begin
        logic [8:0] pair;
        pair      = 9'(q_length[0]) + 9'(q_length[1]);
        q_edge[0] = 9'(q_length[0]);
        q_edge[1] = pair;
        q_edge[2] = pair + 9'(q_length[2]);
        q_edge[3] = q_edge[2] + 9'(q_length[3]);
    end

    // beat queue in front of the output stages
    localparam int ENTRY_BITS = 40;

    logic [ENTRY_BITS-1:0] queue_mem [16];
    logic [ENTRY_BITS-1:0] queue_in;
    logic [ENTRY_BITS-1:0] queue_out;
    logic [3:0]  queue_wp;
    logic [3:0]  queue_rp;
    logic        queue_write;
    logic        queue_read;

    assign queue_write = q_valid && running;

    // The beat's bytes enter the queue from r1, five stages ahead of the rest of the
    // entry, because nothing between changes them. Every beat that leaves r1 while
    // running reaches the queue in order, so both write pointers name the same entry.
    logic [3:0][7:0] byte_mem [16];
    logic [3:0][7:0] byte_in;
    logic [3:0]      byte_wp;
    logic            byte_write;

    assign byte_write = r1_valid && running;

    always_comb begin
        for (int b = 0; b < 4; b++)
            byte_in[b] = (c_term[b] && !cfg_columnar) ? cfg_term : r1_data[8*b +: 8];
    end

    always_ff @(posedge clk_core) begin
        if (byte_write)
            byte_mem[byte_wp] <= byte_in;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            byte_wp <= '0;
        else if (!running)
            byte_wp <= '0;
        else if (byte_write)
            byte_wp <= 4'(count_up(6'(byte_wp)));
    end

    // a row end takes at most 65 bytes (64 fields and the terminator), so the ends
    // of lanes 0 to 2 fit in 7, 8 and 8 bits
    assign queue_in    = {q_term, q_edge[3], 8'(q_edge[2]), 8'(q_edge[1]), 7'(q_edge[0]),
                          q_drop_first, q_small, q_eot, q_error};

    always_ff @(posedge clk_core) begin
        if (queue_write)
            queue_mem[queue_wp] <= queue_in;
    end

    assign queue_out = queue_mem[queue_rp];

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            queue_wp   <= '0;
            queue_rp   <= '0;
            queue_used <= '0;
        end else if (!running) begin
            queue_wp   <= '0;
            queue_rp   <= '0;
            queue_used <= '0;
        end else begin
            if (queue_write)
                queue_wp <= 4'(count_up(6'(queue_wp)));
            if (queue_read)
                queue_rp <= 4'(count_up(6'(queue_rp)));
            if (queue_write != queue_read)
                queue_used <= queue_used + (queue_write ? 5'd1 : 5'h1F);
        end
    end

    logic [3:0]      e_term;
    logic [8:0]      e_edge_3;
    logic [7:0]      e_edge_2;
    logic [7:0]      e_edge_1;
    logic [6:0]      e_edge_0;
    logic [3:0][7:0] e_byte;
    logic            e_drop_first;
    logic            e_small;
    logic            e_eot;
    logic            e_error;

    assign {e_term, e_edge_3, e_edge_2, e_edge_1, e_edge_0, e_drop_first, e_small,
            e_eot, e_error} = queue_out;
    assign e_byte = byte_mem[queue_rp];

    // output windows of four bytes
    logic        r4_valid;
    logic [3:0]  r4_term;
    logic [3:0][9:0] r4_end;
    logic [3:0][7:0] r4_byte;
    logic        r4_final;
    logic        r4_start;
    logic        r4_drop_first;
    logic        r4_eot;
    logic        r4_error;

    logic        r5_valid;
    logic        r5_free;
    logic        r4_load;
    logic        gen_fire;
    logic [3:0]      gen_any;
    logic [4:0]  gen_end;
    logic [2:0]  gen_count;
    logic [3:0]  gen_take;
    logic [1:0]  gen_last_end;
    logic [4:0]  gen_last_hot;
    logic        cut_busy;

    // positions are kept relative to the current window, so a lane that began in
    // an earlier window has a negative first position. gen_end[k] marks a row end
    // after k bytes of the window.
    logic [15:0] gen_at_last;
    logic [15:0] gen_last;
    logic [19:0] gen_end_at;

    // lane b ends at r4_end[b] and starts where lane b - 1 ends, so a lane without
    // bytes ends where the one before it does. Byte j is the last byte of the lane
    // that ends just after it, and a byte that is no lane's last is a separator before
    // a terminator. An end at 0 belongs to the previous window, except in the first
    // window of a beat.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int j = 0; j < 4; j++)
                gen_at_last[4 * b + j] = r4_end[b] == 10'(j + 1);
            for (int j = 0; j < 4; j++)
                gen_last[4 * b + j] = gen_at_last[4 * b + j]
                                      && (b == 0 || !gen_at_last[4 * ((b + 3) % 4) + j]);
            for (int k = 0; k <= 4; k++)
                gen_end_at[5 * b + k] = r4_term[b] && (k != 0 || r4_start)
                                        && r4_end[b] == 10'(k);
        end
    end

    always_comb begin
        // the bytes left are the end of lane 3, none once it is behind the window
        if (r4_end[3][9])
            gen_count = 3'd0;
        else if (r4_end[3][8:2] != 7'd0)
            gen_count = 3'd4;
        else
            gen_count = 3'(r4_end[3][1:0]);

        // the window bytes that are taken, and so the word is filled from offset o
        // when byte 3 - o is taken
        gen_take[3] = gen_count[2];
        gen_take[2] = gen_count[2] || gen_count[1:0] == 2'd3;
        gen_take[1] = gen_count[2] || gen_count[1];
        gen_take[0] = gen_count != 3'd0;

        for (int j = 0; j < 4; j++) begin
            gen_any[j] = 1'b0;
            for (int b = 0; b < 4; b++)
                gen_any[j] = gen_any[j] || gen_at_last[4 * b + j];
        end
        for (int k = 0; k <= 4; k++) begin
            gen_end[k] = 1'b0;
            for (int b = 0; b < 4; b++)
                gen_end[k] = gen_end[k] | gen_end_at[5 * b + k];
        end
        for (int k = 0; k <= 4; k++)
            gen_last_hot[k] = gen_end[k] && (gen_end >> (k + 1)) == 5'd0;
        gen_last_end = {gen_last_hot[3] || gen_last_hot[2], gen_last_hot[3] || gen_last_hot[1]};
    end

    assign gen_fire = r4_valid && r5_free;
    assign r4_load  = running && queue_used != 5'd0 && (!r4_valid || (r5_free && r4_final));
    assign queue_read = r4_load;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r4_valid      <= 1'b0;
            r4_term       <= '0;
            for (int i = 0; i < 4; i++)
                r4_end[i] <= '0;
            for (int i = 0; i < 4; i++)
                r4_byte[i] <= '0;
            r4_final      <= 1'b0;
            r4_start      <= 1'b0;
            r4_drop_first <= 1'b0;
            r4_eot        <= 1'b0;
            r4_error      <= 1'b0;
        end else if (!running) begin
            r4_valid <= 1'b0;
        end else if (r4_load) begin
            r4_valid      <= 1'b1;
            r4_term       <= e_term;
            r4_end        <= {10'(e_edge_3), 10'(e_edge_2), 10'(e_edge_1), 10'(e_edge_0)};
            r4_byte       <= e_byte;
            r4_final      <= e_small;
            r4_start      <= 1'b1;
            r4_drop_first <= e_drop_first;
            r4_eot        <= e_eot;
            r4_error      <= e_error;
        end else if (gen_fire) begin
            r4_valid <= !r4_final;
            for (int b = 0; b < 4; b++)
                r4_end[b] <= back_four(r4_end[b]);
            // a beat with separators added may end on an empty window
            r4_final <= r4_end[3][9] || (r4_end[3][8:4] == 5'd0
                                         && (!r4_end[3][3] || r4_end[3][2:0] == 3'd0));
            r4_start <= 1'b0;
        end
    end

    logic [3:0][7:0] r5_byte;
    logic [15:0] r5_last;
    logic [3:0]  r5_any;
    logic [1:0]  r5_count;
    logic [4:0]  r5_last_hot;
    logic [4:0]  r5_other;
    logic [1:0]  r5_last_end;
    logic [2:0]  r5_ends;
    logic [3:0]  r5_fills;
    logic [3:0]  r5_take;
    logic        r5_any_end;
    logic        r5_final;
    logic        r5_error;
    logic        rollback;

    assign r5_free  = !cut_busy && (!r5_valid || p5_go);
    assign rollback = gen_fire && r4_start && r4_drop_first;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r5_valid    <= 1'b0;
            for (int i = 0; i < 4; i++)
                r5_byte[i] <= '0;
            r5_last     <= '0;
            r5_any      <= '0;
            r5_count    <= '0;
            r5_last_hot <= '0;
            r5_other    <= '0;
            r5_last_end <= '0;
            r5_ends     <= '0;
            r5_fills    <= '0;
            r5_take     <= '0;
            r5_any_end  <= 1'b0;
            r5_final    <= 1'b0;
            r5_error    <= 1'b0;
        end else if (!running) begin
            r5_valid <= 1'b0;
        end else if (r5_free) begin
            r5_valid    <= r4_valid;
            r5_byte     <= r4_byte;
            r5_last     <= gen_last;
            r5_any      <= gen_any;
            r5_count    <= gen_count[1:0];
            r5_last_hot <= gen_last_hot;
            r5_other    <= gen_end & ~gen_last_hot;
            r5_last_end <= gen_last_end;
            r5_ends     <= 3'($countones(gen_end));
            r5_take     <= gen_take;
            for (int o = 0; o < 4; o++)
                r5_fills[o] <= gen_take[3 - o];
            r5_any_end  <= gen_end != 5'd0;
            r5_final    <= r4_eot && r4_final;
            r5_error    <= r4_error;
        end
    end

    // placement, commit and datagram cut. The window is always placed at the write
    // pointer; a window that drops its first row has the pointer moved back to the
    // commit point as it enters r5. Every byte is written to its own byte lane of the
    // ring at once, so a partial word is never held back.
    logic [10:0] write_word;
    logic [1:0]  write_off;
    logic        write_over;
    logic [10:0] commit_word;
    logic [1:0]  commit_off;
    logic [12:0] commit_fill;
    logic        commit_over;
    logic [10:0] rows_open;
    logic [10:0] first_open;
    logic [10:0] vis_word;
    logic [10:0] vis_ahead;
    logic [10:0] vis_last;
    logic        final_error;
    logic [7:0]  final_code;
    logic        desc_ok;
    logic        out_ready;
    logic        place_ok;
    logic [1:0]  cut_state;
    logic        cut_close;

    assign cut_busy  = cut_state != 2'd0;
    assign cut_close = cut_state == 2'd1 && commit_over && desc_ok && out_ready;

    // Fills within the datagram are measured from vis_word, which is where the open
    // datagram starts, so the ring pointers are the only copy of them. Datagrams are
    // whole words, so a fill's low two bits are the pointer's offset.
    logic [10:0] write_past;
    logic        last_word;
    logic        last_word_next;

    assign commit_fill = {commit_word - vis_word, commit_off};
    assign write_past  = write_word - vis_ahead;

    // boundary flags, fill + k >= 1456. Only an equality test is used because a
    // carry chain here limits the clock; write_over holds write fill >= 1456.
    logic [4:0]  near;
    logic        word_full;
    logic        dg_close;
    logic [4:0]  other_near;
    logic [2:0]  rows_here;
    logic [2:0]  rows_next;
    logic [2:0]  first_end;
    logic [4:0]  word_cross;
    logic        carry;
    logic [10:0] first_next;
    logic [10:0] rows_sum;
    logic [10:0] write_word_inc;

    always_comb begin
        logic found;

        // vis_last lags a close by a cycle. A text window in that cycle is well short
        // of the new last word and already past the old one, and a columnar close
        // holds placement for two cycles.
        near[0]   = write_over;
        for (int k = 1; k <= 4; k++)
            near[k] = write_over || (last_word && 3'(write_off) + 3'(k) >= 3'd4);

        word_full      = r5_fills[write_off];
        write_word_inc = write_word + 11'd1;

        dg_close   = (r5_last_hot & near) != 5'd0;
        other_near = r5_other & near;
        rows_here  = 3'd1 + 3'($countones(r5_other & ~near));
        rows_next  = 3'($countones(other_near));

        // first row start in the next datagram
        first_end  = '0;
        found      = 1'b0;
        for (int k = 0; k <= 4; k++) begin
            if (other_near[k] && !found)
                first_end = 3'(k);
            found = found || other_near[k];
        end
        first_next = 11'({write_past, write_off} + 13'(first_end));

        // the commit point moves to the next word
        word_cross = {1'b1, write_off != 2'd0, write_off[1], write_off == 2'd3, 1'b0};
        carry = (r5_last_hot & word_cross) != 5'd0;

        // without a cut no end is near, so every end of the window counts
        rows_sum = rows_open + 11'(r5_ends);
    end

    assign p5_go    = r5_valid && !final_pending && place_ok && !cut_busy;
    assign final_go = running && final_pending && out_ready && desc_ok && !cut_busy;

    // room is judged a cycle late against a pointer that moves one word a cycle
    logic [10:0] used_words;
    logic        room;

    // The ring of 2,048 words has room while at most 2,040 are in use. It must hold an
    // open datagram (1,455 bytes), the longest undecided columnar row (4,088 bytes) and
    // this margin, 1,395 words, so a row never waits for room that only its own commit
    // could free.
    assign used_words = write_word - rd_word;
    assign room       = !(used_words[10:3] == 8'hFF && used_words[2:0] != 3'd0);

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            desc_ok     <= 1'b0;
            out_ready   <= 1'b0;
            place_ok    <= 1'b0;
            commit_over <= 1'b0;
            vis_ahead   <= DG_WORDS;
            vis_last    <= DG_LAST;
        end else begin
            desc_ok     <= !at_least(13'(desc_used), 13'd5);
            out_ready   <= fifo_ready;
            place_ok    <= fifo_ready && room && !at_least(13'(desc_used), 13'd5);
            commit_over <= at_least(commit_fill, DG_BYTES);
            vis_ahead   <= vis_word + DG_WORDS;
            vis_last    <= vis_word + DG_LAST;
        end
    end

    // next commit and write state
    logic [10:0] next_commit_word;
    logic [1:0]  next_commit_off;
    logic [10:0] next_write_word;
    logic [1:0]  next_write_off;
    logic        next_write_over;
    logic [10:0] next_rows;
    logic [10:0] next_first;

    always_comb begin
        next_commit_word = commit_word;
        next_commit_off  = commit_off;
        next_write_word  = write_word;
        next_write_off   = write_off;
        next_write_over  = cut_busy ? !write_past[10] : write_over;
        next_rows        = rows_open;
        next_first       = first_open;

        if (p5_go) begin
            next_write_word = word_full ? write_word_inc : write_word;
            next_write_off  = write_off + r5_count;
            next_write_over = !dg_close && (write_over || (last_word && word_full));
            if (r5_any_end) begin
                next_commit_word = carry ? write_word_inc : write_word;
                next_commit_off  = write_off + r5_last_end;
                if (dg_close) begin
                    next_rows  = 11'(rows_next);
                    next_first = first_next;
                end else begin
                    next_rows  = rows_sum;
                    if (rows_open == 11'd0)
                        next_first = 11'(commit_fill);
                end
            end
        end
    end

    // result fifo writes, in the cycle of the decision. Byte lane k takes window byte
    // k - write_off, in the next word for the lanes below write_off. The window byte
    // is picked from the beat here, so one level of selection serves both steps, and
    // bytes after the last one taken are not written.
    logic [3:0]       lane_we;
    logic [3:0][10:0] lane_addr;
    logic [3:0][7:0]  lane_byte;
    logic        close_now;
    logic [22:0] close_now_desc;
    logic [2:0]  close_now_add;
    logic        close_en;
    logic [22:0] close_fields;
    logic [2:0]  close_add;
    logic [22:0] close_desc;
    logic        last_error;
    logic [7:0]  last_code;
    logic [10:0] last_bytes;

    // the row count of a cut in r5 is added in the cycle after the decision, on the
    // way into the descriptor fifo. Final, cut and placement exclude each other, and an
    // abort overrides them. The first row offset is read only when the datagram has a
    // row, so each close takes the same one.
    always_comb begin
        if (abort_now)
            close_now = !abort_flush;
        else
            close_now = final_go || cut_close || (p5_go && dg_close);
        close_now_desc = {abort_now || final_go,
                          (rows_open == 11'd0) ? 11'(commit_fill) : first_open,
                          (abort_now || cut_close) ? 11'd0 : rows_open};
        close_now_add  = (p5_go && !abort_now) ? rows_here : 3'd0;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            close_en     <= 1'b0;
            close_fields <= '0;
            close_add    <= '0;
        end else begin
            close_en     <= close_now;
            close_fields <= close_now_desc;
            close_add    <= close_now_add;
        end
    end

    // Only the last datagram of a task has an error, a code or other than 1,456
    // bytes, so these are kept once per lane instead of in every descriptor.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            last_error <= 1'b0;
            last_code  <= '0;
            last_bytes <= '0;
        end else if (abort_now ? !abort_flush : final_go) begin
            last_error <= abort_now || final_error;
            last_code  <= abort_now ? abort_code : (final_error ? final_code : 8'd0);
            last_bytes <= abort_now ? 11'd0 : 11'(commit_fill);
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [1:0] j;
            j            = 2'(k) - write_off;
            lane_we[k]   = !abort_now && p5_go && r5_take[j];
            lane_addr[k] = (2'(k) < write_off) ? write_word_inc : write_word;
            lane_byte[k] = {8{!r5_any[j]}} & cfg_sep;
            for (int b = 0; b < 4; b++)
                lane_byte[k] = lane_byte[k] | ({8{r5_last[4 * b + 32'(j)]}} & r5_byte[b]);
        end
    end

    assign close_desc = {close_fields[22:11], close_fields[10:0] + 11'(close_add)};

    // registered write_word == vis_last
    // Every value that write_word can take next is compared with the next vis_last, and
    // the pointer's own choice picks the result, to keep the 11-bit compare out of the
    // close loop. vis_word is never 363 words past itself.
    always_comb begin
        logic [10:0] vis_last_next;
        logic        hold_last;
        logic        inc_last;
        logic        commit_last;
        logic        commit_next_last;
        logic        write_next_last;

        vis_last_next    = vis_word + DG_LAST;
        hold_last        = write_word == vis_last_next;
        inc_last         = write_word_inc == vis_last_next;
        commit_last      = commit_word == vis_last_next;
        write_next_last  = (p5_go && word_full) ? inc_last : hold_last;
        commit_next_last = (p5_go && r5_any_end) ? (carry ? inc_last : hold_last) : commit_last;

        if (abort_now || !running)
            last_word_next = 1'b0;
        else if (final_go)
            last_word_next = hold_last;
        else if (rollback)
            last_word_next = commit_next_last;
        else
            last_word_next = write_next_last;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            last_word <= 1'b0;
        else
            last_word <= last_word_next;
    end

`ifndef SYNTHESIS
    logic last_word_checked;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            last_word_checked <= 1'b1;
        else if (last_word_checked && last_word != (write_word == vis_last))
            $fatal(1, "pred_check %m: registered last word flag differs from its compare");
    end
`endif

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            write_word    <= '0;
            write_off     <= '0;
            write_over    <= 1'b0;
            commit_word   <= '0;
            commit_off    <= '0;
            rows_open     <= '0;
            first_open    <= '0;
            vis_word      <= '0;
            cut_state     <= '0;
            final_pending <= 1'b0;
            final_error   <= 1'b0;
            final_code    <= '0;
        end else if (abort_now || !running) begin
            write_word    <= vis_word;
            write_off     <= '0;
            write_over    <= 1'b0;
            commit_word   <= vis_word;
            commit_off    <= '0;
            rows_open     <= '0;
            cut_state     <= '0;
            final_pending <= 1'b0;
        end else if (final_go) begin
            // the lane leaves ST_RUN here, so the cycle after resets the pointers to
            // the new vis_word
            vis_word      <= commit_word + 11'(commit_off != 2'd0);
            final_pending <= 1'b0;
        end else begin
            commit_word <= next_commit_word;
            commit_off  <= next_commit_off;
            rows_open   <= next_rows;
            first_open  <= next_first;
            if (rollback) begin
                write_word <= next_commit_word;
                write_off  <= next_commit_off;
                write_over <= 1'b0;
            end else begin
                write_word <= next_write_word;
                write_off  <= next_write_off;
                write_over <= next_write_over;
            end

            // a columnar row can pass several boundaries before it commits, so after a
            // close the cut looks again two cycles later, once vis_ahead has caught up
            if ((p5_go && dg_close && cfg_columnar) || cut_close)
                cut_state <= 2'd2;
            else if (cut_state == 2'd2)
                cut_state <= 2'd1;
            else if (cut_state == 2'd1 && !commit_over)
                cut_state <= 2'd0;
            if ((p5_go && dg_close) || cut_close)
                vis_word <= vis_ahead;

            if (p5_go && r5_final) begin
                final_pending <= 1'b1;
                final_error   <= r5_error;
                final_code    <= error_code;
            end
        end
    end

    // Every datagram of the lane that has reached a port must have been sent and confirmed
    // before the release. The lane reads unconfirmed from the stager's pick of a datagram
    // on, 15 clk_tx cycles or more before its descriptor read, so the level crosses ahead
    // of the read pointer on a synchronizer of the same depth.
    logic confirmed;

    sync_bit confirm_sync (.clk(clk_core), .rst(rst_core), .d(tx_confirmed), .q(confirmed));

`ifndef SYNTHESIS
    logic [3:0] desc_read_seen;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            desc_read_seen <= '0;
        end else begin
            desc_read_seen <= results.desc_rd_core;
            if (fifo_ready && !results.ack_meta_core && confirmed
                && results.desc_rd_core == desc_read_seen + 4'd1)
                $fatal(1, "pred_check %m: a descriptor read was seen with the lane confirmed");
        end
    end
`endif

    // task state
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state        <= ST_IDLE;
            warm         <= '0;
            lane_ended   <= 1'b0;
            lane_release <= 1'b0;
            lane_status  <= '0;
            lane_code    <= '0;
            flush_start  <= 1'b0;
        end else begin
            lane_ended   <= 1'b0;
            lane_release <= 1'b0;
            flush_start  <= 1'b0;
            if (warm != 2'd0)
                warm <= warm - 2'd1;
            case (state)
                ST_IDLE: begin
                    if (task_open) begin
                        state <= ST_RUN;
                        warm  <= 2'd3;
                    end
                end
                ST_RUN: begin
                    if (abort_now) begin
                        lane_ended  <= 1'b1;
                        lane_status <= STATUS_ABORTED;
                        lane_code   <= abort_code;
                        if (abort_flush) begin
                            state       <= ST_FLUSH;
                            flush_start <= 1'b1;
                        end else begin
                            state <= ST_DRAIN;
                        end
                    end else if (fifo_tx_lost) begin
                        state       <= ST_DISCARD;
                        lane_status <= STATUS_ABORTED;
                        lane_code   <= CODE_PORT_DOWN;
                    end else if (final_go) begin
                        state       <= ST_DRAIN;
                        lane_ended  <= 1'b1;
                        lane_status <= final_error ? STATUS_ERROR : STATUS_DONE;
                        lane_code   <= final_error ? final_code : 8'd0;
                    end
                end
                // read side lost: input is consumed up to its end, nothing is sent
                // the end comes from eot_taken, a cycle late, to keep tf_eot out of here
                ST_DISCARD: begin
                    if (abort_now || eot_taken) begin
                        state       <= ST_FLUSH;
                        lane_ended  <= 1'b1;
                        flush_start <= 1'b1;
                    end
                end
                // a lane that has taken a link-loss abort keeps its code when it is flushed
                ST_DRAIN: begin
                    if (drain_abort) begin
                        state       <= ST_FLUSH;
                        flush_start <= 1'b1;
                        if (lane_status != STATUS_ABORTED) begin
                            lane_status <= STATUS_ABORTED;
                            lane_code   <= CODE_PORT_DOWN;
                        end
                    end else if (fifo_ready && !close_en && desc_used == 4'd0 && confirmed) begin
                        state        <= ST_IDLE;
                        lane_release <= 1'b1;
                    end
                end
                ST_FLUSH: begin
                    if (fifo_flush_done) begin
                        state        <= ST_IDLE;
                        lane_release <= 1'b1;
                    end
                end
                default: state <= ST_IDLE;
            endcase
        end
    end

    // lane counters, one cycle behind the events. They wrap at 16 bits, and the
    // management block extends them to 64 bits. A close is counted from the descriptor
    // register, and a last datagram takes its byte count from last_bytes.
    localparam int COUNT_BITS = 16;

    logic        count_row_valid;
    logic [2:0]  count_rows;
    logic [2:0]  count_matched;
    logic        count_error;
    logic [COUNT_BITS-1:0] rows_total;
    logic [COUNT_BITS-1:0] matched_total;
    logic [COUNT_BITS-1:0] bytes_total;
    logic [COUNT_BITS-1:0] datagrams_total;
    logic [COUNT_BITS-1:0] errors_total;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            count_row_valid <= 1'b0;
            count_rows      <= '0;
            count_matched   <= '0;
            count_error     <= 1'b0;
            rows_total      <= '0;
            matched_total   <= '0;
            bytes_total     <= '0;
            datagrams_total <= '0;
            errors_total    <= '0;
        end else begin
            count_row_valid <= r3_valid && running;
            count_rows      <= p3_rows;
            count_matched   <= p3_matched;
            // a task that ended with ERROR or was aborted before it drains is already counted
            count_error     <= (abort_now && state == ST_RUN) || (final_go && final_error)
                               || (state == ST_RUN && fifo_tx_lost)
                               || (drain_abort && lane_status == STATUS_DONE);

            if (count_row_valid) begin
                rows_total    <= rows_total + COUNT_BITS'(count_rows);
                matched_total <= matched_total + COUNT_BITS'(count_matched);
            end
            if (close_en) begin
                bytes_total     <= bytes_total + COUNT_BITS'(close_fields[22] ? last_bytes : DG_BYTES[10:0]);
                datagrams_total <= datagrams_total + 1'b1;
            end
            if (count_error)
                errors_total <= errors_total + 1'b1;
        end
    end

    assign cnt_rows      = rows_total;
    assign cnt_matched   = matched_total;
    assign cnt_bytes     = bytes_total;
    assign cnt_datagrams = datagrams_total;
    assign cnt_errors    = errors_total;

    // result fifo
    logic [22:0] rd_fields;
    logic [31:0] rd_seq;

    result_fifo #(.DESC_WIDTH(23)) results (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .wr_en          (lane_we),
        .wr_addr        (lane_addr),
        .wr_byte        (lane_byte),
        .close_en       (close_en),
        .close_desc     (close_desc),
        .vis_word       (vis_word),
        .rd_word        (rd_word),
        .desc_used      (desc_used),
        .flush_start    (flush_start),
        .flush_ready    (fifo_ready),
        .flush_done     (fifo_flush_done),
        .tx_lost        (fifo_tx_lost),
        .rd_desc_valid  (rd_desc_valid),
        .rd_desc_fields (rd_fields),
        .rd_seq         (rd_seq),
        .rd_desc_pop    (rd_desc_pop),
        .rd_data        (rd_data),
        .rd_data_pop    (rd_data_pop)
    );

    // egress descriptor, bits 127:0 are the result header as sent
    logic        rd_last;
    logic        rd_error;
    logic [7:0]  rd_code;
    logic [10:0] rd_first;
    logic [10:0] rd_rows;
    logic [10:0] rd_bytes;

    assign {rd_last, rd_first, rd_rows} = rd_fields;

    // task fields are quasi-static: a lane is reopened only after its last
    // datagram has been popped, so they are read in clk_tx without a synchronizer.
    // The fields of the last datagram are written before its descriptor, so they
    // have settled once the descriptor pointer has crossed.
    assign rd_error = rd_last && last_error;
    assign rd_code  = rd_last ? last_code : 8'd0;
    assign rd_bytes = rd_last ? last_bytes : DG_BYTES[10:0];

    assign rd_desc = {cfg_sport, cfg_dport, cfg_ip, cfg_mac, 6'd0, cfg_port,
                      5'd0, rd_bytes, 8'd0, rd_code,
                      5'd0, rd_rows,
                      (rd_rows == 11'd0) ? 16'hFFFF : {5'd0, rd_first},
                      rd_seq,
                      6'd0, rd_error, rd_last,
                      8'(LANE), cfg_tag};

endmodule
