module link_train #(
    parameter int GUARD_CYCLES  = 2048,
    parameter int SETTLE_CYCLES = 8,
    parameter int SAMPLE_CYCLES = 64,
    parameter int MIN_WINDOW    = 12,
    parameter int TAPS          = 128
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    output logic        done,

    input  logic [35:0] rx_data_q,
    output logic [8:0]  delay_move,
    output logic [8:0]  delay_dir,
    output logic [8:0]  delay_load_n,

    output logic [31:0] word,
    output logic [3:0]  frame
);

    localparam int PAIRS = 9;
    localparam int FRAME = 8;

    localparam logic [3:0] PATTERN = 4'b0011;

    typedef enum logic [3:0] {
        S_IDLE,
        S_GUARD,
        S_SETTLE,
        S_SAMPLE,
        S_STEP,
        S_PICK,
        S_PARK,
        S_ALIGN,
        S_DONE
    } state_t;

    state_t state;

    // three nibbles of history per pair, earliest bit at index 0
    logic [11:0] window [PAIRS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < PAIRS; k++)
                window[k] <= '0;
        end else begin
            for (int k = 0; k < PAIRS; k++)
                window[k] <= {rx_data_q[4*k +: 4], window[k][11:4]};
        end
    end

    function automatic logic shape_ok(input logic [3:0] nibble);
        return nibble == 4'b0011 || nibble == 4'b0110 || nibble == 4'b1100 || nibble == 4'b1001;
    endfunction

    logic [15:0] timer;
    logic [6:0]  tap;
    logic [3:0]  ref_nibble [PAIRS];
    logic        stable     [PAIRS];
    logic        run_active [PAIRS];
    logic [6:0]  run_start  [PAIRS];
    logic [7:0]  run_len    [PAIRS];
    logic [3:0]  run_nibble [PAIRS];
    logic [6:0]  best_start [PAIRS];
    logic [7:0]  best_len   [PAIRS];
    logic [6:0]  center     [PAIRS];
    logic [6:0]  moved      [PAIRS];
    logic [2:0]  offset     [PAIRS];
    logic [2:0]  found      [PAIRS];
    logic        found_ok   [PAIRS];
    logic        all_wide;
    logic        all_parked;
    logic        all_found;
    logic        same_offsets;

    always_comb begin
        all_wide   = 1'b1;
        all_parked = 1'b1;
        for (int k = 0; k < PAIRS; k++) begin
            if (best_len[k] < 8'(MIN_WINDOW))
                all_wide = 1'b0;
            if (moved[k] != center[k])
                all_parked = 1'b0;
        end
    end

    // Word alignment: the frame pair takes the offset 2..5 at which the window shows
    // 1,1,0,0, and each data pair the matching offset within two bit times before or
    // one after it, so a pair parked one bit away from the frame pair still lines up.
    // The search is pipelined over two clocks, which only delays the stability count.
    logic [8:0] match [PAIRS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < PAIRS; k++)
                match[k] <= '0;
        end else begin
            for (int k = 0; k < PAIRS; k++)
                for (int o = 0; o < 9; o++)
                    match[k][o] <= window[k][o +: 4] == PATTERN;
        end
    end

    logic [2:0] found_next    [PAIRS];
    logic       found_ok_next [PAIRS];

    always_comb begin
        logic [2:0] frame_offset;
        frame_offset = 3'd2;
        found_ok_next[FRAME] = 1'b0;
        for (int o = 5; o >= 2; o--)
            if (match[FRAME][o]) begin
                frame_offset         = 3'(o);
                found_ok_next[FRAME] = 1'b1;
            end
        found_next[FRAME] = frame_offset;
        for (int k = 0; k < FRAME; k++) begin
            found_next[k]    = frame_offset;
            found_ok_next[k] = 1'b0;
            for (int d = 1; d >= -2; d--)
                if (match[k][32'(frame_offset) + d]) begin
                    found_next[k]    = 3'(32'(frame_offset) + d);
                    found_ok_next[k] = 1'b1;
                end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 0; k < PAIRS; k++) begin
                found[k]    <= '0;
                found_ok[k] <= 1'b0;
            end
        end else begin
            for (int k = 0; k < PAIRS; k++) begin
                found[k]    <= found_next[k];
                found_ok[k] <= found_ok_next[k];
            end
        end
    end

    always_comb begin
        all_found    = 1'b1;
        same_offsets = 1'b1;
        for (int k = 0; k < PAIRS; k++) begin
            if (!found_ok[k])
                all_found = 1'b0;
            if (found[k] != offset[k])
                same_offsets = 1'b0;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_IDLE;
            timer        <= '0;
            tap          <= '0;
            done         <= 1'b0;
            delay_move   <= '0;
            delay_load_n <= '0;
            for (int k = 0; k < PAIRS; k++) begin
                ref_nibble[k] <= '0;
                stable[k]     <= 1'b0;
                run_active[k] <= 1'b0;
                run_start[k]  <= '0;
                run_len[k]    <= '0;
                run_nibble[k] <= '0;
                best_start[k] <= '0;
                best_len[k]   <= '0;
                center[k]     <= '0;
                moved[k]      <= '0;
                offset[k]     <= '0;
            end
        end else begin
            delay_move <= '0;

            case (state)
                S_IDLE: begin
                    delay_load_n <= '1;
                end

                // give the controller time to send the training pattern
                S_GUARD: begin
                    delay_load_n <= '0;
                    timer        <= timer + 16'd1;
                    if (timer == 16'(GUARD_CYCLES - 1)) begin
                        delay_load_n <= '1;
                        timer        <= '0;
                        tap          <= '0;
                        state        <= S_SETTLE;
                        for (int k = 0; k < PAIRS; k++) begin
                            run_active[k] <= 1'b0;
                            best_len[k]   <= '0;
                            best_start[k] <= '0;
                        end
                    end
                end

                S_SETTLE: begin
                    timer <= timer + 16'd1;
                    if (timer == 16'(SETTLE_CYCLES - 1)) begin
                        timer <= '0;
                        state <= S_SAMPLE;
                        for (int k = 0; k < PAIRS; k++) begin
                            ref_nibble[k] <= window[k][11:8];
                            stable[k]     <= shape_ok(window[k][11:8]);
                        end
                    end
                end

                S_SAMPLE: begin
                    timer <= timer + 16'd1;
                    for (int k = 0; k < PAIRS; k++)
                        if (window[k][11:8] != ref_nibble[k])
                            stable[k] <= 1'b0;
                    if (timer == 16'(SAMPLE_CYCLES - 1)) begin
                        timer <= '0;
                        state <= S_STEP;
                    end
                end

                // extend or restart the run of good taps, keep the widest
                S_STEP: begin
                    for (int k = 0; k < PAIRS; k++) begin
                        logic [6:0] start_now;
                        logic [7:0] len_now;
                        start_now = run_start[k];
                        len_now   = run_len[k];
                        if (stable[k] && run_active[k] && ref_nibble[k] == run_nibble[k]) begin
                            len_now = run_len[k] + 8'd1;
                        end else if (stable[k]) begin
                            start_now = tap;
                            len_now   = 8'd1;
                        end
                        run_active[k] <= stable[k];
                        run_start[k]  <= start_now;
                        run_len[k]    <= len_now;
                        run_nibble[k] <= ref_nibble[k];
                        if (stable[k] && len_now > best_len[k]) begin
                            best_start[k] <= start_now;
                            best_len[k]   <= len_now;
                        end
                    end
                    if (tap == 7'(TAPS - 1)) begin
                        state <= S_PICK;
                    end else begin
                        tap        <= tap + 7'd1;
                        delay_move <= '1;
                        state      <= S_SETTLE;
                    end
                end

                // park every pair in the middle of its window, counting up from tap 0
                S_PICK: begin
                    if (all_wide) begin
                        for (int k = 0; k < PAIRS; k++) begin
                            center[k] <= best_start[k] + 7'(best_len[k] >> 1);
                            moved[k]  <= '0;
                        end
                        delay_load_n <= '0;
                        timer        <= '0;
                        state        <= S_PARK;
                    end else begin
                        timer <= '0;
                        state <= S_GUARD;
                    end
                end

                S_PARK: begin
                    delay_load_n <= '1;
                    timer        <= timer + 16'd1;
                    if (timer[1:0] == 2'd3) begin
                        for (int k = 0; k < PAIRS; k++)
                            if (moved[k] != center[k]) begin
                                delay_move[k] <= 1'b1;
                                moved[k]      <= moved[k] + 7'd1;
                            end
                        if (all_parked) begin
                            timer <= '0;
                            state <= S_ALIGN;
                        end
                    end
                end

                // the offsets must hold for SAMPLE_CYCLES words in a row
                S_ALIGN: begin
                    for (int k = 0; k < PAIRS; k++)
                        offset[k] <= found[k];
                    if (!all_found) begin
                        timer <= '0;
                        state <= S_GUARD;
                    end else if (!same_offsets) begin
                        timer <= '0;
                    end else begin
                        timer <= timer + 16'd1;
                        if (timer == 16'(SAMPLE_CYCLES - 1)) begin
                            done  <= 1'b1;
                            state <= S_DONE;
                        end
                    end
                end

                S_DONE: ;

                default: state <= S_IDLE;
            endcase

            if (start) begin
                done  <= 1'b0;
                timer <= '0;
                state <= S_GUARD;
            end
        end
    end

    // only increasing moves are used, the way back is a reload to tap 0
    assign delay_dir = '0;

    // aligned word, byte t carries bit time t
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word  <= '0;
            frame <= '0;
        end else begin
            for (int k = 0; k < FRAME; k++)
                for (int t = 0; t < 4; t++)
                    word[8*t + k] <= window[k][32'(offset[k]) + t];
            frame <= window[FRAME][{1'b0, offset[FRAME]} +: 4];
        end
    end

endmodule
