// A carry chain and a distributed RAM instantiated under lane 0, with some of their outputs
// registered under lane 1. The packer puts each register on a CCU2C or RAM output into the
// cluster of its driver and adds unnamed feed-in and pass-out CCU2C cells to the chain, so each
// cluster holds cells of both lanes or of neither.
module floorplan_chain (input clk, input [3:0] a, input [3:0] b, input carry, output [3:0] q,
                        output [1:0] r);
    wire [3:0] sum;
    wire [3:0] word;

    for (genvar lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        if (lane == 0) begin : g_add
            chain_add add (.clk(clk), .a(a), .b(b), .carry(carry), .sum(sum), .word(word));
        end else begin : g_hold
            chain_hold hold (.clk(clk), .d(sum), .word(word), .q(q), .r(r));
        end
    end
endmodule

module chain_add (input clk, input [3:0] a, input [3:0] b, input carry, output [3:0] sum,
                  output [3:0] word);
    reg [3:0] a_q, b_q;
    reg carry_q;
    wire middle;

    always @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        carry_q <= carry;
    end

    CCU2C #(.INIT0(16'h9666), .INIT1(16'h9666), .INJECT1_0("NO"), .INJECT1_1("NO")) low (
        .A0(a_q[0]), .B0(b_q[0]), .C0(1'b0), .D0(1'b1), .A1(a_q[1]), .B1(b_q[1]), .C1(1'b0), .D1(1'b1),
        .CIN(carry_q), .S0(sum[0]), .S1(sum[1]), .COUT(middle));
    CCU2C #(.INIT0(16'h9666), .INIT1(16'h9666), .INJECT1_0("NO"), .INJECT1_1("NO")) high (
        .A0(a_q[2]), .B0(b_q[2]), .C0(1'b0), .D0(1'b1), .A1(a_q[3]), .B1(b_q[3]), .C1(1'b0), .D1(1'b1),
        .CIN(middle), .S0(sum[2]), .S1(sum[3]));

    TRELLIS_DPR16X4 table (.DI(a_q), .WAD(b_q), .WRE(carry_q), .WCK(clk), .RAD(a_q), .DO(word));
endmodule

module chain_hold (input clk, input [3:0] d, input [3:0] word, output reg [3:0] q,
                   output reg [1:0] r);
    always @(posedge clk) begin
        q[2:0] <= d[2:0];
        r <= word[1:0];
    end

    always @(*)
        q[3] = d[3] ^ word[3] ^ word[2];
endmodule
