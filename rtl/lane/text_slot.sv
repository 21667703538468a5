module text_slot (
    input  logic            clk,
    input  logic            rst,
    input  logic            init,
    input  logic            en,

    input  logic [5:0]      col,
    input  logic [1:0]      kind,
    input  logic [3:0]      scale,
    input  logic            res_lt,
    input  logic            res_gt,

    input  logic            tab_we,
    input  logic            tab_origin,
    input  logic [10:0]     tab_data,

    // table address and count compares, one stage ahead of the table output
    // The digit counts, and below the decimal and date checks and the sign, are those of the
    // non-empty field end in lanes 0 and 1 and in lanes 2 and 3. The field ends come clear in
    // beats that are not valid.
    input  logic [3:0][5:0] q_fidx,
    input  logic [3:0][3:0] q_cpos,
    input  logic [3:0][8:0] q_daddr,
    input  logic [1:0][3:0] q_nint,
    input  logic [1:0][3:0] q_nfrac,
    input  logic [3:0]      q_end,

    // field class stage, alongside the table output
    input  logic [3:0]      a_empty,
    input  logic [1:0]      a_dbad,
    input  logic [1:0]      a_dok,

    // compare stage, from the registered table output
    input  logic [31:0]     v_data,
    input  logic [3:0]      v_far,
    input  logic [1:0]      v_neg,
    input  logic [3:0]      v_part_sig,
    input  logic [3:0]      v_part_content,

    // result stage
    input  logic            b_valid,
    input  logic [3:0]      b_first,
    input  logic [3:0]      b_content,

    // row stage
    input  logic            c_valid,
    input  logic [3:0]      c_term,

    output logic [1:0]      a_key_err,
    output logic [3:0]      c_pred
);

    localparam logic [1:0] KIND_OFF  = 2'd0;
    localparam logic [1:0] KIND_DEC  = 2'd2;
    localparam logic [1:0] KIND_DATE = 2'd3;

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
    // indices (0..15, again at 16..31) and decimal field ends at 256 + 16 * significant digits
    // + fraction digits. A string or date entry holds the constant byte (bits 7..0), a flag
    // for positions past the constant (bit 8), the result of a field that ends there (bit 9)
    // and the result of a field that ends after it (bit 10). A decimal field-end entry holds
    // the result of a positive field in bit 9, and in bits 2, 1 and 0 the fixed flag and
    // result of a negative field and the fixed flag of a positive one.
    // Only the low four address bits depend on the slot type. The lane sets the upper ones for
    // both types, so a string or date slot reads no valid entry at a field end and takes the
    // result from the last content byte instead.
    logic [3:0][8:0]  tab_addr;
    logic [3:0][10:0] tab_rd;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [8:0] daddr;
            daddr       = q_daddr[l];
            tab_addr[l] = {daddr[8:4], dec_addr ? daddr[3:0] : q_cpos[l]};
        end
    end

    // The tables are instantiated, because synthesis never puts the output register into the
    // block RAM (REGMODE OUTREG). A write in NORMAL mode leaves the read data unchanged, so with
    // CE set for writes and reads, port A reads only when en is set without a write, and OCE
    // holds the output register with the pipeline. Only port A writes. The data and write
    // enable pins of port B are tied off, so that they need no routing. Port B reads on during
    // a load, at the other word of the pair, so the ports never collide. In the 18-bit
    // organization AD[13:4] is the word address and AD[1:0] are the byte write enables.
    logic read_enable;

    assign read_enable = en || tab_we;

    for (genvar h = 0; h < 2; h++) begin : g_table
        logic [13:0] addr_a;
        logic [13:0] addr_b;
        logic [17:0] wdata;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [17:0] rdata_a;
        logic [17:0] rdata_b;
        /* verilator lint_on UNUSEDSIGNAL */

        assign addr_a  = {1'b0, tab_addr[2 * h], 4'b0011};
        assign addr_b  = {1'b0, tab_addr[2 * h + 1], 4'b0011};
        assign wdata   = {7'h00, tab_data};

        DP16KD #(
            .DATA_WIDTH_A(18),
            .DATA_WIDTH_B(18),
            .REGMODE_A   ("OUTREG"),
            .REGMODE_B   ("OUTREG"),
            .RESETMODE   ("SYNC"),
            .WRITEMODE_A ("NORMAL"),
            .WRITEMODE_B ("NORMAL"),
            .CSDECODE_A  ("0b000"),
            .CSDECODE_B  ("0b000")
        ) ram (
            .CLKA(clk), .CEA(read_enable), .OCEA(en), .WEA(tab_we), .RSTA(1'b0),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(addr_a[13]), .ADA12(addr_a[12]), .ADA11(addr_a[11]), .ADA10(addr_a[10]),
            .ADA9(addr_a[9]), .ADA8(addr_a[8]), .ADA7(addr_a[7]), .ADA6(addr_a[6]), .ADA5(addr_a[5]),
            .ADA4(addr_a[4]), .ADA3(addr_a[3]), .ADA2(addr_a[2]), .ADA1(addr_a[1]), .ADA0(addr_a[0]),
            .DIA17(wdata[17]), .DIA16(wdata[16]), .DIA15(wdata[15]), .DIA14(wdata[14]),
            .DIA13(wdata[13]), .DIA12(wdata[12]), .DIA11(wdata[11]), .DIA10(wdata[10]),
            .DIA9(wdata[9]), .DIA8(wdata[8]), .DIA7(wdata[7]), .DIA6(wdata[6]),
            .DIA5(wdata[5]), .DIA4(wdata[4]), .DIA3(wdata[3]), .DIA2(wdata[2]),
            .DIA1(wdata[1]), .DIA0(wdata[0]),
            .DOA17(rdata_a[17]), .DOA16(rdata_a[16]), .DOA15(rdata_a[15]), .DOA14(rdata_a[14]),
            .DOA13(rdata_a[13]), .DOA12(rdata_a[12]), .DOA11(rdata_a[11]), .DOA10(rdata_a[10]),
            .DOA9(rdata_a[9]), .DOA8(rdata_a[8]), .DOA7(rdata_a[7]), .DOA6(rdata_a[6]),
            .DOA5(rdata_a[5]), .DOA4(rdata_a[4]), .DOA3(rdata_a[3]), .DOA2(rdata_a[2]),
            .DOA1(rdata_a[1]), .DOA0(rdata_a[0]),
            .CLKB(clk), .CEB(en), .OCEB(en), .WEB(1'b0), .RSTB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(addr_b[13]), .ADB12(addr_b[12]), .ADB11(addr_b[11]), .ADB10(addr_b[10]),
            .ADB9(addr_b[9]), .ADB8(addr_b[8]), .ADB7(addr_b[7]), .ADB6(addr_b[6]), .ADB5(addr_b[5]),
            .ADB4(addr_b[4]), .ADB3(addr_b[3]), .ADB2(addr_b[2]), .ADB1(addr_b[1]), .ADB0(addr_b[0]),
            .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
            .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
            .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
            .DOB17(rdata_b[17]), .DOB16(rdata_b[16]), .DOB15(rdata_b[15]), .DOB14(rdata_b[14]),
            .DOB13(rdata_b[13]), .DOB12(rdata_b[12]), .DOB11(rdata_b[11]), .DOB10(rdata_b[10]),
            .DOB9(rdata_b[9]), .DOB8(rdata_b[8]), .DOB7(rdata_b[7]), .DOB6(rdata_b[6]),
            .DOB5(rdata_b[5]), .DOB4(rdata_b[4]), .DOB3(rdata_b[3]), .DOB2(rdata_b[2]),
            .DOB1(rdata_b[1]), .DOB0(rdata_b[0])
        );

        assign tab_rd[2 * h]     = rdata_a[10:0];
        assign tab_rd[2 * h + 1] = rdata_b[10:0];
    end

    // column match and count compares
    logic [3:0] a_endc;
    logic [1:0] a_wide;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int l = 0; l < 4; l++) begin
                logic in_col;
                in_col = q_fidx[l] == col;
                a_endc[l] <= in_col && q_end[l] && kind != KIND_OFF;
            end
            // the integer digit limit is 15 - scale, which is ~scale
            for (int h = 0; h < 2; h++)
                a_wide[h] <= cmp4(q_nint[h], ~scale) == CMP_GT || cmp4(q_nfrac[h], scale) == CMP_GT;
        end
    end

    // key errors of the non-empty field end of each lane pair, decided between 6, 7 and 8 in
    // the lane
    // A non-empty field end in lane 1 or 3 has no field end in the lane before it, so each
    // lane pair holds at most one, and needs the digit counts and checks of that end only.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic hit;
            hit = (a_endc[2 * h] && !a_empty[2 * h]) || (a_endc[2 * h + 1] && !a_empty[2 * h + 1]);
            if (!hit)
                a_key_err[h] = 1'b0;
            else if (kind == KIND_DEC)
                a_key_err[h] = a_dbad[h] || a_wide[h];
            else if (kind == KIND_DATE)
                a_key_err[h] = !a_dok[h];
            else
                a_key_err[h] = 1'b0;
        end
    end

    logic [3:0]      v_endc;
    logic [3:0]      v_part;

    always_ff @(posedge clk) begin
        if (en)
            v_endc <= a_endc;
    end

    // Bytes of other columns are compared too. The first difference restarts at the first lane
    // of every field, so only the bytes of the field that ends reach its result.
    assign v_part = is_dec ? v_part_sig : v_part_content;

    // per-lane compare against the table byte
    // Positions past 31 are taken as past the constant for decimal slots too. Such a field
    // has at least 30 digits and ends with error 6 or 7 before its row result is used, which
    // is also why a decimal field end needs no check for such positions.
    // Bits 2..0 of a decimal digit entry belong to the digit, so the negative and fixed bits
    // are taken in decimal slots only, where just the field ends use them.
    logic [3:0][1:0] lcmp;
    logic [3:0]      res_eq;
    logic [3:0]      fixed;
    logic [3:0]      after;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [10:0] entry;
            logic [1:0]  byte_cmp;
            logic        above;
            entry    = tab_rd[l];
            byte_cmp = cmp8(v_data[8 * l +: 8], entry[7:0]);
            // greater past the constant, equal outside the compared bytes
            // A byte that differs is kept as the result it gives, so the first difference
            // needs no decode at the field end.
            above    = v_far[l] || entry[8] || byte_cmp[1];
            lcmp[l]  = {v_part[l] && (above || byte_cmp[0]), above ? res_gt : res_lt};
            fixed[l] = is_dec && (v_neg[l / 2] ? entry[2] : entry[0]);
            res_eq[l] = is_dec && (v_neg[l / 2] ? entry[1] : entry[9]);
            after[l]  = entry[10];
        end
    end

    logic [3:0]      b_endc;
    logic [3:0][1:0] b_lcmp;
    logic [3:0]      b_eq;
    logic [3:0]      b_fixed;
    logic [3:0]      b_after;

    always_ff @(posedge clk) begin
        if (en) begin
            b_endc  <= v_endc;
            b_lcmp  <= lcmp;
            b_eq    <= res_eq;
            b_fixed <= fixed;
            b_after <= after;
        end
    end

    // result of an empty string or date field, the entry of position 0
    logic empty_res;

    always_ff @(posedge clk) begin
        if (tab_we && tab_origin)
            empty_res <= tab_data[9];
    end

    // string and date results at the field ends, from the last content byte
    // Decimal entries leave bits 10 and 9 of position 0 clear, so the chain stays 0 in decimal
    // slots.
    logic            carry_end;
    logic [3:0]      end_res;

    always_comb begin
        logic r;
        r = carry_end;
        for (int l = 0; l < 4; l++) begin
            if (b_content[l])
                r = b_after[l];
            else if (b_first[l])
                r = empty_res;
            end_res[l] = r;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            carry_end <= 1'b0;
        else if (init)
            carry_end <= 1'b0;
        else if (en && b_valid)
            carry_end <= end_res[3];
    end

    // first difference across the field, carried between words, as {found, result}
    // prior[l] is the first unequal byte of the field up to lane l; the carried value wins
    // while the field continues from the previous word. A field end compares as equal, so at
    // a field end this is the first difference of the field it closes.
    logic [1:0]      carry_cmp;
    logic [3:0][1:0] prior;

    always_comb begin
        logic [1:0] p;
        p = carry_cmp;
        for (int l = 0; l < 4; l++) begin
            if (b_first[l] || !p[1])
                p = b_lcmp[l];
            prior[l] = p;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            carry_cmp <= 2'b00;
        else if (init)
            carry_cmp <= 2'b00;
        else if (en && b_valid)
            carry_cmp <= prior[3];
    end

    // field results at the field ends
    logic [3:0] res;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [1:0] p;
            p = prior[l];
            if (b_fixed[l] || !p[1])
                res[l] = b_eq[l] || end_res[l];
            else
                res[l] = p[0];
        end
    end

    // a field end of the slot's column with a true result
    logic [3:0] c_true;

    always_ff @(posedge clk) begin
        if (en)
            c_true <= b_endc & res;
    end

    // row results: true when the row's field of this column ended with a true result
    // A row closes the column's field at most once, so the field ends of a row are or-ed. A
    // short row never sets it, which gives the null result.
    logic row_true;
    logic row_true_next;

    always_comb begin
        logic hit;
        hit = row_true;
        for (int l = 0; l < 4; l++) begin
            hit       = hit || c_true[l];
            c_pred[l] = c_term[l] && hit;
            if (c_term[l])
                hit = 1'b0;
        end
        row_true_next = hit;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            row_true <= 1'b0;
        else if (init)
            row_true <= 1'b0;
        else if (en && c_valid)
            row_true <= row_true_next;
    end

endmodule

`ifdef SYNTHESIS
// The installed black box list of the ECP5 cells has no DP16KD, so synthesis takes this one.
(* blackbox *)
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
