module text_slot (
    input  logic            clk,
    input  logic            rst,
    input  logic            init,
    input  logic            en,

    input  logic [5:0]      col,
    input  logic [1:0]      kind,
    input  logic [3:0]      maxint,
    input  logic [3:0]      scale,
    input  logic            res_lt,
    input  logic            res_gt,
    input  logic            res_same,

    input  logic            tab_we,
    input  logic [12:0]     tab_data_a,
    input  logic [12:0]     tab_data_b,

    // table address and count compares, one stage ahead of the table output
    // The digit counts are those of the field end in lanes 0 and 1 and in lanes 2 and 3.
    input  logic [3:0][5:0] q_fidx,
    input  logic [3:0][4:0] q_cpos,
    input  logic [3:0]      q_far,
    input  logic [3:0][8:0] q_daddr,
    input  logic [1:0][4:0] q_nint,
    input  logic [1:0][4:0] q_nfrac,
    input  logic [3:0]      q_end,
    input  logic [3:0]      q_part_sig,
    input  logic [3:0]      q_part_content,

    // field class stage, alongside the table output
    input  logic            a_valid,
    input  logic [3:0]      a_empty,
    input  logic [3:0]      a_dbad,
    input  logic [3:0]      a_neg,
    input  logic [3:0]      a_dok,

    // compare stage, from the registered table output
    input  logic [31:0]     v_data,

    // result stage
    input  logic            b_valid,
    input  logic [3:0]      b_first,

    // row stage
    input  logic            c_valid,
    input  logic [3:0]      c_term,

    output logic [3:0][1:0] v_key_err,
    output logic [3:0]      c_pred
);

    localparam logic [1:0] KIND_OFF  = 2'd0;
    localparam logic [1:0] KIND_DEC  = 2'd2;
    localparam logic [1:0] KIND_DATE = 2'd3;

    localparam logic [1:0] CMP_EQ = 2'b00;
    localparam logic [1:0] CMP_LT = 2'b01;
    localparam logic [1:0] CMP_GT = 2'b10;

    // Compares are written bitwise so that they map to LUTs. Short carry chains cost more
    // cells than the LUTs they replace.
    function automatic logic [1:0] cmp8(input logic [7:0] a, input logic [7:0] b);
        logic [3:0] gt;
        logic [3:0] eq;
        logic       any_gt;
        logic       all_eq;
        for (int i = 0; i < 4; i++) begin
            gt[i] = (a[2 * i + 1] && !b[2 * i + 1])
                    || (a[2 * i + 1] == b[2 * i + 1] && a[2 * i] && !b[2 * i]);
            eq[i] = a[2 * i +: 2] == b[2 * i +: 2];
        end
        any_gt = gt[3] || (eq[3] && gt[2]) || (eq[3] && eq[2] && gt[1])
                 || (eq[3] && eq[2] && eq[1] && gt[0]);
        all_eq = &eq;
        return {any_gt, !any_gt && !all_eq};
    endfunction

    function automatic logic [1:0] cmp4(input logic [3:0] a, input logic [3:0] b);
        logic gt;
        logic eq;
        gt = (a[3] && !b[3]) || (a[3] == b[3] && a[2] && !b[2])
             || (a[3:2] == b[3:2] && ((a[1] && !b[1]) || (a[1] == b[1] && a[0] && !b[0])));
        eq = a == b;
        return {gt, !gt && !eq};
    endfunction

    logic is_dec;
    logic dec_addr;

    assign is_dec = kind == KIND_DEC;

    // the loader writes through the decimal address
    assign dec_addr = is_dec || tab_we;

    // constant table, one block RAM for two byte lanes
    // String and date entries sit at content positions, decimal digits at significant digit
    // indices (0..15) and decimal field ends at 256 + 16 * significant digits + fraction
    // digits. An entry holds the constant byte, a flag for positions past the
    // constant, and for a field that ends there the result and a fixed flag, one pair for a
    // positive and one for a negative field.
    logic [3:0][8:0]  tab_addr;
    logic [3:0][12:0] tab_rd;

    always_comb begin
        for (int l = 0; l < 4; l++)
            tab_addr[l] = dec_addr ? q_daddr[l] : {4'b0000, q_cpos[l]};
    end

    for (genvar h = 0; h < 2; h++) begin : g_table
        (* ram_style = "block" *)
        logic [12:0] mem [512];

        // Each port sits in its own process and never reads while the loader writes, so the
        // two ports have no collision order to keep.
        always_ff @(posedge clk) begin
            if (tab_we)
                mem[tab_addr[2 * h]] <= tab_data_a;
            if (en && !tab_we)
                tab_rd[2 * h] <= mem[tab_addr[2 * h]];
        end

        always_ff @(posedge clk) begin
            if (tab_we)
                mem[tab_addr[2 * h + 1]] <= tab_data_b;
            if (en && !tab_we)
                tab_rd[2 * h + 1] <= mem[tab_addr[2 * h + 1]];
        end
    end

    // column match and count compares
    // Positions past 31 are taken as past the constant for decimal slots too. Such a field
    // has at least 30 digits and ends with error 6 or 7 before its row result is used.
    logic [3:0] a_endc;
    logic [3:0] a_part;
    logic [3:0] a_far;
    logic [1:0] a_wide;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int l = 0; l < 4; l++) begin
                logic in_col;
                in_col = q_fidx[l] == col;
                a_endc[l] <= in_col && q_end[l] && kind != KIND_OFF;
                a_part[l] <= in_col && (is_dec ? q_part_sig[l] : q_part_content[l]);
            end
            a_far <= q_far;
            // counts saturate, and a count of 16 or more is always past the limits
            for (int h = 0; h < 2; h++) begin
                logic [4:0] nint;
                logic [4:0] nfrac;
                nint  = q_nint[h];
                nfrac = q_nfrac[h];
                a_wide[h] <= nint[4] || nfrac[4] || cmp4(nint[3:0], maxint) == CMP_GT
                             || cmp4(nfrac[3:0], scale) == CMP_GT;
            end
        end
    end

    // key errors: 1 for error 6, 2 for error 7, 3 for error 8
    // A non-empty field end in lane 1 or 3 has no field end in the lane before it, so each
    // lane pair needs the digit counts of one field end only.
    logic [3:0]      endc;
    logic [3:0][1:0] key_err;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            endc[l] = a_endc[l] && a_valid;
            if (!endc[l] || a_empty[l])
                key_err[l] = 2'd0;
            else if (kind == KIND_DEC)
                key_err[l] = a_dbad[l] ? 2'd1 : a_wide[l / 2] ? 2'd2 : 2'd0;
            else if (kind == KIND_DATE)
                key_err[l] = a_dok[l] ? 2'd0 : 2'd3;
            else
                key_err[l] = 2'd0;
        end
    end

    logic [3:0]      v_endc;
    logic [3:0]      v_part;
    logic [3:0]      v_far;
    logic [3:0]      v_neg;
    logic [3:0][12:0] v_tab;

    always_ff @(posedge clk) begin
        if (en) begin
            v_endc  <= endc;
            v_part  <= a_part;
            v_far   <= a_far;
            v_neg   <= a_neg;
            v_tab   <= tab_rd;
            v_key_err <= key_err;
        end
    end

    // per-lane compare against the table byte
    logic [3:0][1:0] lcmp;
    logic [3:0]      res_eq;
    logic [3:0]      fixed;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [12:0] entry;
            entry = v_tab[l];
            if (!v_part[l])
                lcmp[l] = CMP_EQ;
            else if (v_far[l] || entry[8])
                lcmp[l] = CMP_GT;
            else
                lcmp[l] = cmp8(v_data[8 * l +: 8], entry[7:0]);
            fixed[l] = v_neg[l] ? entry[12] : entry[10];
            if (v_far[l])
                res_eq[l] = res_same;
            else
                res_eq[l] = v_neg[l] ? entry[11] : entry[9];
        end
    end

    logic [3:0]      b_endc;
    logic [3:0][1:0] b_lcmp;
    logic [3:0]      b_eq;
    logic [3:0]      b_fixed;

    always_ff @(posedge clk) begin
        if (en) begin
            b_endc  <= v_endc;
            b_lcmp  <= lcmp;
            b_eq    <= res_eq;
            b_fixed <= fixed;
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
                if (same && b_lcmp[j] != CMP_EQ)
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
