module mgmt_counters #(
    parameter int LINKS = 2,
    parameter int PORTS = 4,
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   rd_req,
    input  logic [15:0]            rd_addr,
    input  logic                   rd_first,
    output logic                   rd_valid,
    output logic [31:0]            rd_data,

    input  logic                   rd_commit,
    input  logic [15:0]            commit_addr,

    input  logic [LANES-1:0]       task_open,
    input  logic [LANES-1:0]       lane_release,
    input  logic [LANES*3-1:0]     lane_status,
    input  logic [LINKS-1:0]       frame_discard,

    // counter taps, each beside its block
    output logic [LINKS-1:0]       link_select,
    output logic [LANES-1:0]       lane_select,
    output logic [PORTS-1:0]       port_select,
    output logic [7:0]             kind_select,
    input  logic [LINKS*16-1:0]    link_taps,
    input  logic [LANES*16-1:0]    lane_taps,
    input  logic [PORTS*16-1:0]    port_taps,

    // the port counters are in reset
    input  logic                   port_restart
);

    // blocks: links, then lanes, then ports; slot = {block, kind}
    localparam int PORT_BASE = LINKS + LANES;
    localparam int BLOCKS    = PORT_BASE + PORTS;
    localparam int LAST_SCAN = 8 * BLOCKS - 1;

    localparam logic [3:0] NO_BLOCK       = 4'hF;
    localparam logic [2:0] STATUS_ABORTED = 3'd4;

    // task events, eight bits are enough because every slot is visited within 256 cycles
    logic [7:0] opened  [LANES];
    logic [7:0] aborted [LANES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int l = 0; l < LANES; l++) begin
                opened[l]  <= '0;
                aborted[l] <= '0;
            end
        end else begin
            for (int l = 0; l < LANES; l++) begin
                opened[l]  <= opened[l] + 8'(task_open[l]);
                aborted[l] <= aborted[l] + 8'(lane_release[l] && lane_status[3*l +: 3] == STATUS_ABORTED);
            end
        end
    end

    // discarded DATA frames
    logic [15:0] discarded [LINKS];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int n = 0; n < LINKS; n++)
                discarded[n] <= '0;
        end else begin
            for (int n = 0; n < LINKS; n++)
                discarded[n] <= discarded[n] + 16'(frame_discard[n]);
        end
    end

    // read requests, registered on entry
    // The port sits at the other side of the card from the counter store, so its request
    // is registered before the decode, and a counter value is taken a cycle later.
    logic        read_request;
    logic [15:0] read_addr;
    logic        read_first;
    logic        read_commit;
    logic [15:0] read_commit_addr;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_request <= 1'b0;
            read_commit  <= 1'b0;
        end else begin
            read_request <= rd_req;
            read_commit  <= rd_commit;
        end
    end

    always_ff @(posedge clk) begin
        read_addr        <= rd_addr;
        read_first       <= rd_first;
        read_commit_addr <= commit_addr;
    end

    // request decode
    logic       in_range;
    logic [6:0] hit_slot;
    logic       hit_kind;

    assign in_range = read_addr[15:10] == 6'd0 && read_addr[9:8] != 2'b00;

    always_comb begin
        hit_slot = {NO_BLOCK, 3'd0};
        hit_kind = 1'b0;
        for (int n = 0; n < LINKS; n++)
            if (read_addr[9:4] == 6'('h10 + n)) begin
                hit_slot = read_addr[3:1] == 3'd5 ? {4'(LINKS + n), 3'd7} : {4'(n), read_addr[3:1]};
                hit_kind = read_addr[3:1] < 3'd6;
            end
        for (int l = 0; l < LANES; l++)
            if (read_addr[9:4] == 6'('h20 + l)) begin
                hit_slot = {4'(LINKS + l), read_addr[3:1]};
                hit_kind = read_addr[3:1] < 3'd7;
            end
        for (int p = 0; p < PORTS; p++)
            if (read_addr[9:4] == 6'('h14 + p)) begin
                hit_slot = {4'(PORT_BASE + p), read_addr[3:1]};
                hit_kind = 1'b1;
            end
    end

    // one read in flight, the port issues the next one many cycles later
    logic        request;
    logic        request_wait;
    logic [6:0]  request_slot;
    logic        request_low;
    logic        request_high;
    logic        request_first;
    logic [15:0] request_addr;

    // Visit pipeline, one visit every second cycle at most. A visit issued in cycle 0
    // loads its tap at edge 3 and enters this block at edge 4, behind a register at
    // each end of the path, and its sample is added in cycle 5.
    logic       clearing;
    logic [6:0] scan_slot;
    logic [6:0] next_slot;
    logic       hazard;
    logic       issue;
    logic       issue_read;
    logic       pass_end;
    logic       s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
    logic       s1_read,  s2_read,  s3_read,  s4_read,  s5_read,  s6_read;
    logic       s1_ram,   s2_ram,   s3_ram,   s4_ram,   s5_ram,   s6_ram;
    logic       s1_mask,  s2_mask,  s3_mask,  s4_mask,  s5_mask;
    logic       s1_port,  s2_port;
    logic       s3_fresh, s4_fresh, s5_fresh;
    logic       s1_wide,  s2_wide,  s3_wide,  s4_wide,  s5_wide;
    logic [6:0] s1_slot,  s2_slot;

    assign next_slot  = request_wait && !clearing ? request_slot : scan_slot;
    assign hazard     = s2_valid && s2_ram && s2_slot == next_slot;
    assign issue      = !s1_valid && !hazard;
    assign issue_read = issue && request_wait && !clearing;
    assign pass_end   = issue && !issue_read && scan_slot == 7'(LAST_SCAN);

    // After a core reset the scan starts at the first lane and the first pass clears
    // the lane words. The link and port words keep their values, because the link
    // counters are only cleared by configuration and the port counters by the TX reset,
    // and the links are first visited once their synchronizers have settled.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            clearing  <= 1'b1;
            scan_slot <= 7'(8 * LINKS);
        end else if (issue && !issue_read) begin
            if (pass_end) begin
                clearing  <= 1'b0;
                scan_slot <= '0;
            end else begin
                scan_slot <= scan_slot + 7'd1;
            end
        end
    end

    // The port words restart with their counters. Every port slot takes its sample as
    // its whole value until a whole pass has ended after the TX reset, which the core
    // reset leaves alone. The flag is taken at the edge on which the tap is loaded, so
    // it belongs to the same instant as the sample.
    logic [1:0] port_passes;

    always_ff @(posedge clk or posedge port_restart) begin
        if (port_restart)
            port_passes <= 2'd2;
        else if (pass_end && port_passes != 2'd0)
            port_passes <= port_passes - 2'd1;
    end

    always_ff @(posedge clk) begin
        s3_fresh <= s2_port && port_passes != 2'd0;
        s4_fresh <= s3_fresh;
        s5_fresh <= s4_fresh;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            {s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid} <= '0;
            {s1_read, s2_read, s3_read, s4_read, s5_read, s6_read}       <= '0;
        end else begin
            {s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid} <=
                {issue, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid};
            {s1_read, s2_read, s3_read, s4_read, s5_read, s6_read} <=
                {issue_read, s1_read, s2_read, s3_read, s4_read, s5_read};
        end
    end

    always_ff @(posedge clk) begin
        s1_slot <= next_slot;
        s1_ram  <= next_slot[6:3] < 4'(BLOCKS);
        s1_mask <= next_slot[6:3] >= 4'(BLOCKS)
                   || (clearing && next_slot[6:3] >= 4'(LINKS) && next_slot[6:3] < 4'(PORT_BASE));
        s1_port <= next_slot[6:3] >= 4'(PORT_BASE);
        s1_wide <= next_slot[6:3] < 4'(LINKS) || next_slot[6:3] >= 4'(PORT_BASE)
                   || (next_slot[2:0] != 3'd0 && next_slot[2:0] != 3'd6);

        s2_slot <= s1_slot;
        {s2_ram, s3_ram, s4_ram, s5_ram, s6_ram} <= {s1_ram, s2_ram, s3_ram, s4_ram, s5_ram};
        {s2_mask, s3_mask, s4_mask, s5_mask}     <= {s1_mask, s2_mask, s3_mask, s4_mask};
        s2_port <= s1_port;
        {s2_wide, s3_wide, s4_wide, s5_wide}     <= {s1_wide, s2_wide, s3_wide, s4_wide};
    end

    // selects, registered apart by block and kind
    logic [BLOCKS-1:0] block_select;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            block_select <= '0;
            kind_select  <= '0;
        end else begin
            for (int b = 0; b < BLOCKS; b++)
                block_select[b] <= issue && next_slot[6:3] == 4'(b);
            for (int k = 0; k < 8; k++)
                kind_select[k] <= next_slot[2:0] == 3'(k);
        end
    end

    assign link_select = block_select[LINKS-1:0];
    assign lane_select = block_select[PORT_BASE-1:LINKS];
    assign port_select = block_select[BLOCKS-1:PORT_BASE];

    // taps, registered where they enter
    logic [LINKS*16-1:0] link_in;
    logic [LANES*16-1:0] lane_in;
    logic [PORTS*16-1:0] port_in;

    always_ff @(posedge clk) begin
        link_in <= link_taps;
        lane_in <= lane_taps;
        port_in <= port_taps;
    end

    // sample: the selected counter alone is loaded, the snapshot instant
    // The task and discard counts are tapped here, two cycles after their select, so they
    // arrive with the taps beside the blocks. A tap is 0 unless its block is selected, so
    // the taps are simply ORed. The discard count of link n is kept in the eighth slot of
    // lane n, which is free, so the clearing pass after a core reset restarts it with the
    // lane counters.
    logic [LANES-1:0]  event_select [2];
    logic [2:0]        event_kind [2];
    logic [7:0]        opened_tap    [LANES];
    logic [7:0]        aborted_tap   [LANES];
    logic [15:0]       discarded_tap [LINKS];
    logic [15:0]       gathered;
    logic [15:0]       sample;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            event_select <= '{default: '0};
            event_kind   <= '{default: '0};
        end else begin
            event_select <= '{lane_select, event_select[0]};
            event_kind   <= '{{kind_select[7], kind_select[6], kind_select[0]}, event_kind[0]};
        end
    end

    // The event taps take the block select as synchronous reset and the kind select as
    // enable, like the taps beside the blocks. A tap holds 0 when its block is selected,
    // because no block is selected in two consecutive cycles.
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (!event_select[1][l]) begin
                opened_tap[l]  <= '0;
                aborted_tap[l] <= '0;
            end else begin
                if (event_kind[1][0])
                    opened_tap[l] <= opened[l];
                if (event_kind[1][1])
                    aborted_tap[l] <= aborted[l];
            end
        end
        for (int n = 0; n < LINKS; n++) begin
            if (!event_select[1][n])
                discarded_tap[n] <= '0;
            else if (event_kind[1][2])
                discarded_tap[n] <= discarded[n];
        end
    end

    always_comb begin
        gathered = '0;
        for (int l = 0; l < LANES; l++)
            gathered = gathered | 16'(opened_tap[l]) | 16'(aborted_tap[l]) | lane_in[16*l +: 16];
        for (int n = 0; n < LINKS; n++)
            gathered = gathered | discarded_tap[n] | link_in[16*n +: 16];
        for (int p = 0; p < PORTS; p++)
            gathered = gathered | port_in[16*p +: 16];
    end

    always_ff @(posedge clk)
        sample <= gathered;

    // stored values, word 0 holds bits [31:0] and word 1 bits [63:32] of each slot
    // Bits [15:0] of word 0 are the counter as last sampled. The memory starts at 0
    // from configuration and a core reset leaves the link and port words alone.
    // A word is never read in the cycle it is written, because the hazard check holds
    // back a visit to the slot in the write stages, so no read-during-write bypass is built.
    (* no_rw_check *) logic [31:0] memory [256];
    logic [6:0]  read_slot;
    logic [6:0]  write_slot;
    logic [31:0] read_word;
    logic [31:0] stored;
    logic        write_enable;
    logic [31:0] result;

    initial
        for (int i = 0; i < 256; i++)
            memory[i] = '0;

    always_ff @(posedge clk) begin
        if (s2_valid)
            read_slot <= s2_slot;
        if (s4_valid)
            write_slot <= read_slot;
    end

    assign write_enable = (s5_valid && s5_ram) || (s6_valid && s6_ram);

    always_ff @(posedge clk) begin
        if (write_enable)
            memory[{write_slot, s6_valid}] <= result;
        read_word <= memory[{read_slot, !s3_valid}];
    end

    // A masked word reads as 0, for reads that hit no counter, for the lane words in the
    // clearing pass and for the port words after a TX reset.
    logic masked;

    assign masked = (s4_valid && (s4_mask || s4_fresh)) || (s5_valid && (s5_mask || s5_fresh));

    always_ff @(posedge clk) begin
        if (masked)
            stored <= '0;
        else
            stored <= read_word;
    end

    // update
    // Word 0 adds the inverted sample, so the carry out of the counter's top bit is set
    // exactly when it has wrapped since its last visit, and goes on into the bits above.
    // The task event counters are eight bits wide, so their carry enters bit 8. Word 1
    // takes the carry out of word 0 a cycle later.
    logic [32:0] sum;
    logic [15:0] invert;
    logic        carry;

    assign invert = {{8{s5_valid && s5_wide}}, {8{s5_valid}}};
    assign sum    = 33'(stored) + 33'(sample ^ invert) + 33'(carry);
    assign result = {sum[31:16], (invert & sample) | (~invert & sum[15:0])};

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            carry <= 1'b0;
        else
            carry <= s5_valid && sum[32];
    end

    // request and reply
    logic [31:0] pending;
    logic [15:0] pending_addr;
    logic [31:0] shadow;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request       <= 1'b0;
            request_wait  <= 1'b0;
            request_slot  <= '0;
            request_low   <= 1'b0;
            request_high  <= 1'b0;
            request_first <= 1'b0;
            request_addr  <= '0;
        end else begin
            if (read_request && in_range && !request) begin
                request       <= 1'b1;
                request_wait  <= 1'b1;
                request_slot  <= !read_addr[0] && hit_kind ? hit_slot : {NO_BLOCK, 3'd0};
                request_low   <= !read_addr[0] && hit_kind;
                request_high  <= read_addr[0] && hit_kind;
                request_first <= read_first;
                request_addr  <= read_addr;
            end
            if (issue_read)
                request_wait <= 1'b0;
            if (s6_valid && s6_read)
                request <= 1'b0;
        end
    end

    // A prefetched low word only moves into the shadow once the bmc has begun to read it,
    // so a word fetched ahead of a transaction's end leaves the shadow alone.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_valid     <= 1'b0;
            pending      <= '0;
            pending_addr <= '0;
            shadow       <= '0;
        end else begin
            rd_valid <= s6_valid && s6_read;
            if (s6_valid && s6_read && request_low) begin
                pending      <= result;
                pending_addr <= request_addr;
            end

            if (read_commit && read_commit_addr == pending_addr)
                shadow <= pending;
        end
    end

    // The reply is read only with rd_valid, so it needs no reset, and a low word goes
    // into it from the update a cycle ahead.
    always_ff @(posedge clk) begin
        if (s5_valid && s5_read && request_low)
            rd_data <= result;
        if (s6_valid && s6_read && !request_low)
            rd_data <= request_high ? (request_first ? shadow : pending) : '0;
    end

endmodule
