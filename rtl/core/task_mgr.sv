module task_mgr (
    input  logic         clk,
    input  logic         rst,

    // frame streams from the links under credits, link k in slice k
    input  logic [1:0]   fr_valid,
    input  logic [127:0] fr_data,
    input  logic [7:0]   fr_bytes,
    input  logic [1:0]   fr_first,
    input  logic [1:0]   fr_last,
    output logic [1:0]   fr_credit,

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

    // descriptor words for the table loader, lane l in slice l
    output logic [7:0]   cfg_we,
    output logic [47:0]  cfg_addr,
    output logic [127:0] cfg_head,
    output logic [7:0]   cfg_link,
    output logic [7:0]   task_open,

    // lane beats, registered, lane l in slice l
    output logic [7:0]   ln_valid,
    output logic [7:0]   ln_cfg,
    output logic [7:0]   ln_eot,
    output logic [511:0] ln_data,
    output logic [31:0]  ln_bytes,
    output logic [47:0]  ln_addr,
    output logic [7:0]   ln_link,
    output logic [31:0]  ln_units,
    output logic [7:0]   ln_frame_last,
    output logic [63:0]  ln_epoch,
    output logic [7:0]   ln_open,
    output logic [127:0] ln_tag,
    output logic [7:0]   ln_abort,
    output logic [63:0]  ln_code,

    // lane reports, registered here on entry
    input  logic [7:0]   lane_ended,
    input  logic [7:0]   lane_release,
    input  logic [23:0]  lane_status,
    input  logic [63:0]  lane_code,
    input  logic [7:0]   lane_eot_done,

    input  logic [7:0]   cr_valid,
    input  logic [7:0]   cr_link,
    input  logic [31:0]  cr_units,
    input  logic [63:0]  cr_epoch,

    // DATA frames discarded, link k in slice k
    output logic [1:0]   frame_discard,

    // lane table for management, registered, lane l in slice l
    output logic [7:0]   lane_owned,
    output logic [7:0]   lane_owner_link,
    output logic [7:0]   lane_task_ended,
    output logic [15:0]  lane_port,
    output logic [127:0] lane_owner_tag,
    output logic [7:0]   task_error
);

    localparam int LINKS = 2;
    localparam int LANES = 8;

    localparam logic [3:0] TYPE_DATA = 4'd1;
    localparam logic [3:0] TYPE_OPEN = 4'd2;
    localparam logic [3:0] TYPE_END  = 4'd3;

    localparam logic [2:0] STATE_OPEN    = 3'd1;
    localparam logic [2:0] STATE_ERROR   = 3'd3;
    localparam logic [2:0] STATE_REFUSED = 3'd5;

    localparam logic [4:0] CAUSE_INVALID  = 5'd17;
    localparam logic [7:0] CODE_LINK_LOST = 8'd16;
    localparam logic [7:0] CODE_PORT_DOWN = 8'd18;

    localparam logic [9:0] DESC_BYTES = 10'd448;
    localparam logic [5:0] DESC_LAST  = 6'd55;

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

    // link epochs, registered on entry
    // They arrive through the Gray decoders of the link receivers. Every check below takes
    // this copy, so the task manager sees an epoch change a cycle later, and as a whole. The
    // copy has no reset, so it holds the link's epoch in the first cycle after a core reset.
    logic [7:0] epoch_in [LINKS];

    always_ff @(posedge clk)
        for (int k = 0; k < LINKS; k++)
            epoch_in[k] <= link_epoch[8*k +: 8];

    // After a core reset no OPEN is taken from a link before its epoch has moved on,
    // because frames of the old epoch may still wait in the link's frame buffer.
    logic [LINKS-1:0] epoch_loaded;
    logic [LINKS-1:0] bump_seen;
    logic [7:0]       epoch_start [LINKS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            epoch_loaded <= '0;
            bump_seen    <= '0;
            for (int k = 0; k < LINKS; k++)
                epoch_start[k] <= '0;
        end else begin
            for (int k = 0; k < LINKS; k++) begin
                if (!epoch_loaded[k]) begin
                    epoch_loaded[k] <= 1'b1;
                    epoch_start[k]  <= epoch_in[k];
                end else if (epoch_in[k] != epoch_start[k]) begin
                    bump_seen[k] <= 1'b1;
                end
            end
        end
    end

    // Link epochs go through a flop, so a header's epoch check can be registered
    // against the value the flop is about to hold.
    logic [7:0] epoch_of  [LINKS];
    logic       new_epoch [LINKS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < LINKS; k++) begin
                epoch_of[k]  <= '0;
                new_epoch[k] <= 1'b0;
            end
        end else begin
            for (int k = 0; k < LINKS; k++) begin
                epoch_of[k]  <= epoch_in[k];
                new_epoch[k] <= epoch_in[k] != epoch_of[k];
            end
        end
    end

    // Each link's beats are registered on entry and wait in a FIFO whose free entries the
    // link side counts. The FIFO feeds a head register with a spare behind it.
    logic [63:0] head_data  [LINKS];
    logic [3:0]  head_bytes [LINKS];
    logic        head_first [LINKS];
    logic        head_last  [LINKS];
    logic        head_valid [LINKS];
    logic        head_pop   [LINKS];

    for (genvar k = 0; k < LINKS; k++) begin : g_skid
        logic [63:0] spare_data;
        logic [3:0]  spare_bytes;
        logic        spare_first;
        logic        spare_last;
        logic        spare_valid;
        logic        push;
        logic        queued;
        logic [63:0] queued_data;
        logic [3:0]  queued_bytes;
        logic        queued_first;
        logic        queued_last;

        credit_fifo #(.WIDTH(70), .DEPTH_LOG2(4)) frames (
            .clk       (clk),
            .rst       (rst),
            .in_valid  (fr_valid[k]),
            .in_data   ({fr_data[64*k +: 64], fr_bytes[4*k +: 4], fr_first[k], fr_last[k]}),
            .credit    (fr_credit[k]),
            .out_valid (queued),
            .out_ready (~spare_valid),
            .out_data  ({queued_data, queued_bytes, queued_first, queued_last})
        );

        assign push = queued & ~spare_valid;

        always_ff @(posedge clk) begin
            if (head_pop[k] && spare_valid) begin
                head_data[k]  <= spare_data;
                head_bytes[k] <= spare_bytes;
                head_first[k] <= spare_first;
                head_last[k]  <= spare_last;
            end else if (push && (head_pop[k] || !head_valid[k])) begin
                head_data[k]  <= queued_data;
                head_bytes[k] <= queued_bytes;
                head_first[k] <= queued_first;
                head_last[k]  <= queued_last;
            end
            if (push && head_valid[k] && !head_pop[k]) begin
                spare_data  <= queued_data;
                spare_bytes <= queued_bytes;
                spare_first <= queued_first;
                spare_last  <= queued_last;
            end
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                head_valid[k] <= 1'b0;
                spare_valid   <= 1'b0;
            end else begin
                if (head_pop[k])
                    head_valid[k] <= spare_valid | push;
                else if (push)
                    head_valid[k] <= 1'b1;
                if (head_pop[k])
                    spare_valid <= 1'b0;
                else if (push && head_valid[k])
                    spare_valid <= 1'b1;
            end
        end
    end

    // lane reports and credit returns, registered on entry
    logic [LANES-1:0] report_ended;
    logic [LANES-1:0] report_release;
    logic [23:0]      report_status;
    logic [63:0]      report_code;
    logic [LANES-1:0] report_eot;
    logic [7:0]       return_valid;
    logic [7:0]       return_link;
    logic [31:0]      return_units;
    logic [63:0]      return_epoch;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            report_ended   <= '0;
            report_release <= '0;
            report_eot     <= '0;
            return_valid   <= '0;
        end else begin
            report_ended   <= lane_ended;
            report_release <= lane_release;
            report_eot     <= lane_eot_done;
            return_valid   <= cr_valid;
        end
    end

    always_ff @(posedge clk) begin
        report_status <= lane_status;
        report_code   <= lane_code;
        return_link   <= cr_link;
        return_units  <= cr_units;
        return_epoch  <= cr_epoch;
    end

    // lane table
    logic [LANES-1:0] own_valid;
    logic [LANES-1:0] own_link;
    logic [1:0]       own_port    [LANES];
    logic [LANES-1:0] own_stale;
    logic [LANES-1:0] own_open;
    logic [LANES-1:0] own_ended;
    logic [LANES-1:0] own_aborted;
    logic [LANES-1:0] own_down;
    logic [LANES-1:0] eot_written;
    logic [LANES-1:0] eot_gone;
    logic [LANES-1:0] eot_pending;
    logic [LANES-1:0] rel_pending;
    logic [2:0]       rel_status  [LANES];
    logic [4:0]       rel_cause   [LANES];

    // Per-link frame state. Payload beats of a frame go straight from the head to the
    // lane in route (data) or configure (descriptor), both one-hot and cleared with
    // the last beat. count is the descriptor word index of an OPEN and the charge of
    // a routed DATA frame.
    logic [LANES-1:0] route       [LINKS];
    logic [LANES-1:0] configure   [LINKS];
    logic             opening     [LINKS];
    logic [5:0]       count       [LINKS];
    logic [2:0]       frame_lane  [LINKS];
    logic [15:0]      frame_tag   [LINKS];
    logic [7:0]       frame_epoch [LINKS];
    logic             desc_ok     [LINKS];
    logic             desc_columnar [LINKS];
    logic             check_bytes [LINKS];
    logic             check_head  [LINKS];
    logic             check_column [LINKS];

    // The header checks are registered, so a header leaves the head only after it has
    // been there for a cycle. The table may change under owner_ok only by a
    // reservation or a release, and both clear own_open, which is read directly.
    // Each link keeps the tag and epoch of the tasks it reserved in a small RAM with
    // a second copy for the release reports.
    logic             fresh     [LINKS];
    logic [LANES-1:0] hdr_hot   [LINKS];
    logic             owner_ok  [LINKS];
    logic             len_zero  [LINKS];
    logic             len_desc  [LINKS];
    logic             is_data   [LINKS];
    logic             is_end    [LINKS];
    logic             is_open   [LINKS];
    logic             is_claim  [LINKS];
    logic [3:0]       charge    [LINKS];
    logic             claim_same;
    logic [23:0]      owned_release [LINKS];
    logic [2:0]       grant_lane;
    logic [2:0]       rel_lane;
    logic             reserve   [LINKS];

    for (genvar k = 0; k < LINKS; k++) begin : g_check
        logic [2:0]  lane;
        logic [9:0]  length;

        logic [23:0] owned      [LANES];
        logic [23:0] owned_copy [LANES];

        assign lane   = head_data[k][6:4];
        assign length = head_data[k][17:8];

        always_ff @(posedge clk) begin
            if (reserve[k]) begin
                owned[lane]      <= {head_data[k][31:24], head_data[k][63:48]};
                owned_copy[lane] <= {head_data[k][31:24], head_data[k][63:48]};
            end
        end

        assign owned_release[k] = owned_copy[rel_lane];

        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                fresh[k] <= 1'b0;
            else
                fresh[k] <= head_valid[k] & ~head_pop[k];
        end

        always_ff @(posedge clk) begin
            hdr_hot[k]  <= LANES'(1) << lane;
            owner_ok[k] <= own_link[lane] == 1'(k) && owned[lane] == {head_data[k][31:24], head_data[k][63:48]};
            len_zero[k] <= length == 10'd0;
            len_desc[k] <= length == DESC_BYTES;
            is_data[k]  <= head_data[k][3:0] == TYPE_DATA;
            is_end[k]   <= head_data[k][3:0] == TYPE_END;
            is_open[k]  <= head_data[k][3:0] == TYPE_OPEN && head_data[k][31:24] == epoch_in[k] && bump_seen[k];
            is_claim[k] <= head_data[k][3:0] == TYPE_OPEN && head_data[k][31:24] == epoch_in[k] && bump_seen[k]
                           && length == DESC_BYTES;
            charge[k]   <= (length == 10'd0) ? 4'd1 : length[9:6] + 4'(length[5:0] != 6'd0);
        end
    end

    // Link 0 holds an OPEN that it can take for the lane of link 1's header. The owner
    // check of link 0 is left out, because the lane is then link 1's lane as well, which
    // its own check already finds owned.
    always_ff @(posedge clk)
        claim_same <= head_data[0][6:4] == head_data[1][6:4] && head_data[0][3:0] == TYPE_OPEN
                      && head_data[0][31:24] == epoch_in[0] && bump_seen[0]
                      && head_data[0][17:8] == DESC_BYTES;

    // descriptor checks of one 64-bit descriptor word
    // The checks are split in two. The word's own flags are registered with the word
    // class of its index, and they are combined with the class and with the format a
    // cycle later. The limits are tested bit by bit, because Yosys maps a comparison with
    // a constant to a carry chain, which takes several times the cells.
    typedef struct packed {
        logic head_bad;
        logic column_bad;
        logic kind_numeric;
        logic kind_text;
    } word_flags_t;

    function automatic word_flags_t desc_word_flags(input logic [40:0] word);
        word_flags_t flags;
        logic [7:0]  op;
        logic [7:0]  kind;
        logic [7:0]  scale;
        logic        op_above_6;
        logic        kind_above_6;
        op     = word[15:8];
        kind   = word[23:16];
        scale  = word[31:24];

        op_above_6   = |op[7:3] || &op[2:0];
        kind_above_6 = |kind[7:3] || &kind[2:0];

        // separator, terminator and quote matter only for text
        flags.head_bad = |word[7:1] || |word[15:10]
                         || (word[7:0] == 8'd0 && (word[23:16] == word[31:24]
                             || (word[40] && (word[39:32] == word[23:16] || word[39:32] == word[31:24]))));
        // column above 63
        flags.column_bad = |word[7:6] || op_above_6 || kind_above_6
                           || (kind == 8'd1 && |scale[7:4])
                           || (kind == 8'd0 && (|scale[7:6] || (scale[5] && |scale[4:0])));
        // kinds 3 to 6
        flags.kind_numeric = kind[7:3] == 5'd0 && (kind[2] ? ~&kind[1:0] : &kind[1:0]);
        flags.kind_text    = kind == 8'd1 || kind == 8'd2;
        return flags;
    endfunction

    word_flags_t check_flags [LINKS];

    // return paths
    logic       drop_valid [LINKS];
    logic [2:0] drop_lane  [LINKS];
    logic [3:0] drop_units [LINKS];
    logic [7:0] drop_epoch [LINKS];
    logic       drop_busy  [LINKS];

    logic        view_we    [LINKS];
    logic [2:0]  view_lane  [LINKS];
    logic [15:0] view_tag   [LINKS];
    logic [2:0]  view_state [LINKS];
    logic [4:0]  view_cause [LINKS];
    logic [7:0]  view_epoch [LINKS];

    for (genvar k = 0; k < LINKS; k++) begin : g_ret
        task_ret #(.LINK(1'(k))) ret (
            .clk        (clk),
            .rst        (rst),
            .epoch      (epoch_of[k]),
            .epoch_next (epoch_in[k]),
            .new_epoch  (new_epoch[k]),
            .link_lost  (link_lost[k]),
            .cr_valid   (return_valid),
            .cr_link    (return_link),
            .cr_units   (return_units),
            .cr_epoch   (return_epoch),
            .drop_valid (drop_valid[k]),
            .drop_lane  (drop_lane[k]),
            .drop_units (drop_units[k]),
            .drop_epoch (drop_epoch[k]),
            .drop_busy  (drop_busy[k]),
            .view_we    (view_we[k]),
            .view_lane  (view_lane[k]),
            .view_tag   (view_tag[k]),
            .view_state (view_state[k]),
            .view_cause (view_cause[k]),
            .view_epoch (view_epoch[k]),
            .rq_valid   (rq_valid[k]),
            .rq_ready   (rq_ready[k]),
            .rq_kind    (rq_kind[k]),
            .rq_lane    (rq_lane[3*k +: 3]),
            .rq_units   (rq_units[4*k +: 4]),
            .rq_tag     (rq_tag[16*k +: 16]),
            .rq_state   (rq_state[3*k +: 3]),
            .rq_cause   (rq_cause[5*k +: 5]),
            .rq_epoch   (rq_epoch[8*k +: 8])
        );
    end

    // Decisions read the table as it stood at the start of the cycle. The only
    // same-cycle interaction between the links is two OPENs for one free lane, in
    // which link 0 takes the lane and link 1 is refused.
    logic [LANES-1:0] lane_clean;
    logic [LANES-1:0] inject;
    logic             header_pop [LINKS];
    logic             end_task   [LINKS];
    logic             take_data  [LINKS];
    logic             beat_pop   [LINKS];
    logic             cfg_pop    [LINKS];
    logic             open_done  [LINKS];
    logic             open_ok    [LINKS];
    logic             discard    [LINKS];

    // State events are registered on their way to the views. Lane, tag and epoch are
    // those of the frame, which stay in frame_* until the next header.
    logic        st_valid   [LINKS];
    logic        st_open    [LINKS];
    logic        st_invalid [LINKS];

    assign lane_clean = own_valid & own_open & ~own_ended & ~own_aborted & ~eot_written & ~eot_pending;

    for (genvar k = 0; k < LINKS; k++) begin : g_decide
        logic       accepting;
        logic       lane_free;
        logic       word_ok;
        logic       refuse;

        assign header_pop[k] = head_valid[k] & head_first[k] & fresh[k] & ~drop_busy[k];
        assign beat_pop[k]   = head_valid[k] & ~head_first[k];
        assign head_pop[k]   = header_pop[k] | beat_pop[k];
        assign cfg_pop[k]    = head_valid[k] & ~head_first[k] & opening[k];

        assign accepting = |(hdr_hot[k] & lane_clean) & owner_ok[k];
        assign lane_free = ~|(hdr_hot[k] & own_valid) & ~(k == 1 && header_pop[0] && claim_same);

        assign take_data[k] = header_pop[k] && is_data[k] && accepting && !len_zero[k];
        assign end_task[k]  = header_pop[k] && is_end[k] && accepting;
        assign reserve[k]   = header_pop[k] && is_claim[k] && lane_free;
        // an OPEN of an older epoch is stale and dropped silently
        assign refuse       = header_pop[k] && is_open[k] && !(lane_free && len_desc[k]);

        assign drop_valid[k] = header_pop[k] && is_data[k] && !take_data[k];
        assign drop_lane[k]  = head_data[k][6:4];
        assign drop_units[k] = charge[k];
        assign drop_epoch[k] = head_data[k][31:24];

        // an empty DATA frame for a lane that accepts it is not a discard
        assign discard[k] = header_pop[k] && is_data[k] && !accepting;

        // The word popped last is still in the check registers and is counted here.
        // desc_columnar is loaded with word 0, before any column word is checked.
        assign word_ok = check_bytes[k]
                         & ~(check_head[k] & check_flags[k].head_bad)
                         & ~(check_column[k] & (check_flags[k].column_bad
                                                | (~desc_columnar[k] & check_flags[k].kind_numeric)
                                                | (desc_columnar[k] & check_flags[k].kind_text)));

        // the last descriptor word holds no checked field
        assign open_done[k] = cfg_pop[k] & head_last[k];
        assign open_ok[k]   = desc_ok[k] & word_ok & (head_bytes[k] == 4'd8) & (count[k] == DESC_LAST);

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                route[k]         <= '0;
                configure[k]     <= '0;
                opening[k]       <= 1'b0;
                count[k]         <= '0;
                desc_ok[k]       <= 1'b0;
                desc_columnar[k] <= 1'b0;
                check_bytes[k]   <= 1'b1;
                check_head[k]    <= 1'b0;
                check_column[k]  <= 1'b0;
                st_valid[k]      <= 1'b0;
            end else begin
                if (take_data[k]) begin
                    route[k]   <= hdr_hot[k];
                    count[k]   <= 6'(charge[k]);
                end
                if (reserve[k]) begin
                    configure[k]    <= hdr_hot[k];
                    opening[k]      <= 1'b1;
                    count[k]        <= '0;
                    desc_ok[k]      <= 1'b1;
                    check_bytes[k]  <= 1'b1;
                    check_head[k]   <= 1'b0;
                    check_column[k] <= 1'b0;
                end
                if (cfg_pop[k]) begin
                    count[k]        <= count[k] + 6'd1;
                    desc_ok[k]      <= desc_ok[k] & word_ok;
                    check_bytes[k]  <= head_bytes[k] == 4'd8;
                    check_head[k]   <= count[k] == 6'd0;
                    check_column[k] <= count[k] == 6'd8 || count[k] == 6'd14 || count[k] == 6'd20
                                       || count[k] == 6'd26 || count[k] == 6'd32 || count[k] == 6'd38
                                       || count[k] == 6'd44 || count[k] == 6'd50;
                    if (count[k] == 6'd0)
                        desc_columnar[k] <= head_data[k][7:0] != 8'd0;
                end
                if (beat_pop[k] && head_last[k]) begin
                    route[k]     <= '0;
                    configure[k] <= '0;
                    opening[k]   <= 1'b0;
                end
                st_valid[k] <= refuse | open_done[k];
            end
        end

        always_ff @(posedge clk) begin
            if (cfg_pop[k])
                check_flags[k] <= desc_word_flags(head_data[k][40:0]);
            if (header_pop[k]) begin
                frame_lane[k]  <= head_data[k][6:4];
                frame_tag[k]   <= head_data[k][63:48];
                frame_epoch[k] <= head_data[k][31:24];
            end
            st_open[k]    <= open_done[k] & open_ok[k];
            st_invalid[k] <= open_done[k] ? ~open_ok[k] : lane_free;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            frame_discard <= '0;
        else
            for (int k = 0; k < LINKS; k++)
                frame_discard[k] <= discard[k];
    end

    // A release is granted to one lane at a time and waits in a register for a cycle
    // in which its link's view is not written by a state event. Tag and epoch are read
    // from the owner's RAM when the view is written. The owner cannot reserve the lane
    // again before that, because a link takes no header in the cycle after a state
    // event.
    logic [LANES-1:0] rel_ready;
    logic [LANES-1:0] grant;
    logic             rel_held;
    logic             rel_write;
    logic             rel_link;
    logic [2:0]       rel_state;
    logic [4:0]       rel_code;

    // A lane is released only once its end marker has left the lane buffer, so the next
    // owner, which may be the other link with credits of its own, finds it empty.
    assign rel_ready = rel_pending & ~eot_pending & eot_gone;
    assign rel_write = rel_held & ~st_valid[rel_link];

    always_comb begin
        grant      = '0;
        grant_lane = '0;
        for (int l = LANES - 1; l >= 0; l--) begin
            if (rel_ready[l]) begin
                grant      = LANES'(1) << l;
                grant_lane = 3'(l);
            end
        end
        if (rel_held && !rel_write)
            grant = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rel_held <= 1'b0;
        else
            rel_held <= (|grant) | (rel_held & ~rel_write);
    end

    // the grant is one-hot, so the granted lane's entries need no index
    always_ff @(posedge clk) begin
        if (|grant) begin
            rel_link  <= |(grant & own_link);
            rel_lane  <= grant_lane;
            rel_state <= '0;
            rel_code  <= '0;
            for (int l = 0; l < LANES; l++) begin
                if (grant[l]) begin
                    rel_state <= rel_status[l];
                    rel_code  <= rel_cause[l];
                end
            end
        end
    end

    for (genvar k = 0; k < LINKS; k++) begin : g_view
        assign view_we[k]    = st_valid[k] | (rel_write & (rel_link == 1'(k)));
        assign view_lane[k]  = st_valid[k] ? frame_lane[k]  : rel_lane;
        assign view_tag[k]   = st_valid[k] ? frame_tag[k]   : owned_release[k][15:0];
        assign view_epoch[k] = st_valid[k] ? frame_epoch[k] : owned_release[k][23:16];
        assign view_state[k] = !st_valid[k] ? rel_state : st_open[k] ? STATE_OPEN : STATE_REFUSED;
        assign view_cause[k] = !st_valid[k] ? rel_code : st_invalid[k] ? CAUSE_INVALID : 5'd0;
    end

    // An EOT is owed once after an END, a lane end or an abort. It is written when
    // no frame of the owner is moving into the lane.
    assign inject = eot_pending & ~route[0] & ~route[1];

    // table next state
    logic [LANES-1:0] abort_ev;
    logic [7:0]       abort_ev_code [LANES];
    logic [LANES-1:0] owe;
    logic [LANES-1:0] wrote;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            owe[l] = (report_ended[l] && own_valid[l] && own_open[l] && !own_ended[l]) || abort_ev[l];
            for (int k = 0; k < LINKS; k++)
                if (end_task[k] && hdr_hot[k][l])
                    owe[l] = 1'b1;
        end
    end

    assign wrote = inject;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            own_valid   <= '0;
            own_link    <= '0;
            own_stale   <= '0;
            own_open    <= '0;
            own_ended   <= '0;
            own_aborted <= '0;
            own_down    <= '0;
            eot_written <= '0;
            eot_gone    <= '0;
            eot_pending <= '0;
            rel_pending <= '0;
            for (int l = 0; l < LANES; l++) begin
                own_port[l]   <= '0;
                rel_status[l] <= '0;
                rel_cause[l]  <= '0;
            end
        end else begin
            eot_pending <= (eot_pending | (owe & ~eot_written)) & ~wrote & ~grant;
            for (int l = 0; l < LANES; l++) begin
                if (new_epoch[own_link[l]])
                    own_stale[l] <= 1'b1;
                for (int k = 0; k < LINKS; k++) begin
                    if (reserve[k] && hdr_hot[k][l]) begin
                        own_valid[l]   <= 1'b1;
                        own_link[l]    <= 1'(k);
                        own_stale[l]   <= 1'b0;
                        own_open[l]    <= 1'b0;
                        own_ended[l]   <= 1'b0;
                        own_aborted[l] <= 1'b0;
                        own_down[l]    <= 1'b0;
                        eot_written[l] <= 1'b0;
                        eot_gone[l]    <= 1'b0;
                    end
                    if (cfg_pop[k] && configure[k][l] && count[k] == 6'd0)
                        own_port[l] <= head_data[k][9:8];
                    if (open_done[k] && configure[k][l]) begin
                        if (open_ok[k])
                            own_open[l] <= 1'b1;
                        else
                            own_valid[l] <= 1'b0;
                    end
                end

                if (report_ended[l] && own_valid[l] && own_open[l])
                    own_ended[l] <= 1'b1;
                if (abort_ev[l])
                    own_aborted[l] <= 1'b1;
                if (abort_ev[l] && abort_ev_code[l] == CODE_PORT_DOWN)
                    own_down[l] <= 1'b1;
                if (wrote[l])
                    eot_written[l] <= 1'b1;
                if (report_eot[l])
                    eot_gone[l] <= 1'b1;

                if (report_release[l] && own_valid[l] && own_open[l]) begin
                    rel_pending[l] <= 1'b1;
                    rel_status[l]  <= report_status[3*l +: 3];
                    rel_cause[l]   <= report_code[8*l +: 5];
                end
                if (grant[l]) begin
                    rel_pending[l] <= 1'b0;
                    own_valid[l]   <= 1'b0;
                    own_open[l]    <= 1'b0;
                    own_ended[l]   <= 1'b0;
                    own_aborted[l] <= 1'b0;
                    own_down[l]    <= 1'b0;
                    eot_written[l] <= 1'b0;
                    eot_gone[l]    <= 1'b0;
                end
            end
        end
    end

    // faults of each lane's owner link and port, registered on entry
    // They come from the link monitors and the ports across the card, so an abort is
    // decided one cycle after the fault arrives. The owner and port of a lane are taken
    // a cycle late, which is safe because a lane opens at least 55 cycles after both
    // are set.
    logic [LANES-1:0] lane_lost;
    logic [LANES-1:0] lane_down;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            lane_lost <= '0;
            lane_down <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_lost[l] <= link_lost[own_link[l]];
                lane_down[l] <= port_down[own_port[l]];
            end
        end
    end

`ifndef SYNTHESIS
    // The fault flags take a lane's owner link and port of the cycle before, so no lane
    // may be open in the cycle after either of them changed.
    logic [LANES-1:0] link_before;
    logic [1:0]       port_before [LANES];

    always_ff @(posedge clk) begin
        link_before <= own_link;
        for (int l = 0; l < LANES; l++) begin
            port_before[l] <= own_port[l];
            if (own_valid[l] && own_open[l]
                && (own_link[l] != link_before[l] || own_port[l] != port_before[l]))
                $fatal(1, "task_mgr %m: lane %0d open in the cycle after its owner or port changed", l);
        end
    end
`endif

    // Aborts on link loss, a new epoch of the owner's link, or the task's port down. A
    // lane that a link loss aborted still takes the port-down abort, because it may keep
    // closed datagrams for the port, which a down port drops. The lane then flushes them.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic held;
            held             = own_valid[l] & own_open[l] & ~rel_pending[l];
            abort_ev[l]      = 1'b0;
            abort_ev_code[l] = CODE_LINK_LOST;
            if (held && !own_aborted[l] && (lane_lost[l] || own_stale[l] || new_epoch[own_link[l]])) begin
                abort_ev[l] = 1'b1;
            end else if (held && !own_down[l] && lane_down[l]) begin
                abort_ev[l]      = 1'b1;
                abort_ev_code[l] = CODE_PORT_DOWN;
            end
        end
    end

    // One open_tag serves every lane, valid with task_open. When both links open a task
    // in the same cycle, the open of link 1 is announced a cycle later, while its
    // frame_tag still holds.
    logic             opened [LINKS];
    logic             open_late;
    logic [LANES-1:0] late_lane;
    logic [15:0]      open_tag;

    assign opened[0] = open_done[0] & open_ok[0];
    assign opened[1] = open_done[1] & open_ok[1];

    always_ff @(posedge clk) begin
        if (opened[1])
            late_lane <= configure[1];
        if (opened[0])
            open_tag <= frame_tag[0];
        else if (opened[1] || open_late)
            open_tag <= frame_tag[1];
    end

    // task control, registered
    logic [LANES-1:0] task_abort;
    logic [7:0]       abort_code [LANES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            open_late  <= 1'b0;
            task_open  <= '0;
            task_abort <= '0;
            for (int l = 0; l < LANES; l++)
                abort_code[l] <= '0;
        end else begin
            open_late <= opened[0] & opened[1];
            task_open <= (opened[0] ? configure[0] : '0) | ((opened[1] && !opened[0]) ? configure[1] : '0)
                         | (open_late ? late_lane : '0);
            for (int l = 0; l < LANES; l++) begin
                task_abort[l] <= abort_ev[l];
                if (abort_ev[l])
                    abort_code[l] <= abort_ev_code[l];
            end
        end
    end

    // lane status for management
    // A lane reads as owned from the cycle in which its tag reaches ln_tag, so the owned bit
    // and the tag change together, also for an open that link 1 announces a cycle late.
    // Owner link, port and tag are loaded with the open and kept after the release, so they
    // cost no logic in front of their flops.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            lane_owned      <= '0;
            lane_owner_link <= '0;
            lane_task_ended <= '0;
            lane_port       <= '0;
            lane_owner_tag  <= '0;
            task_error      <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_owned[l]      <= own_valid[l] & own_open[l] & (lane_owned[l] | task_open[l]);
                lane_task_ended[l] <= own_valid[l] & own_open[l] & lane_owned[l] & (own_ended[l] | own_aborted[l]);
                if (task_open[l]) begin
                    lane_owner_link[l]         <= own_link[l];
                    lane_port[2*l +: 2]        <= own_port[l];
                    lane_owner_tag[16*l +: 16] <= open_tag;
                end

                task_error[l] <= report_ended[l] & own_valid[l] & own_open[l]
                                 & (report_status[3*l +: 3] == STATE_ERROR);
            end
        end
    end

    // A lane is written only by its owner's link, so each lane picks one of the two
    // heads by own_link. The loader takes the two heads and the choice, not the eight
    // copies.
    assign cfg_head = {head_data[1], head_data[0]};
    assign cfg_link = own_link;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            cfg_we[l]          = (head_valid[0] & configure[0][l]) | (head_valid[1] & configure[1][l]);
            cfg_addr[6*l +: 6] = count[own_link[l]];
        end
    end

    // Lane beats. Words, descriptor words, the end marker, task open and abort leave in
    // one registered beat per lane and cycle, so every stage on the way to the lane keeps
    // their order. Open and abort are the registered pulses above, a cycle behind the
    // words that led to them, as the lane has always seen them.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ln_valid <= '0;
            ln_open  <= '0;
            ln_abort <= '0;
        end else begin
            for (int l = 0; l < LANES; l++)
                ln_valid[l] <= (beat_pop[0] & (route[0][l] | configure[0][l]))
                               | (beat_pop[1] & (route[1][l] | configure[1][l])) | inject[l];
            ln_open  <= task_open;
            ln_abort <= task_abort;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            logic sel;
            sel = own_link[l];

            ln_cfg[l]              <= configure[0][l] | configure[1][l];
            ln_eot[l]              <= inject[l];
            ln_data[64*l +: 64]    <= head_data[sel];
            ln_bytes[4*l +: 4]     <= inject[l] ? 4'd0 : head_bytes[sel];
            ln_addr[6*l +: 6]      <= count[sel];
            ln_link[l]             <= sel;
            ln_units[4*l +: 4]     <= count[sel][3:0];
            ln_frame_last[l]       <= ~inject[l] & head_last[sel];
            ln_epoch[8*l +: 8]     <= frame_epoch[sel];
            if (task_open[l])
                ln_tag[16*l +: 16] <= open_tag;
            if (task_abort[l])
                ln_code[8*l +: 8]  <= abort_code[l];
        end
    end

endmodule
