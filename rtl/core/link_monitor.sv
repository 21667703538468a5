module link_monitor #(
    parameter int CHANNELS    = 2,
    parameter int WINDOW      = 512,
    parameter int COUNT_MIN   = 152,
    parameter int COUNT_MAX   = 168,
    parameter int IDLE_CYCLES = 50
) (
    input  logic                clk_ref,
    input  logic                rst_ref,
    input  logic [CHANNELS-1:0] toggle,
    input  logic [CHANNELS-1:0] hold,
    output logic [CHANNELS-1:0] clock_bad
);

    localparam int COUNT_BITS  = $clog2(WINDOW + 1);
    localparam int WINDOW_BITS = $clog2(WINDOW);
    localparam int IDLE_BITS   = $clog2(IDLE_CYCLES + 1);

    logic [WINDOW_BITS-1:0] window_count;
    logic                   window_end;

    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref)
            window_count <= '0;
        else
            window_count <= window_end ? '0 : window_count + 1'b1;
    end

    assign window_end = window_count == WINDOW_BITS'(WINDOW - 1);

    logic [CHANNELS-1:0] toggle_sync;

    sync_bit #(.WIDTH(CHANNELS)) toggle_in (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   (toggle),
        .q   (toggle_sync)
    );

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        logic                  last;
        logic                  edge_seen;
        logic [COUNT_BITS-1:0] edges;
        logic [IDLE_BITS-1:0]  idle;
        logic                  stopped;
        logic                  stopped_in_window;
        logic                  held_in_window;
        logic                  window_bad;

        assign edge_seen = toggle_sync[c] ^ last;
        assign stopped   = idle == IDLE_BITS'(IDLE_CYCLES);

        // a stop is flagged at once, a frequency error at the end of a window
        // A window in which the clock's restart sequence ran keeps the last verdict, because
        // the sequence stops the clock and resets its divider, which costs a few edges and
        // would fail a clock that is slow but in range.
        always_ff @(posedge clk_ref or posedge rst_ref) begin
            if (rst_ref) begin
                last              <= 1'b0;
                edges             <= '0;
                idle              <= '0;
                stopped_in_window <= 1'b0;
                held_in_window    <= 1'b0;
                window_bad        <= 1'b1;
            end else begin
                last <= toggle_sync[c];

                if (edge_seen)
                    idle <= '0;
                else if (!stopped)
                    idle <= idle + 1'b1;

                if (window_end) begin
                    edges             <= COUNT_BITS'(edge_seen);
                    stopped_in_window <= stopped;
                    held_in_window    <= hold[c];
                    if (!(held_in_window || hold[c]))
                        window_bad <= stopped_in_window | stopped
                                      | (edges < COUNT_BITS'(COUNT_MIN))
                                      | (edges > COUNT_BITS'(COUNT_MAX));
                end else begin
                    edges <= edges + COUNT_BITS'(edge_seen);
                    if (stopped)
                        stopped_in_window <= 1'b1;
                    if (hold[c])
                        held_in_window <= 1'b1;
                end
            end
        end

        // registered, so the synchronizers behind it never see a glitch
        // A stop that ends inside a window holds the clock bad until that window ends,
        // because the window's verdict fails on it. Otherwise a restarted clock would read
        // good for the rest of the window and bad again for the next one.
        always_ff @(posedge clk_ref or posedge rst_ref) begin
            if (rst_ref)
                clock_bad[c] <= 1'b1;
            else
                clock_bad[c] <= window_bad | stopped | stopped_in_window;
        end
    end

endmodule
