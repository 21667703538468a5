module lut_depth_chain (
    input  logic        clk,
    input  logic        clk_slow,
    input  logic [24:0] data,
    input  logic [15:0] left,
    input  logic [15:0] right,
    output logic        chained,
    output logic [15:0] sum,
    output logic [15:0] plain,
    output logic [7:0]  taken
);
    logic [24:0] data_q;
    logic [15:0] left_q;
    logic [15:0] right_q;
    logic [8:0]  stage;
    logic        clk_buffered;
    logic        block_select;

    always_ff @(posedge clk) data_q <= data;

    // eight XOR4 instances in series, kept apart so that ABC cannot rebalance them
    assign stage[0] = data_q[0];
    for (genvar i = 0; i < 8; i++) begin : g_chain
        (* keep *) LUT4 #(.INIT(16'h6996)) lut (
            .A(stage[i]), .B(data_q[i + 1]), .C(data_q[i + 9]), .D(data_q[i + 17]), .Z(stage[i + 1])
        );
    end

    always_ff @(posedge clk) chained <= stage[8];

    // a register that drives the port of a unit in another file
    always_ff @(posedge clk) block_select <= data_q[24];

    lut_depth_tap tap (.clk(clk), .select(block_select), .value(data_q[7:0]), .taken(taken));

    // two 16-bit adders of eight CCU2C each, one entered from the end of the chain
    DCCA buffer (.CLKI(clk_slow), .CE(1'b1), .CLKO(clk_buffered));

    always_ff @(posedge clk_buffered) begin
        left_q  <= left;
        right_q <= right;
        sum     <= {left_q[15:1], stage[8]} + right_q;
        plain   <= left_q + right_q;
    end
endmodule
