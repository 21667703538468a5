module cdc_fifo #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // either side's reset clears both sides, so the pointers never disagree
    logic both_rst;
    logic wr_side_rst;
    logic rd_side_rst;

    assign both_rst = wr_rst | rd_rst;

    reset_sync wr_reset (.clk(wr_clk), .rst_in(both_rst), .rst_out(wr_side_rst));
    reset_sync rd_reset (.clk(rd_clk), .rst_in(both_rst), .rst_out(rd_side_rst));

    logic [WIDTH-1:0] mem [DEPTH];

    // write side
    logic [DEPTH_LOG2:0] wr_bin;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] rd_gray_at_wr;
    logic [DEPTH_LOG2:0] rd_gray;
    logic                full;
    logic                wr_fire;

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
        .clk (wr_clk),
        .rst (wr_side_rst),
        .d   (rd_gray),
        .q   (rd_gray_at_wr)
    );

    assign full     = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};
    assign wr_ready = ~full & ~wr_side_rst;
    assign wr_fire  = wr_valid & wr_ready;

    always_ff @(posedge wr_clk) begin
        if (wr_fire)
            mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or posedge wr_side_rst) begin
        if (wr_side_rst) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_fire) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
        end
    end

    // read side, one output register in front of the memory
    logic [DEPTH_LOG2:0] rd_bin;
    logic [DEPTH_LOG2:0] wr_gray_at_rd;
    logic                empty;
    logic                fetch;
    logic [WIDTH-1:0]    out_data;
    logic                out_valid;

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) wr_to_rd (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   (wr_gray),
        .q   (wr_gray_at_rd)
    );

    assign empty = rd_gray == wr_gray_at_rd;
    assign fetch = ~empty & (~out_valid | rd_ready);

    always_ff @(posedge rd_clk) begin
        if (fetch)
            out_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk or posedge rd_side_rst) begin
        if (rd_side_rst) begin
            rd_bin    <= '0;
            rd_gray   <= '0;
            out_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
            end
            if (fetch)
                out_valid <= 1'b1;
            else if (rd_ready)
                out_valid <= 1'b0;
        end
    end

    assign rd_valid = out_valid;
    assign rd_data  = out_data;

endmodule
