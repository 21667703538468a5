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

    localparam int COUNT  = LINKS * 6 + PORTS * 6 + LANES * 7;
    localparam int GROUP  = 8;
    localparam int GROUPS = (COUNT + GROUP - 1) / GROUP;

    logic [COUNT*64-1:0] values;

    assign values = {lane_counters, port_counters, link_counters};

    // address of every counter pair, from its block (link n, port p, lane l) and kind k
    logic [COUNT-1:0] hit;
    logic             in_map;

    assign in_map = rd_addr[15:10] == 6'd0;

    for (genvar n = 0; n < LINKS; n++) begin : g_link
        for (genvar k = 0; k < 6; k++) begin : g_kind
            assign hit[6*n + k] = in_map && rd_addr[9:4] == 6'(8'h10 + n) && rd_addr[3:1] == 3'(k);
        end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        for (genvar k = 0; k < 6; k++) begin : g_kind
            assign hit[6*LINKS + 6*p + k] = in_map && rd_addr[9:4] == 6'(8'h14 + p) && rd_addr[3:1] == 3'(k);
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        for (genvar k = 0; k < 7; k++) begin : g_kind
            assign hit[6*LINKS + 6*PORTS + 7*l + k] = in_map && rd_addr[9:4] == 6'(8'h20 + l) && rd_addr[3:1] == 3'(k);
        end
    end

    // stage 1: decode
    logic [COUNT-1:0] select;
    logic             read_low;
    logic             read_high;
    logic             read_first;
    logic [15:0]      read_addr;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            select     <= '0;
            read_low   <= 1'b0;
            read_high  <= 1'b0;
            read_first <= 1'b0;
            read_addr  <= '0;
        end else begin
            select     <= hit & {COUNT{rd_req && !rd_addr[0]}};
            read_low   <= rd_req && !rd_addr[0] && |hit;
            read_high  <= rd_req && rd_addr[0] && |hit;
            read_first <= rd_first;
            read_addr  <= rd_addr;
        end
    end

    // stage 2: every counter of a group gated by its select, the snapshot instant
    logic [63:0] group_gated [GROUPS];
    logic [63:0] group_value [GROUPS];
    logic        group_low;
    logic        group_high;
    logic        group_first;
    logic [15:0] group_addr;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_gated[g] = '0;
            for (int j = 0; j < GROUP; j++)
                if (g * GROUP + j < COUNT)
                    group_gated[g] = group_gated[g] | (values[64*(g*GROUP + j) +: 64] & {64{select[g*GROUP + j]}});
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int g = 0; g < GROUPS; g++)
                group_value[g] <= '0;
            group_low   <= 1'b0;
            group_high  <= 1'b0;
            group_first <= 1'b0;
            group_addr  <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++)
                group_value[g] <= group_gated[g];
            group_low   <= read_low;
            group_high  <= read_high;
            group_first <= read_first;
            group_addr  <= read_addr;
        end
    end

    // stage 3: low word out, high word into the pending shadow
    logic [63:0] snapshot;
    logic [31:0] pending;
    logic [15:0] pending_addr;
    logic [31:0] shadow;

    always_comb begin
        snapshot = '0;
        for (int g = 0; g < GROUPS; g++)
            snapshot = snapshot | group_value[g];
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
            if (group_low) begin
                rd_data      <= snapshot[31:0];
                pending      <= snapshot[63:32];
                pending_addr <= group_addr;
            end else if (group_high) begin
                rd_data <= group_first ? shadow : pending;
            end else begin
                rd_data <= '0;
            end

            if (rd_commit && commit_addr == pending_addr)
                shadow <= pending;
        end
    end

endmodule
