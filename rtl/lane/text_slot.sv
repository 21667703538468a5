module text_slot (
    input  logic            clk,
    input  logic            rst,
    input  logic            init,
    input  logic            en,

    input  logic [5:0]      col_in,
    input  logic [1:0]      kind_in,
    input  logic [2:0]      opmask_in,
    input  logic [5:0]      len_in,
    input  logic [4:0]      scale_in,
    input  logic [4:0]      maxint_in,
    input  logic [4:0]      lc_in,
    input  logic [1:0]      lead_in,
    input  logic [1:0]      zero_in,
    input  logic [1:0]      c7_in,
    input  logic [1:0]      c8_in,
    input  logic            is7_in,
    input  logic            is8_in,
    input  logic            hinz_in,

    input  logic            tab_we,
    input  logic [3:0]      tab_addr,
    input  logic [15:0]     tab_data,

    // table address and count compares, one stage ahead of the compare stage
    input  logic [3:0][5:0] q_fidx,
    input  logic [3:0][5:0] q_cpos,
    input  logic [3:0][3:0] q_sidx,
    input  logic [3:0][4:0] q_nsig,
    input  logic [3:0][4:0] q_nint,
    input  logic [3:0][4:0] q_nfrac,
    input  logic [3:0]      q_keep,
    input  logic [3:0]      q_end,
    input  logic [3:0]      q_sig,
    input  logic [3:0]      q_content,

    // compare stage, from the field parse registers
    input  logic            a_valid,
    input  logic [31:0]     a_data,
    input  logic [3:0]      a_end,
    input  logic [3:0]      a_empty,
    input  logic [3:0]      a_dbad,
    input  logic [3:0]      a_neg,
    input  logic [3:0]      a_nz,
    input  logic [3:0]      a_dok,

    // result stage, one stage later
    input  logic            b_valid,
    input  logic [3:0]      b_first,

    // row stage, one stage later
    input  logic            c_valid,
    input  logic [3:0]      c_term,

    output logic [3:0]      b_err6,
    output logic [3:0]      b_err7,
    output logic [3:0]      b_err8,
    output logic [3:0]      c_pred
);

    localparam logic [1:0] KIND_DEC  = 2'd2;
    localparam logic [1:0] KIND_DATE = 2'd3;

    localparam logic [1:0] CMP_EQ = 2'b00;
    localparam logic [1:0] CMP_LT = 2'b01;
    localparam logic [1:0] CMP_GT = 2'b10;

    function automatic logic [1:0] cmp_byte(input logic [7:0] a, input logic [7:0] b);
        if (a < b)
            return CMP_LT;
        else if (a > b)
            return CMP_GT;
        else
            return CMP_EQ;
    endfunction

    function automatic logic [1:0] cmp_flip(input logic [1:0] c);
        return {c[0], c[1]};
    endfunction

    // local copies of the task constants, placed next to the slot logic
    // They are static while a task runs, so the copy delay is never seen.
    logic [5:0] col;
    logic [1:0] kind;
    logic [2:0] opmask;
    logic [5:0] len;
    logic [4:0] scale;
    logic [4:0] maxint;
    logic [4:0] lc;
    logic [1:0] lead;
    logic [1:0] zero;
    logic [1:0] c7;
    logic [1:0] c8;
    logic       is7;
    logic       is8;
    logic       hinz;

    always_ff @(posedge clk) begin
        col    <= col_in;
        kind   <= kind_in;
        opmask <= opmask_in;
        len    <= len_in;
        scale  <= scale_in;
        maxint <= maxint_in;
        lc     <= lc_in;
        lead   <= lead_in;
        zero   <= zero_in;
        c7     <= c7_in;
        c8     <= c8_in;
        is7    <= is7_in;
        is8    <= is8_in;
        hinz   <= hinz_in;
    end

    logic is_dec;
    assign is_dec = kind == KIND_DEC;

    // constant table, one copy per byte lane
    // The read address and the compares of the counts against the slot constants are
    // registered a stage early, so the compare stage starts at the table output.
    logic [3:0][15:0] rd;
    logic [3:0][3:0]  rd_addr;
    logic [3:0]       a_in_col;
    logic [3:0]       a_inc;
    logic [3:0]       a_part;
    logic [3:0]       a_hi;
    logic [3:0]       a_beyond;
    logic [3:0]       a_short;
    logic [3:0][1:0]  a_sigc;
    logic [3:0]       a_wide;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int l = 0; l < 4; l++) begin
                logic [5:0] cpos;
                logic       in_col;
                logic       inc;
                cpos   = q_cpos[l];
                in_col = q_fidx[l] == col;
                inc    = in_col && q_keep[l] && !q_end[l];
                rd_addr[l]  <= is_dec ? q_sidx[l] : cpos[4:1];
                a_in_col[l] <= in_col;
                a_inc[l]    <= inc;
                a_part[l]   <= inc && (is_dec ? q_sig[l] : q_content[l]);
                a_hi[l]     <= !is_dec && cpos[0];
                a_beyond[l] <= !is_dec && cpos >= len;
                a_short[l]  <= cpos < len;
                a_sigc[l]   <= (q_nsig[l] < lc) ? CMP_LT : (q_nsig[l] > lc) ? CMP_GT : CMP_EQ;
                a_wide[l]   <= q_nint[l] > maxint || q_nfrac[l] > scale;
            end
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane_mem
        logic [15:0] mem [16];

        always_ff @(posedge clk) begin
            if (tab_we)
                mem[tab_addr] <= tab_data;
        end

        assign rd[l] = mem[rd_addr[l]];
    end

    function automatic logic op_result(input logic [2:0] mask, input logic [1:0] c);
        case (c)
            CMP_LT:  return mask[0];
            CMP_GT:  return mask[2];
            default: return mask[1];
        endcase
    endfunction

    // a negative decimal constant compares magnitudes the other way round
    logic [2:0] dec_mask;

    assign dec_mask = is7 ? {opmask[0], opmask[1], opmask[2]} : opmask;

    // per-lane compare, and the field result when the bytes before the lane compare equal
    // A result marked fixed does not depend on those bytes (null field, sign or length decide).
    logic [3:0]      inc;
    logic [3:0]      endc;
    logic [3:0][1:0] lcmp;
    logic [3:0]      res_eq;
    logic [3:0]      fixed;
    logic [3:0]      err6;
    logic [3:0]      err7;
    logic [3:0]      err8;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [15:0] word;
            logic [7:0]  cbyte;
            logic [1:0]  tail;
            logic        null_field;
            logic        use_tail;
            logic [1:0]  c_other;

            word   = rd[l];
            cbyte  = a_hi[l] ? word[15:8] : word[7:0];
            tail   = word[9:8];
            inc[l]  = a_inc[l];
            endc[l] = a_in_col[l] && a_end[l] && a_valid;

            if (!a_part[l])
                lcmp[l] = CMP_EQ;
            else if (a_beyond[l])
                lcmp[l] = CMP_GT;
            else
                lcmp[l] = cmp_byte(a_data[8 * l +: 8], cbyte);

            // every part except the tail compare is known before the table is read
            null_field = 1'b0;
            use_tail   = 1'b0;
            fixed[l]   = 1'b0;
            err6[l]    = 1'b0;
            err7[l]    = 1'b0;
            err8[l]    = 1'b0;
            c_other    = a_short[l] ? CMP_LT : CMP_EQ;

            case (kind)
                KIND_DATE: begin
                    null_field = a_empty[l];
                    err8[l]    = !a_empty[l] && !a_dok[l];
                    if (hinz) begin
                        c_other  = CMP_LT;
                        fixed[l] = 1'b1;
                    end
                end
                KIND_DEC: begin
                    null_field = a_empty[l];
                    err6[l]    = !a_empty[l] && a_dbad[l];
                    err7[l]    = !a_empty[l] && !a_dbad[l] && a_wide[l];
                    fixed[l]   = 1'b1;
                    if (!a_nz[l])
                        c_other = zero;
                    else if (a_neg[l] && !is7)
                        c_other = c7;
                    else if (!a_neg[l] && !is8)
                        c_other = c8;
                    else if (a_sigc[l] == CMP_EQ) begin
                        use_tail = 1'b1;
                        fixed[l] = 1'b0;
                    end else begin
                        c_other = (a_sigc[l] == CMP_LT) ? lead : CMP_GT;
                        if (is7)
                            c_other = cmp_flip(c_other);
                    end
                end
                default: ;
            endcase

            if (null_field) begin
                res_eq[l] = 1'b0;
                fixed[l]  = 1'b1;
            end else if (use_tail) begin
                res_eq[l] = op_result(dec_mask, tail);
            end else begin
                res_eq[l] = op_result(opmask, c_other);
            end
        end
    end

    // results for an unequal byte before the lane; a negative decimal constant flips them
    logic res_lt;
    logic res_gt;

    assign res_lt = is_dec ? dec_mask[0] : opmask[0];
    assign res_gt = is_dec ? dec_mask[2] : opmask[2];

    logic [3:0]      b_inc;
    logic [3:0]      b_endc;
    logic [3:0][1:0] b_lcmp;
    logic [3:0]      b_eq;
    logic [3:0]      b_fixed;

    always_ff @(posedge clk) begin
        if (en) begin
            b_inc   <= inc;
            b_endc  <= endc;
            b_lcmp  <= lcmp;
            b_eq    <= res_eq;
            b_fixed <= fixed;
            b_err6  <= err6 & endc;
            b_err7  <= err7 & endc;
            b_err8  <= err8 & endc;
        end
    end

    // first difference across the field, carried between words
    // prior[l] is the first unequal byte of the field before lane l; the carried value wins
    // while the field continues from the previous word.
    logic [1:0]      carry_cmp;
    logic [4:0][1:0] prior;

    always_comb begin
        for (int l = 0; l < 5; l++) begin
            logic [1:0] p;
            logic       open;
            p = CMP_EQ;
            for (int j = 3; j >= 0; j--) begin
                logic same;
                same = j < l;
                for (int k = 0; k < 4; k++)
                    if (k > j && k <= l && k < 4 && b_first[k])
                        same = 1'b0;
                if (same && b_inc[j] && b_lcmp[j] != CMP_EQ)
                    p = b_lcmp[j];
            end
            open = 1'b1;
            for (int k = 0; k < 4; k++)
                if (k <= l && b_first[k])
                    open = 1'b0;
            if (open && carry_cmp != CMP_EQ)
                p = carry_cmp;
            prior[l] = p;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            carry_cmp <= CMP_EQ;
        else if (init)
            carry_cmp <= CMP_EQ;
        else if (en && b_valid)
            carry_cmp <= prior[4];
    end

    // field results at the field ends
    logic [3:0] res;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            if (b_fixed[l] || prior[l] == CMP_EQ)
                res[l] = b_eq[l];
            else
                res[l] = (prior[l] == CMP_LT) ? res_lt : res_gt;
        end
    end

    logic [3:0] c_res;
    logic [3:0] c_endc;

    always_ff @(posedge clk) begin
        if (en) begin
            c_res  <= res;
            c_endc <= b_endc;
        end
    end

    // row results: the latest field result of the row, or null when the row is short
    logic row_seen;
    logic row_res;
    logic row_seen_next;
    logic row_res_next;

    always_comb begin
        logic seen;
        logic value;
        seen  = row_seen;
        value = row_res;
        for (int l = 0; l < 4; l++) begin
            if (c_endc[l]) begin
                seen  = 1'b1;
                value = c_res[l];
            end
            c_pred[l] = c_term[l] && seen && value;
            if (c_term[l])
                seen = 1'b0;
        end
        row_seen_next = seen;
        row_res_next  = value;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            row_seen <= 1'b0;
            row_res  <= 1'b0;
        end else if (init) begin
            row_seen <= 1'b0;
            row_res  <= 1'b0;
        end else if (en && c_valid) begin
            row_seen <= row_seen_next;
            row_res  <= row_res_next;
        end
    end

endmodule
