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
    output logic [31:0]            rd_data,

    input  logic                   rd_commit,
    input  logic [15:0]            commit_addr,

    input  logic [LINKS*6*64-1:0]  link_counters,
    input  logic [PORTS*6*64-1:0]  port_counters,
    input  logic [LANES*7*64-1:0]  lane_counters
);

    localparam int BLOCKS = LINKS + PORTS + LANES;
    localparam int COUNT  = LINKS * 6 + PORTS * 6 + LANES * 7;

    // block of every counter (link n, port p, lane l), its base address and size
    function automatic int block_base(input int b);
        if (b < LINKS)
            return 'h10 + b;
        if (b < LINKS + PORTS)
            return 'h14 + b - LINKS;
        return 'h20 + b - LINKS - PORTS;
    endfunction

    function automatic int block_size(input int b);
        return b < LINKS + PORTS ? 6 : 7;
    endfunction

    function automatic int first_counter(input int b);
        return b < LINKS + PORTS ? 6 * b : 6 * (LINKS + PORTS) + 7 * (b - LINKS - PORTS);
    endfunction

    logic [COUNT*64-1:0] values;

    assign values = {lane_counters, port_counters, link_counters};

    // address decode, block and kind apart
    logic [BLOCKS-1:0] block_hit;
    logic [6:0]        kind_hit;
    logic              in_map;
    logic              counter_hit;

    assign in_map = rd_addr[15:10] == 6'd0;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block_hit
        assign block_hit[b] = in_map && rd_addr[9:4] == 6'(block_base(b)) && rd_addr[3:1] < 3'(block_size(b));
    end

    for (genvar k = 0; k < 7; k++) begin : g_kind_hit
        assign kind_hit[k] = rd_addr[3:1] == 3'(k);
    end

    assign counter_hit = |block_hit;

    // stage 1: select
    logic [BLOCKS-1:0] block_select;
    logic [6:0]        kind_select;
    logic              read_low;
    logic              read_high;
    logic              read_first;
    logic [15:0]       read_addr;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            block_select <= '0;
            kind_select  <= '0;
            read_low     <= 1'b0;
            read_high    <= 1'b0;
            read_first   <= 1'b0;
            read_addr    <= '0;
        end else begin
            block_select <= block_hit & {BLOCKS{rd_req && !rd_addr[0]}};
            kind_select  <= kind_hit;
            read_low     <= rd_req && !rd_addr[0] && counter_hit;
            read_high    <= rd_req && rd_addr[0] && counter_hit;
            read_first   <= rd_first;
            read_addr    <= rd_addr;
        end
    end

    // stage 2: the selected counter alone is loaded, the snapshot instant
    // These flops have no reset, so the block select drives their synchronous reset and
    // the kind select their clock enable, and the gating takes no logic. Every block is
    // cleared in the cycles between reads, so only the selected counter is nonzero.
    logic [63:0] gated [COUNT];
    logic        gated_low;
    logic        gated_high;
    logic        gated_first;
    logic [15:0] gated_addr;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_gate
        for (genvar k = 0; k < block_size(b); k++) begin : g_kind
            always_ff @(posedge clk) begin
                if (!block_select[b])
                    gated[first_counter(b) + k] <= '0;
                else if (kind_select[k])
                    gated[first_counter(b) + k] <= values[64*(first_counter(b) + k) +: 64];
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            gated_low   <= 1'b0;
            gated_high  <= 1'b0;
            gated_first <= 1'b0;
            gated_addr  <= '0;
        end else begin
            gated_low   <= read_low;
            gated_high  <= read_high;
            gated_first <= read_first;
            gated_addr  <= read_addr;
        end
    end

    // stage 3: low word out, high word into the pending shadow
    logic [63:0] snapshot;
    logic [31:0] pending;
    logic [15:0] pending_addr;
    logic [31:0] shadow;

    always_comb begin
        snapshot = '0;
        for (int c = 0; c < COUNT; c++)
            snapshot = snapshot | gated[c];
    end

    // A prefetched low word only moves into the shadow once the bmc has begun to read it,
    // so a word fetched ahead of a transaction's end leaves the shadow alone.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_data      <= '0;
            pending      <= '0;
            pending_addr <= '0;
            shadow       <= '0;
        end else begin
            if (gated_low) begin
                rd_data      <= snapshot[31:0];
                pending      <= snapshot[63:32];
                pending_addr <= gated_addr;
            end else if (gated_high) begin
                rd_data <= gated_first ? shadow : pending;
            end else begin
                rd_data <= '0;
            end

            if (rd_commit && commit_addr == pending_addr)
                shadow <= pending;
        end
    end

endmodule
