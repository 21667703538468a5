module lane_fifo #(
    parameter int DEPTH_LOG2  = 9,
    parameter int RECORD_LOG2 = 6
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [3:0]  in_bytes,
    input  logic        in_eot,
    input  logic        in_link,
    input  logic [3:0]  in_units,
    input  logic        in_frame_last,
    input  logic [7:0]  in_epoch,

    output logic        lf_valid,
    input  logic        lf_ready,
    output logic [31:0] lf_data,
    output logic [2:0]  lf_bytes,
    output logic        lf_eot,
    input  logic        lf_flush,

    output logic        cr_valid,
    output logic        cr_link,
    output logic [3:0]  cr_units,
    output logic [7:0]  cr_epoch
);

    localparam int DEPTH   = 1 << DEPTH_LOG2;
    localparam int RECORDS = 1 << RECORD_LOG2;

    // entry: data, byte count, eot, last beat of a charged frame
    typedef struct packed {
        logic [63:0] data;
        logic [3:0]  bytes;
        logic        eot;
        logic        frame_last;
    } entry_t;

    // charge record of one frame
    typedef struct packed {
        logic       link;
        logic [3:0] units;
        logic [7:0] epoch;
    } record_t;

    entry_t  mem [DEPTH];
    record_t records [RECORDS];

    logic [DEPTH_LOG2:0]  wr_ptr;
    logic [DEPTH_LOG2:0]  rd_ptr;
    logic [RECORD_LOG2:0] rec_wr_ptr;
    logic [RECORD_LOG2:0] rec_rd_ptr;
    logic                 data_full;
    logic                 record_full;
    logic                 wr_fire;
    logic                 rec_push;

    // Write side. in_ready comes from a flop and is worked out against the read
    // pointers of the cycle before, so it may stay low one cycle longer than needed.
    logic [DEPTH_LOG2:0]  wr_ptr_next;
    logic [RECORD_LOG2:0] rec_wr_ptr_next;

    assign wr_fire         = in_valid & in_ready;
    assign rec_push        = wr_fire & in_frame_last;
    assign wr_ptr_next     = wr_ptr + (DEPTH_LOG2 + 1)'(wr_fire);
    assign rec_wr_ptr_next = rec_wr_ptr + (RECORD_LOG2 + 1)'(rec_push);

    // Both flags are set in reset, so in_ready needs no term of the reset net, which reaches
    // every lane over general routing.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            data_full   <= 1'b1;
            record_full <= 1'b1;
        end else begin
            data_full   <= (wr_ptr_next - rd_ptr) == DEPTH[DEPTH_LOG2:0];
            record_full <= (rec_wr_ptr_next - rec_rd_ptr) == RECORDS[RECORD_LOG2:0];
        end
    end

    assign in_ready = ~data_full & ~record_full;

    always_ff @(posedge clk) begin
        if (wr_fire)
            mem[wr_ptr[DEPTH_LOG2-1:0]] <= {in_data, in_bytes, in_eot, in_frame_last};
        if (rec_push)
            records[rec_wr_ptr[RECORD_LOG2-1:0]] <= {in_link, in_units, in_epoch};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr     <= '0;
            rec_wr_ptr <= '0;
        end else begin
            wr_ptr     <= wr_ptr_next;
            rec_wr_ptr <= rec_wr_ptr_next;
        end
    end

    // Read side. The block RAM's output register feeds a fabric register before any
    // decision is taken from an entry, because the RAM's clock-to-output alone is about
    // 4 ns of the 10 ns cycle.
    entry_t raw;
    logic   raw_valid;
    entry_t entry;
    logic   entry_valid;
    logic   two_halves;
    logic   half;
    logic   flushing;
    logic   mem_empty;
    logic   beat_fire;
    logic   entry_done;
    logic   advance;
    logic   fetch;

    assign mem_empty  = wr_ptr == rd_ptr;

    // a flush eats one whole entry per cycle
    assign beat_fire  = entry_valid & ~flushing & lf_ready;
    assign entry_done = entry_valid & (flushing | (beat_fire & (half | ~two_halves)));
    assign advance    = raw_valid & (~entry_valid | entry_done);
    assign fetch      = ~mem_empty & (~raw_valid | advance);

    always_ff @(posedge clk) begin
        if (fetch)
            raw <= mem[rd_ptr[DEPTH_LOG2-1:0]];
        if (advance) begin
            entry      <= raw;
            two_halves <= ~raw.eot & (raw.bytes > 4'd4);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_ptr      <= '0;
            raw_valid   <= 1'b0;
            entry_valid <= 1'b0;
            half        <= 1'b0;
            flushing    <= 1'b0;
        end else begin
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;

            if (fetch)
                raw_valid <= 1'b1;
            else if (advance)
                raw_valid <= 1'b0;

            if (advance)
                entry_valid <= 1'b1;
            else if (entry_done)
                entry_valid <= 1'b0;

            if (entry_done)
                half <= 1'b0;
            else if (beat_fire)
                half <= 1'b1;

            if (entry_done & entry.eot)
                flushing <= 1'b0;
            else if (lf_flush)
                flushing <= 1'b1;
        end
    end

    always_comb begin
        lf_valid = entry_valid & ~flushing;
        lf_eot   = entry.eot;
        if (entry.eot) begin
            lf_data  = '0;
            lf_bytes = 3'd0;
        end else if (half) begin
            lf_data  = entry.data[63:32];
            lf_bytes = 3'(entry.bytes - 4'd4);
        end else begin
            lf_data  = entry.data[31:0];
            lf_bytes = two_halves ? 3'd4 : entry.bytes[2:0];
        end
    end

    // credit return when the frame's last byte leaves, read or flushed
    logic    rec_pop;
    record_t rec_head;

    assign rec_pop  = entry_done & entry.frame_last;
    assign rec_head = records[rec_rd_ptr[RECORD_LOG2-1:0]];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rec_rd_ptr <= '0;
            cr_valid   <= 1'b0;
            cr_link    <= 1'b0;
            cr_units   <= '0;
            cr_epoch   <= '0;
        end else begin
            cr_valid <= rec_pop;
            if (rec_pop) begin
                rec_rd_ptr <= rec_rd_ptr + 1'b1;
                cr_link    <= rec_head.link;
                cr_units   <= rec_head.units;
                cr_epoch   <= rec_head.epoch;
            end
        end
    end

endmodule
