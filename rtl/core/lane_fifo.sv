module lane_fifo #(
    parameter int DEPTH_LOG2  = 9,
    parameter int RECORD_LOG2 = 6
) (
    input  logic        clk,
    input  logic        rst,

    // boundary from the distributor, one beat per cycle and never refused
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_eot,
    input  logic [63:0] in_data,
    input  logic [3:0]  in_bytes,
    input  logic [5:0]  in_addr,
    input  logic        in_link,
    input  logic [3:0]  in_units,
    input  logic        in_frame_last,
    input  logic [7:0]  in_epoch,
    input  logic        in_open,
    input  logic [15:0] in_tag,
    input  logic        in_abort,
    input  logic [7:0]  in_code,

    // descriptor and task control for the lane
    output logic        cfg_we,
    output logic [5:0]  cfg_addr,
    output logic [63:0] cfg_data,
    output logic        task_open,
    output logic [15:0] task_tag,
    output logic        task_abort,
    output logic [7:0]  abort_code,

    output logic        lf_valid,
    input  logic        lf_ready,
    output logic [31:0] lf_data,
    output logic [2:0]  lf_bytes,
    output logic        lf_eot,
    input  logic        lf_flush,

    output logic        cr_valid,
    output logic        cr_link,
    output logic [3:0]  cr_units,
    output logic [7:0]  cr_epoch,
    output logic        eot_done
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
    logic                 wr_fire;
    logic                 rec_push;

    // Entry register of the boundary. Descriptor words, task open and abort arrive in
    // the same beats as the data, so the lane sees them in the order they were sent.
    typedef struct packed {
        logic        cfg;
        logic        eot;
        logic [63:0] data;
        logic [3:0]  bytes;
        logic [5:0]  addr;
        logic        link;
        logic [3:0]  units;
        logic        frame_last;
        logic [7:0]  epoch;
        logic [15:0] tag;
        logic [7:0]  code;
    } beat_t;

    logic  beat_valid;
    logic  beat_open;
    logic  beat_abort;
    beat_t beat;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_open  <= 1'b0;
            beat_abort <= 1'b0;
        end else begin
            beat_valid <= in_valid;
            beat_open  <= in_open;
            beat_abort <= in_abort;
        end
    end

    always_ff @(posedge clk)
        beat <= {in_cfg, in_eot, in_data, in_bytes, in_addr, in_link, in_units, in_frame_last,
                 in_epoch, in_tag, in_code};

    assign cfg_we     = beat_valid & beat.cfg;
    assign cfg_addr   = beat.addr;
    assign cfg_data   = beat.data;
    assign task_open  = beat_open;
    assign task_tag   = beat.tag;
    assign task_abort = beat_abort;
    assign abort_code = beat.code;

    // Write side. The link credits reserve room for every word before it is sent, so a
    // write is never refused.
    assign wr_fire  = beat_valid & ~beat.cfg;
    assign rec_push = wr_fire & beat.frame_last;

    always_ff @(posedge clk) begin
        if (wr_fire)
            mem[wr_ptr[DEPTH_LOG2-1:0]] <= {beat.data, beat.bytes, beat.eot, beat.frame_last};
        if (rec_push)
            records[rec_wr_ptr[RECORD_LOG2-1:0]] <= {beat.link, beat.units, beat.epoch};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr     <= '0;
            rec_wr_ptr <= '0;
        end else begin
            wr_ptr     <= wr_ptr + (DEPTH_LOG2 + 1)'(wr_fire);
            rec_wr_ptr <= rec_wr_ptr + (RECORD_LOG2 + 1)'(rec_push);
        end
    end

`ifndef SYNTHESIS
    // A write into a full buffer means that a sender went past its credits. The block
    // RAM and the raw and entry registers of the read side hold DEPTH + 2 entries, and
    // the credits allow DEPTH words and one end marker, so the check is on the RAM alone.
    logic data_full;
    logic record_full;

    always_comb begin
        data_full   = (wr_ptr - rd_ptr) == DEPTH[DEPTH_LOG2:0];
        record_full = (rec_wr_ptr - rec_rd_ptr) == RECORDS[RECORD_LOG2:0];
    end

    always_ff @(posedge clk) begin
        if (wr_fire && data_full)
            $fatal(1, "lane_fifo %m: write into a full lane buffer");
        if (rec_push && record_full)
            $fatal(1, "lane_fifo %m: charge record written while all records are in use");
    end
`endif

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

    // credit return when the frame's last byte leaves, read or flushed, and the end
    // marker's own report, after which the lane holds nothing of its task
    logic    rec_pop;
    record_t rec_head;

    assign rec_pop  = entry_done & entry.frame_last;
    assign rec_head = records[rec_rd_ptr[RECORD_LOG2-1:0]];

    // The record fields load whenever a frame's last word waits in the entry register,
    // whose record is then at the head, so the read handshake stays off their enables.
    // Only cr_valid marks a return.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rec_rd_ptr <= '0;
            cr_valid   <= 1'b0;
            cr_link    <= 1'b0;
            cr_units   <= '0;
            cr_epoch   <= '0;
            eot_done   <= 1'b0;
        end else begin
            cr_valid <= rec_pop;
            eot_done <= entry_done & entry.eot;
            if (rec_pop)
                rec_rd_ptr <= rec_rd_ptr + 1'b1;
            if (entry_valid && entry.frame_last) begin
                cr_link  <= rec_head.link;
                cr_units <= rec_head.units;
                cr_epoch <= rec_head.epoch;
            end
        end
    end

endmodule
