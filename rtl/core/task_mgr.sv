module task_mgr (
    input  logic         clk,
    input  logic         rst,

    // frame streams from the links, link k in slice k
    input  logic [1:0]   fr_valid,
    output logic [1:0]   fr_ready,
    input  logic [127:0] fr_data,
    input  logic [7:0]   fr_bytes,
    input  logic [1:0]   fr_first,
    input  logic [1:0]   fr_last,

    // link status, already in clk_core
    input  logic [1:0]   link_lost,
    input  logic [15:0]  link_epoch,
    output logic         epoch_bump,

    // return queues
    output logic [1:0]   rq_valid,
    input  logic [1:0]   rq_ready,
    output logic [1:0]   rq_kind,
    output logic [5:0]   rq_lane,
    output logic [7:0]   rq_units,
    output logic [31:0]  rq_tag,
    output logic [5:0]   rq_state,
    output logic [9:0]   rq_cause,
    output logic [15:0]  rq_epoch,

    input  logic [3:0]   port_down,

    // lanes, lane l in slice l
    output logic [7:0]   cfg_we,
    output logic [47:0]  cfg_addr,
    output logic [511:0] cfg_data,
    output logic [7:0]   task_open,
    output logic [127:0] task_tag,
    output logic [7:0]   task_abort,
    output logic [63:0]  abort_code,

    output logic [7:0]   in_valid,
    input  logic [7:0]   in_ready,
    output logic [511:0] in_data,
    output logic [31:0]  in_bytes,
    output logic [7:0]   in_eot,
    output logic [7:0]   in_link,
    output logic [31:0]  in_units,
    output logic [7:0]   in_frame_last,
    output logic [63:0]  in_epoch,

    input  logic [7:0]   lane_ended,
    input  logic [7:0]   lane_release,
    input  logic [23:0]  lane_status,
    input  logic [63:0]  lane_code,

    input  logic [7:0]   cr_valid,
    input  logic [7:0]   cr_link,
    input  logic [31:0]  cr_units,
    input  logic [63:0]  cr_epoch
);

    localparam int LINKS = 2;
    localparam int LANES = 8;

    localparam logic [3:0] TYPE_DATA = 4'd1;
    localparam logic [3:0] TYPE_OPEN = 4'd2;
    localparam logic [3:0] TYPE_END  = 4'd3;

    localparam logic [2:0] STATE_OPEN    = 3'd1;
    localparam logic [2:0] STATE_REFUSED = 3'd5;

    localparam logic [4:0] CAUSE_INVALID   = 5'd17;
    localparam logic [7:0] CODE_LINK_LOST  = 8'd16;
    localparam logic [7:0] CODE_PORT_DOWN  = 8'd18;

    localparam logic [9:0] DESC_BYTES = 10'd448;
    localparam logic [5:0] DESC_LAST  = 6'd55;

    // payload handling of the frame in progress
    localparam logic [1:0] MODE_DISCARD = 2'd0;
    localparam logic [1:0] MODE_LANE    = 2'd1;
    localparam logic [1:0] MODE_OPEN    = 2'd2;

    // output beat kinds
    localparam logic [1:0] BEAT_DATA = 2'd0;
    localparam logic [1:0] BEAT_EOT  = 2'd1;
    localparam logic [1:0] BEAT_CFG  = 2'd2;

    // core reset starts a new epoch on both links
    logic bump_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bump_done  <= 1'b0;
            epoch_bump <= 1'b0;
        end else begin
            bump_done  <= 1'b1;
            epoch_bump <= ~bump_done;
        end
    end

    // input skid buffers, so fr_ready comes from a flop
    logic [63:0] head_data  [LINKS];
    logic [3:0]  head_bytes [LINKS];
    logic        head_first [LINKS];
    logic        head_last  [LINKS];
    logic [3:0]  head_units [LINKS];
    logic        head_valid [LINKS];
    logic        head_pop   [LINKS];

    for (genvar k = 0; k < LINKS; k++) begin : g_skid
        logic [63:0] main_data;
        logic [3:0]  main_bytes;
        logic        main_first;
        logic        main_last;
        logic        main_valid;
        logic [3:0]  main_units;
        logic [3:0]  spare_units;
        logic [3:0]  in_units_of;
        logic [63:0] spare_data;
        logic [3:0]  spare_bytes;
        logic        spare_first;
        logic        spare_last;
        logic        spare_valid;
        logic        push;

        assign fr_ready[k] = ~spare_valid;
        assign push        = fr_valid[k] & ~spare_valid;

        // credit charge of a header, worked out on the way in
        assign in_units_of = (fr_data[64*k + 8 +: 10] == 10'd0) ? 4'd1
                             : 4'((fr_data[64*k + 8 +: 10] + 10'd63) >> 6);

        always_ff @(posedge clk) begin
            if (head_pop[k] && spare_valid) begin
                main_data  <= spare_data;
                main_bytes <= spare_bytes;
                main_first <= spare_first;
                main_last  <= spare_last;
                main_units <= spare_units;
            end else if (push && (head_pop[k] || !main_valid)) begin
                main_data  <= fr_data[64*k +: 64];
                main_bytes <= fr_bytes[4*k +: 4];
                main_first <= fr_first[k];
                main_last  <= fr_last[k];
                main_units <= in_units_of;
            end
            if (push && main_valid && !head_pop[k]) begin
                spare_data  <= fr_data[64*k +: 64];
                spare_bytes <= fr_bytes[4*k +: 4];
                spare_first <= fr_first[k];
                spare_last  <= fr_last[k];
                spare_units <= in_units_of;
            end
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                main_valid  <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                if (head_pop[k])
                    main_valid <= spare_valid | push;
                else if (push)
                    main_valid <= 1'b1;
                if (head_pop[k])
                    spare_valid <= 1'b0;
                else if (push && main_valid)
                    spare_valid <= 1'b1;
            end
        end

        assign head_valid[k] = main_valid;
        assign head_data[k]  = main_data;
        assign head_bytes[k] = main_bytes;
        assign head_first[k] = main_first;
        assign head_last[k]  = main_last;
        assign head_units[k] = main_units;
    end

    // lane table
    logic        own_valid    [LANES];
    logic        own_link     [LANES];
    logic [15:0] own_tag      [LANES];
    logic [7:0]  own_epoch    [LANES];
    logic [1:0]  own_port     [LANES];
    logic        own_open     [LANES];
    logic        own_ended    [LANES];
    logic        own_aborted  [LANES];
    logic        eot_written  [LANES];
    logic        eot_pending  [LANES];
    logic        rel_pending  [LANES];
    logic [2:0]  rel_status   [LANES];
    logic [4:0]  rel_cause    [LANES];

    // per-link frame state
    logic        busy      [LINKS];
    logic [1:0]  mode      [LINKS];
    logic [2:0]  mode_lane [LINKS];
    logic [3:0]  mode_units[LINKS];
    logic [7:0]  mode_epoch[LINKS];
    logic [5:0]  beat      [LINKS];
    logic        desc_ok   [LINKS];
    logic        desc_columnar [LINKS];

    // output stage per link
    logic        o_valid   [LINKS];
    logic [1:0]  o_kind    [LINKS];
    logic [2:0]  o_lane    [LINKS];
    logic [63:0] o_data    [LINKS];
    logic [3:0]  o_bytes   [LINKS];
    logic        o_frame_last [LINKS];
    logic [3:0]  o_units   [LINKS];
    logic [7:0]  o_epoch   [LINKS];
    logic [5:0]  o_addr    [LINKS];
    logic        o_open    [LINKS];
    logic        o_fire    [LINKS];
    logic        o_free    [LINKS];

    localparam int FIELDS = 29;

    logic              out_spare      [LINKS];
    logic [FIELDS-1:0] out_fields     [LINKS];
    logic [63:0]       out_spare_data [LINKS];

    // The owner compare of a header beat is registered, so a header leaves the head
    // only after it has been there for a cycle. The table may change under that
    // compare only by a reservation, which clears own_open of the lane at the same
    // time, and own_open is read directly.
    logic [LANES-1:0] owner_match [LINKS];
    logic             fresh       [LINKS];
    logic [LANES-1:0] o_onehot    [LINKS];
    logic [LANES-1:0] hdr_lane    [LINKS];
    logic             hdr_len_zero [LINKS];
    logic             hdr_len_desc [LINKS];
    logic             hdr_epoch_ok [LINKS];
    logic             hdr_open_ok  [LINKS];
    logic             same_lane;
    logic [LANES-1:0] own_valid_vec;

    always_comb begin
        for (int l = 0; l < LANES; l++)
            own_valid_vec[l] = own_valid[l];
    end

    for (genvar k = 0; k < LINKS; k++) begin : g_ofire
        assign o_fire[k] = o_valid[k] & ((o_kind[k] == BEAT_CFG) | |(o_onehot[k] & in_ready));
        assign o_free[k] = ~o_valid[k] | o_fire[k];
        assign head_pop[k] = head_valid[k] & ~out_spare[k] & (fresh[k] | ~head_first[k]);

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                fresh[k] <= 1'b0;
            else
                fresh[k] <= head_valid[k] & ~head_pop[k];
        end

        always_ff @(posedge clk) begin
            for (int l = 0; l < LANES; l++)
                owner_match[k][l] <= own_link[l] == 1'(k) && own_tag[l] == head_data[k][63:48]
                                     && own_epoch[l] == head_data[k][31:24];
            hdr_lane[k]     <= LANES'(1) << head_data[k][6:4];
            hdr_len_zero[k] <= head_data[k][17:8] == 10'd0;
            hdr_len_desc[k] <= head_data[k][17:8] == DESC_BYTES;
            hdr_epoch_ok[k] <= head_data[k][31:24] == link_epoch[8*k +: 8];
            hdr_open_ok[k]  <= head_data[k][3:0] == TYPE_OPEN && head_data[k][17:8] == DESC_BYTES
                               && head_data[k][31:24] == link_epoch[8*k +: 8];
        end
    end

    // descriptor checks of one 64-bit descriptor word
    function automatic logic desc_word_ok(input logic [5:0] index, input logic [40:0] word,
                                          input logic columnar);
        logic ok;
        logic [7:0] column;
        logic [7:0] op;
        logic [7:0] kind;
        logic [7:0] scale;
        ok     = 1'b1;
        column = word[7:0];
        op     = word[15:8];
        kind   = word[23:16];
        scale  = word[31:24];
        if (index == 6'd0) begin
            if (word[7:0] > 8'd1 || word[15:8] > 8'd3)
                ok = 1'b0;
            // separator, terminator and quote matter only for text
            if (word[7:0] == 8'd0) begin
                if (word[23:16] == word[31:24])
                    ok = 1'b0;
                if (word[40] && (word[39:32] == word[23:16] || word[39:32] == word[31:24]))
                    ok = 1'b0;
            end
        end else if (index == 6'd8 || index == 6'd14 || index == 6'd20 || index == 6'd26
                     || index == 6'd32 || index == 6'd38 || index == 6'd44 || index == 6'd50) begin
            if (column > 8'd63 || op > 8'd6 || kind > 8'd6)
                ok = 1'b0;
            if (!columnar && kind >= 8'd3 && kind <= 8'd6)
                ok = 1'b0;
            if (columnar && (kind == 8'd1 || kind == 8'd2))
                ok = 1'b0;
            if (kind == 8'd1 && scale > 8'd15)
                ok = 1'b0;
            if (kind == 8'd0 && scale > 8'd32)
                ok = 1'b0;
        end
        return ok;
    endfunction

    // next state of the tables
    logic        n_own_valid   [LANES];
    logic        n_own_link    [LANES];
    logic [15:0] n_own_tag     [LANES];
    logic [7:0]  n_own_epoch   [LANES];
    logic [1:0]  n_own_port    [LANES];
    logic        n_own_open    [LANES];
    logic        n_own_ended   [LANES];
    logic        n_own_aborted [LANES];
    logic        n_eot_written [LANES];
    logic        n_eot_pending [LANES];
    logic        n_rel_pending [LANES];
    logic [2:0]  n_rel_status  [LANES];
    logic [4:0]  n_rel_cause   [LANES];

    logic        n_busy       [LINKS];
    logic [1:0]  n_mode       [LINKS];
    logic [2:0]  n_mode_lane  [LINKS];
    logic [3:0]  n_mode_units [LINKS];
    logic [7:0]  n_mode_epoch [LINKS];
    logic [5:0]  n_beat       [LINKS];
    logic        n_desc_ok    [LINKS];
    logic        n_desc_columnar [LINKS];

    logic        n_o_valid    [LINKS];
    logic [1:0]  n_o_kind     [LINKS];
    logic [2:0]  n_o_lane     [LINKS];
    logic [63:0] n_o_data     [LINKS];
    logic [3:0]  n_o_bytes    [LINKS];
    logic        n_o_frame_last [LINKS];
    logic [3:0]  n_o_units    [LINKS];
    logic [7:0]  n_o_epoch    [LINKS];
    logic [5:0]  n_o_addr     [LINKS];
    logic        n_o_open     [LINKS];

    // events for the return queues
    logic        credit_ev     [LINKS];
    logic [2:0]  credit_lane   [LINKS];
    logic [3:0]  credit_units  [LINKS];
    logic [7:0]  credit_epoch  [LINKS];
    logic        state_ev      [LINKS];
    logic [2:0]  state_lane    [LINKS];
    logic [15:0] state_tag     [LINKS];
    logic [2:0]  state_code    [LINKS];
    logic [4:0]  state_cause   [LINKS];
    logic [7:0]  state_epoch   [LINKS];

    logic        release_ev    [LANES];
    logic        abort_ev      [LANES];
    logic [7:0]  abort_ev_code [LANES];
    logic        inject        [LANES];
    logic        lane_busy     [LANES];

    // The link epochs are taken through a flop, so a header's epoch check can be
    // registered against the value the flop is about to hold.
    logic [7:0]  epoch_of [LINKS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            epoch_of[0] <= '0;
            epoch_of[1] <= '0;
        end else begin
            epoch_of[0] <= link_epoch[7:0];
            epoch_of[1] <= link_epoch[15:8];
        end
    end

    // a lane is busy while a routed frame of its owner is still moving
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_busy[l] = 1'b0;
            for (int k = 0; k < LINKS; k++) begin
                if (busy[k] && mode[k] == MODE_LANE && mode_lane[k] == 3'(l))
                    lane_busy[l] = 1'b1;
                if (o_valid[k] && o_kind[k] != BEAT_CFG && o_lane[k] == 3'(l))
                    lane_busy[l] = 1'b1;
                if (out_spare[k] && out_fields[k][28:27] != BEAT_CFG && out_fields[k][26:24] == 3'(l))
                    lane_busy[l] = 1'b1;
            end
            inject[l] = eot_pending[l] & ~lane_busy[l];
        end
    end

    // Decisions read the table as it stood at the start of the cycle. The only
    // same-cycle interaction between the links is two OPENs for one free lane, in
    // which link 0 takes the lane and link 1 is refused. Lane events (release, end,
    // abort) take effect at the end of the cycle, after both links' decisions.
    logic        dec_accepting [LINKS];
    logic        dec_reserve   [LINKS];
    logic        dec_end       [LINKS];
    logic        dec_open_done [LINKS];
    logic        dec_open_ok   [LINKS];
    logic [2:0]  dec_lane      [LINKS];
    logic [LANES-1:0] dec_hot    [LINKS];
    logic        claim0;
    logic [LANES-1:0] lane_clean;

    always_comb begin
        for (int l = 0; l < LANES; l++)
            lane_clean[l] = own_valid[l] && own_open[l] && !own_ended[l] && !own_aborted[l]
                            && !eot_written[l] && !eot_pending[l];
    end

    // link 0 claims a free lane with a well-formed OPEN header
    // a header of link 0 takes part only once its registered checks are valid
    always_ff @(posedge clk)
        same_lane <= head_data[0][6:4] == head_data[1][6:4];

    assign claim0 = fresh[0] && head_valid[0] && head_first[0] && hdr_open_ok[0]
                    && !(|(hdr_lane[0] & own_valid_vec));

    always_comb begin
        for (int k = 0; k < LINKS; k++) begin
            logic [3:0]  ftype;
            logic [2:0]  flane;
            logic [7:0]  fepoch;
            logic [15:0] ftag;
            logic [3:0]  funits;
            logic        word_ok;
            logic        lane_free;
            logic        desc_done_ok;

            ftype  = head_data[k][3:0];
            flane  = head_data[k][6:4];
            fepoch = head_data[k][31:24];
            ftag   = head_data[k][63:48];
            funits = head_units[k];

            dec_accepting[k] = |(hdr_lane[k] & lane_clean & owner_match[k]);
            lane_free = !(|(hdr_lane[k] & own_valid_vec));
            if (k == 1 && claim0 && same_lane)
                lane_free = 1'b0;

            word_ok = desc_word_ok(beat[k], head_data[k][40:0],
                                   beat[k] == 6'd0 ? (head_data[k][7:0] != 8'd0)
                                                   : desc_columnar[k]);
            // the last descriptor word holds no checked field
            desc_done_ok = desc_ok[k] & (head_bytes[k] == 4'd8) & (beat[k] == DESC_LAST);

            dec_lane[k]      = head_first[k] ? flane : mode_lane[k];
            for (int l = 0; l < LANES; l++)
                dec_hot[k][l] = head_first[k] ? hdr_lane[k][l] : mode_lane[k] == 3'(l);
            dec_reserve[k]   = 1'b0;
            dec_end[k]       = 1'b0;
            dec_open_done[k] = 1'b0;
            dec_open_ok[k]   = desc_done_ok;

            n_busy[k]          = busy[k];
            n_mode[k]          = mode[k];
            n_mode_lane[k]     = mode_lane[k];
            n_mode_units[k]    = mode_units[k];
            n_mode_epoch[k]    = mode_epoch[k];
            n_beat[k]          = beat[k];
            n_desc_ok[k]       = desc_ok[k];
            n_desc_columnar[k] = desc_columnar[k];

            n_o_valid[k]      = 1'b0;
            n_o_kind[k]       = o_kind[k];
            n_o_lane[k]       = o_lane[k];
            n_o_data[k]       = o_data[k];
            n_o_bytes[k]      = o_bytes[k];
            n_o_frame_last[k] = o_frame_last[k];
            n_o_units[k]      = o_units[k];
            n_o_epoch[k]      = o_epoch[k];
            n_o_addr[k]       = o_addr[k];
            n_o_open[k]       = 1'b0;

            credit_ev[k]    = 1'b0;
            credit_lane[k]  = flane;
            credit_units[k] = funits;
            credit_epoch[k] = fepoch;
            state_ev[k]     = 1'b0;
            state_lane[k]   = dec_lane[k];
            state_tag[k]    = head_first[k] ? ftag : own_tag[mode_lane[k]];
            state_code[k]   = STATE_REFUSED;
            state_cause[k]  = '0;
            state_epoch[k]  = head_first[k] ? fepoch : mode_epoch[k];

            if (head_pop[k] && head_first[k]) begin
                n_busy[k]       = ~head_last[k];
                n_mode[k]       = MODE_DISCARD;
                n_mode_lane[k]  = flane;
                n_mode_units[k] = funits;
                n_mode_epoch[k] = fepoch;
                n_beat[k]       = '0;
                n_desc_ok[k]    = 1'b1;

                case (ftype)
                    TYPE_DATA: begin
                        if (dec_accepting[k] && !hdr_len_zero[k])
                            n_mode[k] = MODE_LANE;
                        else
                            credit_ev[k] = 1'b1;
                    end

                    TYPE_END: begin
                        if (dec_accepting[k]) begin
                            dec_end[k]        = 1'b1;
                            n_o_valid[k]      = 1'b1;
                            n_o_kind[k]       = BEAT_EOT;
                            n_o_lane[k]       = flane;
                            n_o_bytes[k]      = '0;
                            n_o_frame_last[k] = 1'b0;
                            n_o_units[k]      = '0;
                            n_o_epoch[k]      = fepoch;
                        end
                    end

                    // an OPEN of an older epoch is stale and dropped silently
                    TYPE_OPEN: begin
                        if (hdr_epoch_ok[k]) begin
                            if (!lane_free) begin
                                state_ev[k] = 1'b1;
                            end else if (!hdr_len_desc[k]) begin
                                state_ev[k]    = 1'b1;
                                state_cause[k] = CAUSE_INVALID;
                            end else begin
                                n_mode[k]      = MODE_OPEN;
                                dec_reserve[k] = 1'b1;
                            end
                        end
                    end

                    default: ;
                endcase
            end else if (head_pop[k]) begin
                if (head_last[k])
                    n_busy[k] = 1'b0;

                case (mode[k])
                    MODE_LANE: begin
                        n_o_valid[k]      = 1'b1;
                        n_o_kind[k]       = BEAT_DATA;
                        n_o_lane[k]       = mode_lane[k];
                        n_o_bytes[k]      = head_bytes[k];
                        n_o_frame_last[k] = head_last[k];
                        n_o_units[k]      = mode_units[k];
                        n_o_epoch[k]      = mode_epoch[k];
                    end

                    MODE_OPEN: begin
                        n_o_valid[k] = 1'b1;
                        n_o_kind[k]  = BEAT_CFG;
                        n_o_lane[k]  = mode_lane[k];
                        n_o_addr[k]  = beat[k];
                        n_beat[k]    = beat[k] + 6'd1;
                        if (beat[k] == 6'd0)
                            n_desc_columnar[k] = head_data[k][7:0] != 8'd0;
                        n_desc_ok[k] = desc_ok[k] & word_ok & (head_bytes[k] == 4'd8);

                        if (head_last[k]) begin
                            dec_open_done[k] = 1'b1;
                            state_ev[k]      = 1'b1;
                            if (desc_done_ok) begin
                                n_o_open[k]   = 1'b1;
                                state_code[k] = STATE_OPEN;
                            end else begin
                                state_cause[k] = CAUSE_INVALID;
                            end
                        end
                    end

                    default: ;
                endcase
            end

            if (head_pop[k])
                n_o_data[k] = head_data[k];
        end

        // table next state, lane by lane
        for (int l = 0; l < LANES; l++) begin
            logic end_now;

            n_own_valid[l]   = own_valid[l];
            n_own_link[l]    = own_link[l];
            n_own_tag[l]     = own_tag[l];
            n_own_epoch[l]   = own_epoch[l];
            n_own_port[l]    = own_port[l];
            n_own_open[l]    = own_open[l];
            n_own_ended[l]   = own_ended[l];
            n_own_aborted[l] = own_aborted[l];
            n_eot_written[l] = eot_written[l];
            n_eot_pending[l] = eot_pending[l];
            n_rel_pending[l] = rel_pending[l];
            n_rel_status[l]  = rel_status[l];
            n_rel_cause[l]   = rel_cause[l];
            release_ev[l]    = 1'b0;
            abort_ev[l]      = 1'b0;
            abort_ev_code[l] = CODE_LINK_LOST;
            end_now          = 1'b0;

            for (int k = 0; k < LINKS; k++) begin
                if (dec_reserve[k] && dec_hot[k][l]) begin
                    n_own_valid[l]   = 1'b1;
                    n_own_link[l]    = 1'(k);
                    n_own_tag[l]     = head_data[k][63:48];
                    n_own_epoch[l]   = head_data[k][31:24];
                    n_own_open[l]    = 1'b0;
                    n_own_ended[l]   = 1'b0;
                    n_own_aborted[l] = 1'b0;
                    n_eot_written[l] = 1'b0;
                    n_eot_pending[l] = 1'b0;
                end
                if (head_pop[k] && !head_first[k] && mode[k] == MODE_OPEN && mode_lane[k] == 3'(l)
                    && beat[k] == 6'd0)
                    n_own_port[l] = head_data[k][9:8];
                if (dec_open_done[k] && dec_hot[k][l]) begin
                    if (dec_open_ok[k])
                        n_own_open[l] = 1'b1;
                    else
                        n_own_valid[l] = 1'b0;
                end
                if (dec_end[k] && dec_hot[k][l])
                    end_now = 1'b1;
            end

            // an eot is owed once after an end or abort, unless the END frame wrote it
            if (end_now)
                n_eot_written[l] = 1'b1;
            if (inject[l] && in_ready[l]) begin
                n_eot_pending[l] = 1'b0;
                n_eot_written[l] = 1'b1;
            end

            if (lane_release[l] && own_valid[l] && own_open[l]) begin
                n_rel_pending[l] = 1'b1;
                n_rel_status[l]  = lane_status[3*l +: 3];
                n_rel_cause[l]   = lane_code[8*l +: 5];
            end
            if (rel_pending[l] && !eot_pending[l]) begin
                release_ev[l]    = 1'b1;
                n_rel_pending[l] = 1'b0;
                n_own_valid[l]   = 1'b0;
                n_own_open[l]    = 1'b0;
                n_own_ended[l]   = 1'b0;
                n_own_aborted[l] = 1'b0;
                n_eot_written[l] = 1'b0;
            end

            if (lane_ended[l] && own_valid[l] && own_open[l] && !own_ended[l]) begin
                n_own_ended[l] = 1'b1;
                if (!eot_written[l] && !end_now)
                    n_eot_pending[l] = 1'b1;
            end

            if (own_valid[l] && own_open[l] && !own_aborted[l] && !rel_pending[l]) begin
                if (link_lost[own_link[l]] || epoch_of[own_link[l]] != own_epoch[l]) begin
                    abort_ev[l]      = 1'b1;
                    abort_ev_code[l] = CODE_LINK_LOST;
                end else if (port_down[own_port[l]]) begin
                    abort_ev[l]      = 1'b1;
                    abort_ev_code[l] = CODE_PORT_DOWN;
                end
                if (abort_ev[l]) begin
                    n_own_aborted[l] = 1'b1;
                    if (!eot_written[l] && !end_now)
                        n_eot_pending[l] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int l = 0; l < LANES; l++) begin
                own_valid[l]   <= 1'b0;
                own_link[l]    <= 1'b0;
                own_tag[l]     <= '0;
                own_epoch[l]   <= '0;
                own_port[l]    <= '0;
                own_open[l]    <= 1'b0;
                own_ended[l]   <= 1'b0;
                own_aborted[l] <= 1'b0;
                eot_written[l] <= 1'b0;
                eot_pending[l] <= 1'b0;
                rel_pending[l] <= 1'b0;
                rel_status[l]  <= '0;
                rel_cause[l]   <= '0;
            end
            for (int k = 0; k < LINKS; k++) begin
                busy[k]          <= 1'b0;
                mode[k]          <= MODE_DISCARD;
                mode_lane[k]     <= '0;
                mode_units[k]    <= '0;
                mode_epoch[k]    <= '0;
                beat[k]          <= '0;
                desc_ok[k]       <= 1'b0;
                desc_columnar[k] <= 1'b0;
            end
        end else begin
            for (int l = 0; l < LANES; l++) begin
                own_valid[l]   <= n_own_valid[l];
                own_link[l]    <= n_own_link[l];
                own_tag[l]     <= n_own_tag[l];
                own_epoch[l]   <= n_own_epoch[l];
                own_port[l]    <= n_own_port[l];
                own_open[l]    <= n_own_open[l];
                own_ended[l]   <= n_own_ended[l];
                own_aborted[l] <= n_own_aborted[l];
                eot_written[l] <= n_eot_written[l];
                eot_pending[l] <= n_eot_pending[l];
                rel_pending[l] <= n_rel_pending[l];
                rel_status[l]  <= n_rel_status[l];
                rel_cause[l]   <= n_rel_cause[l];
            end
            for (int k = 0; k < LINKS; k++) begin
                busy[k]          <= n_busy[k];
                mode[k]          <= n_mode[k];
                mode_lane[k]     <= n_mode_lane[k];
                mode_units[k]    <= n_mode_units[k];
                mode_epoch[k]    <= n_mode_epoch[k];
                beat[k]          <= n_beat[k];
                desc_ok[k]       <= n_desc_ok[k];
                desc_columnar[k] <= n_desc_columnar[k];
            end
        end
    end

    // Output stage with a spare register, so a beat can leave the head whenever the
    // spare is empty and the lanes' in_ready stays off the decision logic.
    for (genvar k = 0; k < LINKS; k++) begin : g_out
        logic [FIELDS-1:0] new_fields;
        logic [FIELDS-1:0] main_fields;

        assign new_fields = {n_o_kind[k], n_o_lane[k], n_o_bytes[k], n_o_frame_last[k], n_o_units[k],
                             n_o_epoch[k], n_o_addr[k], n_o_open[k]};
        assign main_fields = out_spare[k] ? out_fields[k] : new_fields;

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                out_spare[k]  <= 1'b0;
                out_fields[k] <= '0;
                o_valid[k]      <= 1'b0;
                o_onehot[k]     <= '0;
                {o_kind[k], o_lane[k], o_bytes[k], o_frame_last[k], o_units[k], o_epoch[k],
                 o_addr[k], o_open[k]} <= '0;
            end else if (o_free[k]) begin
                out_spare[k] <= 1'b0;
                o_valid[k]     <= out_spare[k] | n_o_valid[k];
                o_onehot[k]    <= LANES'(1) << main_fields[26:24];
                {o_kind[k], o_lane[k], o_bytes[k], o_frame_last[k], o_units[k], o_epoch[k],
                 o_addr[k], o_open[k]} <= main_fields;
            end else if (n_o_valid[k]) begin
                out_spare[k]  <= 1'b1;
                out_fields[k] <= new_fields;
            end
        end

        // wide data without reset
        always_ff @(posedge clk) begin
            if (o_free[k])
                o_data[k] <= out_spare[k] ? out_spare_data[k] : n_o_data[k];
            else if (n_o_valid[k])
                out_spare_data[k] <= n_o_data[k];
        end
    end

    // lane ports
    logic [7:0] open_pulse;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            open_pulse <= '0;
            task_abort <= '0;
            abort_code <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                open_pulse[l] <= 1'b0;
                for (int k = 0; k < LINKS; k++)
                    if (o_valid[k] && o_open[k] && o_lane[k] == 3'(l))
                        open_pulse[l] <= 1'b1;
                task_abort[l] <= abort_ev[l];
                if (abort_ev[l])
                    abort_code[8*l +: 8] <= abort_ev_code[l];
            end
        end
    end

    assign task_open = open_pulse;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic from1;
            logic sel1;

            // a lane is written by one link at a time, so data and cfg share the mux
            sel1  = o_valid[1] && o_lane[1] == 3'(l);
            from1 = sel1 && o_kind[1] != BEAT_CFG;

            cfg_we[l]            = (o_valid[0] && o_kind[0] == BEAT_CFG && o_lane[0] == 3'(l))
                                   || (sel1 && o_kind[1] == BEAT_CFG);
            cfg_addr[6*l +: 6]   = sel1 ? o_addr[1] : o_addr[0];
            cfg_data[64*l +: 64] = sel1 ? o_data[1] : o_data[0];
            task_tag[16*l +: 16] = own_tag[l];

            in_valid[l] = (o_valid[0] && o_kind[0] != BEAT_CFG && o_lane[0] == 3'(l)) || from1
                          || inject[l];
            in_data[64*l +: 64]  = sel1 ? o_data[1] : o_data[0];
            in_link[l]           = from1;
            if (inject[l]) begin
                in_bytes[4*l +: 4]  = '0;
                in_eot[l]           = 1'b1;
                in_units[4*l +: 4]  = '0;
                in_frame_last[l]    = 1'b0;
                in_epoch[8*l +: 8]  = own_epoch[l];
            end else begin
                in_bytes[4*l +: 4]  = from1 ? o_bytes[1] : o_bytes[0];
                in_eot[l]           = from1 ? (o_kind[1] == BEAT_EOT) : (o_kind[0] == BEAT_EOT);
                in_units[4*l +: 4]  = from1 ? o_units[1] : o_units[0];
                in_frame_last[l]    = from1 ? o_frame_last[1] : o_frame_last[0];
                in_epoch[8*l +: 8]  = from1 ? o_epoch[1] : o_epoch[0];
            end
        end
    end

    // events are registered before they reach the return queues
    logic        r_credit_ev    [LINKS];
    logic [2:0]  r_credit_lane  [LINKS];
    logic [3:0]  r_credit_units [LINKS];
    logic [7:0]  r_credit_epoch [LINKS];
    logic        r_state_ev     [LINKS];
    logic [2:0]  r_state_lane   [LINKS];
    logic [15:0] r_state_tag    [LINKS];
    logic [2:0]  r_state_code   [LINKS];
    logic [4:0]  r_state_cause  [LINKS];
    logic [7:0]  r_state_epoch  [LINKS];
    logic        r_release_ev   [LANES];
    logic        r_rel_link     [LANES];
    logic [15:0] r_rel_tag      [LANES];
    logic [7:0]  r_rel_epoch    [LANES];
    logic [2:0]  r_rel_status   [LANES];
    logic [4:0]  r_rel_cause    [LANES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < LINKS; k++) begin
                r_credit_ev[k] <= 1'b0;
                r_state_ev[k]  <= 1'b0;
            end
            for (int l = 0; l < LANES; l++)
                r_release_ev[l] <= 1'b0;
        end else begin
            for (int k = 0; k < LINKS; k++) begin
                r_credit_ev[k] <= credit_ev[k];
                r_state_ev[k]  <= state_ev[k];
            end
            for (int l = 0; l < LANES; l++)
                r_release_ev[l] <= release_ev[l];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < LINKS; k++) begin
            r_credit_lane[k]  <= credit_lane[k];
            r_credit_units[k] <= credit_units[k];
            r_credit_epoch[k] <= credit_epoch[k];
            r_state_lane[k]   <= state_lane[k];
            r_state_tag[k]    <= state_tag[k];
            r_state_code[k]   <= state_code[k];
            r_state_cause[k]  <= state_cause[k];
            r_state_epoch[k]  <= state_epoch[k];
        end
        for (int l = 0; l < LANES; l++) begin
            r_rel_link[l]   <= own_link[l];
            r_rel_tag[l]    <= own_tag[l];
            r_rel_epoch[l]  <= own_epoch[l];
            r_rel_status[l] <= rel_status[l];
            r_rel_cause[l]  <= rel_cause[l];
        end
    end

    // return queues: pending lane states and credit units per (link, lane)
    for (genvar k = 0; k < LINKS; k++) begin : g_ret
        logic        st_pend   [LANES];
        logic [15:0] st_tag    [LANES];
        logic [2:0]  st_code   [LANES];
        logic [4:0]  st_cause  [LANES];
        logic [7:0]  cr_pend   [LANES];
        logic        new_epoch;
        logic [2:0]  rr;
        logic        pick_valid;
        logic [2:0]  pick_lane;
        logic        pick_phase;
        logic        picked_valid;
        logic [2:0]  picked_lane;
        logic        out_valid;
        logic        out_kind;
        logic [2:0]  out_lane;
        logic [3:0]  out_units;
        logic [15:0] out_tag;
        logic [2:0]  out_state;
        logic [4:0]  out_cause;
        logic [7:0]  out_epoch;
        logic        load;

        // set in the first cycle of a new epoch, worked out from the input ahead of epoch_of
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                new_epoch <= 1'b0;
            else
                new_epoch <= link_epoch[8*k +: 8] != epoch_of[k];
        end

        // Returned units of this link, summed per lane a cycle before they are added.
        // An epoch change in that cycle clears the counts, so nothing stale survives.
        logic [4:0] incoming [LANES];

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                for (int l = 0; l < LANES; l++)
                    incoming[l] <= '0;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    logic [4:0] sum;
                    sum = '0;
                    if (cr_valid[l] && cr_link[l] == 1'(k) && cr_epoch[8*l +: 8] == epoch_of[k])
                        sum = 5'(cr_units[4*l +: 4]);
                    if (r_credit_ev[k] && r_credit_lane[k] == 3'(l) && r_credit_epoch[k] == epoch_of[k])
                        sum = sum + 5'(r_credit_units[k]);
                    incoming[l] <= sum;
                end
            end
        end

        // round robin over lanes with anything to report
        always_comb begin
            pick_valid = 1'b0;
            pick_lane  = rr;
            for (int i = LANES - 1; i >= 0; i--) begin
                logic [2:0] l;
                l = rr + 3'(i);
                if (st_pend[l] || cr_pend[l] != 8'd0) begin
                    pick_valid = 1'b1;
                    pick_lane  = l;
                end
            end
        end

        // The choice is registered and used in the following cycle, so a message is
        // loaded at most every other cycle. Pending work of the picked lane can only
        // have grown in between, because only a load takes it away.
        assign load = pick_phase & picked_valid & (~out_valid | rq_ready[k]) & ~new_epoch;

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                rr         <= '0;
                pick_phase   <= 1'b0;
                picked_valid <= 1'b0;
                picked_lane  <= '0;
                out_valid  <= 1'b0;
                out_kind   <= 1'b0;
                out_lane   <= '0;
                out_units  <= '0;
                out_tag    <= '0;
                out_state  <= '0;
                out_cause  <= '0;
                out_epoch  <= '0;
                for (int l = 0; l < LANES; l++) begin
                    st_pend[l]  <= 1'b0;
                    st_tag[l]   <= '0;
                    st_code[l]  <= '0;
                    st_cause[l] <= '0;
                    cr_pend[l]  <= '0;
                end
            end else begin
                pick_phase   <= ~pick_phase;
                if (!pick_phase) begin
                    picked_valid <= pick_valid & ~new_epoch;
                    picked_lane  <= pick_lane;
                end

                if (load) begin
                    out_valid <= 1'b1;
                    rr        <= picked_lane + 3'd1;
                    out_lane  <= picked_lane;
                    out_epoch <= epoch_of[k];
                    out_kind  <= st_pend[picked_lane];
                    out_tag   <= st_tag[picked_lane];
                    out_state <= st_code[picked_lane];
                    out_cause <= st_cause[picked_lane];
                    out_units <= (cr_pend[picked_lane] > 8'd8) ? 4'd8 : cr_pend[picked_lane][3:0];
                end else if (rq_ready[k]) begin
                    out_valid <= 1'b0;
                end

                for (int l = 0; l < LANES; l++) begin
                    logic [7:0] units;
                    logic [7:0] left;
                    logic       sent_state;
                    logic       sent_units;
                    sent_state = load && picked_lane == 3'(l) && st_pend[l];
                    sent_units = load && picked_lane == 3'(l) && !st_pend[l];

                    left  = (cr_pend[l] > 8'd8) ? cr_pend[l] - 8'd8 : 8'd0;
                    units = (sent_units ? left : cr_pend[l]) + 8'(incoming[l]);

                    if (sent_state)
                        st_pend[l] <= 1'b0;

                    // a state is reported only within the epoch of its task
                    if (r_release_ev[l] && r_rel_link[l] == 1'(k) && r_rel_epoch[l] == epoch_of[k]) begin
                        st_pend[l]  <= 1'b1;
                        st_tag[l]   <= r_rel_tag[l];
                        st_code[l]  <= r_rel_status[l];
                        st_cause[l] <= r_rel_cause[l];
                    end
                    if (r_state_ev[k] && r_state_lane[k] == 3'(l) && r_state_epoch[k] == epoch_of[k]) begin
                        st_pend[l]  <= 1'b1;
                        st_tag[l]   <= r_state_tag[k];
                        st_code[l]  <= r_state_code[k];
                        st_cause[l] <= r_state_cause[k];
                    end

                    cr_pend[l] <= units;

                    if (new_epoch) begin
                        st_pend[l] <= 1'b0;
                        cr_pend[l] <= '0;
                    end
                end
            end
        end

        assign rq_valid[k]        = out_valid;
        assign rq_kind[k]         = out_kind;
        assign rq_lane[3*k +: 3]  = out_lane;
        assign rq_units[4*k +: 4] = out_units;
        assign rq_tag[16*k +: 16] = out_tag;
        assign rq_state[3*k +: 3] = out_state;
        assign rq_cause[5*k +: 5] = out_cause;
        assign rq_epoch[8*k +: 8] = out_epoch;
    end

endmodule
