// Four copies of one reset, each clearing two flip-flops: the case of tests/flow/test_keep_resets.py.
module reset_fanout_four (
    input  logic       clk,
    input  logic       rst,
    input  logic [7:0] d,
    output logic [7:0] q
);

    logic [3:0] copies;

    reset_fanout #(.COPIES(4)) resets (.clk(clk), .rst_in(rst), .rst_out(copies));

    for (genvar i = 0; i < 4; i++) begin : g_pair
        always_ff @(posedge clk or posedge copies[i]) begin
            if (copies[i])
                q[2*i +: 2] <= '0;
            else
                q[2*i +: 2] <= d[2*i +: 2];
        end
    end

endmodule
