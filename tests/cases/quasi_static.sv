module quasi_static_top (
    input  logic       clk_core,
    input  logic       clk_port,
    input  logic       clk_other,
    output logic [7:0] loaded,
    output logic [7:0] copied,
    output logic [7:0] raw_loaded,
    output logic [7:0] early_loaded,
    output logic [7:0] mixed_loaded,
    output logic [7:0] ticked_loaded
);

    // setting and its enable
    logic [9:0] count = '0;
    logic [7:0] setting;
    logic       enable;
    logic       early_enable;

    always_ff @(posedge clk_core)
        count <= count + 1'b1;

    assign setting      = count[7:0];
    assign enable       = count[8];
    assign early_enable = count[9];

    // enable in the port domain
    logic enable_port;
    logic enable_last;

    sync_bit enable_sync (.clk(clk_port), .rst(1'b0), .d(enable), .q(enable_port));

    always_ff @(posedge clk_port)
        enable_last <= enable_port;

    // loads on the rising enable
    always_ff @(posedge clk_port)
        if (enable_port && !enable_last)
            loaded <= setting;

    // planted faults: no enable, an unsynchronized enable, the first stage as enable
    (* async_reg = "true" *) logic early_meta;
    (* async_reg = "true" *) logic early_sync;

    always_ff @(posedge clk_port) begin
        copied <= setting;
        if (enable)
            raw_loaded <= setting;
        early_meta <= early_enable;
        early_sync <= early_meta;
        if (early_meta && !early_sync)
            early_loaded <= setting;
    end

    // planted faults: a flag of a third domain, a free-running term
    logic [3:0] other_count = '0;
    logic [3:0] tick_count = '0;

    always_ff @(posedge clk_other)
        other_count <= other_count + 1'b1;

    always_ff @(posedge clk_port) begin
        tick_count <= tick_count + 1'b1;
        if (enable_port && !enable_last && other_count[3])
            mixed_loaded <= setting;
        if ((enable_port && !enable_last) || tick_count == 4'd0)
            ticked_loaded <= setting;
    end

endmodule
