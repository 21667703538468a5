module task_ret #(
    parameter bit LINK = 1'b0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  epoch,
    input  logic [7:0]  epoch_next,
    input  logic        new_epoch,
    input  logic        link_lost,

    // credit returns of the lane buffers, lane l in slice l
    input  logic [7:0]  cr_valid,
    input  logic [7:0]  cr_link,
    input  logic [31:0] cr_units,
    input  logic [63:0] cr_epoch,

    // charge of a DATA frame the distributor dropped
    input  logic        drop_valid,
    input  logic [2:0]  drop_lane,
    input  logic [3:0]  drop_units,
    input  logic [7:0]  drop_epoch,
    output logic        drop_busy,

    // lane state as this link sees it
    input  logic        view_we,
    input  logic [2:0]  view_lane,
    input  logic [15:0] view_tag,
    input  logic [2:0]  view_state,
    input  logic [4:0]  view_cause,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  view_epoch,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        rq_valid,
    input  logic        rq_ready,
    output logic        rq_kind,
    output logic [2:0]  rq_lane,
    output logic [3:0]  rq_units,
    output logic [15:0] rq_tag,
    output logic [2:0]  rq_state,
    output logic [4:0]  rq_cause,
    output logic [7:0]  rq_epoch
);

    localparam int LANES = 8;

    // Lane credits are checked against the epoch the link will have in the next cycle,
    // so what is added in the cycle of new_epoch already belongs to the new epoch.
    // Drops and views are checked against the present epoch, and what is taken in the
    // cycle of new_epoch wins over the clear.
    logic [LANES-1:0] add_valid;
    logic [3:0]       add_units [LANES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            add_valid <= '0;
        end else begin
            for (int l = 0; l < LANES; l++)
                add_valid[l] <= cr_valid[l] && cr_link[l] == LINK && cr_epoch[8*l +: 8] == epoch_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++)
            add_units[l] <= cr_units[4*l +: 4];
    end

    // A dropped frame's charge is registered on entry with its epoch check and its lane
    // one-hot, so the distributor's decision ends at a single flop. It is added in the
    // next cycle, as the held charge always was, unless its lane has a lane credit to
    // add then. In that case it is held until the lane has none, so each counter takes
    // one addend. The distributor takes no header while a charge is registered or held.
    logic             drop_request;
    logic [LANES-1:0] drop_hot;
    logic             drop_match;
    logic [3:0]       drop_request_units;
    logic [LANES-1:0] drop_charge;
    logic             drop_wait;
    logic             held;
    logic [LANES-1:0] held_hot;
    logic [3:0]       held_units;
    logic [3:0]       charge_units;
    logic             held_apply;

    assign drop_charge  = drop_hot & {LANES{drop_request & drop_match}};
    assign drop_wait    = |(drop_charge & add_valid) & ~new_epoch;
    assign held_apply   = |(held_hot & ~add_valid) & ~new_epoch;
    assign charge_units = held ? held_units : drop_request_units;
    assign drop_busy    = held | drop_request;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            drop_request <= 1'b0;
        else
            drop_request <= drop_valid;
    end

    always_ff @(posedge clk) begin
        drop_hot           <= LANES'(1) << drop_lane;
        drop_match         <= drop_epoch == epoch;
        drop_request_units <= drop_units;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            held     <= 1'b0;
            held_hot <= '0;
        end else if (drop_wait) begin
            held     <= 1'b1;
            held_hot <= drop_charge;
        end else if (new_epoch || held_apply) begin
            held     <= 1'b0;
            held_hot <= '0;
        end
    end

    always_ff @(posedge clk)
        if (drop_wait)
            held_units <= drop_request_units;

    // lane views, written by the task manager, read by the scanner
    logic [23:0]      view [LANES];
    logic             view_write;
    logic [LANES-1:0] dirty;
    logic [LANES-1:0] written;
    logic             lost_before;
    logic             resend;

    // lane states outlive a link-loss epoch, so the controller sees its aborted task released
    assign view_write = view_we;

    always_ff @(posedge clk) begin
        if (view_write)
            view[view_lane] <= {view_cause, view_state, view_tag};
    end

    // A link reset empties the return queue and the link's own request register, so a
    // state loaded shortly before it can vanish. Every lane written since the core reset
    // is sent again when the link stops being lost, which follows every link reset.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            lost_before <= 1'b0;
        else
            lost_before <= link_lost;
    end

    assign resend = lost_before & ~link_lost;

    // Pending units per lane. The credit window bounds them to 64, so 7 bits are
    // enough.
    logic [6:0]       pending      [LANES];
    logic [3:0]       pending_low  [LANES];
    logic [2:0]       pending_high [LANES];
    logic [LANES-1:0] wanted;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            pending[l] = {pending_high[l], pending_low[l]};
            wanted[l]  = dirty[l] | (pending[l] != 7'd0);
        end
    end

    // The scan looks at one lane per cycle and holds what it found until it is loaded.
    // The lane cannot come up again before its load has taken effect, and what it has
    // to report can only grow in between.
    logic             found;
    logic [2:0]       found_lane;
    logic             found_state;
    logic [LANES-1:0] found_credit;
    logic [2:0]       scan_lane;
    logic             load;

    // A message is loaded whenever the spare behind the output register is free, so the
    // link's ready reaches only the output registers and not the unit counters. A credit
    // message carries the view fields of the message before it, as it always has.
    logic        spare_valid;
    logic        spare_kind;
    logic [2:0]  spare_lane;
    logic [3:0]  spare_units;
    logic [15:0] spare_tag;
    logic [2:0]  spare_state;
    logic [4:0]  spare_cause;
    logic [7:0]  spare_epoch;
    logic [3:0]  message_units;

    assign load          = found & ~spare_valid & ~new_epoch;
    assign message_units = (pending[found_lane][6:3] != 4'd0) ? 4'd8 : {1'b0, pending[found_lane][2:0]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            found        <= 1'b0;
            found_lane   <= '0;
            found_state  <= 1'b0;
            found_credit <= '0;
            scan_lane    <= '0;
            rq_valid     <= 1'b0;
            rq_kind      <= 1'b0;
            rq_lane      <= '0;
            rq_units     <= '0;
            rq_tag       <= '0;
            rq_state     <= '0;
            rq_cause     <= '0;
            rq_epoch     <= '0;
            spare_valid  <= 1'b0;
            spare_kind   <= 1'b0;
            spare_lane   <= '0;
            spare_units  <= '0;
            spare_tag    <= '0;
            spare_state  <= '0;
            spare_cause  <= '0;
            spare_epoch  <= '0;
        end else begin
            if (new_epoch) begin
                found        <= 1'b0;
                found_credit <= '0;
            end else if (!found || load) begin
                found       <= wanted[scan_lane];
                found_lane  <= scan_lane;
                found_state <= dirty[scan_lane];
                scan_lane   <= scan_lane + 3'd1;
                for (int l = 0; l < LANES; l++)
                    found_credit[l] <= wanted[scan_lane] && !dirty[scan_lane] && scan_lane == 3'(l);
            end

            if (rq_valid && rq_ready && spare_valid) begin
                rq_kind     <= spare_kind;
                rq_lane     <= spare_lane;
                rq_units    <= spare_units;
                rq_tag      <= spare_tag;
                rq_state    <= spare_state;
                rq_cause    <= spare_cause;
                rq_epoch    <= spare_epoch;
                spare_valid <= 1'b0;
            end else if (load && (!rq_valid || rq_ready)) begin
                rq_valid <= 1'b1;
                rq_kind  <= found_state;
                rq_lane  <= found_lane;
                rq_units <= message_units;
                if (found_state)
                    {rq_cause, rq_state, rq_tag} <= view[found_lane];
                rq_epoch <= epoch;
            end else if (load) begin
                spare_valid <= 1'b1;
                spare_kind  <= found_state;
                spare_lane  <= found_lane;
                spare_units <= message_units;
                if (found_state)
                    {spare_cause, spare_state, spare_tag} <= view[found_lane];
                else
                    {spare_cause, spare_state, spare_tag} <= {rq_cause, rq_state, rq_tag};
                spare_epoch <= epoch;
            end else if (rq_ready) begin
                rq_valid <= 1'b0;
            end
        end
    end

    // counters and dirty flags
    logic [6:0] pending_next [LANES];

    // A message takes eight units, or all that is left below eight. Taking eight is folded
    // into the addend as minus eight, so each counter has one adder and no decrementer.
    // found_credit is the found lane, one-hot, when it owes a credit message.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic       sent;
            logic       take_eight;
            logic       take_rest;
            logic [6:0] left;
            logic [3:0] add;
            logic [6:0] addend;

            sent       = found_credit[l] && !spare_valid && !new_epoch;
            take_eight = sent && pending[l][6:3] != 4'd0;
            take_rest  = sent && pending[l][6:3] == 4'd0;

            if (take_rest)
                left = {pending[l][6:3], 3'd0};
            else
                left = pending[l];
            if (new_epoch)
                left[3:0] = '0;

            if (add_valid[l])
                add = add_units[l];
            else if ((held_hot[l] || drop_charge[l]) && !new_epoch)
                add = charge_units;
            else
                add = '0;

            addend = {{3{take_eight & ~add[3]}}, add[3] ^ take_eight, add[2:0]};

            pending_next[l] = left + addend;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int l = 0; l < LANES; l++) begin
                pending_low[l] <= '0;
                dirty[l]       <= 1'b0;
                written[l]     <= 1'b0;
            end
        end else begin
            for (int l = 0; l < LANES; l++) begin
                pending_low[l] <= pending_next[l][3:0];
                if (load && found_state && found_lane == 3'(l))
                    dirty[l] <= 1'b0;
                if ((view_write && view_lane == 3'(l)) || (resend && written[l]))
                    dirty[l] <= 1'b1;
                if (view_write && view_lane == 3'(l))
                    written[l] <= 1'b1;
            end
        end
    end

    // A new epoch leaves at most one addend of four bits, so the upper three bits of a
    // counter take new_epoch as a synchronous clear instead of a mask ahead of the adder.
    // The core reset reaches them through a flop that it sets, which is still set in the
    // first cycle after the release, when every counter stays at 0 anyway. The release
    // passes three flops, so the clock has at least two edges in reset.
    logic clearing;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            clearing <= 1'b1;
        else
            clearing <= 1'b0;
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (clearing || new_epoch)
                pending_high[l] <= '0;
            else
                pending_high[l] <= pending_next[l][6:4];
        end
    end

endmodule
