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
    output logic [47:0]  cnt_rows,
    output logic [47:0]  cnt_matched,
    output logic [47:0]  cnt_bytes,
    output logic [47:0]  cnt_datagrams,
    output logic [47:0]  cnt_errors,

    // egress, clk_tx
    output logic         rd_desc_valid,
    output logic [247:0] rd_desc,
    input  logic         rd_desc_pop,
    output logic [31:0]  rd_data,
    input  logic         rd_data_pop
);

    localparam logic [11:0] DG_BYTES = 12'd1456;
    localparam logic [10:0] DG_WORDS = 11'd364;
    localparam logic [7:0]  CODE_PORT_DOWN = 8'd18;

    localparam logic [2:0] STATUS_DONE    = 3'd2;
    localparam logic [2:0] STATUS_ERROR   = 3'd3;
    localparam logic [2:0] STATUS_ABORTED = 3'd4;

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
    logic [255:0] cfg_truth;
    logic [63:0]  cfg_mask;
    logic [7:0]   cfg_empty_vec;
    logic [15:0]  cfg_tag;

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
            cfg_truth     <= '0;
            cfg_mask      <= '0;
            cfg_empty_vec <= '0;
            cfg_tag       <= '0;
        end else begin
            if (cfg_we) begin
                case (cfg_addr)
                    6'd0: begin
                        cfg_port <= cfg_data[9:8];
                        cfg_sep  <= cfg_data[23:16];
                        cfg_term <= cfg_data[31:24];
                    end
                    6'd1: cfg_mac <= cfg_data[47:0];
                    6'd2: {cfg_sport, cfg_dport, cfg_ip} <= cfg_data;
                    6'd3: cfg_truth[63:0]    <= cfg_data;
                    6'd4: cfg_truth[127:64]  <= cfg_data;
                    6'd5: cfg_truth[191:128] <= cfg_data;
                    6'd6: cfg_truth[255:192] <= cfg_data;
                    6'd7: cfg_mask <= cfg_data;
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

    // per-task constants, two stages behind the descriptor words
    logic [5:0] mask_count_low;
    logic [5:0] mask_count_high;
    logic [6:0] mask_total;
    logic [6:0] rem_start;
    logic       empty_keep;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            mask_count_low  <= '0;
            mask_count_high <= '0;
            mask_total      <= '0;
            rem_start       <= '0;
            empty_keep      <= 1'b0;
        end else begin
            mask_count_low  <= 6'($countones(cfg_mask[31:0]));
            mask_count_high <= 6'($countones(cfg_mask[63:32]));
            mask_total      <= 7'(mask_count_low) + 7'(mask_count_high);
            rem_start       <= 7'(mask_count_low) + 7'(mask_count_high) - 7'(cfg_mask[0]);
            empty_keep      <= cfg_truth[cfg_empty_vec];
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
    logic        advance;
    logic        p5_go;

    // input register
    logic        r1_valid;
    logic [31:0] r1_data;
    logic [3:0]  r1_keep;
    logic [3:0]  r1_sep;
    logic [3:0]  r1_term;
    logic [31:0] r1_pred;
    logic        r1_eot;
    logic        r1_error;
    logic [7:0]  r1_code;
    logic [1:0]  r1_lane;

    wire running = (state == ST_RUN);

    logic eot_taken;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            eot_taken <= 1'b0;
        else if (!running && state != ST_DISCARD)
            eot_taken <= 1'b0;
        else if (tf_valid && tf_ready && tf_eot)
            eot_taken <= 1'b1;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r1_valid <= 1'b0;
            r1_data  <= '0;
            r1_keep  <= '0;
            r1_sep   <= '0;
            r1_term  <= '0;
            r1_pred  <= '0;
            r1_eot   <= 1'b0;
            r1_error <= 1'b0;
            r1_code  <= '0;
            r1_lane  <= '0;
        end else if (!running) begin
            r1_valid <= 1'b0;
        end else if (advance) begin
            r1_valid <= tf_valid && warm == 2'd0;
            r1_data  <= tf_data;
            r1_keep  <= tf_keep;
            r1_sep   <= tf_sep;
            r1_term  <= tf_term;
            r1_pred  <= tf_pred;
            r1_eot   <= tf_eot;
            r1_error <= tf_error;
            r1_code  <= tf_error_code;
            r1_lane  <= tf_error_lane;
        end
    end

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

    always_comb begin
        logic [2:0] seps;
        logic       new_row;
        logic       open;
        logic       lane_ok;

        seps    = '0;
        new_row = 1'b0;
        open    = 1'b0;
        for (int b = 0; b < 4; b++) begin
            lane_ok   = !(r1_error && 2'(b) >= r1_lane);
            c_term[b] = r1_term[b] && lane_ok;
            c_sep[b]  = r1_sep[b] && r1_keep[b] && lane_ok && !r1_term[b];
            c_data[b] = r1_keep[b] && lane_ok && !r1_sep[b] && !r1_term[b];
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
    logic [3:0]  s_open;
    logic [3:0][1:0] s_seps;
    logic [2:0]  s_seps_end;
    logic        s_new_end;
    logic        s_open_end;
    logic [3:0][7:0] s_byte;
    logic [31:0] s_pred;
    logic        s_eot;
    logic        s_error;
    logic [7:0]  s_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            s_valid    <= 1'b0;
            s_term     <= '0;
            s_sep      <= '0;
            s_data     <= '0;
            s_new      <= '0;
            s_open     <= '0;
            for (int i = 0; i < 4; i++)
                s_seps[i] <= '0;
            s_seps_end <= '0;
            s_new_end  <= 1'b0;
            s_open_end <= 1'b0;
            for (int i = 0; i < 4; i++)
                s_byte[i] <= '0;
            s_pred     <= '0;
            s_eot      <= 1'b0;
            s_error    <= 1'b0;
            s_code     <= '0;
        end else if (!running) begin
            s_valid <= 1'b0;
        end else if (advance) begin
            s_valid    <= r1_valid;
            s_term     <= c_term;
            s_sep      <= c_sep;
            s_data     <= c_data;
            s_new      <= c_new;
            s_open     <= c_open;
            s_seps     <= c_seps;
            s_seps_end <= c_seps_end;
            s_new_end  <= c_new_end;
            s_open_end <= c_open_end;
            for (int b = 0; b < 4; b++)
                s_byte[b] <= c_term[b] ? cfg_term : r1_data[8*b +: 8];
            s_pred     <= r1_pred;
            s_eot      <= r1_eot;
            s_error    <= r1_error;
            s_code     <= r1_code;
        end
    end

    // projection state carried between beats. mask_now is the mask shifted to the
    // current field, rem_now counts the projected fields after it, and row_seen is
    // set once a projected field is present in the row.
    logic [63:0] mask_now;
    logic [6:0]  rem_now;
    logic        row_seen;
    logic        row_fresh;
    logic        row_open;
    logic [6:0]  total_less;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            total_less <= '0;
        else
            total_less <= (mask_total == 7'd0) ? 7'd0 : mask_total - 7'd1;
    end

    function automatic logic [2:0] skipped_count(input logic [4:1] mask, input logic [2:0] seps);
        return 3'(mask[1] && seps >= 3'd1) + 3'(mask[2] && seps >= 3'd2)
             + 3'(mask[3] && seps >= 3'd3) + 3'(mask[4] && seps >= 3'd4);
    endfunction

    logic [3:0]  p1_term;
    logic [3:0]  p1_emit;
    logic [3:0]  p1_filled;
    logic [3:0]  p1_rank;
    logic [3:0][6:0] p1_extra;
    logic [1:0][7:0] p1_vector;

    always_comb begin
        logic       new_row;
        logic [4:0] mask_local;
        logic [6:0] rem_local;
        logic       seen;
        logic [2:0] seps;
        logic       rank;

        rank = 1'b0;
        p1_vector[0] = '0;
        p1_vector[1] = '0;
        for (int b = 0; b < 4; b++) begin
            new_row    = s_new[b] || row_fresh;
            seps       = 3'(s_seps[b]);
            mask_local = new_row ? cfg_mask[4:0] : mask_now[4:0];
            rem_local  = (new_row ? rem_start : rem_now) - 7'(skipped_count(mask_local[4:1], seps));
            seen       = (new_row ? cfg_mask[0] : row_seen)
                         || (mask_local[1] && seps >= 3'd1) || (mask_local[2] && seps >= 3'd2)
                         || (mask_local[3] && seps >= 3'd3);

            p1_term[b]   = s_term[b];
            p1_filled[b] = s_open[b] || (!s_new[b] && row_open);
            if (s_data[b])
                p1_emit[b] = mask_local[seps];
            else if (s_sep[b])
                p1_emit[b] = mask_local[seps + 3'd1] && seen;
            else
                p1_emit[b] = 1'b0;

            // a row with no projected field yet has one separator fewer
            p1_extra[b] = seen ? rem_local : total_less;

            p1_rank[b] = rank;
            if (s_term[b] && p1_filled[b]) begin
                p1_vector[rank] = s_pred[8*b +: 8];
                rank = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        logic [63:0] mask_base;
        logic        new_row;
        if (rst_core) begin
            mask_now  <= '0;
            rem_now   <= '0;
            row_seen  <= 1'b0;
            row_fresh <= 1'b1;
            row_open  <= 1'b0;
        end else if (!running) begin
            row_fresh <= 1'b1;
            row_open  <= 1'b0;
        end else if (advance && s_valid) begin
            new_row   = s_new_end || row_fresh;
            mask_base = new_row ? cfg_mask : mask_now;
            mask_now  <= mask_base >> s_seps_end;
            rem_now   <= (new_row ? rem_start : rem_now)
                         - 7'(skipped_count(mask_base[4:1], s_seps_end));
            row_seen  <= (new_row ? cfg_mask[0] : row_seen)
                         || skipped_count(mask_base[4:1], s_seps_end) != 3'd0;
            row_fresh <= 1'b0;
            row_open  <= s_open_end || (!s_new_end && row_open);
        end
    end

    logic        r2_valid;
    logic [3:0]  r2_term;
    logic [3:0]  r2_emit;
    logic [3:0]  r2_filled;
    logic [3:0]  r2_rank;
    logic [3:0][6:0] r2_extra;
    logic [3:0][7:0] r2_byte;
    logic [1:0][7:0] r2_vector;
    logic        r2_eot;
    logic        r2_error;
    logic [7:0]  r2_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r2_valid  <= 1'b0;
            r2_term   <= '0;
            r2_emit   <= '0;
            r2_filled <= '0;
            r2_rank   <= '0;
            for (int i = 0; i < 4; i++)
                r2_extra[i] <= '0;
            for (int i = 0; i < 4; i++)
                r2_byte[i] <= '0;
            for (int i = 0; i < 2; i++)
                r2_vector[i] <= '0;
            r2_eot    <= 1'b0;
            r2_error  <= 1'b0;
            r2_code   <= '0;
        end else if (!running) begin
            r2_valid <= 1'b0;
        end else if (advance) begin
            r2_valid  <= s_valid;
            r2_term   <= p1_term;
            r2_emit   <= p1_emit;
            r2_filled <= p1_filled;
            r2_rank   <= p1_rank;
            r2_extra  <= p1_extra;
            r2_byte   <= s_byte;
            r2_vector <= p1_vector;
            r2_eot    <= s_eot;
            r2_error  <= s_error;
            r2_code   <= s_code;
        end
    end

    // truth table reads for the two non-empty rows. Each read is split into two
    // sixteen-way steps to keep the mux tree short.
    logic        u_valid;
    logic [3:0]  u_term;
    logic [3:0]  u_emit;
    logic [3:0]  u_filled;
    logic [3:0]  u_rank;
    logic [3:0][6:0] u_extra;
    logic [3:0][7:0] u_byte;
    logic [1:0][15:0] u_truth;
    logic [1:0][3:0] u_low;
    logic        u_eot;
    logic        u_error;
    logic [7:0]  u_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            u_valid  <= 1'b0;
            u_term   <= '0;
            u_emit   <= '0;
            u_filled <= '0;
            u_rank   <= '0;
            for (int i = 0; i < 4; i++)
                u_extra[i] <= '0;
            for (int i = 0; i < 4; i++)
                u_byte[i] <= '0;
            for (int i = 0; i < 2; i++)
                u_truth[i] <= '0;
            for (int i = 0; i < 2; i++)
                u_low[i] <= '0;
            u_eot    <= 1'b0;
            u_error  <= 1'b0;
            u_code   <= '0;
        end else if (!running) begin
            u_valid <= 1'b0;
        end else if (advance) begin
            u_valid  <= r2_valid;
            u_term   <= r2_term;
            u_emit   <= r2_emit;
            u_filled <= r2_filled;
            u_rank   <= r2_rank;
            u_extra  <= r2_extra;
            u_byte   <= r2_byte;
            u_truth  <= {cfg_truth[16 * r2_vector[1][7:4] +: 16],
                         cfg_truth[16 * r2_vector[0][7:4] +: 16]};
            u_low    <= {r2_vector[1][3:0], r2_vector[0][3:0]};
            u_eot    <= r2_eot;
            u_error  <= r2_error;
            u_code   <= r2_code;
        end
    end

    logic [3:0] p2_keep;

    always_comb begin
        logic keep_first;
        logic keep_second;
        keep_first  = u_truth[0][u_low[0]];
        keep_second = u_truth[1][u_low[1]];
        for (int b = 0; b < 4; b++) begin
            if (!u_filled[b])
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
    logic [3:0][7:0] r3_byte;
    logic        r3_eot;
    logic        r3_error;
    logic [7:0]  r3_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r3_valid <= 1'b0;
            r3_term  <= '0;
            r3_emit  <= '0;
            r3_keep  <= '0;
            for (int i = 0; i < 4; i++)
                r3_extra[i] <= '0;
            for (int i = 0; i < 4; i++)
                r3_byte[i] <= '0;
            r3_eot   <= 1'b0;
            r3_error <= 1'b0;
            r3_code  <= '0;
        end else if (!running) begin
            r3_valid <= 1'b0;
        end else if (advance) begin
            r3_valid <= u_valid;
            r3_term  <= u_term;
            r3_emit  <= u_emit;
            r3_keep  <= p2_keep;
            r3_extra <= u_extra;
            r3_byte  <= u_byte;
            r3_eot   <= u_eot;
            r3_error <= u_error;
            r3_code  <= u_code;
        end
    end

    // kept output lengths
    logic [3:0] p3_live_term;
    logic [3:0] p3_used;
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
            p3_used[b]      = live[b] && (r3_term[b] || r3_emit[b]);
            if (!live[b])
                p3_length[b] = '0;
            else if (r3_term[b])
                p3_length[b] = r3_extra[b] + 7'd1;
            else
                p3_length[b] = 7'(r3_emit[b]);
        end
        p3_small = 1'b1;
        for (int b = 0; b < 4; b++)
            if (p3_live_term[b] && r3_extra[b] != 7'd0)
                p3_small = 1'b0;
        p3_rows    = 3'($countones(r3_term));
        p3_matched = 3'($countones(p3_live_term));
    end

    logic        q_valid;
    logic [3:0]  q_term;
    logic [3:0]  q_used;
    logic [3:0][6:0] q_length;
    logic [3:0][6:0] q_extra;
    logic [3:0][7:0] q_byte;
    logic        q_drop_first;
    logic        q_small;
    logic        q_eot;
    logic        q_error;
    logic [7:0]  q_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            q_valid      <= 1'b0;
            q_term       <= '0;
            q_used       <= '0;
            for (int i = 0; i < 4; i++)
                q_length[i] <= '0;
            for (int i = 0; i < 4; i++)
                q_extra[i] <= '0;
            for (int i = 0; i < 4; i++)
                q_byte[i] <= '0;
            q_drop_first <= 1'b0;
            q_small      <= 1'b0;
            q_eot        <= 1'b0;
            q_error      <= 1'b0;
            q_code       <= '0;
        end else if (!running) begin
            q_valid <= 1'b0;
        end else if (advance) begin
            q_valid      <= r3_valid;
            q_term       <= p3_live_term;
            q_used       <= p3_used;
            q_length     <= p3_length;
            q_extra      <= r3_extra;
            q_byte       <= r3_byte;
            q_drop_first <= p3_drop_first;
            q_small      <= p3_small;
            q_eot        <= r3_eot;
            q_error      <= r3_error;
            q_code       <= r3_code;
        end
    end

    // output positions per lane
    logic [3:0][9:0] p4_first;
    logic [3:0][9:0] p4_last;
    logic [8:0] p4_total;

    always_comb begin
        logic [8:0] pair;
        pair = 9'(q_length[0]) + 9'(q_length[1]);
        p4_first[0] = 10'd0;
        p4_first[1] = 10'(q_length[0]);
        p4_first[2] = 10'(pair);
        p4_first[3] = 10'(pair) + 10'(q_length[2]);
        p4_total    = pair + (9'(q_length[2]) + 9'(q_length[3]));
        for (int b = 0; b < 4; b++)
            p4_last[b] = p4_first[b] + (q_term[b] ? 10'(q_extra[b]) : 10'd0);
    end

    // output windows of four bytes
    logic        r4_valid;
    logic [3:0]  r4_term;
    logic [3:0]  r4_used;
    logic [3:0][9:0] r4_first;
    logic [3:0][9:0] r4_last;
    logic [3:0][7:0] r4_byte;
    logic [8:0]  r4_left;
    logic        r4_final;
    logic        r4_start;
    logic        r4_drop_first;
    logic        r4_eot;
    logic        r4_error;
    logic [7:0]  r4_code;

    logic        r5_valid;
    logic        r5_free;
    logic        gen_fire;
    logic        gen_last;
    logic [3:0][7:0] gen_byte;
    logic [3:0]  gen_term;
    logic [2:0]  gen_count;

    // positions are kept relative to the current window, so a lane that began in
    // an earlier window has a negative first position
    always_comb begin
        logic covers;
        logic before_last;
        logic at_last;

        gen_count = (r4_left[8:2] != 7'd0) ? 3'd4 : 3'(r4_left);
        for (int j = 0; j < 4; j++) begin
            gen_byte[j] = 8'd0;
            gen_term[j] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                covers      = r4_used[b] && $signed(r4_first[b]) <= $signed(10'(j))
                              && $signed(r4_last[b]) >= $signed(10'(j));
                before_last = $signed(r4_last[b]) != $signed(10'(j));
                at_last     = !before_last;
                if (covers) begin
                    gen_byte[j] = gen_byte[j] | ((r4_term[b] && before_last) ? cfg_sep : r4_byte[b]);
                    gen_term[j] = gen_term[j] | (r4_term[b] && at_last);
                end
            end
        end
    end

    assign gen_fire = r4_valid && r5_free;
    assign gen_last = r4_final;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r4_valid      <= 1'b0;
            r4_term       <= '0;
            r4_used       <= '0;
            for (int i = 0; i < 4; i++)
                r4_first[i] <= '0;
            for (int i = 0; i < 4; i++)
                r4_last[i] <= '0;
            for (int i = 0; i < 4; i++)
                r4_byte[i] <= '0;
            r4_left       <= '0;
            r4_final      <= 1'b0;
            r4_start      <= 1'b0;
            r4_drop_first <= 1'b0;
            r4_eot        <= 1'b0;
            r4_error      <= 1'b0;
            r4_code       <= '0;
        end else if (!running) begin
            r4_valid <= 1'b0;
        end else if (advance) begin
            r4_valid      <= q_valid;
            r4_term       <= q_term;
            r4_used       <= q_used;
            r4_first      <= p4_first;
            r4_last       <= p4_last;
            r4_byte       <= q_byte;
            r4_left       <= p4_total;
            r4_final      <= q_small;
            r4_start      <= 1'b1;
            r4_drop_first <= q_drop_first;
            r4_eot        <= q_eot;
            r4_error      <= q_error;
            r4_code       <= q_code;
        end else if (gen_fire) begin
            for (int b = 0; b < 4; b++) begin
                r4_first[b] <= r4_first[b] - 10'd4;
                r4_last[b]  <= r4_last[b] - 10'd4;
            end
            // a beat with separators added may end on an empty window
            r4_left  <= (r4_left[8:2] != 7'd0) ? r4_left - 9'd4 : 9'd0;
            r4_final <= r4_left <= 9'd8;
            r4_start <= 1'b0;
        end
    end

    logic [3:0][7:0] r5_byte;
    logic [3:0]  r5_term;
    logic [2:0]  r5_count;
    logic        r5_rollback;
    logic        r5_final;
    logic        r5_error;
    logic [7:0]  r5_code;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            r5_valid    <= 1'b0;
            for (int i = 0; i < 4; i++)
                r5_byte[i] <= '0;
            r5_term     <= '0;
            r5_count    <= '0;
            r5_rollback <= 1'b0;
            r5_final    <= 1'b0;
            r5_error    <= 1'b0;
            r5_code     <= '0;
        end else if (!running) begin
            r5_valid <= 1'b0;
        end else if (r5_free) begin
            r5_valid    <= r4_valid;
            r5_byte     <= gen_byte;
            r5_term     <= gen_term;
            r5_count    <= gen_count;
            r5_rollback <= r4_start && r4_drop_first;
            r5_final    <= r4_eot && gen_last;
            r5_error    <= r4_error;
            r5_code     <= r4_code;
        end
    end

    // placement, commit and datagram cut
    logic [12:0] write_ptr;
    logic [12:0] commit_ptr;
    logic [31:0] tail_word;
    logic [31:0] commit_word;
    logic [10:0] commit_fill;
    logic [11:0] write_fill;
    logic [10:0] rows_open;
    logic [10:0] first_open;
    logic [10:0] vis_word;
    logic        final_error;
    logic [7:0]  final_code;
    logic        space_ok;
    logic        desc_ok;

    // boundary flags, fill >= 1455 - t. Only equality tests are used because a
    // carry chain here limits the clock; write_over holds write_fill >= 1456.
    logic [3:0]  write_near;
    logic [3:0]  commit_near;
    logic        write_over;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            write_near[t]  = write_over
                             || (write_fill[11:2] == 10'd363 && 3'(write_fill[1:0]) + 3'(t) >= 3'd3);
            commit_near[t] = commit_fill[10:2] == 9'd363 && 3'(commit_fill[1:0]) + 3'(t) >= 3'd3;
        end
    end

    logic [12:0] base_ptr;
    logic [31:0] base_tail;
    logic [11:0] base_fill;
    logic [3:0]  base_near;
    logic [63:0] window;
    logic        word_full;
    logic        any_term;
    logic [1:0]  last_term;
    logic        dg_close;
    logic [2:0]  rows_here;
    logic [2:0]  rows_next;
    logic [10:0] first_next;
    logic [10:0] rows_sum;

    always_comb begin
        logic [1:0] offset;
        logic found;
        logic [1:0] first_index;

        base_ptr  = r5_rollback ? commit_ptr : write_ptr;
        base_tail = r5_rollback ? commit_word : tail_word;
        base_fill = r5_rollback ? 12'(commit_fill) : write_fill;
        base_near = r5_rollback ? commit_near : write_near;
        offset    = base_ptr[1:0];

        for (int i = 0; i < 8; i++) begin
            if (i < 32'(offset))
                window[8*i +: 8] = base_tail[8*i +: 8];
            else if (i - 32'(offset) < 4)
                window[8*i +: 8] = r5_byte[i - 32'(offset)];
            else
                window[8*i +: 8] = 8'd0;
        end
        word_full = 3'(offset) + r5_count >= 3'd4;

        any_term  = r5_term != 4'd0;
        last_term = 2'd0;
        for (int j = 0; j < 4; j++)
            if (r5_term[j])
                last_term = 2'(j);
        dg_close = any_term && base_near[last_term];

        // every term except the last starts another row in this window
        rows_here   = 3'd1;
        rows_next   = 3'd0;
        found       = 1'b0;
        first_index = 2'd0;
        for (int j = 0; j < 4; j++) begin
            if (r5_term[j] && 2'(j) != last_term) begin
                if (base_near[j]) begin
                    rows_next = rows_next + 3'd1;
                    if (!found)
                        first_index = 2'(j);
                    found = 1'b1;
                end else begin
                    rows_here = rows_here + 3'd1;
                end
            end
        end
        first_next = 11'(base_fill + 12'(first_index) + 12'd1 - DG_BYTES);

        // the four possible sums are formed ahead so the boundary flags only select
        rows_sum = rows_open + 11'd1;
        for (int k = 2; k <= 4; k++)
            if (32'(rows_here) == k)
                rows_sum = rows_open + 11'(k);
    end

    assign p5_go   = r5_valid && !final_pending && fifo_ready && space_ok && desc_ok;
    assign r5_free = !r5_valid || p5_go;
    assign advance = running && (!r4_valid || (r5_free && gen_last));
    assign tf_ready = fifo_ready && (running ? advance && warm == 2'd0 : 1'b1);

    // fifo room is judged one cycle late, with a margin for the word written meanwhile
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            space_ok <= 1'b0;
            desc_ok  <= 1'b0;
        end else begin
            space_ok <= (write_ptr[12:2] - rd_word) <= 11'd1020;
            desc_ok  <= desc_used < 4'd5;
        end
    end

    // result fifo writes
    logic        data_we;
    logic [9:0]  data_addr;
    logic [31:0] data_word;
    logic        close_now;
    logic [42:0] close_now_desc;
    logic        close_en;
    logic [42:0] close_desc;
    logic        final_go;
    logic        abort_now;
    logic        abort_flush;
    logic [31:0] final_word;

    assign final_go    = running && final_pending && fifo_ready && desc_ok;
    assign abort_now   = task_abort && (state == ST_RUN || state == ST_DISCARD);
    assign abort_flush = abort_now && (abort_code == CODE_PORT_DOWN || state == ST_DISCARD);

    always_comb begin
        for (int i = 0; i < 4; i++)
            final_word[8*i +: 8] = (i < 32'(commit_ptr[1:0])) ? commit_word[8*i +: 8] : 8'd0;
    end

    always_comb begin
        data_we    = 1'b0;
        data_addr  = base_ptr[11:2];
        data_word  = window[31:0];
        close_now  = 1'b0;
        close_now_desc = '0;
        if (abort_now) begin
            close_now  = !abort_flush;
            close_now_desc = {1'b1, 1'b1, abort_code, 11'd0, 11'd0, 11'd0};
        end else if (final_go) begin
            data_we    = commit_ptr[1:0] != 2'd0;
            data_addr  = commit_ptr[11:2];
            data_word  = final_word;
            close_now  = 1'b1;
            close_now_desc = {1'b1, final_error, final_error ? final_code : 8'd0, first_open,
                          rows_open, commit_fill};
        end else if (p5_go) begin
            data_we    = word_full;
            close_now  = dg_close;
            close_now_desc = {1'b0, 1'b0, 8'd0,
                          (rows_open == 11'd0) ? commit_fill : first_open,
                          rows_sum, 11'(DG_BYTES)};
        end
    end

    // descriptors are written one cycle after the decision
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            close_en   <= 1'b0;
            close_desc <= '0;
        end else begin
            close_en   <= close_now;
            close_desc <= close_now_desc;
        end
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        logic [12:0] aligned;
        if (rst_core) begin
            write_ptr     <= '0;
            commit_ptr    <= '0;
            tail_word     <= '0;
            commit_word   <= '0;
            commit_fill   <= '0;
            write_fill    <= '0;
            write_over    <= 1'b0;
            rows_open     <= '0;
            first_open    <= '0;
            vis_word      <= '0;
            final_pending <= 1'b0;
            final_error   <= 1'b0;
            final_code    <= '0;
        end else if (abort_now || !running) begin
            write_ptr     <= {vis_word, 2'b00};
            commit_ptr    <= {vis_word, 2'b00};
            commit_fill   <= '0;
            write_fill    <= '0;
            write_over    <= 1'b0;
            rows_open     <= '0;
            final_pending <= 1'b0;
        end else if (final_go) begin
            aligned = {commit_ptr[12:2] + 11'(commit_ptr[1:0] != 2'd0), 2'b00};
            write_ptr     <= aligned;
            commit_ptr    <= aligned;
            vis_word      <= aligned[12:2];
            commit_fill   <= '0;
            write_fill    <= '0;
            write_over    <= 1'b0;
            rows_open     <= '0;
            final_pending <= 1'b0;
        end else if (p5_go) begin
            write_ptr <= base_ptr + 13'(r5_count);
            tail_word <= word_full ? window[63:32] : window[31:0];
            if (any_term) begin
                commit_ptr  <= base_ptr + 13'(last_term) + 13'd1;
                commit_word <= (3'(base_ptr[1:0]) + 3'(last_term) + 3'd1 >= 3'd4) ? window[63:32]
                                                                                  : window[31:0];
                if (dg_close) begin
                    commit_fill <= 11'(base_fill + 12'(last_term) + 12'd1 - DG_BYTES);
                    rows_open   <= 11'(rows_next);
                    first_open  <= first_next;
                    vis_word    <= vis_word + DG_WORDS;
                end else begin
                    commit_fill <= 11'(base_fill + 12'(last_term) + 12'd1);
                    rows_open   <= rows_sum;
                    if (rows_open == 11'd0)
                        first_open <= commit_fill;
                end
            end
            write_fill <= dg_close ? base_fill + 12'(r5_count) - DG_BYTES
                                   : base_fill + 12'(r5_count);
            write_over <= !dg_close && ((write_over && !r5_rollback)
                          || (base_fill[11:2] == 10'd363 && 3'(base_fill[1:0]) + r5_count >= 3'd4));
            if (r5_final) begin
                final_pending <= 1'b1;
                final_error   <= r5_error;
                final_code    <= r5_code;
            end
        end
    end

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
                ST_DISCARD: begin
                    if (abort_now || eot_taken || (tf_valid && fifo_ready && tf_eot)) begin
                        state       <= ST_FLUSH;
                        lane_ended  <= 1'b1;
                        flush_start <= 1'b1;
                    end
                end
                ST_DRAIN: begin
                    if ((task_abort && abort_code == CODE_PORT_DOWN) || fifo_tx_lost) begin
                        state       <= ST_FLUSH;
                        lane_status <= STATUS_ABORTED;
                        lane_code   <= CODE_PORT_DOWN;
                        flush_start <= 1'b1;
                    end else if (fifo_ready && !close_en && desc_used == 4'd0) begin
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

    // lane counters, one cycle behind the events
    logic        count_row_valid;
    logic [2:0]  count_rows;
    logic [2:0]  count_matched;
    logic        count_close;
    logic        count_full;
    logic [10:0] count_fill;
    logic        count_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            count_row_valid <= 1'b0;
            count_rows      <= '0;
            count_matched   <= '0;
            count_close     <= 1'b0;
            count_full      <= 1'b0;
            count_fill      <= '0;
            count_error     <= 1'b0;
            cnt_rows        <= '0;
            cnt_matched     <= '0;
            cnt_bytes       <= '0;
            cnt_datagrams   <= '0;
            cnt_errors      <= '0;
        end else begin
            count_row_valid <= advance && r3_valid;
            count_rows      <= p3_rows;
            count_matched   <= p3_matched;
            count_close     <= close_now;
            count_full      <= !abort_now && !final_go;
            count_fill      <= (abort_now || !final_go) ? 11'd0 : commit_fill;
            count_error     <= (abort_now && state == ST_RUN) || (final_go && final_error)
                               || (state == ST_RUN && fifo_tx_lost);

            if (count_row_valid) begin
                cnt_rows    <= cnt_rows + 48'(count_rows);
                cnt_matched <= cnt_matched + 48'(count_matched);
            end
            if (count_close) begin
                cnt_bytes     <= cnt_bytes + (count_full ? 48'(DG_BYTES) : 48'(count_fill));
                cnt_datagrams <= cnt_datagrams + 48'd1;
            end
            if (count_error)
                cnt_errors <= cnt_errors + 48'd1;
        end
    end

    // result fifo
    logic [42:0] rd_fields;
    logic [31:0] rd_seq;

    result_fifo #(.DESC_WIDTH(43)) results (
        .clk_core       (clk_core),
        .rst_core       (rst_core),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .wr_en          (data_we),
        .wr_addr        (data_addr),
        .wr_word        (data_word),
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

    assign {rd_last, rd_error, rd_code, rd_first, rd_rows, rd_bytes} = rd_fields;

    // task fields are quasi-static: a lane is reopened only after its last
    // datagram has been popped, so they are read in clk_tx without a synchronizer
    assign rd_desc = {cfg_sport, cfg_dport, cfg_ip, cfg_mac, 6'd0, cfg_port,
                      5'd0, rd_bytes, 8'd0, rd_code,
                      5'd0, rd_rows,
                      (rd_rows == 11'd0) ? 16'hFFFF : {5'd0, rd_first},
                      rd_seq,
                      6'd0, rd_error, rd_last,
                      8'(LANE), cfg_tag};

endmodule
