module text_loader #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               rst,

    input  logic [LANES-1:0]   cfg_we,
    input  logic [LANES*6-1:0] cfg_addr,
    input  logic [127:0]        cfg_head,
    input  logic [LANES-1:0]    cfg_link,
    input  logic [LANES-1:0]   lane_live,
    input  logic [LANES-1:0]   lane_open,
    input  logic [LANES-1:0]   lane_abort,
    input  logic [LANES-1:0]   lane_tag,

    output logic [LANES-1:0]   ld_lane,
    output logic               ld_tag,
    output logic               ld_done,
    output logic               ld_global,
    output logic [7:0]         ld_sep,
    output logic [7:0]         ld_term,
    output logic [7:0]         ld_quote,
    output logic               ld_quoting,
    output logic [7:0]         ld_slot,
    output logic [5:0]         ld_col,
    output logic [1:0]         ld_kind,
    output logic [3:0]         ld_scale,
    output logic [3:0]         ld_maxint,
    output logic               ld_res_lt,
    output logic               ld_res_gt,
    output logic               ld_res_same,

    output logic               tab_set,
    output logic [8:0]         tab_addr_a,
    output logic [8:0]         tab_addr_b,
    output logic [7:0]         tab_we,
    output logic [12:0]        tab_data_a,
    output logic [12:0]        tab_data_b
);

    localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
    localparam int DEPTH     = 64 << LANE_BITS;

    localparam logic [1:0] KIND_OFF  = 2'd0;
    localparam logic [1:0] KIND_STR  = 2'd1;
    localparam logic [1:0] KIND_DEC  = 2'd2;
    localparam logic [1:0] KIND_DATE = 2'd3;

    localparam logic [1:0] CMP_EQ = 2'b00;
    localparam logic [1:0] CMP_LT = 2'b01;
    localparam logic [1:0] CMP_GT = 2'b10;

    // lane requests, registered on entry
    logic [LANES-1:0] cfg_open;
    logic [LANES-1:0] load_start;
    logic [LANES-1:0] load_stop;
    logic [LANES-1:0] load_tag;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cfg_open   <= '1;
            load_start <= '0;
            load_stop  <= '0;
            load_tag   <= '0;
        end else begin
            cfg_open   <= ~lane_live;
            load_start <= lane_open;
            load_stop  <= lane_abort;
            load_tag   <= lane_tag;
        end
    end

    // descriptor store
    // Two descriptors can be written in the same cycles, one from each link, so the store
    // has two banks with a write port each. A lane takes the bank that no other descriptor
    // in flight holds when its word 0 arrives, and keeps it to the end of the descriptor.
    logic [LANES-1:0] cfg_take;
    logic [LANES-1:0] cfg_first;
    logic [LANES-1:0] bank;
    logic [LANES-1:0] hold;
    logic [LANES-1:0] write_bank;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic taken;
            cfg_take[l]  = cfg_we[l] && cfg_open[l];
            cfg_first[l] = cfg_addr[6 * l +: 6] == 6'd0;
            taken = 1'b0;
            for (int k = 0; k < LANES; k++) begin
                if (k != l && hold[k] && !bank[k])
                    taken = 1'b1;
                if (k < l && cfg_take[k] && cfg_first[k])
                    taken = 1'b1;
            end
            write_bank[l] = cfg_first[l] ? taken : bank[l];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank <= '0;
            hold <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (cfg_take[l] && cfg_first[l]) begin
                    bank[l] <= write_bank[l];
                    hold[l] <= 1'b1;
                end else if ((cfg_take[l] && cfg_addr[6 * l +: 6] == 6'd55) || load_start[l]
                             || load_stop[l]) begin
                    hold[l] <= 1'b0;
                end
            end
        end
    end

    // bank write ports
    // A lane is written only from the head of its owner's link, so the loader takes the
    // two heads and each lane's link instead of a word per lane. The lane selects and the
    // heads are registered ahead of the select, which keeps the bank choice out of the
    // data path and leaves an and-or of the two heads per bit.
    logic [LANES*6-1:0]          write_addr;
    logic [1:0][63:0]            write_head;
    logic [LANES-1:0]            write_link;
    logic [1:0]                  store_we;
    logic [1:0][LANE_BITS+5:0]   store_waddr;
    logic [1:0][63:0]            store_wdata;

    always_ff @(posedge clk) begin
        write_addr <= cfg_addr;
        write_head <= cfg_head;
        write_link <= cfg_link;
    end

    for (genvar b = 0; b < 2; b++) begin : g_write
        logic [LANES-1:0] write_sel;

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                write_sel <= '0;
            else
                write_sel <= cfg_take & (b == 1 ? write_bank : ~write_bank);
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                store_we[b] <= 1'b0;
            else
                store_we[b] <= |write_sel;
        end

        always_ff @(posedge clk) begin
            logic [LANE_BITS+5:0] addr;
            logic [1:0]           link_used;
            addr      = '0;
            link_used = '0;
            for (int l = 0; l < LANES; l++) begin
                if (write_sel[l]) begin
                    addr      = addr | {LANE_BITS'(l), write_addr[6 * l +: 6]};
                    link_used = link_used | (write_link[l] ? 2'b10 : 2'b01);
                end
            end
            store_waddr[b] <= addr;
            store_wdata[b] <= (link_used[0] ? write_head[0] : 64'd0)
                              | (link_used[1] ? write_head[1] : 64'd0);
        end
    end

    logic [LANE_BITS-1:0] cur;
    logic [LANE_BITS+5:0] store_raddr;
    logic [1:0][63:0]     store_rdata;
    logic                 read_bank;
    logic [63:0]          stage_rdata;

    // A lane is never read while it can be written, so the banks need no collision logic.
    for (genvar b = 0; b < 2; b++) begin : g_bank
        (* ram_style = "block", no_rw_check *)
        logic [63:0] mem [DEPTH];

        always_ff @(posedge clk) begin
            if (store_we[b])
                mem[store_waddr[b]] <= store_wdata[b];
        end

        always_ff @(posedge clk)
            store_rdata[b] <= mem[store_raddr];
    end

    // the block RAM output is slow, so the word is registered once more after the bank select
    assign read_bank = bank[cur];

    always_ff @(posedge clk)
        stage_rdata <= read_bank ? store_rdata[1] : store_rdata[0];

    // lane requests, served round robin
    localparam logic [2:0] PH_GLOBAL = 3'd0;
    localparam logic [2:0] PH_PARAM  = 3'd1;
    localparam logic [2:0] PH_KEY    = 3'd2;
    localparam logic [2:0] PH_DECODE = 3'd3;
    localparam logic [2:0] PH_STEP   = 3'd4;

    logic [LANES-1:0]     pending;
    logic [LANES-1:0]     eligible;
    logic                 busy;
    logic [LANE_BITS-1:0] pick;
    logic                 pick_valid;
    logic                 cancel;
    logic [LANES-1:0]     cur_hot;
    logic                 cur_tag;
    logic [2:0]           phase;

    assign eligible = pending & ~load_start & ~load_stop;

    always_comb begin
        pick       = cur;
        pick_valid = 1'b0;
        for (int i = LANES; i >= 1; i--) begin
            int l;
            l = int'(cur) + i;
            if (l >= LANES)
                l = l - LANES;
            if (eligible[l]) begin
                pick       = LANE_BITS'(l);
                pick_valid = 1'b1;
            end
        end
        cur_hot = '0;
        cur_hot[cur] = 1'b1;
    end

    assign cancel = busy && ((load_start[cur]) || (load_stop[cur]));

    // The tag of the lane being loaded is read a cycle after the pick. It cannot change
    // under a running load, because a new open of the lane cancels the load in the cycle
    // in which its tag arrives.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            cur_tag <= 1'b0;
        else
            cur_tag <= load_tag[cur];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pending <= '0;
        else
            for (int l = 0; l < LANES; l++) begin
                if (load_stop[l])
                    pending[l] <= 1'b0;
                else if (load_start[l])
                    pending[l] <= 1'b1;
                else if (!busy && pick_valid && pick == LANE_BITS'(l))
                    pending[l] <= 1'b0;
            end
    end

    // loader sequence
    // A word arrives two cycles after its fetch. Each slot starts with the fetches of its
    // first word and of its key, then decodes the first word.
    // Steps per slot: 0 takes the key, 1 classifies the key digits, 2 and 3 find the first
    // significant digit, 4 stores the slot results, 5..20 write the table, two entries a
    // step. A decimal slot stays in step 21 to write its field-end entries, one row of
    // fraction digit counts per significant integer digit count, then the entries of an
    // empty field. The null entries go last, because the spare entry past the last fraction
    // digit count of a row can wrap onto them.
    // The tables have one write port, so a table step takes two cycles, entry a and then
    // entry b (half set).
    logic [2:0]  ld_index;
    logic [4:0]  ld_step;
    logic [3:0]  ld_pair;
    logic        half;
    logic        stepping;
    logic        ld_write;
    logic        slot_last;
    logic [1:0]  kind_r;
    logic [2:0]  mask_r;
    logic [5:0]  len_r;
    logic [3:0]  scale_r;
    logic [5:0]  col_r;
    logic [3:0]  end_row;
    logic [2:0]  end_pair;
    logic        end_null;
    logic [63:0] word_r;
    logic [63:0] key;
    logic [4:0]  int_digits;

    assign stepping  = busy && phase == PH_STEP;
    assign ld_pair   = 4'(ld_step - 5'd5);
    assign ld_write  = stepping && !cancel && ld_step >= 5'd5;
    assign slot_last = half && ((ld_step == 5'd20 && kind_r != KIND_DEC) || (ld_step == 5'd21 && end_null));
    assign word_r    = stage_rdata;

    // descriptor word of each fetch
    // String words are read one step ahead of their write, and steps 3 and 4 both read the
    // word of step 5. The slot base is a table, because a product here is mapped to a
    // multiplier block.
    logic [2:0] part;
    logic [5:0] slot_base;

    always_comb begin
        case (phase)
            PH_GLOBAL: part = 3'd0;
            PH_PARAM:  part = 3'd0;
            PH_KEY:    part = 3'd1;
            PH_DECODE: part = 3'd1;
            default:   part = (ld_step[4:2] == 3'd0) ? 3'd2 : 3'd1 + ld_step[4:2];
        endcase
        case (ld_index)
            3'd0:    slot_base = 6'd8;
            3'd1:    slot_base = 6'd14;
            3'd2:    slot_base = 6'd20;
            3'd3:    slot_base = 6'd26;
            3'd4:    slot_base = 6'd32;
            3'd5:    slot_base = 6'd38;
            3'd6:    slot_base = 6'd44;
            default: slot_base = 6'd50;
        endcase
        if (phase == PH_GLOBAL)
            store_raddr = {cur, 6'd0};
        else
            store_raddr = {cur, slot_base + {3'b000, part}};
    end

    // slot parameter word
    logic [7:0] p_op;
    logic [7:0] p_type;
    logic [7:0] p_sl;
    logic [1:0] p_kind;
    logic [2:0] p_mask;
    logic [5:0] p_len;

    assign p_op   = stage_rdata[15:8];
    assign p_type = stage_rdata[23:16];
    assign p_sl   = stage_rdata[31:24];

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

        if (p_kind == KIND_DATE)
            p_len = 6'd10;
        else if (p_sl > 8'd32)
            p_len = 6'd32;
        else
            p_len = p_sl[5:0];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy     <= 1'b0;
            cur      <= '0;
            phase    <= PH_GLOBAL;
            ld_index <= '0;
            ld_step  <= '0;
        end else if (cancel) begin
            busy <= 1'b0;
        end else if (!busy) begin
            if (pick_valid) begin
                busy     <= 1'b1;
                cur      <= pick;
                phase    <= PH_GLOBAL;
                ld_index <= '0;
                ld_step  <= '0;
            end
        end else begin
            case (phase)
                PH_GLOBAL: phase <= PH_PARAM;
                PH_PARAM:  phase <= PH_KEY;
                PH_KEY:    phase <= PH_DECODE;
                PH_DECODE: begin
                    if (p_kind == KIND_OFF) begin
                        phase    <= PH_PARAM;
                        ld_index <= ld_index + 3'd1;
                        if (ld_index == 3'd7)
                            busy <= 1'b0;
                    end else begin
                        phase <= PH_STEP;
                    end
                end
                default: begin
                    if (slot_last) begin
                        phase    <= PH_PARAM;
                        ld_step  <= '0;
                        ld_index <= ld_index + 3'd1;
                        if (ld_index == 3'd7)
                            busy <= 1'b0;
                    end else if (ld_step < 5'd5 || (half && ld_step != 5'd21)) begin
                        ld_step <= ld_step + 5'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            half <= 1'b0;
        else
            half <= stepping && ld_step >= 5'd5 && !half;
    end

    logic finish;
    assign finish = busy && !cancel
                    && ((phase == PH_DECODE && p_kind == KIND_OFF) || (phase == PH_STEP && slot_last))
                    && ld_index == 3'd7;

    // field-end rows, two fraction digit counts a step
    always_ff @(posedge clk) begin
        if (!stepping || ld_step != 5'd21) begin
            end_row  <= '0;
            end_pair <= '0;
            end_null <= 1'b0;
        end else if (half) begin
            if ({end_pair, 1'b1} >= scale_r) begin
                end_pair <= '0;
                end_row  <= end_row + 4'd1;
                if (end_row == int_digits[3:0])
                    end_null <= 1'b1;
            end else begin
                end_pair <= end_pair + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (busy && phase == PH_DECODE) begin
            kind_r     <= p_kind;
            mask_r     <= p_mask;
            len_r      <= p_len;
            scale_r    <= p_sl[3:0];
            col_r      <= stage_rdata[5:0];
            int_digits <= {1'b0, 4'd15 - p_sl[3:0]};
        end
        if (stepping && ld_step == 5'd0)
            key <= stage_rdata;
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
        if (stepping && ld_step == 5'd1) begin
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
        if (stepping && ld_step == 5'd2) begin
            for (int p = 1; p < 16; p++)
                cand_r[p] <= nonzero_r[p] && 5'(p) <= int_digits;
        end
        if (stepping && ld_step == 5'd3) begin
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

    // slot results, sent with the slot parameters
    logic res_lt;
    logic res_gt;
    logic res_same;

    assign res_lt   = (kind_r == KIND_DEC) ? dec_mask[0] : mask_r[0];
    assign res_gt   = (kind_r == KIND_DEC) ? dec_mask[2] : mask_r[2];
    assign res_same = mask_r[1];

    // results of the slot being loaded
    logic [3:0] lc;
    logic       is7;
    logic       is8;
    logic       hinz;
    logic       res_neg;
    logic       res_pos;
    logic       res_sig;
    logic       res_gt_r;

    always_ff @(posedge clk) begin
        if (stepping && ld_step == 5'd4) begin
            lc       <= 4'(int_digits + 5'd1 - jstar_r);
            is7      <= key_neg;
            is8      <= key_top == 4'h8;
            hinz     <= key[63:32] != 32'h0;
            res_neg  <= op_result(mask_r, c7);
            res_pos  <= op_result(mask_r, c8);
            res_sig  <= op_result(dec_mask, lead_r);
            res_gt_r <= dec_mask[2];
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
        if (stepping && ld_step == 5'd4) begin
            digits  <= key[59:0];
            dec_pos <= jstar_r + 5'd15;
        end else if (stepping && ld_step >= 5'd5 && half) begin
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
    logic [3:0] end_frac;
    logic [1:0] mag;
    logic [3:0] end_entry;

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

    assign end_frac = {end_pair, half};

    always_comb begin
        mag = magnitude(end_row, lc, end_frac, tail_res, res_sig, res_gt_r);
        // bits: negative fixed, negative result, positive fixed, positive result
        end_entry = {is7 ? mag : {1'b1, res_neg}, is8 ? mag : {1'b1, res_pos}};
        if (end_null)
            end_entry = 4'b1010;
    end

    // table address, a cycle ahead of the entry
    // Entry a of a pair is the even position, fraction digit count or null entry 0x10f, and
    // entry b the odd one or 0x10e. A decimal digit goes to index 15 - pair, then 16 above.
    logic       tab_set_c;
    logic [8:0] tab_addr_c;

    always_comb begin
        tab_set_c = ld_write;
        if (ld_step == 5'd21)
            tab_addr_c = end_null ? {8'h87, !half} : {1'b1, end_row + end_frac, end_frac};
        else if (kind_r == KIND_DEC)
            tab_addr_c = {4'b0000, half, 4'd15 - ld_pair};
        else
            tab_addr_c = {4'b0000, ld_pair, half};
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

    // entries, slot words and the end of the load, registered
    logic             tab_we_r;
    logic             half_r;
    logic [10:0]      entry_r;
    logic             done_r;
    logic             global_r;
    logic             slot_we_r;
    logic             slot_full_r;
    logic [2:0]       index_r;
    logic [LANES-1:0] target_r;
    logic             target_tag_r;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tab_we_r     <= 1'b0;
            done_r       <= 1'b0;
            global_r     <= 1'b0;
            slot_we_r    <= 1'b0;
            target_r     <= '0;
            target_tag_r <= 1'b0;
        end else begin
            tab_we_r     <= ld_write;
            done_r       <= finish;
            global_r     <= busy && !cancel && phase == PH_KEY && ld_index == 3'd0;
            slot_we_r    <= busy && !cancel && (phase == PH_DECODE || (phase == PH_STEP && ld_step == 5'd4));
            target_r     <= cur_hot;
            target_tag_r <= cur_tag;
        end
    end

    always_ff @(posedge clk) begin
        index_r     <= ld_index;
        slot_full_r <= phase == PH_STEP;
        half_r      <= half;
        // a field-end entry keeps the positive result in bit 9 and the other flags in bits 2..0
        // A string or date entry holds in bit 10 the result of a field that ends one position
        // later. Entry b takes it from entry a of the next step on its way out.
        if (ld_step == 5'd21)
            entry_r <= {1'b0, end_entry[0], 6'b000000, end_entry[3:1]};
        else if (kind_r == KIND_DEC)
            entry_r <= {3'b000, dec_char};
        else if (half)
            entry_r <= {text_res_b, text_res_b, past_b, text_b};
        else
            entry_r <= {text_res_b, text_res_a, past_a, text_a};
    end

    // slot word: parameters from the fetch, results from step 4
    logic [5:0] slot_col_r;
    logic [1:0] slot_kind_r;
    logic [3:0] slot_scale_r;
    logic       slot_lt_r;
    logic       slot_gt_r;
    logic       slot_same_r;
    logic [7:0] global_sep_r;
    logic [7:0] global_term_r;
    logic [7:0] global_quote_r;
    logic       global_quoting_r;

    always_ff @(posedge clk) begin
        if (phase == PH_DECODE) begin
            slot_col_r   <= stage_rdata[5:0];
            slot_kind_r  <= p_kind;
            slot_scale_r <= p_sl[3:0];
        end else begin
            slot_col_r   <= col_r;
            slot_kind_r  <= kind_r;
            slot_scale_r <= scale_r;
        end
        slot_lt_r        <= res_lt;
        slot_gt_r        <= res_gt;
        slot_same_r      <= res_same;
        global_sep_r     <= stage_rdata[23:16];
        global_term_r    <= stage_rdata[31:24];
        global_quote_r   <= stage_rdata[39:32];
        global_quoting_r <= stage_rdata[40];
    end

    // port B of the slot tables only reads
    assign tab_addr_b = '0;
    assign tab_data_b = '0;

    // output stage towards the lanes
    // Every item carries the tag of its load. The loader sees a lane's open or abort
    // S + 2 cycles after the lane, so the lane drops items of another tag or outside its
    // load on entry, and the kill here only shortens that window.
    logic kill;
    assign kill = |(target_r & (load_start | load_stop));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ld_lane   <= '0;
            ld_tag    <= 1'b0;
            ld_done   <= 1'b0;
            ld_global <= 1'b0;
            ld_slot   <= '0;
            tab_set   <= 1'b0;
            tab_we    <= '0;
        end else begin
            ld_lane   <= target_r;
            ld_tag    <= target_tag_r;
            tab_set   <= tab_set_c;
            ld_done   <= done_r && !kill;
            ld_global <= global_r && !kill;
            ld_slot   <= '0;
            tab_we    <= '0;
            if (slot_we_r && !kill)
                ld_slot[index_r] <= 1'b1;
            if (tab_we_r && !kill)
                tab_we[index_r] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        tab_addr_a  <= tab_addr_c;
        // position 32 is past every constant
        tab_data_a  <= {2'b00, half_r ? (kind_r != KIND_DEC && (ld_write ? text_res_a : mask_r[1]))
                                      : entry_r[10], entry_r[9:0]};
        ld_sep      <= global_sep_r;
        ld_term     <= global_term_r;
        ld_quote    <= global_quote_r;
        ld_quoting  <= global_quoting_r;
        ld_col      <= slot_col_r;
        ld_kind     <= slot_kind_r;
        ld_scale    <= slot_scale_r;
        ld_maxint   <= 4'd15 - slot_scale_r;
        ld_res_lt   <= slot_full_r ? slot_lt_r : 1'b0;
        ld_res_gt   <= slot_full_r ? slot_gt_r : 1'b0;
        ld_res_same <= slot_full_r ? slot_same_r : 1'b0;
    end

endmodule
