module link_frame_buf #(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic        wr_clk,
    input  logic        wr_rst,
    input  logic        wr_en,
    input  logic [63:0] wr_data,
    input  logic        commit,
    input  logic        rewind,
    output logic        overflow,

    input  logic        rd_clk,
    input  logic        rd_rst,
    output logic        fr_valid,
    input  logic        fr_ready,
    output logic [63:0] fr_data,
    output logic [3:0]  fr_bytes,
    output logic        fr_first,
    output logic        fr_last
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Either side's reset clears both sides, so the pointers never disagree. A core reset
    // clears both at once. A link reset reaches the read side through a four-phase
    // handshake, which the read side takes only between frames, so the task manager never
    // sees a frame cut short. Until then the committed frames stay readable and the write
    // side refuses every write. The write side is cleared once the read side has been, and
    // it stays in reset until the handshake has closed.
    logic w_rst;
    logic r_rst;
    logic drop_request;
    logic request_at_rd;
    logic drop;
    logic drop_at_wr;
    logic at_header;
    logic fire;

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst)
            drop_request <= 1'b1;
        else if (drop_at_wr)
            drop_request <= 1'b0;
    end

    sync_bit request_sync (.clk(rd_clk), .rst(rd_rst), .d(drop_request), .q(request_at_rd));

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst)
            drop <= 1'b0;
        else if (!request_at_rd)
            drop <= 1'b0;
        else if (at_header && !fire)
            drop <= 1'b1;
    end

    sync_bit drop_sync (.clk(wr_clk), .rst(wr_rst), .d(drop), .q(drop_at_wr));

    reset_sync wr_reset (.clk(wr_clk), .rst_in(rd_rst | drop_at_wr), .rst_out(w_rst));
    reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst | drop), .rst_out(r_rst));

    logic [63:0] mem [DEPTH];

    // write side: a frame is written at a tentative pointer and published on commit
    logic [DEPTH_LOG2:0] wr_ptr;
    logic [DEPTH_LOG2:0] commit_ptr;
    logic [DEPTH_LOG2:0] commit_gray;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_gray_at_wr;
    logic [DEPTH_LOG2:0] rd_ptr_at_wr;
    logic                full;
    logic                wr_fire;

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
        .clk (wr_clk),
        .rst (w_rst),
        .d   (rd_gray),
        .q   (rd_gray_at_wr)
    );

    // the read pointer is converted in a stage of its own, which only delays freed space
    always_ff @(posedge wr_clk or posedge w_rst) begin
        if (w_rst) begin
            rd_ptr_at_wr <= '0;
        end else begin
            for (int i = 0; i <= DEPTH_LOG2; i++)
                rd_ptr_at_wr[i] <= ^(rd_gray_at_wr >> i);
        end
    end

    assign full    = drop_request | wr_ptr == {~rd_ptr_at_wr[DEPTH_LOG2], rd_ptr_at_wr[DEPTH_LOG2-1:0]};
    assign wr_fire = wr_en & ~full;

    // A commit of a frame that met a refused write turns into a rewind here, next to the
    // overflow flag, so that the loop from the flag through the pointers stays local.
    logic publish;
    logic restart;

    assign publish = commit & ~overflow;
    assign restart = rewind | (commit & overflow);

    // The block RAM takes its write a clock after the room check, from registers of its
    // own, so that the long net to the block RAM carries no logic. The word lands in the
    // clock in which a commit at the earliest publishes it, as in a Gray FIFO.
    logic                  mem_we;
    logic [DEPTH_LOG2-1:0] mem_addr;
    logic [63:0]           mem_data;

    always_ff @(posedge wr_clk or posedge w_rst) begin
        if (w_rst)
            mem_we <= 1'b0;
        else
            mem_we <= wr_fire;
    end

    always_ff @(posedge wr_clk) begin
        mem_addr <= wr_ptr[DEPTH_LOG2-1:0];
        mem_data <= wr_data;
    end

    always_ff @(posedge wr_clk) begin
        if (mem_we)
            mem[mem_addr] <= mem_data;
    end

    // overflow stays set from reset or a refused write until the frame is closed
    always_ff @(posedge wr_clk or posedge w_rst) begin
        if (w_rst) begin
            wr_ptr      <= '0;
            commit_ptr  <= '0;
            commit_gray <= '0;
            overflow    <= 1'b1;
        end else begin
            if (publish) begin
                commit_ptr  <= wr_ptr;
                commit_gray <= wr_ptr ^ (wr_ptr >> 1);
            end
            if (restart)
                wr_ptr <= commit_ptr;
            else if (wr_fire)
                wr_ptr <= wr_ptr + 1'b1;

            if (commit | rewind)
                overflow <= 1'b0;
            else if (wr_en & full)
                overflow <= 1'b1;
        end
    end

    // read side
    logic [DEPTH_LOG2:0] rd_ptr;
    logic [DEPTH_LOG2:0] commit_gray_at_rd;
    logic                empty;
    logic                fetch;
    logic                out_valid;
    logic [63:0]         out_data;
    logic [9:0]          remaining;

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) commit_to_rd (
        .clk (rd_clk),
        .rst (r_rst),
        .d   (commit_gray),
        .q   (commit_gray_at_rd)
    );

    assign empty = rd_gray == commit_gray_at_rd;
    assign fetch = ~empty & (~out_valid | fr_ready);
    assign fire  = out_valid & fr_ready;

    always_ff @(posedge rd_clk) begin
        if (fetch)
            out_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge rd_clk or posedge r_rst) begin
        if (r_rst) begin
            rd_ptr    <= '0;
            rd_gray   <= '0;
            out_valid <= 1'b0;
            at_header <= 1'b1;
            remaining <= '0;
        end else begin
            if (fetch) begin
                rd_ptr  <= rd_ptr + 1'b1;
                rd_gray <= (rd_ptr + 1'b1) ^ ((rd_ptr + 1'b1) >> 1);
            end
            if (fetch)
                out_valid <= 1'b1;
            else if (fr_ready)
                out_valid <= 1'b0;

            if (fire) begin
                at_header <= fr_last;
                remaining <= at_header ? out_data[17:8] : remaining - 10'd8;
            end
        end
    end

    // frame boundaries follow from the length in the header
    always_comb begin
        fr_valid = out_valid;
        fr_data  = out_data;
        fr_first = at_header;
        if (at_header) begin
            fr_bytes = 4'd8;
            fr_last  = out_data[17:8] == 10'd0;
        end else begin
            fr_bytes = (remaining > 10'd8) ? 4'd8 : remaining[3:0];
            fr_last  = remaining <= 10'd8;
        end
    end

endmodule
