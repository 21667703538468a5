module qf_lane #(
    parameter int LANE       = 0,
    parameter int DESC_WIDTH = 242
) (
    input  logic                  clk_core,
    input  logic                  rst_core,
    input  logic                  clk_tx,
    input  logic                  rst_tx,

    // descriptor and task control from the task manager
    input  logic                  cfg_we,
    input  logic [5:0]            cfg_addr,
    input  logic [63:0]           cfg_data,
    input  logic                  task_open,
    input  logic [15:0]           task_tag,
    input  logic                  task_abort,
    input  logic [7:0]            abort_code,

    // input buffer write side
    input  logic                  in_valid,
    output logic                  in_ready,
    input  logic [63:0]           in_data,
    input  logic [3:0]            in_bytes,
    input  logic                  in_eot,
    input  logic                  in_link,
    input  logic [3:0]            in_units,
    input  logic                  in_frame_last,
    input  logic [7:0]            in_epoch,

    // task status and credit return
    output logic                  lane_ended,
    output logic                  lane_release,
    output logic [2:0]            lane_status,
    output logic [7:0]            lane_code,
    output logic                  cr_valid,
    output logic                  cr_link,
    output logic [3:0]            cr_units,
    output logic [7:0]            cr_epoch,

    // statistics
    output logic [47:0]           cnt_rows,
    output logic [47:0]           cnt_matched,
    output logic [47:0]           cnt_bytes,
    output logic [47:0]           cnt_datagrams,
    output logic [47:0]           cnt_errors,

    // egress, clk_tx
    output logic                  rd_desc_valid,
    output logic [DESC_WIDTH-1:0] rd_desc,
    input  logic                  rd_desc_pop,
    output logic [31:0]           rd_data,
    input  logic                  rd_data_pop
);

    localparam logic [7:0] CODE_COLUMNAR = 8'd15;

    // format of the task being opened
    logic columnar_cfg;
    logic columnar_abort;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            columnar_cfg   <= 1'b0;
            columnar_abort <= 1'b0;
        end else begin
            if (cfg_we && cfg_addr == 6'd0)
                columnar_cfg <= cfg_data[7:0] == 8'd1;
            columnar_abort <= task_open && columnar_cfg;
        end
    end

    // input buffer
    logic        lf_valid;
    logic        lf_ready;
    logic [31:0] lf_data;
    logic [2:0]  lf_bytes;
    logic        lf_eot;
    logic        lf_flush;
    logic        text_flush;

    lane_fifo input_buffer (
        .clk           (clk_core),
        .rst           (rst_core),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_bytes      (in_bytes),
        .in_eot        (in_eot),
        .in_link       (in_link),
        .in_units      (in_units),
        .in_frame_last (in_frame_last),
        .in_epoch      (in_epoch),
        .lf_valid      (lf_valid),
        .lf_ready      (lf_ready),
        .lf_data       (lf_data),
        .lf_bytes      (lf_bytes),
        .lf_eot        (lf_eot),
        .lf_flush      (lf_flush),
        .cr_valid      (cr_valid),
        .cr_link       (cr_link),
        .cr_units      (cr_units),
        .cr_epoch      (cr_epoch)
    );

    // an aborted task's input is flushed up to its end marker, which the task manager
    // always writes; a stream whose end marker has already gone needs no flush
    logic stream_open;
    logic abort_any;

    assign abort_any = task_abort | columnar_abort;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            stream_open <= 1'b0;
        else if (task_open)
            stream_open <= 1'b1;
        else if (abort_any || text_flush || (lf_valid && lf_ready && lf_eot))
            stream_open <= 1'b0;
    end

    assign lf_flush = text_flush | (abort_any & stream_open & ~task_open);

    // text front end
    logic        tf_valid;
    logic        tf_ready;
    logic [31:0] tf_data;
    logic [3:0]  tf_keep;
    logic [23:0] tf_field;
    logic [3:0]  tf_sep;
    logic [3:0]  tf_term;
    logic [31:0] tf_pred;
    logic        tf_eot;
    logic        tf_error;
    logic [7:0]  tf_error_code;
    logic [1:0]  tf_error_lane;

    text_fe text_front_end (
        .clk           (clk_core),
        .rst           (rst_core),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .task_open     (task_open),
        .task_abort    (abort_any),
        .lf_valid      (lf_valid),
        .lf_ready      (lf_ready),
        .lf_data       (lf_data),
        .lf_bytes      (lf_bytes),
        .lf_eot        (lf_eot),
        .lf_flush      (text_flush),
        .tf_valid      (tf_valid),
        .tf_ready      (tf_ready),
        .tf_data       (tf_data),
        .tf_keep       (tf_keep),
        .tf_field      (tf_field),
        .tf_sep        (tf_sep),
        .tf_term       (tf_term),
        .tf_pred       (tf_pred),
        .tf_eot        (tf_eot),
        .tf_error      (tf_error),
        .tf_error_code (tf_error_code),
        .tf_error_lane (tf_error_lane)
    );

    // predicate checker and result buffer
    logic [247:0] result_desc;

    pred_check #(.LANE(LANE)) predicate_checker (
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .clk_tx        (clk_tx),
        .rst_tx        (rst_tx),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .task_open     (task_open),
        .task_tag      (task_tag),
        .task_abort    (abort_any),
        .abort_code    (columnar_abort ? CODE_COLUMNAR : abort_code),
        .tf_valid      (tf_valid),
        .tf_ready      (tf_ready),
        .tf_data       (tf_data),
        .tf_keep       (tf_keep),
        .tf_field      (tf_field),
        .tf_sep        (tf_sep),
        .tf_term       (tf_term),
        .tf_pred       (tf_pred),
        .tf_eot        (tf_eot),
        .tf_error      (tf_error),
        .tf_error_code (tf_error_code),
        .tf_error_lane (tf_error_lane),
        .lane_ended    (lane_ended),
        .lane_release  (lane_release),
        .lane_status   (lane_status),
        .lane_code     (lane_code),
        .cnt_rows      (cnt_rows),
        .cnt_matched   (cnt_matched),
        .cnt_bytes     (cnt_bytes),
        .cnt_datagrams (cnt_datagrams),
        .cnt_errors    (cnt_errors),
        .rd_desc_valid (rd_desc_valid),
        .rd_desc       (result_desc),
        .rd_desc_pop   (rd_desc_pop),
        .rd_data       (rd_data),
        .rd_data_pop   (rd_data_pop)
    );

    // egress descriptor: result header, destination MAC, IP, UDP ports, egress port
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] desc_spare;
    assign desc_spare = result_desc[135:130];
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_desc = {result_desc[129:128], result_desc[247:232], result_desc[231:216],
                      result_desc[215:184], result_desc[183:136], result_desc[127:0]};

endmodule
