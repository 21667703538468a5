module qf_lane #(
    parameter int LANE       = 0,
    parameter int DESC_WIDTH = 242
) (
    input  logic                  clk_core,
    input  logic                  rst_core,
    input  logic                  clk_tx,
    input  logic                  rst_tx,

    // shared table loader
    output logic                  text_live,
    output logic                  text_open,
    output logic                  text_abort,
    output logic                  text_tag,
    input  logic                  ld_sel,
    input  logic                  ld_tag,
    input  logic                  ld_done,
    input  logic                  ld_global,
    input  logic [7:0]            ld_sep,
    input  logic [7:0]            ld_term,
    input  logic [7:0]            ld_quote,
    input  logic                  ld_quoting,
    input  logic [7:0]            ld_slot,
    input  logic [5:0]            ld_col,
    input  logic [1:0]            ld_kind,
    input  logic [3:0]            ld_scale,
    input  logic [3:0]            ld_maxint,
    input  logic                  ld_res_lt,
    input  logic                  ld_res_gt,
    input  logic                  ld_res_same,
    input  logic                  ld_tab_set,
    input  logic [8:0]            ld_tab_addr_a,
    input  logic [8:0]            ld_tab_addr_b,
    input  logic [7:0]            ld_tab_we,
    input  logic [12:0]           ld_tab_data_a,
    input  logic [12:0]           ld_tab_data_b,

    // beats from the distributor: words, descriptor words, task open and abort
    input  logic                  in_valid,
    input  logic                  in_cfg,
    input  logic                  in_eot,
    input  logic [63:0]           in_data,
    input  logic [3:0]            in_bytes,
    input  logic [5:0]            in_addr,
    input  logic                  in_link,
    input  logic [3:0]            in_units,
    input  logic                  in_frame_last,
    input  logic [7:0]            in_epoch,
    input  logic                  in_open,
    input  logic [15:0]           in_tag,
    input  logic                  in_abort,
    input  logic [7:0]            in_code,

    // task status and credit return
    output logic                  lane_ended,
    output logic                  lane_release,
    output logic [2:0]            lane_status,
    output logic [7:0]            lane_code,
    output logic                  cr_valid,
    output logic                  cr_link,
    output logic [3:0]            cr_units,
    output logic [7:0]            cr_epoch,
    output logic                  eot_done,

    // statistics
    output logic [15:0]           cnt_rows,
    output logic [15:0]           cnt_matched,
    output logic [15:0]           cnt_bytes,
    output logic [15:0]           cnt_datagrams,
    output logic [15:0]           cnt_errors,

    // egress, clk_tx
    output logic                  rd_desc_valid,
    output logic [DESC_WIDTH-1:0] rd_desc,
    input  logic                  rd_desc_pop,
    output logic [31:0]           rd_data,
    input  logic                  rd_data_pop,
    input  logic                  tx_confirmed
);

    localparam logic [7:0] CODE_COLUMNAR = 8'd15;

    // Second level of the domain resets (reset_fanout): the lane's own registers with its
    // input buffer, the text front end and the predicate checker each take a copy.
    logic rst_own;
    logic rst_text;
    logic rst_pred;
    logic rst_pred_tx;

    reset_fanout #(.COPIES(3)) core_resets (
        .clk     (clk_core),
        .rst_in  (rst_core),
        .rst_out ({rst_pred, rst_text, rst_own})
    );

    reset_fanout tx_reset (
        .clk     (clk_tx),
        .rst_in  (rst_tx),
        .rst_out (rst_pred_tx)
    );

    // descriptor and task control, from the input buffer
    logic        cfg_we;
    logic [5:0]  cfg_addr;
    logic        task_open;
    logic        task_abort;

    // the predicate checker takes the descriptor, tag and code from its own copy below
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] cfg_data;
    logic [15:0] task_tag;
    logic [7:0]  abort_code;
    /* verilator lint_on UNUSEDSIGNAL */

    // format of the task being opened
    logic columnar_cfg;
    logic columnar_next;

    assign columnar_next = (cfg_we && cfg_addr == 6'd0) ? cfg_data[7:0] == 8'd1 : columnar_cfg;

    always_ff @(posedge clk_core or posedge rst_own) begin
        if (rst_own)
            columnar_cfg <= 1'b0;
        else
            columnar_cfg <= columnar_next;
    end

    // copies of the boundary's entry register
    // The text front end and the predicate checker take the beat from copies loaded in the
    // same cycle as the input buffer's own register, which splits the beat's fanout. Each
    // copy takes its unit's reset, which also keeps Yosys from merging it with the original.
    logic        text_open_q;
    logic        text_abort_q;

    always_ff @(posedge clk_core or posedge rst_text) begin
        if (rst_text) begin
            text_open_q  <= 1'b0;
            text_abort_q <= 1'b0;
        end else begin
            text_open_q  <= in_open && !columnar_next;
            text_abort_q <= in_abort;
        end
    end

    logic        pred_cfg_we;
    logic [5:0]  pred_cfg_addr;
    logic [63:0] pred_cfg_data;
    logic        pred_open;
    logic [15:0] pred_tag;
    logic        pred_abort;
    logic [7:0]  pred_code;

    always_ff @(posedge clk_core or posedge rst_pred) begin
        if (rst_pred) begin
            pred_cfg_we   <= 1'b0;
            pred_cfg_addr <= '0;
            pred_cfg_data <= '0;
            pred_open     <= 1'b0;
            pred_tag      <= '0;
            pred_abort    <= 1'b0;
            pred_code     <= '0;
        end else begin
            pred_cfg_we   <= in_valid && in_cfg;
            pred_cfg_addr <= in_addr;
            pred_cfg_data <= in_data;
            pred_open     <= in_open;
            pred_tag      <= in_tag;
            pred_abort    <= in_abort;
            pred_code     <= in_code;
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
        .rst           (rst_own),
        .in_valid      (in_valid),
        .in_cfg        (in_cfg),
        .in_eot        (in_eot),
        .in_data       (in_data),
        .in_bytes      (in_bytes),
        .in_addr       (in_addr),
        .in_link       (in_link),
        .in_units      (in_units),
        .in_frame_last (in_frame_last),
        .in_epoch      (in_epoch),
        .in_open       (in_open),
        .in_tag        (in_tag),
        .in_abort      (in_abort),
        .in_code       (in_code),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .task_open     (task_open),
        .task_tag      (task_tag),
        .task_abort    (task_abort),
        .abort_code    (abort_code),
        .lf_valid      (lf_valid),
        .lf_ready      (lf_ready),
        .lf_data       (lf_data),
        .lf_bytes      (lf_bytes),
        .lf_eot        (lf_eot),
        .lf_flush      (lf_flush),
        .cr_valid      (cr_valid),
        .cr_link       (cr_link),
        .cr_units      (cr_units),
        .cr_epoch      (cr_epoch),
        .eot_done      (eot_done)
    );

    // The columnar front end is not in this image: a columnar task ends at once as
    // malformed input with code 15, through the same path as a text error.
    logic tf_valid;
    logic tf_ready;
    logic stub_pending;
    logic stub_taken;

    always_ff @(posedge clk_core or posedge rst_own) begin
        if (rst_own)
            stub_pending <= 1'b0;
        else if (task_open)
            stub_pending <= columnar_cfg;
        else if (task_abort || stub_taken)
            stub_pending <= 1'b0;
    end

    assign stub_taken = stub_pending & tf_ready;

    // an ended task's input is flushed up to its end marker, which the task manager
    // always writes; a stream whose end marker has already gone needs no flush
    logic stream_open;

    always_ff @(posedge clk_core or posedge rst_own) begin
        if (rst_own)
            stream_open <= 1'b0;
        else if (task_open)
            stream_open <= 1'b1;
        else if (task_abort || text_flush || stub_taken || (lf_valid && lf_ready && lf_eot))
            stream_open <= 1'b0;
    end

    assign lf_flush = text_flush | ((task_abort | stub_taken) & stream_open & ~task_open);

    // text front end
    logic        text_valid;
    logic [31:0] text_data;
    logic [3:0]  text_keep;
    logic [23:0] text_field;
    logic [3:0]  text_sep;
    logic [3:0]  text_term;
    logic [31:0] text_pred;
    logic        text_eot;
    logic        text_error;
    logic [7:0]  text_error_code;
    logic [1:0]  text_error_lane;

    text_fe text_front_end (
        .clk           (clk_core),
        .rst           (rst_text),
        .task_open     (text_open_q),
        .task_abort    (text_abort_q),
        .load_live     (text_live),
        .load_open     (text_open),
        .load_abort    (text_abort),
        .load_tag      (text_tag),
        .ld_sel        (ld_sel),
        .ld_tag        (ld_tag),
        .ld_done       (ld_done),
        .ld_global     (ld_global),
        .ld_sep        (ld_sep),
        .ld_term       (ld_term),
        .ld_quote      (ld_quote),
        .ld_quoting    (ld_quoting),
        .ld_slot       (ld_slot),
        .ld_col        (ld_col),
        .ld_kind       (ld_kind),
        .ld_scale      (ld_scale),
        .ld_maxint     (ld_maxint),
        .ld_res_lt     (ld_res_lt),
        .ld_res_gt     (ld_res_gt),
        .ld_res_same   (ld_res_same),
        .ld_tab_set    (ld_tab_set),
        .ld_tab_addr_a (ld_tab_addr_a),
        .ld_tab_addr_b (ld_tab_addr_b),
        .ld_tab_we     (ld_tab_we),
        .ld_tab_data_a (ld_tab_data_a),
        .ld_tab_data_b (ld_tab_data_b),
        .lf_valid      (lf_valid),
        .lf_ready      (lf_ready),
        .lf_data       (lf_data),
        .lf_bytes      (lf_bytes),
        .lf_eot        (lf_eot),
        .lf_flush      (text_flush),
        .tf_valid      (text_valid),
        .tf_ready      (tf_ready & ~stub_pending),
        .tf_data       (text_data),
        .tf_keep       (text_keep),
        .tf_field      (text_field),
        .tf_sep        (text_sep),
        .tf_term       (text_term),
        .tf_pred       (text_pred),
        .tf_eot        (text_eot),
        .tf_error      (text_error),
        .tf_error_code (text_error_code),
        .tf_error_lane (text_error_lane)
    );

    // predicate checker and result buffer
    logic [247:0] result_desc;

    assign tf_valid = stub_pending | text_valid;

    pred_check #(.LANE(LANE)) predicate_checker (
        .clk_core      (clk_core),
        .rst_core      (rst_pred),
        .clk_tx        (clk_tx),
        .rst_tx        (rst_pred_tx),
        .cfg_we        (pred_cfg_we),
        .cfg_addr      (pred_cfg_addr),
        .cfg_data      (pred_cfg_data),
        .task_open     (pred_open),
        .task_tag      (pred_tag),
        .task_abort    (pred_abort),
        .abort_code    (pred_code),
        .tf_valid      (tf_valid),
        .tf_ready      (tf_ready),
        .tf_data       (stub_pending ? 32'd0 : text_data),
        .tf_keep       (stub_pending ? 4'd0 : text_keep),
        .tf_field      (stub_pending ? 24'd0 : text_field),
        .tf_sep        (stub_pending ? 4'd0 : text_sep),
        .tf_term       (stub_pending ? 4'd0 : text_term),
        .tf_pred       (stub_pending ? 32'd0 : text_pred),
        .tf_eot        (stub_pending | text_eot),
        .tf_error      (stub_pending | text_error),
        .tf_error_code (stub_pending ? CODE_COLUMNAR : text_error_code),
        .tf_error_lane (stub_pending ? 2'd0 : text_error_lane),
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
        .rd_data_pop   (rd_data_pop),
        .tx_confirmed  (tx_confirmed)
    );

    // egress descriptor: result header, destination MAC, IP, UDP ports, egress port
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] desc_spare;
    assign desc_spare = result_desc[135:130];
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_desc = {result_desc[129:128], result_desc[247:232], result_desc[231:216],
                      result_desc[215:184], result_desc[183:136], result_desc[127:0]};

endmodule
