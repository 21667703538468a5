module col_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        init,
    input  logic        run,

    input  logic        lf_valid,
    output logic        lf_ready,
    input  logic [31:0] lf_data,
    input  logic [2:0]  lf_bytes,
    input  logic        lf_eot,

    output logic        w_valid,
    input  logic        w_ready,
    output logic [31:0] w_data,
    output logic        w_end,
    output logic        w_part,
    output logic        eot_taken
);

    // up to eight buffered bytes, so a full beat can enter while a word leaves
    logic [63:0] buffer;
    logic [3:0]  count;
    logic        ended;

    logic        take;
    logic        pop;
    logic [3:0]  count_after;
    logic [63:0] shifted;
    logic [63:0] placed;
    logic [2:0]  beat_bytes;
    logic [31:0] beat_data;

    assign lf_ready  = run && !ended && count <= 4'd4;
    assign take      = lf_valid && lf_ready;

    assign w_valid = run && (count >= 4'd4 || ended);
    assign w_data  = buffer[31:0];
    assign w_end   = count < 4'd4;
    assign w_part  = count != 4'd0;
    assign pop     = w_valid && w_ready && count >= 4'd4;

    always_comb begin
        count_after = pop ? count - 4'd4 : count;
        shifted     = pop ? {32'b0, buffer[63:32]} : buffer;
        beat_bytes  = lf_bytes > 3'd4 ? 3'd4 : lf_bytes;
        for (int b = 0; b < 4; b++)
            beat_data[8 * b +: 8] = 3'(b) < beat_bytes ? lf_data[8 * b +: 8] : 8'h00;
        placed      = {32'b0, beat_data} << {count_after[2:0], 3'b000};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer <= '0;
            count  <= '0;
            ended  <= 1'b0;
        end else if (init) begin
            buffer <= '0;
            count  <= '0;
            ended  <= 1'b0;
        end else begin
            if (take) begin
                buffer <= shifted | placed;
                count  <= count_after + {1'b0, beat_bytes};
                if (lf_eot)
                    ended <= 1'b1;
            end else begin
                buffer <= shifted;
                count  <= count_after;
            end
        end
    end

    assign eot_taken = ended;

endmodule
