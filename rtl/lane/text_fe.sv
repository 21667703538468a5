module text_fe (
    input  logic            clk,
    input  logic            rst,

    input  logic            task_open,
    input  logic            task_abort,

    output logic            load_live,
    output logic            load_open,
    output logic            load_abort,
    output logic            load_tag,
    input  logic            ld_sel,
    input  logic            ld_tag,
    input  logic            ld_done,
    input  logic            ld_global,
    input  logic [7:0]      ld_sep,
    input  logic [7:0]      ld_term,
    input  logic [7:0]      ld_quote,
    input  logic            ld_quoting,
    input  logic [7:0]      ld_slot,
    input  logic [5:0]      ld_col,
    input  logic [1:0]      ld_kind,
    input  logic [3:0]      ld_scale,
    // the integer digit limit is 15 minus the scale, so the lane derives it
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]      ld_maxint,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic            ld_res_lt,
    input  logic            ld_res_gt,
    // the slots take the result of an equal field from their tables
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic            ld_res_same,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic            ld_tab_set,
    input  logic [8:0]      ld_tab_addr_a,
    input  logic [7:0]      ld_tab_we,
    // table entries are eleven bits wide, the top two bits are zero, and the tables are
    // written through port A only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]     ld_tab_data_a,
    input  logic [8:0]      ld_tab_addr_b,
    input  logic [12:0]     ld_tab_data_b,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic            lf_valid,
    output logic            lf_ready,
    input  logic [31:0]     lf_data,
    input  logic [2:0]      lf_bytes,
    input  logic            lf_eot,
    output logic            lf_flush,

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
    output logic [1:0]      tf_error_lane
);

    // task control
    logic task_live;
    logic eot_taken;
    logic eot_pending;
    logic parse_stop;
    logic load_busy;
    logic en;
    logic take;
    logic inject;
    logic push;
    logic last_push;
    logic init;

    logic r0_valid;
    logic hq_valid;
    logic s1_valid;
    logic t_valid;
    logic s2_valid;
    logic u_valid;
    logic v_valid;
    logic s3_valid;
    logic s4_valid;
    logic s5_valid;

    assign init = task_open || task_abort;

    localparam logic [1:0] KIND_DEC = 2'd2;

    // Short sums are written as gates, because a carry chain of two or three CCU2C costs
    // more logic cells than the LUTs it replaces.
    function automatic logic [5:0] add_small(input logic [5:0] a, input logic [2:0] b);
        logic [5:0] s;
        logic       c;
        c = 1'b0;
        for (int i = 0; i < 6; i++) begin
            logic bi;
            bi   = (i < 3) ? b[i] : 1'b0;
            s[i] = a[i] ^ bi ^ c;
            c    = (a[i] && bi) || (c && (a[i] ^ bi));
        end
        return s;
    endfunction

    // descriptor fields and constant tables
    logic [7:0]      sep_char;
    logic [7:0]      term_char;
    logic [7:0]      quote_char;
    logic            quoting;
    logic [7:0][5:0] slot_col;
    logic [7:0][1:0] slot_kind;
    logic [7:0][3:0] slot_scale;
    logic [7:0]      slot_res_lt;
    logic [7:0]      slot_res_gt;
    logic            tab_set;
    logic [8:0]      tab_addr;
    logic [7:0]      tab_we;
    logic [10:0]     tab_data;
    logic            tab_origin;

    // requests to the loader, registered on their way out
    // The tag changes with every open, so that items of an earlier load still in the
    // stages are told apart from those of the new one.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load_open  <= 1'b0;
            load_abort <= 1'b0;
            load_tag   <= 1'b0;
        end else begin
            load_open  <= task_open;
            load_abort <= task_abort;
            load_tag   <= load_tag ^ task_open;
        end
    end

    assign load_live = task_live;

    // loader bus, registered at the lane
    // Only items of the running load are taken. Those still in the stages after an
    // abort, or left from a load that an open restarted, carry the wrong tag or arrive
    // with no load running.
    logic            ld_take;
    logic            load_done;
    logic            global_we;
    logic [7:0]      slot_we;
    logic [7:0]      bus_sep;
    logic [7:0]      bus_term;
    logic [7:0]      bus_quote;
    logic            bus_quoting;
    logic [5:0]      bus_col;
    logic [1:0]      bus_kind;
    logic [3:0]      bus_scale;
    logic            bus_res_lt;
    logic            bus_res_gt;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            load_done <= 1'b0;
            global_we <= 1'b0;
            slot_we   <= '0;
            tab_set   <= 1'b0;
            tab_we    <= '0;
        end else if (init) begin
            load_done <= 1'b0;
            global_we <= 1'b0;
            slot_we   <= '0;
            tab_set   <= 1'b0;
            tab_we    <= '0;
        end else begin
            load_done <= ld_take && ld_done;
            global_we <= ld_take && ld_global;
            slot_we   <= ld_take ? ld_slot : 8'h00;
            tab_set   <= ld_take && ld_tab_set;
            tab_we    <= ld_take ? ld_tab_we : 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        tab_addr     <= ld_tab_addr_a;
        tab_data     <= ld_tab_data_a[10:0];
        bus_sep      <= ld_sep;
        bus_term     <= ld_term;
        bus_quote    <= ld_quote;
        bus_quoting  <= ld_quoting;
        bus_col      <= ld_col;
        bus_kind     <= ld_kind;
        bus_scale    <= ld_scale;
        bus_res_lt   <= ld_res_lt;
        bus_res_gt   <= ld_res_gt;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sep_char   <= 8'h2c;
            term_char  <= 8'h0a;
            quote_char <= 8'h22;
            quoting    <= 1'b0;
        end else if (global_we) begin
            sep_char   <= bus_sep;
            term_char  <= bus_term;
            quote_char <= bus_quote;
            quoting    <= bus_quoting;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_col      <= '0;
            slot_kind     <= '0;
            slot_scale    <= '0;
            slot_res_lt   <= '0;
            slot_res_gt   <= '0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (slot_we[s]) begin
                    slot_col[s]      <= bus_col;
                    slot_kind[s]     <= bus_kind;
                    slot_scale[s]    <= bus_scale;
                    slot_res_lt[s]   <= bus_res_lt;
                    slot_res_gt[s]   <= bus_res_gt;
                end
            end
        end
    end

    // the tables are loaded from task_open until the loader reports the end of the load
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            load_busy <= 1'b0;
        else if (init)
            load_busy <= task_open && !task_abort;
        else if (load_done)
            load_busy <= 1'b0;
    end

    assign ld_take = ld_sel && load_busy && ld_tag == load_tag;

    // input stage
    // An eot beat that still carries bytes is split, and the bare eot beat follows it.
    logic [3:0] lf_keep;

    always_comb begin
        case (lf_bytes)
            3'd0:    lf_keep = 4'b0000;
            3'd1:    lf_keep = 4'b0001;
            3'd2:    lf_keep = 4'b0011;
            3'd3:    lf_keep = 4'b0111;
            default: lf_keep = 4'b1111;
        endcase
    end

    assign lf_ready = en && task_live && !load_busy && !eot_taken && !eot_pending && !parse_stop;
    assign take     = lf_valid && lf_ready;
    assign inject   = en && task_live && eot_pending;

    logic [31:0] r0_data;
    logic [3:0]  r0_keep;
    logic        r0_eot;
    logic [3:0]  r0_sepc;
    logic [3:0]  r0_termc;
    logic [3:0]  r0_quotec;

    always_ff @(posedge clk) begin
        if (take) begin
            r0_data <= lf_data;
            r0_keep <= lf_keep;
            r0_eot  <= lf_eot && lf_bytes == 3'd0;
            for (int l = 0; l < 4; l++) begin
                r0_sepc[l]   <= lf_data[8 * l +: 8] == sep_char;
                r0_termc[l]  <= lf_data[8 * l +: 8] == term_char;
                r0_quotec[l] <= lf_keep[l] && quoting && lf_data[8 * l +: 8] == quote_char;
            end
        end else if (inject) begin
            r0_keep   <= 4'b0000;
            r0_eot    <= 1'b1;
            r0_sepc   <= 4'b0000;
            r0_termc  <= 4'b0000;
            r0_quotec <= 4'b0000;
        end
    end

    // parity hypotheses
    // Both values of the carried quote parity are evaluated a stage early, so the carried
    // loop of the structure stage closes through a select and a short add.
    logic [7:0]      h_pb;
    logic [7:0]      h_usep;
    logic [7:0]      h_uterm;
    logic [7:0]      h_first;
    logic [7:0]      h_tb;
    logic [15:0]     h_rel;
    logic [1:0]      h_tb_out;
    logic [1:0][2:0] h_rel_out;
    logic [1:0][2:0] h_cnt_out;
    logic [1:0]      h_end_last;
    logic [3:1]      h_prevq;
    logic            h_quote_last;
    logic [2:0]      h_nbytes;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic       p;
            logic       tb;
            logic [2:0] rel;
            logic [2:0] cnt;
            logic       fs;
            p   = h[0];
            tb  = 1'b0;
            rel = '0;
            cnt = '0;
            fs  = 1'b0;
            for (int l = 0; l < 4; l++) begin
                logic us;
                logic ut;
                us = r0_keep[l] && r0_sepc[l] && !p;
                ut = r0_keep[l] && r0_termc[l] && !p;
                h_pb[4 * h + l]           = p;
                h_usep[4 * h + l]         = us;
                h_uterm[4 * h + l]        = ut;
                h_first[4 * h + l]        = fs;
                h_tb[4 * h + l]           = tb;
                h_rel[8 * h + 2 * l +: 2] = rel[1:0];
                if (r0_keep[l]) begin
                    if (r0_quotec[l])
                        p = !p;
                    fs = us || ut;
                    if (ut) begin
                        tb  = 1'b1;
                        rel = '0;
                        cnt = '0;
                    end else begin
                        rel = 3'(add_small({3'b000, rel}, {2'b00, us}));
                        cnt = 3'(add_small({3'b000, cnt}, 3'd1));
                    end
                end
            end
            h_tb_out[h]   = tb;
            h_rel_out[h]  = rel;
            h_cnt_out[h]  = cnt;
            h_end_last[h] = fs;
        end

        h_prevq      = '0;
        h_quote_last = 1'b0;
        h_nbytes     = '0;
        for (int l = 0; l < 4; l++) begin
            if (l > 0)
                h_prevq[l] = r0_quotec[l - 1];
            if (r0_keep[l]) begin
                h_quote_last = r0_quotec[l];
                h_nbytes     = 3'(add_small({3'b000, h_nbytes}, 3'd1));
            end
        end
    end

    logic [31:0]     hq_data;
    logic [3:0]      hq_keep;
    logic            hq_eot;
    logic [3:0]      hq_quotec;
    logic [7:0]      hq_pb;
    logic [7:0]      hq_usep;
    logic [7:0]      hq_uterm;
    logic [7:0]      hq_first;
    logic [7:0]      hq_tb;
    logic [15:0]     hq_rel;
    logic [1:0]      hq_tb_out;
    logic [1:0][2:0] hq_rel_out;
    logic [1:0][2:0] hq_cnt_out;
    logic [1:0]      hq_end_last;
    logic [3:1]      hq_prevq;
    logic            hq_quote_last;
    logic [2:0]      hq_nbytes;

    always_ff @(posedge clk) begin
        if (en) begin
            hq_data       <= r0_data;
            hq_keep       <= r0_keep;
            hq_eot        <= r0_eot;
            hq_quotec     <= r0_quotec;
            hq_pb         <= h_pb;
            hq_usep       <= h_usep;
            hq_uterm      <= h_uterm;
            hq_first      <= h_first;
            hq_tb         <= h_tb;
            hq_rel        <= h_rel;
            hq_tb_out     <= h_tb_out;
            hq_rel_out    <= h_rel_out;
            hq_cnt_out    <= h_cnt_out;
            hq_end_last   <= h_end_last;
            hq_prevq      <= h_prevq;
            hq_quote_last <= h_quote_last;
            hq_nbytes     <= h_nbytes;
        end
    end

    // structure stage: quotes, fields and rows
    logic        c1_par;
    logic [5:0]  c1_fidx;
    logic [10:0] c1_rlen;
    logic        c1_fstart;
    logic        c1_prevq;

    logic [3:0]      a_pb;
    logic [3:0]      a_usep;
    logic [3:0]      a_uterm;
    logic [3:0]      a_first;
    logic [3:0]      a_tb;
    logic [3:0]      a_prevq;
    logic            a_vterm;
    logic [3:0]      a_term;
    logic [3:0]      a_end;
    logic [3:0]      a_active;
    logic [3:0]      a_content;
    logic [3:0][5:0] a_fidx;
    logic [3:0][4:0] a_eflag;
    logic [3:0]      rlen_near;
    logic [3:0]      fidx_near;
    logic [7:0]      a_rel;
    logic            c1_par_next;
    logic [5:0]      c1_fidx_next;
    logic [10:0]     c1_rlen_next;
    logic            c1_fstart_next;
    logic            c1_prevq_next;

    // limits against the carried counts, ahead of the per-lane offsets
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            rlen_near[l] = c1_rlen[10] || (&c1_rlen[9:2] && (l == 0 ? 1'b0 : l == 1 ? &c1_rlen[1:0]
                                                             : l == 2 ? c1_rlen[1] : |c1_rlen[1:0]));
            fidx_near[l] = c1_fidx == 6'(63 - l);
        end
    end

    always_comb begin
        a_pb    = hq_pb[4 * c1_par +: 4];
        a_usep  = hq_usep[4 * c1_par +: 4];
        a_uterm = hq_uterm[4 * c1_par +: 4];
        a_first = {hq_first[4 * c1_par + 1 +: 3], c1_fstart};
        a_tb    = hq_tb[4 * c1_par +: 4];
        a_rel   = hq_rel[8 * c1_par +: 8];
        a_prevq = {hq_prevq[3:1], c1_prevq};
        a_vterm = hq_eot && c1_rlen != 11'd0;

        a_term   = a_uterm | {3'b000, a_vterm};
        a_end    = a_usep | a_term;
        a_active = hq_keep | {3'b000, a_vterm};

        for (int l = 0; l < 4; l++) begin
            logic e1;
            logic e2;
            logic e3;
            logic e4;
            logic e5;

            // lanes without a byte or a row end carry field index 0 to the output
            if (!a_active[l])
                a_fidx[l] = '0;
            else if (a_tb[l])
                a_fidx[l] = {4'b0000, a_rel[2 * l +: 2]};
            else
                a_fidx[l] = add_small(c1_fidx, {1'b0, a_rel[2 * l +: 2]});

            // a quote is content only as the second of a doubled pair
            a_content[l] = hq_keep[l] && !a_end[l]
                           && !(hq_quotec[l] && (a_pb[l] || a_first[l]));

            // field 63 is reached only without a row end earlier in the word
            e1 = hq_quotec[l] && !a_pb[l] && !a_first[l] && !a_prevq[l];
            e2 = hq_keep[l] && !hq_quotec[l] && !a_pb[l] && a_prevq[l] && !a_end[l];
            e3 = (l == 0) && hq_eot && c1_par;
            e4 = a_active[l] && !a_tb[l] && rlen_near[l];
            e5 = a_usep[l] && !a_tb[l] && fidx_near[a_rel[2 * l +: 2]];

            a_eflag[l] = {e5, e4, e3, e2, e1};
        end

        c1_par_next = c1_par ^ (^hq_quotec);
        if (hq_tb_out[c1_par]) begin
            c1_fidx_next = {3'b000, hq_rel_out[c1_par]};
            c1_rlen_next = {8'b0, hq_cnt_out[c1_par]};
        end else begin
            c1_fidx_next = add_small(c1_fidx, hq_rel_out[c1_par]);
            c1_rlen_next = c1_rlen + {8'b0, hq_nbytes};
        end
        if (hq_nbytes == 3'd0) begin
            c1_fstart_next = c1_fstart;
            c1_prevq_next  = c1_prevq;
        end else begin
            c1_fstart_next = hq_end_last[c1_par];
            c1_prevq_next  = hq_quote_last;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            c1_par    <= 1'b0;
            c1_fidx   <= '0;
            c1_rlen   <= '0;
            c1_fstart <= 1'b1;
            c1_prevq  <= 1'b0;
        end else if (init) begin
            c1_par    <= 1'b0;
            c1_fidx   <= '0;
            c1_rlen   <= '0;
            c1_fstart <= 1'b1;
            c1_prevq  <= 1'b0;
        end else if (en && hq_valid) begin
            c1_par    <= c1_par_next;
            c1_fidx   <= c1_fidx_next;
            c1_rlen   <= c1_rlen_next;
            c1_fstart <= c1_fstart_next;
            c1_prevq  <= c1_prevq_next;
        end
    end

    logic [31:0]     s1_data;
    logic [3:0]      s1_keep;
    logic            s1_eot;
    logic [3:0]      s1_sep;
    logic [3:0]      s1_term;
    logic [3:0]      s1_end;
    logic [3:0]      s1_first;
    logic [3:0]      s1_content;
    logic [3:0][5:0] s1_fidx;
    logic [3:0][4:0] s1_eflag;
    logic [3:0]      s1_quote;
    logic [3:0]      s1_dig;
    logic [3:0]      s1_nzd;
    logic [3:0]      s1_dot;
    logic [3:0]      s1_plus;
    logic [3:0]      s1_minus;

    always_ff @(posedge clk) begin
        if (en) begin
            s1_data    <= hq_data;
            s1_keep    <= hq_keep;
            s1_eot     <= hq_eot;
            s1_sep     <= a_usep;
            s1_term    <= a_term;
            s1_end     <= a_end;
            s1_first   <= a_first;
            s1_content <= a_content;
            s1_fidx    <= a_fidx;
            s1_eflag   <= a_eflag;
            s1_quote   <= hq_quotec;
            for (int l = 0; l < 4; l++) begin
                logic [7:0] c;
                c = hq_data[8 * l +: 8];
                s1_dig[l]   <= c[7:4] == 4'h3 && c[3:0] <= 4'd9;
                s1_nzd[l]   <= c[7:4] == 4'h3 && c[3:0] <= 4'd9 && c[3:0] != 4'd0;
                s1_dot[l]   <= c == 8'h2e;
                s1_plus[l]  <= c == 8'h2b;
                s1_minus[l] <= c == 8'h2d;
            end
        end
    end

    // input stops one beat after a structure error; the lane fifo discards the rest
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            parse_stop <= 1'b0;
        else if (init)
            parse_stop <= 1'b0;
        else if (s1_valid && s1_eflag != '0)
            parse_stop <= 1'b1;
    end

    // field parse stage: content position, decimal shape and digits, date check
    // Every value seen by a lane is a prefix over the lanes since its field start, so no lane
    // waits on the one before it.
    logic       c2_seen;
    logic [5:0] c2_cpos;
    logic       c2_dbad;
    logic       c2_dot;
    logic       c2_neg;
    logic       c2_nz;
    logic       c2_ndig;
    logic [4:0] c2_nint;
    logic [4:0] c2_nfrac;
    logic [3:0] c2_nsd;
    logic       c2_tbad;
    logic       c2_y3odd;
    logic       c2_hi4;
    logic       c2_y1odd;
    logic       c2_y1zero;
    logic       c2_leap;
    logic       c2_m1;
    logic [3:0] c2_m0;
    logic [1:0] c2_d1;
    logic [3:0] c2_d0;

    // bit 5j+i is set when lane j counts for the state seen by lane i (j = 4: carried state)
    logic [24:0] reach;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            for (int j = 0; j < 5; j++) begin
                logic r;
                r = (j == 4) || (j < i);
                for (int k = 0; k < 4; k++) begin
                    if (k >= ((j == 4) ? 0 : j + 1) && k <= ((i < 4) ? i : 3) && s1_first[k])
                        r = 1'b0;
                end
                reach[5 * j + i] = r;
            end
        end
    end

    function automatic logic prefix_or(input logic [24:0] rch, input logic [3:0] f,
                                       input logic carried, input logic [2:0] i);
        logic r;
        r = carried && rch[20 + int'(i)];
        for (int j = 0; j < 4; j++)
            r = r || (f[j] && rch[5 * j + int'(i)]);
        return r;
    endfunction

    // one small popcount and a single add, with a sticky top bit
    // The bits below the top bit run on once it is set and are then never used, so the count
    // needs no saturation.
    function automatic logic [5:0] prefix_count(input logic [24:0] rch, input logic [3:0] f,
                                                input logic [5:0] carried, input logic [5:0] top,
                                                input logic [2:0] i);
        logic [2:0] k;
        logic [5:0] n;
        logic       over;
        k = '0;
        for (int j = 0; j < 4; j++)
            k = 3'(add_small({3'b000, k}, {2'b00, f[j] && rch[5 * j + int'(i)]}));
        n    = add_small(rch[20 + int'(i)] ? carried & (top - 6'd1) : 6'd0, k);
        over = (rch[20 + int'(i)] && |(carried & top)) || |(n & top);
        return (over ? top : 6'd0) | (n & (top - 6'd1));
    endfunction

    logic [3:0]      p_proc;
    logic [3:0]      p_dig;
    logic [3:0]      p_nzd;
    logic [3:0]      p_dot;
    logic [3:0]      p_sign;
    logic [3:0]      p_minus;
    logic [3:0]      p_dash;
    logic [3:0][3:0] p_d;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            p_d[l]     = s1_data[8 * l +: 4];
            p_proc[l]  = s1_keep[l] && !s1_end[l];
            p_dig[l]   = s1_dig[l];
            p_nzd[l]   = s1_nzd[l];
            p_dot[l]   = s1_dot[l];
            p_minus[l] = s1_minus[l];
            p_sign[l]  = s1_plus[l] || s1_minus[l];
            p_dash[l]  = s1_minus[l];
        end
    end

    logic [4:0]      dot_before;
    logic [4:0]      nz_before;
    logic [3:0]      sig;
    logic [3:0]      f_int;
    logic [3:0]      f_frac;
    logic [3:0]      f_sd;
    logic [3:0]      f_bad;
    logic [3:0]      f_neg;
    logic [4:0]      seen_at;
    logic [4:0][5:0] cpos_at;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            dot_before[i] = prefix_or(reach, p_proc & p_dot, c2_dot, 3'(i));
            nz_before[i]  = prefix_or(reach, p_proc & p_nzd, c2_nz, 3'(i));
            seen_at[i]    = prefix_or(reach, p_proc, c2_seen, 3'(i));
            cpos_at[i]    = prefix_count(reach, s1_content, c2_cpos, 6'd32, 3'(i));
        end
        for (int l = 0; l < 4; l++) begin
            sig[l]    = p_dig[l] && (dot_before[l] || nz_before[l] || p_nzd[l]);
            f_int[l]  = p_proc[l] && p_dig[l] && !dot_before[l];
            f_frac[l] = p_proc[l] && p_dig[l] && dot_before[l];
            f_sd[l]   = p_proc[l] && sig[l];
            // a sign is allowed only as the first byte, and a quoted field is never a decimal
            f_bad[l]  = p_proc[l] && (!(p_dig[l] || p_dot[l] || p_sign[l])
                                      || (p_sign[l] && !s1_first[l])
                                      || (p_dot[l] && dot_before[l])
                                      || (s1_quote[l] && s1_first[l]));
            f_neg[l]  = p_proc[l] && p_minus[l] && s1_first[l];
        end
    end

    // earliest structure error of the word, as {found, lane, code}
    // Codes 1, 2 and 3 are the quote errors, 4 the row length and 5 the field count. Key errors
    // join at the merge, so the lanes before this one are still checked for them.
    logic [5:0] s1_error;

    always_comb begin
        s1_error = '0;
        for (int l = 3; l >= 0; l--) begin
            logic [4:0] e;
            logic [2:0] code;
            e = s1_eflag[l];
            if (e[0])
                code = 3'd1;
            else if (e[1])
                code = 3'd2;
            else if (e[2])
                code = 3'd3;
            else if (e[4])
                code = 3'd5;
            else
                code = 3'd4;
            if (e != '0)
                s1_error = {1'b1, 2'(l), code};
        end
    end

    // positions and digit flags are registered before the counts and the date check
    logic [31:0]     t_data;
    logic [3:0]      t_keep;
    logic            t_eot;
    logic [3:0]      t_sep;
    logic [3:0]      t_term;
    logic [3:0]      t_end;
    logic [3:0]      t_first;
    logic [3:0]      t_content;
    logic [3:0][5:0] t_fidx;
    logic [5:0]      t_code;
    logic [3:0]      t_proc;
    logic [3:0]      t_dig;
    logic [3:0]      t_dash;
    logic [3:0][3:0] t_d;
    logic [3:0]      t_sig;
    logic [3:0]      t_nzb;
    logic [3:0]      t_fint;
    logic [3:0]      t_ffrac;
    logic [3:0]      t_fsd;
    logic [3:0]      t_fbad;
    logic [3:0]      t_fneg;
    logic [3:0]      t_seen;
    logic [3:0][5:0] t_cpos;

    always_ff @(posedge clk) begin
        if (en) begin
            t_data    <= s1_data;
            t_keep    <= s1_keep;
            t_eot     <= s1_eot;
            t_sep     <= s1_sep;
            t_term    <= s1_term;
            t_end     <= s1_end;
            t_first   <= s1_first;
            t_content <= s1_content;
            t_fidx    <= s1_fidx;
            t_code    <= s1_error;
            t_proc    <= p_proc;
            t_dig     <= p_dig;
            t_dash    <= p_dash;
            t_d       <= p_d;
            t_sig     <= sig;
            t_nzb     <= nz_before[3:0];
            t_fint    <= f_int;
            t_ffrac   <= f_frac;
            t_fsd     <= f_sd;
            t_fbad    <= f_bad;
            t_fneg    <= f_neg;
            t_seen    <= seen_at[3:0];
            for (int l = 0; l < 4; l++) begin
                t_cpos[l] <= cpos_at[l];
            end
        end
    end

    logic [24:0] reach2;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            for (int j = 0; j < 5; j++) begin
                logic r;
                r = (j == 4) || (j < i);
                for (int k = 0; k < 4; k++) begin
                    if (k >= ((j == 4) ? 0 : j + 1) && k <= ((i < 4) ? i : 3) && t_first[k])
                        r = 1'b0;
                end
                reach2[5 * j + i] = r;
            end
        end
    end

    // date YYYY-MM-DD: shape and leap year at each byte position, month and day once a word
    // A date field is unquoted when it passes the shape check, so its content position is its
    // byte position.
    logic [3:0] y3odd_at;
    logic [3:0] hi4_at;
    logic [3:0] y1odd_at;
    logic [3:0] y1zero_at;
    logic [3:0] hi4_own;
    logic [3:0] leap_own;
    logic [3:0] f_tbad;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [1:0] d;
            logic [3:0] dp;
            d  = 2'(t_d[l]);
            dp = t_d[(l + 3) % 4];

            // values of earlier positions: the previous lanes, or the carried ones
            y3odd_at[l]  = (l >= 1) ? dp[0] : c2_y3odd;
            y1odd_at[l]  = (l >= 1) ? dp[0] : c2_y1odd;
            y1zero_at[l] = (l >= 1) ? dp == 4'd0 : c2_y1zero;

            hi4_own[l] = !d[0] && (d[1] == y3odd_at[l]);
        end

        for (int l = 0; l < 4; l++) begin
            logic [3:0] d;
            d = t_d[l];
            hi4_at[l] = (l >= 2) ? hi4_own[l - 2] : c2_hi4;
            if (y1zero_at[l] && d == 4'd0)
                leap_own[l] = hi4_at[l];
            else
                leap_own[l] = !d[0] && (d[1] == y1odd_at[l]);
        end

        for (int l = 0; l < 4; l++) begin
            logic [3:0] d;
            logic       dig;
            logic       bad;
            d   = t_d[l];
            dig = t_dig[l];
            case (t_cpos[l])
                6'd0, 6'd1, 6'd2, 6'd3, 6'd6, 6'd9: bad = !dig;
                6'd4, 6'd7: bad = !t_dash[l];
                6'd5:       bad = !dig || d > 4'd1;
                6'd8:       bad = !dig || d > 4'd3;
                default:    bad = 1'b1;
            endcase
            f_tbad[l] = t_proc[l] && bad;
        end
    end

    logic [3:0][5:0] b_cpos;
    logic [3:0][3:0] b_sidx;
    logic [3:0][3:0] b_nfrac;
    logic [3:0]      b_sig;
    logic [3:0]      b_empty;
    logic [1:0]      b_dbad;
    logic [1:0]      b_neg;
    logic [1:0]      b_tbad;
    logic [4:0][3:0] sd_at;
    logic            dbad_out;
    logic            ndig_out;
    logic            neg_out;
    logic            tbad_out;
    logic [4:0]      nint_out;
    logic [4:0]      nfrac_out;
    logic [1:0][4:0] nint_pair;
    logic [1:0][4:0] nfrac_pair;

    // flags through lane k, which at k = 2h are those of a non-empty field end in lane 2h or
    // 2h + 1
    function automatic logic flag_through(input logic [3:0] first, input logic [3:0] f,
                                          input logic carried, input int k);
        logic r;
        r = carried;
        for (int j = 0; j < 4; j++) begin
            if (j <= k) begin
                if (first[j])
                    r = 1'b0;
                r = r || f[j];
            end
        end
        return r;
    endfunction

    // digit counts through lane 2h, which are those of a non-empty field end in lane 2h or 2h + 1
    function automatic logic [4:0] count_through(input logic [3:0] first, input logic [3:0] f,
                                                 input logic [4:0] carried, input int k);
        logic [2:0] n;
        logic [4:0] sum;
        logic       open;
        n    = '0;
        open = 1'b1;
        for (int j = 0; j < 4; j++) begin
            if (j <= k) begin
                if (first[j]) begin
                    n    = '0;
                    open = 1'b0;
                end
                n = 3'(add_small({3'b000, n}, {2'b00, f[j]}));
            end
        end
        sum = 5'(add_small(open ? {2'b00, carried[3:0]} : 6'd0, n));
        return {(open && carried[4]) || sum[4], sum[3:0]};
    endfunction

    always_comb begin
        // the significant digit index wraps past 15 only in a field with too many digits
        for (int i = 0; i < 5; i++)
            sd_at[i] = 4'(prefix_count(reach2, t_fsd, {2'b0, c2_nsd}, 6'd16, 3'(i)));
        dbad_out = prefix_or(reach2, t_fbad, c2_dbad, 3'd4);
        ndig_out = prefix_or(reach2, t_proc & t_dig, c2_ndig, 3'd4);
        neg_out  = prefix_or(reach2, t_fneg, c2_neg, 3'd4);
        tbad_out = prefix_or(reach2, f_tbad, c2_tbad, 3'd4);
        nint_out  = 5'(prefix_count(reach2, t_fint, {1'b0, c2_nint}, 6'd16, 3'd4));
        nfrac_out = 5'(prefix_count(reach2, t_ffrac, {1'b0, c2_nfrac}, 6'd16, 3'd4));
        for (int h = 0; h < 2; h++) begin
            nint_pair[h]  = count_through(t_first, t_fint, c2_nint, 2 * h);
            nfrac_pair[h] = count_through(t_first, t_ffrac, c2_nfrac, 2 * h);
            b_dbad[h]     = flag_through(t_first, t_fbad, c2_dbad, 2 * h)
                            || !flag_through(t_first, t_proc & t_dig, c2_ndig, 2 * h);
            b_neg[h]      = flag_through(t_first, t_fneg, c2_neg, 2 * h);
            b_tbad[h]     = flag_through(t_first, f_tbad, c2_tbad, 2 * h);
        end
        for (int l = 0; l < 4; l++) begin
            b_cpos[l]  = t_cpos[l];
            b_sidx[l]  = sd_at[l];
            b_nfrac[l] = 4'(nfrac_pair[l / 2]);
            b_sig[l]   = t_sig[l];
            b_empty[l] = !t_seen[l];
        end
    end

    // date values carried from the last lane holding each position
    logic       n_y3odd;
    logic       n_hi4;
    logic       n_y1odd;
    logic       n_y1zero;
    logic       n_leap;
    logic       n_m1;
    logic [3:0] n_m0;
    logic [1:0] n_d1;
    logic [3:0] n_d0;

    always_comb begin
        n_y3odd  = c2_y3odd;
        n_hi4    = c2_hi4;
        n_y1odd  = c2_y1odd;
        n_y1zero = c2_y1zero;
        n_leap   = c2_leap;
        n_m1     = c2_m1;
        n_m0     = c2_m0;
        n_d1     = c2_d1;
        n_d0     = c2_d0;
        for (int l = 0; l < 4; l++) begin
            logic [3:0] d;
            d = t_d[l];
            if (t_proc[l]) begin
                case (t_cpos[l])
                    6'd0: n_y3odd = d[0];
                    6'd1: n_hi4 = hi4_own[l];
                    6'd2: begin
                        n_y1odd  = d[0];
                        n_y1zero = d == 4'd0;
                    end
                    6'd3: n_leap = leap_own[l];
                    6'd5: n_m1 = d[0];
                    6'd6: n_m0 = d;
                    6'd8: n_d1 = d[1:0];
                    6'd9: n_d0 = d;
                    default: ;
                endcase
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            c2_seen  <= 1'b0;
            c2_cpos  <= '0;
            c2_dbad  <= 1'b0;
            c2_dot   <= 1'b0;
            c2_neg   <= 1'b0;
            c2_nz    <= 1'b0;
            c2_ndig  <= 1'b0;
            c2_nint  <= '0;
            c2_nfrac <= '0;
            c2_nsd   <= '0;
            c2_tbad  <= 1'b0;
        end else if (init) begin
            c2_seen  <= 1'b0;
            c2_cpos  <= '0;
            c2_dbad  <= 1'b0;
            c2_dot   <= 1'b0;
            c2_neg   <= 1'b0;
            c2_nz    <= 1'b0;
            c2_ndig  <= 1'b0;
            c2_nint  <= '0;
            c2_nfrac <= '0;
            c2_nsd   <= '0;
            c2_tbad  <= 1'b0;
        end else begin
            if (en && s1_valid) begin
                c2_seen <= seen_at[4];
                c2_cpos <= cpos_at[4];
                c2_dot  <= dot_before[4];
                c2_nz   <= nz_before[4];
            end
            if (en && t_valid) begin
                c2_dbad  <= dbad_out;
                c2_neg   <= neg_out;
                c2_ndig  <= ndig_out;
                c2_nint  <= nint_out;
                c2_nfrac <= nfrac_out;
                c2_nsd   <= sd_at[4];
                c2_tbad  <= tbad_out;
            end
        end
    end

    // date digits are rewritten at their positions before use, so they need no reset
    always_ff @(posedge clk) begin
        if (en && t_valid) begin
            c2_y3odd  <= n_y3odd;
            c2_hi4    <= n_hi4;
            c2_y1odd  <= n_y1odd;
            c2_y1zero <= n_y1zero;
            c2_leap   <= n_leap;
            c2_m1     <= n_m1;
            c2_m0     <= n_m0;
            c2_d1     <= n_d1;
            c2_d0     <= n_d0;
        end
    end

    // month and day of the date that ends in the word now in s2
    // At most one lane of a word can be ten bytes into a date, and no byte after it in that word
    // reaches position 3 or above, so the carried digits are still those of that date.
    logic date_bad;

    always_comb begin
        logic feb;
        logic short_month;
        feb         = !c2_m1 && c2_m0 == 4'd2;
        short_month = (!c2_m1 && (c2_m0 == 4'd4 || c2_m0 == 4'd6 || c2_m0 == 4'd9))
                      || (c2_m1 && c2_m0 == 4'd1);
        date_bad    = c2_m1 ? c2_m0 > 4'd2 : c2_m0 == 4'd0;
        case (c2_d1)
            2'd0: date_bad = date_bad || c2_d0 == 4'd0;
            2'd1: ;
            2'd2: date_bad = date_bad || (feb && c2_d0 == 4'd9 && !c2_leap);
            2'd3: date_bad = date_bad || feb || (short_month && c2_d0 != 4'd0)
                             || (!short_month && c2_d0 > 4'd1);
        endcase
    end

    logic [31:0]     s2_data;
    logic [3:0]      s2_keep;
    logic            s2_eot;
    logic [3:0]      s2_sep;
    logic [3:0]      s2_term;
    logic [3:0]      s2_end;
    logic [3:0]      s2_first;
    logic [3:0]      s2_part_content;
    logic [3:0]      s2_part_sig;
    logic [3:0][5:0] s2_fidx;
    logic [3:0][3:0] s2_cpos;
    logic [3:0]      s2_far;
    logic [3:0][8:0] s2_daddr;
    logic [1:0][3:0] s2_nint;
    logic [1:0][3:0] s2_nfrac;
    logic [3:0]      s2_empty;
    logic [1:0]      s2_dbad;
    logic [1:0]      s2_odd;
    logic [1:0]      s2_neg;
    logic [1:0]      s2_dok;
    logic [5:0]      s2_code;

    always_ff @(posedge clk) begin
        if (en) begin
            s2_data    <= t_data;
            s2_keep    <= t_keep;
            s2_eot     <= t_eot;
            s2_sep     <= t_sep;
            s2_term    <= t_term;
            // the slots take the field ends without a valid, so they are cleared here
            s2_end     <= t_end & {4{t_valid}};
            s2_first   <= t_first;
            s2_part_content <= t_content;
            s2_part_sig     <= t_proc & b_sig;
            s2_fidx    <= t_fidx;
            // a count of 16 or more sets both counts to 15, which is past the limits at any scale
            for (int h = 0; h < 2; h++) begin
                logic [4:0] nint;
                logic [4:0] nfrac;
                nint  = nint_pair[h];
                nfrac = nfrac_pair[h];
                s2_nint[h]  <= (nint[4] || nfrac[4]) ? 4'hf : nint[3:0];
                s2_nfrac[h] <= (nint[4] || nfrac[4]) ? 4'hf : nfrac[3:0];
            end
            s2_empty   <= b_empty;
            // the decimal and date checks of the one non-empty field end of each lane pair
            for (int h = 0; h < 2; h++) begin
                logic odd;
                odd = !(t_end[2 * h] && !b_empty[2 * h]);
                s2_odd[h]  <= odd;
                s2_dbad[h] <= b_dbad[h];
                s2_dok[h]  <= !b_tbad[h] && (odd ? t_cpos[2 * h + 1] : t_cpos[2 * h]) == 6'd10;
                s2_neg[h]  <= b_neg[h] && (odd ? t_nzb[2 * h + 1] : t_nzb[2 * h]);
            end
            s2_code    <= t_code;
        end
    end

    // decimal table address: the significant digit index, or at a field end that index with
    // the fraction digit count
    // An empty field goes to an entry that no field with digits reaches. A digit index or
    // count past 15 comes only with too many digits, so its low bits may wrap.
    // Away from field ends the upper bits serve string and date slots too. Bit 4 is then bit
    // 4 of the content position, because the decimal digits are stored twice.
    logic [3:0][8:0] b_daddr;
    logic [3:0][3:0] b_cpos_low;
    logic [3:0]      b_cpos_bit4;
    logic [3:0]      b_far;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [5:0] cpos;
            cpos           = b_cpos[l];
            b_cpos_low[l]  = cpos[3:0];
            b_cpos_bit4[l] = cpos[4];
            b_far[l]       = cpos[5];
        end
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            if (!t_end[l])
                b_daddr[l] = {4'b0000, b_cpos_bit4[l], b_sidx[l]};
            else if (b_empty[l])
                b_daddr[l] = 9'h10f;
            else
                b_daddr[l] = {1'b1, b_sidx[l], b_nfrac[l]};
        end
    end

    // The loader writes the slot tables through port A, at the address of lanes 0 and 2, so
    // the table address needs no load mux in the slots. Port B reads on during the load, so
    // lanes 1 and 3 take the other word of the pair to avoid a collision.
    always_ff @(posedge clk) begin
        if (tab_set) begin
            for (int l = 0; l < 4; l++)
                s2_daddr[l] <= {tab_addr[8:1], tab_addr[0] ^ l[0]};
        end else if (en) begin
            s2_daddr <= b_daddr;
        end
    end

    // a write of position 0, alongside its entry
    always_ff @(posedge clk)
        tab_origin <= tab_addr == 9'd0;

    always_ff @(posedge clk) begin
        if (en) begin
            s2_cpos <= b_cpos_low;
            s2_far  <= b_far;
        end
    end

    // the slots take their table address from s2 and compare two stages later
    logic [31:0]     u_data;
    logic [3:0]      u_keep;
    logic            u_eot;
    logic [3:0]      u_sep;
    logic [3:0]      u_term;
    logic [3:0]      u_first;
    logic [3:0][5:0] u_fidx;
    logic [3:0]      u_empty;
    logic [1:0]      u_dbad;
    logic [1:0]      u_odd;
    logic [1:0]      u_neg;
    logic [3:0]      u_far;
    logic [1:0]      u_dok;
    logic [5:0]      u_code;
    logic [3:0]      u_part_sig;
    logic [3:0]      u_part_content;

    always_ff @(posedge clk) begin
        if (en) begin
            u_data    <= s2_data;
            u_keep    <= s2_keep;
            u_eot     <= s2_eot;
            u_sep     <= s2_sep;
            u_term    <= s2_term;
            u_first   <= s2_first;
            u_fidx    <= s2_fidx;
            u_empty   <= s2_empty;
            u_dbad    <= s2_dbad;
            u_odd     <= s2_odd;
            u_neg     <= s2_neg;
            u_far     <= s2_far;
            u_dok     <= s2_dok & {2{!date_bad}};
            u_code    <= s2_code;
            u_part_sig     <= s2_part_sig;
            u_part_content <= s2_part_content;
        end
    end

    // shared fields alongside the table output and the result stages of the slots
    logic [31:0]     v_data;
    logic [3:0]      v_far;
    logic [1:0]      v_neg;
    logic [3:0]      v_keep;
    logic            v_eot;
    logic [3:0]      v_sep;
    logic [3:0]      v_term;
    logic [3:0]      v_first;
    logic [3:0][5:0] v_fidx;
    logic [5:0]      v_code;
    logic [3:0]      v_part_sig;
    logic [3:0]      v_part_content;

    always_ff @(posedge clk) begin
        if (en) begin
            v_data  <= u_data;
            v_far   <= u_far;
            v_neg   <= u_neg;
            v_keep  <= u_keep;
            v_eot   <= u_eot;
            v_sep   <= u_sep;
            v_term  <= u_term;
            v_first <= u_first;
            v_fidx  <= u_fidx;
            v_code  <= u_code;
            v_part_sig     <= u_part_sig;
            v_part_content <= u_part_content;
        end
    end

    logic [31:0]     s3_data;
    logic [3:0]      s3_keep;
    logic            s3_eot;
    logic [3:0]      s3_sep;
    logic [3:0]      s3_term;
    logic [3:0]      s3_first;
    logic [3:0]      s3_content;
    logic [3:0][5:0] s3_fidx;
    logic [5:0]      s3_code;

    always_ff @(posedge clk) begin
        if (en) begin
            s3_data  <= v_data;
            s3_keep  <= v_keep;
            s3_eot   <= v_eot;
            s3_sep   <= v_sep;
            s3_term  <= v_term;
            s3_first <= v_first;
            s3_content <= v_part_content;
            s3_fidx  <= v_fidx;
            s3_code  <= v_code;
        end
    end

    logic [31:0]     s4_data;
    logic [3:0]      s4_keep;
    logic            s4_eot;
    logic [3:0]      s4_sep;
    logic [3:0]      s4_term;
    logic [3:0][5:0] s4_fidx;
    logic [5:0]      s4_code;

    always_ff @(posedge clk) begin
        if (en) begin
            s4_data <= s3_data;
            s4_keep <= s3_keep;
            s4_eot  <= s3_eot;
            s4_sep  <= s3_sep;
            s4_term <= s3_term;
            s4_fidx <= s3_fidx;
            s4_code <= s3_code;
        end
    end

    // predicate slots
    logic [7:0][3:0] slot_pred;
    logic [7:0][1:0] slot_key_err;

    for (genvar s = 0; s < 8; s++) begin : g_slot
        text_slot slot (
            .clk       (clk),
            .rst       (rst),
            .init      (init),
            .en        (en),
            .col       (slot_col[s]),
            .kind      (slot_kind[s]),
            .scale     (slot_scale[s]),
            .res_lt    (slot_res_lt[s]),
            .res_gt    (slot_res_gt[s]),
            .tab_we    (tab_we[s]),
            .tab_origin(tab_origin),
            .tab_data  (tab_data),
            .q_fidx    (s2_fidx),
            .q_cpos    (s2_cpos),
            .q_daddr   (s2_daddr),
            .q_nint    (s2_nint),
            .q_nfrac   (s2_nfrac),
            .q_end     (s2_end),
            .a_empty   (u_empty),
            .a_dbad    (u_dbad),
            .a_dok     (u_dok),
            .v_data    (v_data),
            .v_far     (v_far),
            .v_neg     (v_neg),
            .v_part_sig(v_part_sig),
            .v_part_content(v_part_content),
            .b_valid   (s3_valid),
            .b_first   (s3_first),
            .b_content (s3_content),
            .c_valid   (s4_valid),
            .c_term    (s4_term),
            .a_key_err (slot_key_err[s]),
            .c_pred    (slot_pred[s])
        );
    end

    // key errors in slot order, then the earliest lane, as {found, lane, code}
    // Codes 1, 2 and 3 stand for errors 6, 7 and 8. A decimal slot that finds an error gives 6
    // for a malformed field and 7 otherwise, a date slot gives 8. Each lane pair has at most
    // one non-empty field end, and the slots report their errors for it.
    logic [1:0][1:0] key_code;
    logic [1:0][1:0] v_kcode;
    logic [1:0]      v_kodd;
    logic [4:0]      key_error;
    logic [4:0]      s3_kerror;
    logic [4:0]      s4_kerror;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic found;
            logic decimal;
            found   = 1'b0;
            decimal = 1'b0;
            for (int s = 7; s >= 0; s--) begin
                logic [1:0] e;
                e = slot_key_err[s];
                if (e[h]) begin
                    found   = 1'b1;
                    decimal = slot_kind[s] == KIND_DEC;
                end
            end
            if (!found)
                key_code[h] = 2'd0;
            else if (!decimal)
                key_code[h] = 2'd3;
            else
                key_code[h] = u_dbad[h] ? 2'd1 : 2'd2;
        end

        key_error = '0;
        for (int h = 1; h >= 0; h--) begin
            if (v_kcode[h] != 2'd0)
                key_error = {1'b1, h[0], v_kodd[h], v_kcode[h]};
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            v_kcode   <= key_code;
            v_kodd    <= u_odd;
            s3_kerror <= key_error;
            s4_kerror <= s3_kerror;
        end
    end

    // error merge
    // The earliest lane wins. On one byte a quote error comes first, then the key error of
    // the field the byte closes (the lowest slot first), then too many fields, then the row
    // length.
    logic            any_err;
    logic [1:0]      err_lane;
    logic [7:0]      err_code;
    logic [3:0]      lane_ok;

    always_comb begin
        logic struct_first;
        struct_first = s4_code[5] && (!s4_kerror[4] || s4_code[4:3] < s4_kerror[3:2]
                                      || (s4_code[4:3] == s4_kerror[3:2] && s4_code[2:0] <= 3'd3));
        any_err = s4_code[5] || s4_kerror[4];
        if (struct_first) begin
            err_lane = s4_code[4:3];
            err_code = {5'd0, s4_code[2:0]};
        end else if (s4_kerror[4]) begin
            err_lane = s4_kerror[3:2];
            err_code = 8'd5 + {6'd0, s4_kerror[1:0]};
        end else begin
            err_lane = '0;
            err_code = '0;
        end
        for (int l = 0; l < 4; l++)
            lane_ok[l] = !any_err || 2'(l) < err_lane;
    end

    // merged beat, registered ahead of the output mask
    logic [3:0][7:0] lane_pred;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [7:0] v;
            for (int s = 0; s < 8; s++) begin
                logic [3:0] sp;
                sp   = slot_pred[s];
                v[s] = sp[l];
            end
            lane_pred[l] = v;
        end
    end

    logic [31:0]     s5_data;
    logic [3:0]      s5_keep;
    logic [3:0][5:0] s5_fidx;
    logic [3:0]      s5_sep;
    logic [3:0]      s5_term;
    logic [3:0][7:0] s5_pred;
    logic            s5_eot;
    logic            s5_err;
    logic [7:0]      s5_code;
    logic [1:0]      s5_lane;
    logic [3:0]      s5_ok;

    always_ff @(posedge clk) begin
        if (en) begin
            s5_data <= s4_data;
            s5_keep <= s4_keep;
            s5_fidx <= s4_fidx;
            s5_sep  <= s4_sep;
            s5_term <= s4_term;
            s5_pred <= lane_pred;
            s5_eot  <= s4_eot;
            s5_err  <= any_err;
            s5_code <= err_code;
            s5_lane <= err_lane;
            s5_ok   <= lane_ok;
        end
    end

    // output register with a skid entry, so the pipeline enable is a register
    // The skid entry keeps the beat as it leaves s5, and the error lanes are masked on the way
    // into the output register. Predicate bits are already clear in lanes without a row end.
    logic            sk_valid;
    logic [31:0]     sk_data;
    logic [3:0]      sk_keep;
    logic [3:0][5:0] sk_fidx;
    logic [3:0]      sk_sep;
    logic [3:0]      sk_term;
    logic [3:0][7:0] sk_pred;
    logic            sk_eot;
    logic            sk_error;
    logic [7:0]      sk_code;
    logic [1:0]      sk_lane;
    logic [3:0]      sk_ok;

    logic [3:0]      ob_ok;
    logic [31:0]     ob_data;
    logic [3:0]      ob_keep;
    logic [3:0][5:0] ob_field;
    logic [3:0]      ob_sep;
    logic [3:0]      ob_term;
    logic [3:0][7:0] ob_pred;
    logic            ob_eot;
    logic            ob_error;
    logic [7:0]      ob_code;
    logic [1:0]      ob_lane;

    always_comb begin
        ob_ok    = sk_valid ? sk_ok : s5_ok;
        ob_data  = sk_valid ? sk_data : s5_data;
        ob_keep  = ob_ok & (sk_valid ? sk_keep : s5_keep);
        ob_sep   = ob_ok & (sk_valid ? sk_sep : s5_sep);
        ob_term  = ob_ok & (sk_valid ? sk_term : s5_term);
        for (int l = 0; l < 4; l++) begin
            ob_field[l] = ob_ok[l] ? (sk_valid ? sk_fidx[l] : s5_fidx[l]) : 6'd0;
            ob_pred[l]  = ob_ok[l] ? (sk_valid ? sk_pred[l] : s5_pred[l]) : 8'd0;
        end
        ob_eot   = sk_valid ? sk_eot : s5_eot || s5_err;
        ob_error = sk_valid ? sk_error : s5_err;
        ob_code  = sk_valid ? sk_code : s5_code;
        ob_lane  = sk_valid ? sk_lane : s5_lane;
    end

    assign push      = en && s5_valid;
    assign last_push = push && (s5_eot || s5_err);
    assign en        = !sk_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tf_valid      <= 1'b0;
            tf_data       <= '0;
            tf_keep       <= '0;
            tf_field      <= '0;
            tf_sep        <= '0;
            tf_term       <= '0;
            tf_pred       <= '0;
            tf_eot        <= 1'b0;
            tf_error      <= 1'b0;
            tf_error_code <= '0;
            tf_error_lane <= '0;
            sk_valid      <= 1'b0;
        end else if (task_abort) begin
            tf_valid <= 1'b0;
            sk_valid <= 1'b0;
        end else if (tf_valid && !tf_ready) begin
            if (push)
                sk_valid <= 1'b1;
        end else begin
            tf_valid <= sk_valid || push;
            sk_valid <= 1'b0;
            if (sk_valid || push) begin
                tf_data       <= ob_data;
                tf_keep       <= ob_keep;
                tf_field      <= ob_field;
                tf_sep        <= ob_sep;
                tf_term       <= ob_term;
                tf_pred       <= ob_pred;
                tf_eot        <= ob_eot;
                tf_error      <= ob_error;
                tf_error_code <= ob_code;
                tf_error_lane <= ob_lane;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push && tf_valid && !tf_ready) begin
            sk_data  <= s5_data;
            sk_keep  <= s5_keep;
            sk_fidx  <= s5_fidx;
            sk_sep   <= s5_sep;
            sk_term  <= s5_term;
            sk_pred  <= s5_pred;
            sk_eot   <= s5_eot || s5_err;
            sk_error <= s5_err;
            sk_code  <= s5_code;
            sk_lane  <= s5_lane;
            sk_ok    <= s5_ok;
        end
    end

    // pipeline valids and task state
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            task_live   <= 1'b0;
            eot_taken   <= 1'b0;
            eot_pending <= 1'b0;
            r0_valid    <= 1'b0;
            hq_valid    <= 1'b0;
            s1_valid    <= 1'b0;
            t_valid     <= 1'b0;
            s2_valid    <= 1'b0;
            u_valid     <= 1'b0;
            v_valid     <= 1'b0;
            s3_valid    <= 1'b0;
            s4_valid    <= 1'b0;
            s5_valid    <= 1'b0;
            lf_flush    <= 1'b0;
        end else begin
            lf_flush <= 1'b0;
            if (init) begin
                task_live   <= task_open && !task_abort;
                eot_taken   <= 1'b0;
                eot_pending <= 1'b0;
                r0_valid    <= 1'b0;
                hq_valid    <= 1'b0;
                s1_valid    <= 1'b0;
                t_valid     <= 1'b0;
                s2_valid    <= 1'b0;
                u_valid     <= 1'b0;
            v_valid     <= 1'b0;
                s3_valid    <= 1'b0;
                s4_valid    <= 1'b0;
                s5_valid    <= 1'b0;
            end else if (last_push) begin
                // input after the error is discarded by the lane fifo up to its eot
                task_live   <= 1'b0;
                eot_pending <= 1'b0;
                lf_flush    <= !eot_taken && !(take && lf_eot);
                r0_valid    <= 1'b0;
                hq_valid    <= 1'b0;
                s1_valid    <= 1'b0;
                t_valid     <= 1'b0;
                s2_valid    <= 1'b0;
                u_valid     <= 1'b0;
            v_valid     <= 1'b0;
                s3_valid    <= 1'b0;
                s4_valid    <= 1'b0;
                s5_valid    <= 1'b0;
            end else begin
                if (take) begin
                    eot_taken <= lf_eot;
                    if (lf_eot && lf_bytes != 3'd0)
                        eot_pending <= 1'b1;
                end else if (inject) begin
                    eot_pending <= 1'b0;
                end
                if (en) begin
                    r0_valid <= take || inject;
                    hq_valid <= r0_valid;
                    s1_valid <= hq_valid;
                    t_valid  <= s1_valid;
                    s2_valid <= t_valid;
                    u_valid  <= s2_valid;
                    v_valid  <= u_valid;
                    s3_valid <= v_valid;
                    s4_valid <= s3_valid;
                    s5_valid <= s4_valid;
                end
            end
        end
    end

endmodule
