module lut_depth_tap (
    input  logic       clk,
    input  logic       select,
    input  logic [7:0] value,
    output logic [7:0] taken
);
    logic select_in;

    always_ff @(posedge clk) begin
        select_in <= select;
        taken     <= select_in ? value : 8'd0;
    end
endmodule
