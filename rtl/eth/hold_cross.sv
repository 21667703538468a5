module hold_cross #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    output logic             src_ready,
    input  logic [WIDTH-1:0] src_data,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,
    input  logic             dst_ready,
    output logic [WIDTH-1:0] dst_data
);

    // The data register is written only while no request is open and is read in the
    // destination domain only after the request toggle has passed the synchronizer, so it
    // never changes while it is being read.
    logic             request;
    logic             acknowledge;
    logic             request_dst;
    logic             acknowledge_src;
    logic [WIDTH-1:0] held;

    assign src_ready = request == acknowledge_src;

    always_ff @(posedge src_clk or posedge src_rst) begin
        if (src_rst) begin
            request <= 1'b0;
            held    <= '0;
        end else if (src_valid && src_ready) begin
            request <= ~request;
            held    <= src_data;
        end
    end

    sync_bit request_sync (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_dst));

    assign dst_valid = request_dst != acknowledge;
    assign dst_data  = held;

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            acknowledge <= 1'b0;
        else if (dst_valid && dst_ready)
            acknowledge <= ~acknowledge;
    end

    sync_bit acknowledge_sync (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_src));

endmodule
