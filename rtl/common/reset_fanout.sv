// Registered copies of a domain reset, one for each part of the design that it drives.
//
// A copy is set at once while its input is asserted and clears on the first clock edge
// after the input has cleared, so a part that takes its reset through copies at two levels
// leaves reset two clock edges after the domain's reset synchronizer, and every part of a
// domain takes its reset through the same number of levels. A copy's net drives only the
// flip-flops of its own part, so the placer puts the copy among them instead of routing one
// net of 14,000 loads across the device. flow/synth.tcl keeps each copy, which Yosys would
// otherwise merge with the others of its set.
module reset_fanout #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_in,
    output logic [COPIES-1:0] rst_out
);

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        logic rst_copy;

        always_ff @(posedge clk or posedge rst_in) begin
            if (rst_in)
                rst_copy <= 1'b1;
            else
                rst_copy <= 1'b0;
        end

        assign rst_out[c] = rst_copy;
    end

endmodule
